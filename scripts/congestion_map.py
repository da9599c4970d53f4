#!/usr/bin/env python3
"""Routing demand map from a global-route guide file, as a small PNG and a summary.

congestion_map.py ROUTE.guide PICTURE.png [--region X0 Y0 X1 Y1] [--width PX]
"""

import argparse
import struct
import sys
import zlib

# signal layers and their track pitch in um
PITCHES = {"Metal2": 0.48, "Metal3": 0.42, "Metal4": 0.48, "Metal5": 0.42}
DBU = 1000


def read_guides(path):
    rects = []
    with open(path) as guide:
        for line in guide:
            fields = line.split()
            if len(fields) == 5 and fields[4] in PITCHES:
                rects.append((*(int(v) for v in fields[:4]), fields[4]))
    if not rects:
        sys.exit(f"congestion_map: no guides on Metal2 to Metal5 in {path}")
    return rects


def demand_map(rects):
    gcell = min(min(r[2] - r[0], r[3] - r[1]) for r in rects)
    x_max = max(r[2] for r in rects)
    y_max = max(r[3] for r in rects)
    columns = -(-x_max // gcell)
    rows = -(-y_max // gcell)
    demand = [[0.0] * columns for _ in range(rows)]
    for x0, y0, x1, y1, layer in rects:
        for row in range(y0 // gcell, -(-y1 // gcell)):
            for column in range(x0 // gcell, -(-x1 // gcell)):
                demand[row][column] += 1
    capacity = sum(gcell / DBU / pitch for pitch in PITCHES.values())
    usage = [[value / capacity for value in line] for line in demand]
    return gcell, usage


def colour(value):
    # white at 0, yellow at half the tracks, red at all of them and beyond
    value = max(0.0, value)
    if value < 0.5:
        return (255, 255, int(255 * (1 - value / 0.5)))
    return (255, max(0, int(255 * (1 - (value - 0.5) / 0.5))), 0)


def write_png(path, pixels):
    height = len(pixels)
    width = len(pixels[0])
    raw = b"".join(b"\x00" + bytes(channel for pixel in line for channel in pixel) for line in reversed(pixels))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("guide")
    parser.add_argument("png")
    parser.add_argument("--region", nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"),
                        help="area in um whose mean and peak are reported")
    parser.add_argument("--scale", type=int, default=4, help="pixels per gcell")
    args = parser.parse_args()

    gcell, usage = demand_map(read_guides(args.guide))
    pixels = []
    for line in usage:
        row = [colour(value) for value in line for _ in range(args.scale)]
        pixels += [row] * args.scale
    write_png(args.png, pixels)

    values = sorted((value, row, column) for row, line in enumerate(usage) for column, value in enumerate(line))
    size = gcell / DBU
    print(f"gcell {size:.2f} um, {len(usage[0])} x {len(usage)}")
    print(f"gcells over 90% of the tracks: {sum(1 for value, _, _ in values if value > 0.9)}")
    peak, row, column = values[-1]
    print(f"peak {100 * peak:.0f}% at ({column * size:.0f}, {row * size:.0f}) um")
    if args.region:
        x0, y0, x1, y1 = (int(v / size) for v in args.region)
        inside = [usage[r][c] for r in range(y0, min(y1, len(usage))) for c in range(x0, min(x1, len(usage[0])))]
        print(f"region mean {100 * sum(inside) / len(inside):.0f}%, peak {100 * max(inside):.0f}%")


if __name__ == "__main__":
    main()
