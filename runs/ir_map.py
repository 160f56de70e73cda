#!/usr/bin/env python3
"""Draws a static drop map as a PNG from a voltage table of the IR check."""

import argparse
import csv
import struct
import zlib


def colour(fraction):
    """Blue through green and yellow to red, for 0 to 1."""
    stops = [(0.0, (40, 40, 160)), (0.33, (40, 170, 80)), (0.66, (240, 220, 40)), (1.0, (220, 30, 30))]
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(round(a + t * (b - a)) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)
    chunks = [(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)),
              (b"IDAT", zlib.compress(raw, 9)), (b"IEND", b"")]
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        for kind, data in chunks:
            handle.write(struct.pack(">I", len(data)) + kind + data)
            handle.write(struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--voltage", required=True, help="NET.voltage.csv")
    parser.add_argument("--supply", type=float, default=0.7, help="volts")
    parser.add_argument("--ground", action="store_true", help="the net is a ground, so its rise is the drop")
    parser.add_argument("--full-scale", type=float, required=True, help="drop in percent drawn red")
    parser.add_argument("--pixel", type=float, default=1.0, help="um a pixel")
    parser.add_argument("--marker", type=int, default=0, help="pixels drawn around each terminal")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    points = []
    with open(args.voltage) as handle:
        for row in csv.DictReader(handle):
            volts = float(row["Voltage"])
            drop = volts if args.ground else args.supply - volts
            points.append((float(row["X location"]), float(row["Y location"]), 100.0 * drop / args.supply))
    width = int(max(x for x, _, _ in points) / args.pixel) + 2
    height = int(max(y for _, y, _ in points) / args.pixel) + 2
    worst = [[None] * width for _ in range(height)]
    # Smaller drops first, so that the worst terminal stays on top
    for x, y, drop in sorted(points, key=lambda point: point[2]):
        column, row = int(x / args.pixel), height - 1 - int(y / args.pixel)
        for near_row in range(max(row - args.marker, 0), min(row + args.marker + 1, height)):
            for near_column in range(max(column - args.marker, 0), min(column + args.marker + 1, width)):
                worst[near_row][near_column] = drop
    rows = []
    for line in worst:
        pixels = []
        for drop in line:
            pixels.extend((255, 255, 255) if drop is None else colour(drop / args.full_scale))
        rows.append(pixels)
    write_png(args.out, width, height, rows)
    print(f"{len(points)} terminals, worst {max(d for _, _, d in points):.3f} %, {width} by {height} pixels")


if __name__ == "__main__":
    main()
