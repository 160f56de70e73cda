"""Draws a clock tree as a PNG from the hops that flow/clock_picture.tcl writes."""

import argparse
import struct
import zlib

BACKGROUND = (16, 16, 24)
MACRO = (70, 70, 80)
SINK = (90, 110, 150)
FREE = [(250, 210, 60), (250, 150, 40), (230, 80, 40), (200, 40, 90)]
GATED = [(60, 220, 230), (60, 160, 240), (120, 110, 250), (180, 90, 240)]


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(value for pixel in pixels[row * width:(row + 1) * width] for value in pixel)
                   for row in range(height))
    chunks = [(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)),
              (b"IDAT", zlib.compress(raw, 9)), (b"IEND", b"")]
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        for kind, data in chunks:
            handle.write(struct.pack(">I", len(data)) + kind + data)
            handle.write(struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("segments")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=2000)
    args = parser.parse_args()

    macros, hops, die = [], [], None
    with open(args.segments) as handle:
        for line in handle:
            words = line.split()
            if words[0] == "die":
                die = list(map(float, words[1:5]))
            elif words[0] == "macro":
                macros.append(list(map(float, words[1:5])))
            elif words[0] == "hop":
                hops.append((int(words[1]), words[2] == "1", *map(float, words[3:7]), words[7]))
    if die is None or not hops:
        raise SystemExit(f"clock_picture: {args.segments} has no die or no hops")

    scale = (args.width - 1) / (die[2] - die[0])
    height = int((die[3] - die[1]) * scale) + 1
    pixels = [BACKGROUND] * (args.width * height)

    def point(x, y):
        return round((x - die[0]) * scale), height - 1 - round((y - die[1]) * scale)

    def plot(column, row, colour, size=0):
        for dx in range(-size, size + 1):
            for dy in range(-size, size + 1):
                if 0 <= column + dx < args.width and 0 <= row + dy < height:
                    pixels[(row + dy) * args.width + column + dx] = colour

    # Manhattan hops, horizontal first, as the router mostly draws them
    def line(x0, y0, x1, y1, colour, size):
        (c0, r0), (c1, r1) = point(x0, y0), point(x1, y1)
        for column in range(min(c0, c1), max(c0, c1) + 1):
            plot(column, r0, colour, size)
        for row in range(min(r0, r1), max(r0, r1) + 1):
            plot(c1, row, colour, size)

    for x0, y0, x1, y1 in macros:
        (c0, r0), (c1, r1) = point(x0, y0), point(x1, y1)
        for row in range(min(r0, r1), max(r0, r1) + 1):
            for column in range(min(c0, c1), max(c0, c1) + 1):
                plot(column, row, MACRO)
    for depth, gated, x0, y0, x1, y1, kind in sorted(hops, key=lambda hop: hop[6] != "sink"):
        if kind == "sink":
            line(x0, y0, x1, y1, SINK, 0)
    for depth, gated, x0, y0, x1, y1, kind in sorted(hops, key=lambda hop: -hop[0]):
        if kind != "sink":
            palette = GATED if gated else FREE
            line(x0, y0, x1, y1, palette[min(depth, len(palette) - 1)], 1)
    write_png(args.png, args.width, height, pixels)


if __name__ == "__main__":
    main()
