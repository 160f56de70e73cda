#!/usr/bin/env python3
"""Prints the delay per length of a repeated wire on each layer for every buffer the cell list keeps."""

import argparse
import glob
import gzip
import math
import os
import re
import sys

SIZES = ["BUFx2", "BUFx3", "BUFx4", "BUFx4f", "BUFx5", "BUFx6f", "BUFx8", "BUFx10", "BUFx12", "BUFx12f"]
FLAVORS = {"LVT": "L", "RVT": "R"}


def layer_rc(path, layers):
    rc = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)", line)
            if match and match.group(1) in layers:
                rc[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    missing = [layer for layer in layers if layer not in rc]
    if missing:
        sys.exit(f"no set_layer_rc for {' '.join(missing)} in {path}")
    return rc


def read_table(body, kind):
    match = re.search(kind + r" \(\w+\) \{\s*index_1 \(\"([^\"]+)\"\);\s*index_2 \(\"([^\"]+)\"\);\s*values \((.*?)\);",
                      body, re.S)
    if not match:
        raise ValueError(f"no {kind} table")
    slews = [float(value) for value in match.group(1).split(",")]
    loads = [float(value) for value in match.group(2).split(",")]
    rows = [[float(value) for value in row.split(",")] for row in re.findall(r"\"([^\"]+)\"", match.group(3))]
    return slews, loads, rows


def read_buffers(path, names):
    with gzip.open(path, "rt") as handle:
        text = handle.read()
    buffers = {}
    for name in names:
        start = text.find(f"cell ({name})")
        if start < 0:
            sys.exit(f"{name} is not in {path}")
        end = text.find("\n  cell (", start + 1)
        body = text[start:end if end > 0 else len(text)]
        pin_cap = float(re.search(r"pin \(A\).*?capacitance : ([\d.]+);", body, re.S).group(1))
        tables = {kind: read_table(body, kind)
                  for kind in ("cell_rise", "cell_fall", "rise_transition", "fall_transition")}
        buffers[name] = (pin_cap, tables)
    return buffers


def segment(points, value):
    index = 0
    while index < len(points) - 2 and value > points[index + 1]:
        index += 1
    return index, (value - points[index]) / (points[index + 1] - points[index])


# Bilinear, and linear beyond the table's edges
def lookup(table, slew, load):
    slews, loads, rows = table
    i, a = segment(slews, slew)
    j, b = segment(loads, load)
    return (rows[i][j] * (1 - a) * (1 - b) + rows[i + 1][j] * a * (1 - b)
            + rows[i][j + 1] * (1 - a) * b + rows[i + 1][j + 1] * a * b)


# One stage of a long chain: the buffer drives the wire and the next
# buffer's input, and its input slew is the slew at the end of the wire
# before it, iterated until it settles. The gate sees the whole wire as a
# lumped load, which overstates its delay on long segments. The wire adds
# distributed RC delay and widens the slew by ln 9 times its Elmore delay.
def stage(buffer, resistance, capacitance, length):
    pin_cap, tables = buffer
    slew = 30.0
    for _ in range(60):
        load = capacitance * length + pin_cap
        gate = (lookup(tables["cell_rise"], slew, load) + lookup(tables["cell_fall"], slew, load)) / 2
        out_slew = max(lookup(tables["rise_transition"], slew, load), lookup(tables["fall_transition"], slew, load))
        elmore = resistance * length * (capacitance * length / 2 + pin_cap)
        wire = 0.38 * resistance * capacitance * length ** 2 + 0.69 * resistance * length * pin_cap
        slew = math.sqrt(out_slew ** 2 + (math.log(9) * elmore) ** 2)
    return gate + wire, slew


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7"))
    parser.add_argument("--corner", default="SS")
    parser.add_argument("--layers", nargs="+", default=["M5", "M7"])
    parser.add_argument("--spacings", nargs="+", type=float, default=[50, 75, 100, 125, 150, 200])
    parser.add_argument("--dont-use", help="cell list; its cells are left out")
    parser.add_argument("--rc", nargs=3, action="append", default=[], metavar=("LAYER", "OHM_PER_UM", "FF_PER_UM"),
                        help="a layer's wire values in place of the kit's estimate, such as from extracted nets")
    args = parser.parse_args()

    banned = set()
    if args.dont_use:
        with open(args.dont_use) as handle:
            banned = {line.strip() for line in handle if line.strip()}
    rc = layer_rc(os.path.join(args.platform, "setRC.tcl"), args.layers)
    for layer, ohms, farads in args.rc:
        rc[layer] = (float(ohms) / 1000, float(farads))

    for flavor, suffix in FLAVORS.items():
        pattern = os.path.join(args.platform, f"lib/NLDM/asap7sc7p5t_INVBUF_{flavor}_{args.corner}_nldm_*.lib.gz")
        paths = sorted(glob.glob(pattern))
        if not paths:
            sys.exit(f"no Liberty matches {pattern}")
        names = [f"{size}_ASAP7_75t_{suffix}" for size in SIZES if f"{size}_ASAP7_75t_{suffix}" not in banned]
        buffers = read_buffers(paths[0], names)
        for layer in args.layers:
            resistance, capacitance = rc[layer]
            print(f"{layer} {flavor} {args.corner} ({resistance * 1000:.1f} ohm/um, {capacitance:.3f} fF/um): "
                  "ps per 100 um and end slew (ps) at each spacing (um)")
            print(f"{'cell':18s}" + "".join(f"{spacing:>14.0f}" for spacing in args.spacings))
            for name in names:
                cells = []
                for spacing in args.spacings:
                    delay, slew = stage(buffers[name], resistance, capacitance, spacing)
                    cells.append(f"{delay / spacing * 100:7.1f} ({slew:3.0f})")
                print(f"{name:18s}" + "".join(f"{cell:>14s}" for cell in cells))
            print()


if __name__ == "__main__":
    main()
