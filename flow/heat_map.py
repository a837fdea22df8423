#!/usr/bin/env python3
"""Draw the routing congestion table of OpenROAD as a PNG, with the die and macro outlines."""

import argparse
import csv
import re
import struct
import zlib
from pathlib import Path

SCALE = 4  # pixels per um


def read_table(path):
    cells = []
    with open(path, newline="") as table:
        for row in csv.DictReader(table):
            values = list(row.values())
            cells.append(tuple(float(value) for value in values[:5]))
    return cells


def read_def(path):
    """Die outline and macro boxes, in um."""
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [(int(x) / units, int(y) / units)
           for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.search(r"DIEAREA(.*?);", text, re.S).group(1))]
    if len(die) == 2:
        (x0, y0), (x1, y1) = die
        die = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
    sizes = {"fakeram7_256x256": (33.25, 84.0), "fakeram_256x128": (16.72, 84.0)}
    macros = []
    for master, x, y, orient in re.findall(r"- \S+ (fakeram\w+) .*?\+ (?:FIXED|PLACED|FIRM) \( (\d+) (\d+) \) (\w+)", text):
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        macros.append((int(x) / units, int(y) / units, width, height))
    return die, macros


def color(percent):
    """Blue through green and yellow to red at 100%, white beyond."""
    if percent > 100:
        return (255, 255, 255)
    stops = [(0, (20, 20, 90)), (50, (40, 160, 60)), (80, (230, 210, 40)), (100, (220, 30, 30))]
    for (low, low_color), (high, high_color) in zip(stops, stops[1:]):
        if percent <= high:
            share = (percent - low) / (high - low)
            return tuple(round(a + (b - a) * share) for a, b in zip(low_color, high_color))
    return stops[-1][1]


def inside(polygon, x, y):
    crossings = 0
    for (x0, y0), (x1, y1) in zip(polygon, polygon[1:] + polygon[:1]):
        if (y0 > y) != (y1 > y) and x < x0 + (y - y0) * (x1 - x0) / (y1 - y0):
            crossings += 1
    return crossings % 2 == 1


def write_png(path, pixels, width, height):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9))
                           + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table")
    parser.add_argument("def_file")
    parser.add_argument("png")
    args = parser.parse_args()

    cells = read_table(args.table)
    die, macros = read_def(args.def_file)
    right = max(x for x, _ in die)
    top = max(y for _, y in die)
    width, height = int(right * SCALE) + 1, int(top * SCALE) + 1
    pixels = bytearray(width * height * 3)

    def paint(x, y, rgb):
        if 0 <= x < width and 0 <= y < height:
            at = ((height - 1 - y) * width + x) * 3
            pixels[at:at + 3] = bytes(rgb)

    for x0, y0, x1, y1, value in cells:
        if not inside(die, (x0 + x1) / 2, (y0 + y1) / 2):
            continue
        rgb = color(value)
        for y in range(int(y0 * SCALE), int(y1 * SCALE)):
            for x in range(int(x0 * SCALE), int(x1 * SCALE)):
                paint(x, y, rgb)

    def line(x0, y0, x1, y1, rgb):
        steps = int(max(abs(x1 - x0), abs(y1 - y0)) * SCALE) + 1
        for step in range(steps + 1):
            share = step / steps
            paint(int((x0 + (x1 - x0) * share) * SCALE), int((y0 + (y1 - y0) * share) * SCALE), rgb)

    for (x0, y0), (x1, y1) in zip(die, die[1:] + die[:1]):
        line(x0, y0, x1, y1, (255, 255, 255))
    for x, y, w, h in macros:
        for edge in ((x, y, x + w, y), (x + w, y, x + w, y + h), (x + w, y + h, x, y + h), (x, y + h, x, y)):
            line(*edge, (200, 200, 200))

    write_png(args.png, pixels, width, height)
    cells = [cell for cell in cells if inside(die, (cell[0] + cell[2]) / 2, (cell[1] + cell[3]) / 2)]
    worst = max((value for *_, value in cells), default=0)
    over = sum(1 for *_, value in cells if value > 100)
    print(f"congestion: worst gcell {worst:.0f}%, {over} of {len(cells)} gcells over 100%")


if __name__ == "__main__":
    main()
