"""Compares the top's boundary slack through the slice views with flat timing."""

import argparse
import sys


def read(path):
    results = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if len(words) != 7:
                sys.exit(f"boundary_compare FAIL: {path} line {number} is not mode, corner, side, group, kind, slack, end")
            mode, corner, side, group, kind, slack, end = words
            if slack == "none":
                continue
            results[(mode, corner, side, group, kind)] = (float(slack), end)
    if not results:
        sys.exit(f"boundary_compare FAIL: {path} holds no slack")
    return results


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", nargs="+", required=True)
    parser.add_argument("--flat", nargs="+", required=True)
    args = parser.parse_args()

    views = {}
    flat = {}
    for path in args.views:
        views.update(read(path))
    for path in args.flat:
        flat.update(read(path))
    only = sorted(set(views) ^ set(flat))
    if only:
        sys.exit(f"boundary_compare FAIL: {len(only)} path groups found by one model only, such as {only[0]}")

    # WORST OF EACH KIND
    # Slack through the views less flat slack: positive where the views are
    # optimistic
    summary = {}
    for key in sorted(views):
        mode, corner, side, group, kind = key
        difference = views[key][0] - flat[key][0]
        entry = summary.setdefault((mode, corner, side, kind), {"views": None, "flat": None, "high": None, "low": None})
        if entry["views"] is None or views[key][0] < entry["views"][0]:
            entry["views"] = (views[key][0], group)
        if entry["flat"] is None or flat[key][0] < entry["flat"][0]:
            entry["flat"] = (flat[key][0], group)
        if entry["high"] is None or difference > entry["high"][0]:
            entry["high"] = (difference, group)
        if entry["low"] is None or difference < entry["low"][0]:
            entry["low"] = (difference, group)

    print("mode corner check paths views flat views-flat(range)")
    for (mode, corner, side, kind), entry in sorted(summary.items()):
        check = "setup" if side == "max" else "hold"
        print(f"{mode} {corner} {check} {kind} {entry['views'][0]:.1f} ({entry['views'][1]}) "
              f"{entry['flat'][0]:.1f} ({entry['flat'][1]}) {entry['low'][0]:+.1f} to {entry['high'][0]:+.1f}")

    optimism = max((entry["high"][0], key) for key, entry in summary.items())
    pessimism = min((entry["low"][0], key) for key, entry in summary.items())
    print(f"boundary_compare: {len(views)} path groups, slack through the views less flat slack from "
          f"{pessimism[0]:+.1f} ps ({' '.join(pessimism[1])}) to {optimism[0]:+.1f} ps ({' '.join(optimism[1])})")


if __name__ == "__main__":
    main()
