"""Sums a sign-off power run's per-instance power by what placed each cell.

Reads the instances.tsv that sign-off's power check writes (instance, cell,
internal, switching and leakage power in watts) and files every instance under
the classes of scripts/cell_breakdown.py, with the SRAM macros apart. Prints
one CSV row per run and class, in milliwatts. Stops on a line it cannot read.
"""

import argparse
import csv
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from cell_breakdown import CLASSES, PHYSICAL, classify  # noqa: E402

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
MACROS = ("fakeram", "fakeregfile")


def sums(path):
    classes = {}
    with open(path, newline="") as handle:
        rows = csv.reader(handle, delimiter="\t")
        if next(rows, None) != COLUMNS:
            sys.exit(f"power_by_class: {path} does not start with the columns {' '.join(COLUMNS)}")
        for number, row in enumerate(rows, start=2):
            if len(row) != len(COLUMNS):
                sys.exit(f"power_by_class: {path} line {number} has {len(row)} fields")
            name, cell = row[0], row[1]
            try:
                internal, switching, leakage, total = (float(value) for value in row[2:])
            except ValueError:
                sys.exit(f"power_by_class: {path} line {number} has a figure that is not a number")
            if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
                sys.exit(f"power_by_class: {path} line {number}: the parts do not add up to the total")
            if cell.startswith(PHYSICAL):
                label = "physical"
            elif cell.startswith(MACROS):
                label = "SRAM macros"
            else:
                label = classify(name.lstrip("\\"))
            entry = classes.setdefault(label, [0, 0.0, 0.0, 0.0])
            entry[0] += 1
            entry[1] += internal
            entry[2] += switching
            entry[3] += leakage
    if "synthesized" not in classes:
        sys.exit(f"power_by_class: no synthesized cell in {path}")
    return classes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", help="LABEL=instances.tsv")
    args = parser.parse_args()
    labels = ["synthesized"] + [label for label, _ in CLASSES] + ["SRAM macros", "physical"]
    print("run,class,instances,internal_mw,switching_mw,leakage_mw,total_mw")
    for item in args.runs:
        run, _, path = item.partition("=")
        if not path:
            sys.exit(f"power_by_class: {item} is not LABEL=instances.tsv")
        classes = sums(path)
        grand = [0, 0.0, 0.0, 0.0]
        for label in labels:
            count, internal, switching, leakage = classes.get(label, [0, 0.0, 0.0, 0.0])
            grand = [grand[0] + count, grand[1] + internal, grand[2] + switching, grand[3] + leakage]
            print(f"{run},{label},{count},{internal * 1e3:.3f},{switching * 1e3:.3f},{leakage * 1e3:.3f},"
                  f"{(internal + switching + leakage) * 1e3:.3f}")
        print(f"{run},total,{grand[0]},{grand[1] * 1e3:.3f},{grand[2] * 1e3:.3f},{grand[3] * 1e3:.3f},"
              f"{(grand[1] + grand[2] + grand[3]) * 1e3:.3f}")


if __name__ == "__main__":
    main()
