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


# Glyphs of 5 x 7 pixels for the labels, one string of five bits per row
GLYPHS = {
    "0": ["01110", "10001", "10011", "10101", "11001", "10001", "01110"],
    "1": ["00100", "01100", "00100", "00100", "00100", "00100", "01110"],
    "2": ["01110", "10001", "00001", "00010", "00100", "01000", "11111"],
    "3": ["11110", "00001", "00001", "01110", "00001", "00001", "11110"],
    "4": ["00010", "00110", "01010", "10010", "11111", "00010", "00010"],
    "5": ["11111", "10000", "11110", "00001", "00001", "10001", "01110"],
    "6": ["00110", "01000", "10000", "11110", "10001", "10001", "01110"],
    "7": ["11111", "00001", "00010", "00100", "01000", "01000", "01000"],
    "8": ["01110", "10001", "10001", "01110", "10001", "10001", "01110"],
    "9": ["01110", "10001", "10001", "01111", "00001", "00010", "01100"],
    ".": ["00000", "00000", "00000", "00000", "00000", "01100", "01100"],
    "%": ["11000", "11001", "00010", "00100", "01000", "10011", "00011"],
    " ": ["00000"] * 7,
    "D": ["11110", "10001", "10001", "10001", "10001", "10001", "11110"],
    "F": ["11111", "10000", "10000", "11110", "10000", "10000", "10000"],
    "O": ["01110", "10001", "10001", "10001", "10001", "10001", "01110"],
    "P": ["11110", "10001", "10001", "11110", "10000", "10000", "10000"],
    "R": ["11110", "10001", "10001", "11110", "10100", "10010", "10001"],
    "S": ["01111", "10000", "10000", "01110", "00001", "00001", "11110"],
    "V": ["10001", "10001", "10001", "10001", "10001", "01010", "00100"],
}


def draw_text(pixels, x, y, text, size, rgb=(255, 255, 255)):
    for index, char in enumerate(text):
        for row, bits in enumerate(GLYPHS[char]):
            for column, bit in enumerate(bits):
                if bit == "1":
                    for dy in range(size):
                        for dx in range(size):
                            pixels[y + row * size + dy][x + (6 * index + column) * size + dx] = rgb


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

    # Stack the panels, VDD above VSS, each under its label, with a colour bar on the right
    size = max(args.zoom - 1, 1)
    label_height = 9 * size
    width = max(len(grid[0]) for grid in panels) * args.zoom
    bar_left = width + 6 * size
    total_width = bar_left + 4 * size + 6 * 6 * size
    background = (255, 255, 255)
    pixels = []
    for net, grid in zip(("VDD", "VSS"), panels):
        top = len(pixels)
        pixels.extend([[background] * total_width for _ in range(label_height)])
        draw_text(pixels, 0, top + size, net, size, (0, 0, 0))
        for row in reversed(grid):
            line = []
            for value in row + [None] * (width // args.zoom - len(row)):
                line.append((0, 0, 0) if value is None else colour(100 * value / args.supply / args.scale))
            line = [rgb for rgb in line for _ in range(args.zoom)]
            line += [background] * (total_width - len(line))
            pixels.extend([list(line) for _ in range(args.zoom)])

    # Draw the colour bar in percent of VDD, full red at the scale
    bar_top = label_height
    bar_bottom = len(pixels) - 4 * size
    for y in range(bar_top, bar_bottom):
        rgb = colour((bar_bottom - 1 - y) / (bar_bottom - bar_top - 1))
        for x in range(bar_left, bar_left + 3 * size):
            pixels[y][x] = rgb
    ticks = 6
    for tick in range(ticks + 1):
        percent = args.scale * tick / ticks
        y = bar_bottom - 1 - round(tick * (bar_bottom - bar_top - 1) / ticks)
        for x in range(bar_left + 3 * size, bar_left + 4 * size):
            pixels[y][x] = (0, 0, 0)
        draw_text(pixels, bar_left + 4 * size + size, min(max(y - 3 * size, 0), len(pixels) - 7 * size),
                  f"{percent:.1f}%", size, (0, 0, 0))
    pixels.extend([[background] * total_width for _ in range(label_height)])
    draw_text(pixels, 0, len(pixels) - 8 * size, "DROP % OF VDD", size, (0, 0, 0))
    write_png(args.png, total_width, len(pixels), pixels)
    print(f"drop_map: wrote {args.png}, {total_width} x {len(pixels)} pixels, {args.bin} um bins, red at {args.scale}%")


if __name__ == "__main__":
    main()
