"""Collects one build's release figures into JSON, or renders two such files as a table."""

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from cell_breakdown import CLASSES, count  # noqa: E402

SLICES = 8
LEVELS = ("ha_slice", "home_agent")
CLOCK_LINE = re.compile(
    r"^clock_latency: (SS|FF): block ([0-9.]+)/([0-9.]+) ps, top trunk ([0-9.]+)/([0-9.]+) ps, "
    r"slices up to ([0-9.]+)/([0-9.]+) ps", re.M)
HOLD_LINE = re.compile(r"^hold_buffers \S+: port inputs ([0-9]+), shift paths ([0-9]+), functional paths ([0-9]+)$", re.M)
FLAT_LINE = re.compile(
    r"^flat_timing (PASS|FAIL): SS: worst setup (-?[0-9.]+) ps, worst hold (-?[0-9.]+) ps over func/shift; "
    r"FF: worst setup (-?[0-9.]+) ps, worst hold (-?[0-9.]+) ps", re.M)


def read(path):
    if not os.path.exists(path):
        sys.exit(f"release_figures: {path} is missing")
    with open(path) as handle:
        return handle.read()


def figure(report, name, path):
    if name not in report["figures"]:
        sys.exit(f"release_figures: {path} has no figure {name}")
    return report["figures"][name]


# COLLECT
def collect(build, run):
    result = {"generator": "scripts/release_figures.py collect", "run": run, "levels": {}}
    for level in LEVELS:
        path = os.path.join(build, "signoff", level, "report.json")
        report = json.loads(read(path))
        if report.get("verdict") != "PASS":
            sys.exit(f"release_figures: {path} is not a passing sign-off ({report.get('verdict')})")
        figures = {name: figure(report, name, path) for name in (
            "cell_area_um2", "power_mw", "macro_power_mw", "leakage_power_mw", "wire_length_um",
            "ir_drop_pct", "setup_slack_ns", "hold_slack_ns")}
        figures["cells"] = count(os.path.join(build, "layout", level, "final.v"))
        match = HOLD_LINE.search(read(os.path.join(build, "checks", "hold_buffers", f"{level}.log")))
        if not match:
            sys.exit(f"release_figures: no hold buffer count for {level}")
        figures["hold_buffers"] = dict(zip(("port inputs", "shift paths", "functional paths"), map(int, match.groups())))
        result["levels"][level] = figures

    text = read(os.path.join(build, "checks", "clock_latency", "timing.log"))
    clock = {}
    for corner, block, block_skew, trunk, trunk_skew, slice_latency, slice_skew in CLOCK_LINE.findall(text):
        clock[corner] = {"block": [float(block), float(block_skew)], "top trunk": [float(trunk), float(trunk_skew)],
                         "slice": [float(slice_latency), float(slice_skew)]}
    if sorted(clock) != ["FF", "SS"]:
        sys.exit("release_figures: the clock check's log has no line for SS and FF")
    result["clock"] = clock

    match = FLAT_LINE.search(read(os.path.join(build, "checks", "flat_timing", "result.txt")))
    if not match:
        sys.exit("release_figures: the flat timing result has no figures")
    verdict, ss_setup, ss_hold, ff_setup, ff_hold = match.groups()
    result["flat"] = {"verdict": verdict, "setup_ps": min(float(ss_setup), float(ff_setup)),
                      "hold_ps": min(float(ss_hold), float(ff_hold))}
    return result


# TABLE
def rows(figures):
    slice_, top = figures["levels"]["ha_slice"], figures["levels"]["home_agent"]
    out = []
    for label in [name for name, _ in CLASSES] + ["synthesized"]:
        cells = (slice_["cells"][label], top["cells"][label])
        out.append((f"cells, {label}", cells[0], cells[1], SLICES * cells[0] + cells[1], "{:,}"))
        if label == "hold buffers":
            for kind in ("port inputs", "shift paths", "functional paths"):
                counts = (slice_["hold_buffers"][kind], top["hold_buffers"][kind])
                out.append((f"hold buffers on {kind}", counts[0], counts[1], SLICES * counts[0] + counts[1], "{:,}"))
    totals = (sum(slice_["cells"].values()), sum(top["cells"].values()))
    out.append(("cells, total", totals[0], totals[1], SLICES * totals[0] + totals[1], "{:,}"))
    area = (slice_["cell_area_um2"], top["cell_area_um2"])
    out.append(("cell area (um2)", area[0], area[1], SLICES * area[0] + area[1], "{:,.0f}"))
    top_own = top["power_mw"] - top["macro_power_mw"]
    out.append(("workload power at TT (mW), top without slices", slice_["power_mw"], top_own,
                SLICES * slice_["power_mw"] + top_own, "{:.2f}"))
    out.append(("leakage at TT (mW)", slice_["leakage_power_mw"], top["leakage_power_mw"],
                SLICES * slice_["leakage_power_mw"] + top["leakage_power_mw"], "{:.3f}"))
    out.append(("wire length (mm)", slice_["wire_length_um"] / 1e3, top["wire_length_um"] / 1e3,
                (SLICES * slice_["wire_length_um"] + top["wire_length_um"]) / 1e3, "{:,.1f}"))
    out.append(("static IR drop (%)", slice_["ir_drop_pct"], top["ir_drop_pct"], None, "{:.3f}"))
    out.append(("setup slack (ps), block flat", slice_["setup_slack_ns"] * 1e3, top["setup_slack_ns"] * 1e3,
                figures["flat"]["setup_ps"], "{:+.1f}"))
    out.append(("hold slack (ps), block flat", slice_["hold_slack_ns"] * 1e3, top["hold_slack_ns"] * 1e3,
                figures["flat"]["hold_ps"], "{:+.1f}"))
    for corner in ("SS", "FF"):
        clock = figures["clock"][corner]
        out.append((f"clock insertion (ps) at {corner}, top trunk", clock["slice"][0], clock["top trunk"][0],
                    clock["block"][0], "{:.0f}"))
        out.append((f"clock skew (ps) at {corner}, top trunk", clock["slice"][1], clock["top trunk"][1],
                    clock["block"][1], "{:.1f}"))
    return out


def table(before, after):
    lines = [".. list-table::", "   :header-rows: 1", "",
             "   * - Figure", f"     - Slice, {before['run']}", f"     - Slice, {after['run']}",
             f"     - Top, {before['run']}", f"     - Top, {after['run']}",
             f"     - Block, {before['run']}", f"     - Block, {after['run']}"]
    for (label, *old), (_, *new) in zip(rows(before), rows(after)):
        text = old[3]
        cells = [old[0], new[0], old[1], new[1], old[2], new[2]]
        lines.append(f"   * - {label}")
        for value in cells:
            lines.append("     - " + ("" if value is None else text.format(value)))
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    gather = commands.add_parser("collect")
    gather.add_argument("build")
    gather.add_argument("--run", required=True)
    gather.add_argument("--out", required=True)
    render = commands.add_parser("table")
    render.add_argument("before")
    render.add_argument("after")
    args = parser.parse_args()
    if args.command == "collect":
        with open(args.out, "w") as handle:
            json.dump(collect(args.build, args.run), handle, indent=1, sort_keys=True)
            handle.write("\n")
    else:
        print(table(json.loads(read(args.before)), json.loads(read(args.after))))


if __name__ == "__main__":
    main()
