#!/usr/bin/env python3
"""Static drop map"""

import argparse
import csv
import struct
import sys
import zlib


def read_drops(path, supply, ground):
    points = []
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header is None or header[-3:] != ["X location", "Y location", "Voltage"]:
            sys.exit(f"drop_map: unexpected header in {path}: {header}")
        for number, row in enumerate(reader, start=2):
            try:
                x, y, volts = float(row[-3]), float(row[-2]), float(row[-1])
            except (ValueError, IndexError):
                sys.exit(f"drop_map: unparsed line {number} in {path}")
            drop = volts if ground else supply - volts
            points.append((x, y, drop, row[0]))
    if not points:
        sys.exit(f"drop_map: no points in {path}")
    return points


def colour(fraction):
    # Blue through green and yellow to red
    stops = [(0.0, (20, 40, 160)), (0.35, (30, 170, 90)), (0.7, (240, 220, 40)), (1.0, (210, 30, 30))]
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(round(a + t * (b - a)) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(v for rgb in row for v in rgb) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Draw the worst static drop per bin of each rail")
    parser.add_argument("ir_dir", help="folder with VDD.voltage.csv and VSS.voltage.csv")
    parser.add_argument("png")
    parser.add_argument("--supply", type=float, default=0.7, help="nominal VDD in volts")
    parser.add_argument("--bin", type=float, default=2.0, help="bin size in um")
    parser.add_argument("--scale", type=float, default=3.0, help="drop in percent at full red")
    parser.add_argument("--zoom", type=int, default=3, help="pixels per bin")
    args = parser.parse_args()

    panels = []
    for net, ground in (("VDD", False), ("VSS", True)):
        points = read_drops(f"{args.ir_dir}/{net}.voltage.csv", args.supply, ground)
        width = int(max(p[0] for p in points) / args.bin) + 1
        height = int(max(p[1] for p in points) / args.bin) + 1
        grid = [[None] * width for _ in range(height)]
        for x, y, drop, _ in points:
            column, row = int(x / args.bin), int(y / args.bin)
            if grid[row][column] is None or drop > grid[row][column]:
                grid[row][column] = drop
        worst = max(points, key=lambda p: p[2])
        print(f"drop_map: {net} worst {100 * worst[2] / args.supply:.2f}% at ({worst[0]:.1f}, {worst[1]:.1f}) um, {worst[3]}")
        panels.append(grid)

    # Stack the panels, VDD above VSS, with a grey band between them
    width = max(len(grid[0]) for grid in panels)
    pixels = []
    for index, grid in enumerate(panels):
        if index:
            pixels.extend([[(128, 128, 128)] * width * args.zoom for _ in range(3 * args.zoom)])
        for row in reversed(grid):
            line = []
            for value in row + [None] * (width - len(row)):
                line.append((0, 0, 0) if value is None else colour(100 * value / args.supply / args.scale))
            line = [rgb for rgb in line for _ in range(args.zoom)]
            pixels.extend([line] * args.zoom)
    write_png(args.png, width * args.zoom, len(pixels), pixels)
    print(f"drop_map: wrote {args.png}, {width * args.zoom} x {len(pixels)} pixels, {args.bin} um bins, red at {args.scale}%")


if __name__ == "__main__":
    main()
