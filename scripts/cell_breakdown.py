"""Counts the cells of a layout netlist by what placed them, from the names the flow gives."""

import argparse
import re
import sys

# CLASSES
# First match wins; names that none of these prefixes match came from synthesis.
CLASSES = [
    ("hold buffers", ("hold",)),
    ("clock tree", ("clkbuf", "clkload", "clk_trunk", "eco_clock_buffer", "clock_register_delay")),
    ("port buffers", ("port_buffer",)),
    ("column repeaters", ("column_repeater",)),
    ("repair buffers", ("rebuffer", "load_slew", "max_length", "split", "wire", "detour")),
    ("scan enable tree", ("scan_enable_buffer", "scan_en_branch", "scan_en_trunk")),
    ("lockup latches", ("scan_lockup",)),
]
PHYSICAL = ("FILLER", "TAPCELL", "DECAP")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}
INSTANCE = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][\w\[\]$.]*)\s*\(", re.M)


def classify(name):
    for label, prefixes in CLASSES:
        if name.startswith(prefixes):
            return label
    return "synthesized"


def count(path):
    with open(path) as handle:
        text = handle.read()
    counts = {label: 0 for label, _ in CLASSES}
    counts["synthesized"] = 0
    for cell, name in INSTANCE.findall(text):
        if cell in KEYWORDS or cell.startswith(PHYSICAL):
            continue
        counts[classify(name.lstrip("\\"))] += 1
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlists", nargs="+", help="LEVEL=NETLIST")
    args = parser.parse_args()
    rows = []
    for item in args.netlists:
        level, _, path = item.partition("=")
        if not path:
            sys.exit(f"cell_breakdown: {item} is not LEVEL=NETLIST")
        counts = count(path)
        if counts["synthesized"] == 0:
            sys.exit(f"cell_breakdown: no cell read from {path}")
        rows.append((level, counts))
    labels = ["synthesized"] + [label for label, _ in CLASSES]
    print("level," + ",".join(labels) + ",total")
    for level, counts in rows:
        print(level + "," + ",".join(str(counts[label]) for label in labels) + f",{sum(counts.values())}")


if __name__ == "__main__":
    main()
