#!/usr/bin/env python3
"""Writes the slice's supply feed points, where the top's M7 straps cross its M6 pin pieces."""

import argparse
import math
import re
import sys

PORT = re.compile(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)"
                  r"\s*\+\s+(?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
STRIPE = re.compile(r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)(?:\s+\+\s+SHAPE\s+\S+)?\s*"
                    r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*\)")


def read_units(lines, path):
    for line in lines:
        match = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
        if match:
            return float(match.group(1))
    sys.exit(f"{path}: no UNITS line")


def section(lines, name):
    inside = False
    for line in lines:
        if line.startswith(name):
            inside = True
            continue
        if line.startswith(f"END {name}"):
            return
        if inside:
            yield line


def read_pieces(path, layer, nets):
    """Supply pin pieces of each net on one layer, as (x low, x high, y centre) in um, and the die's height."""
    with open(path) as handle:
        lines = handle.readlines()
    units = read_units(lines, path)
    pieces = {net: [] for net in nets}
    for statement in "".join(section(lines, "PINS")).split(";"):
        match = re.match(r"\s*-\s+\S+\s+\+\s+NET\s+(\S+)", statement)
        if not match or match.group(1) not in pieces:
            continue
        net = match.group(1)
        for port in PORT.finditer(statement):
            if port.group(1) != layer:
                continue
            if port.group(8) != "N":
                sys.exit(f"{path}: a {net} pin piece is placed {port.group(8)}, not N")
            x0, y0, x1, y1, x, y = (int(value) for value in port.group(2, 3, 4, 5, 6, 7))
            if x1 - x0 <= y1 - y0:
                sys.exit(f"{path}: a {net} pin piece at ({x / units}, {y / units}) is not horizontal")
            pieces[net].append(((x + x0) / units, (x + x1) / units, (2 * y + y0 + y1) / 2 / units))
    for net, found in pieces.items():
        if not found:
            sys.exit(f"{path}: {net} has no pin pieces on {layer}")
    die = [line for line in lines if line.startswith("DIEAREA")]
    if not die:
        sys.exit(f"{path}: no DIEAREA line")
    corners = [int(value) for value in re.findall(r"-?\d+", die[0])]
    return pieces, (max(corners[1::2]) - min(corners[1::2])) / units


def read_settings(path, names):
    values = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+(\S+)", line)
            if match and match.group(1) in names:
                values[match.group(1)] = float(match.group(2))
    missing = [name for name in names if name not in values]
    if missing:
        sys.exit(f"{path}: no {', '.join(missing)}")
    return [values[name] for name in names]


def feed_points(pieces, first_centre, pitch, offset, width):
    """A point where each strap of the net, offset from the pair's centre, lies wholly over a piece."""
    points = []
    for low, high, y in pieces:
        start = math.floor((low - first_centre - offset) / pitch)
        end = math.ceil((high - first_centre - offset) / pitch)
        crossings = [first_centre + offset + index * pitch for index in range(start, end + 1)]
        crossings = [x for x in crossings if low <= x - width / 2 and x + width / 2 <= high]
        if not crossings:
            sys.exit(f"no strap crosses the piece from {low:.3f} to {high:.3f} um at y {y:.3f} um")
        points.extend((x, y) for x in crossings)
    return points


def check_top(path, master, height, layer, width, points):
    """Each point must lie on a strap of its net over every instance of the slice in the top's DEF."""
    with open(path) as handle:
        lines = handle.readlines()
    units = read_units(lines, path)
    instances = []
    for line in section(lines, "COMPONENTS"):
        match = COMPONENT.match(line)
        if match and match.group(2) == master:
            instances.append((match.group(1), int(match.group(3)) / units, int(match.group(4)) / units,
                              match.group(5)))
    if not instances:
        sys.exit(f"{path}: no instance of {master}")
    straps = {net: [] for net in points}
    net = None
    for line in section(lines, "SPECIALNETS"):
        match = re.match(r"\s*-\s+(\S+)", line)
        if match:
            net = match.group(1)
        match = STRIPE.search(line)
        if not match or net not in straps or match.group(1) != layer:
            continue
        x0, y0 = int(match.group(3)), int(match.group(4))
        x1 = x0 if match.group(5) == "*" else int(match.group(5))
        y1 = y0 if match.group(6) == "*" else int(match.group(6))
        if x0 == x1:
            half = int(match.group(2)) / 2
            straps[net].append(((x0 - half) / units, (x0 + half) / units, min(y0, y1) / units, max(y0, y1) / units))
    for name, left, bottom, orient in instances:
        if orient not in ("N", "FS"):
            sys.exit(f"{path}: {name} is placed {orient}, so its pieces do not line up with the M7 straps")
        for net, net_points in points.items():
            for x, y in net_points:
                top_x = left + x
                top_y = bottom + (y if orient == "N" else height - y)
                if not any(low <= top_x - width / 2 + 0.0005 and top_x + width / 2 - 0.0005 <= high
                           and y_low <= top_y <= y_high for low, high, y_low, y_high in straps[net]):
                    sys.exit(f"{path}: no {net} strap on {layer} under the feed point ({x:.3f}, {y:.3f}) of {name}")
    return len(instances)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="the slice's DEF")
    parser.add_argument("--settings", default="flow/settings/home_agent.tcl", help="the top's layout settings")
    parser.add_argument("--layer", default="M6")
    parser.add_argument("--top-def", help="a top's DEF, whose M7 straps every point must lie on")
    parser.add_argument("--master", default="ha_slice")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    pitch, width, spacing = read_settings(args.settings, ["pdn_m7_slice_pitch", "pdn_m7_width", "pdn_m7_spacing"])
    step = width + spacing

    # The top centres one pair on the first piece of the lowest strap, with
    # the ground strap on the left, as pdngen starts a pair with ground
    rails = {"VSS": -step / 2, "VDD": step / 2}
    pieces, height = read_pieces(args.def_path, args.layer, rails)
    low, high, _ = min(pieces["VDD"], key=lambda piece: (piece[2], piece[0]))
    first_centre = (low + high) / 2
    points = {net: feed_points(pieces[net], first_centre, pitch, offset, width) for net, offset in rails.items()}
    for net in rails:
        print(f"{net}: {len(pieces[net])} pin pieces, {len(points[net])} points")
    if args.top_def:
        count = check_top(args.top_def, args.master, height, "M7", width, points)
        print(f"every point lies on a strap of its net over the {count} slices of {args.top_def}")

    lines = [f"# Generated by scripts/slice_power_sources.py from {args.def_path} and {args.settings}",
             f"# A point at the centre of every M7 strap of the top that lies wholly over an {args.layer} pin piece",
             "[power]"]
    for net in ("VDD", "VSS"):
        lines.append(f"sources.{net} = [")
        lines.extend(f'  ["{args.layer}", {x:.3f}, {y:.3f}],' for x, y in points[net])
        lines.append("]")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
