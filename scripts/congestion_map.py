#!/usr/bin/env python3
# ============================================================================
# congestion_map.py
# PNG of global-route demand and overflow
# ============================================================================

"""Draws the routing demand of a global route, taken from its guide file,
with every gcell edge that the router reported over capacity in red, and
the macros of the DEF in grey."""

import argparse
import re
import struct
import zlib


def read_def(path):
    """Die box and placed macro boxes (in database units) of a DEF."""
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    placed = re.findall(r"- (\S+) (\S+) \+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", text)
    return units, die, placed


def read_macro_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for name, width, height in re.findall(
                r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--guides", required=True)
    parser.add_argument("--report", required=True, help="congestion report of the global route")
    parser.add_argument("--lef", nargs="*", default=[], help="LEF files of the macros")
    parser.add_argument("--size", type=int, default=600, help="width of the picture in pixels")
    parser.add_argument("--png", required=True)
    args = parser.parse_args()

    units, die, placed = read_def(args.def_file)
    sizes = read_macro_sizes(args.lef)
    x0, y0, x1, y1 = die
    scale = args.size / (x1 - x0)
    width = args.size
    height = int(round((y1 - y0) * scale))

    def pixel_box(ax, ay, bx, by):
        return (max(0, int((ax - x0) * scale)), max(0, int((y1 - by) * scale)),
                min(width, int((bx - x0) * scale) + 1), min(height, int((y1 - ay) * scale) + 1))

    # Demand: guide boxes on the signal layers above Metal1, per pixel
    demand = [0] * (width * height)
    with open(args.guides) as guides:
        for line in guides:
            fields = line.split()
            if len(fields) != 5 or fields[4] == "Metal1":
                continue
            px0, py0, px1, py1 = pixel_box(*(int(value) for value in fields[:4]))
            for py in range(py0, py1):
                row = py * width
                for px in range(px0, px1):
                    demand[row + px] += 1
    peak = sorted(demand)[int(len(demand) * 0.995)] or 1

    pixels = bytearray(width * height * 3)
    for index, value in enumerate(demand):
        level = min(1.0, value / peak)
        pixels[index * 3:index * 3 + 3] = bytes((int(40 + 120 * level), int(40 + 160 * level), int(60 + 40 * level)))

    for name, master, px, py, orient in placed:
        if master not in sizes:
            continue
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        bx0, by0, bx1, by1 = pixel_box(int(px), int(py), int(px) + w * units, int(py) + h * units)
        for py_ in range(by0, by1):
            for px_ in range(bx0, bx1):
                index = (py_ * width + px_) * 3
                shade = 90 if py_ in (by0, by1 - 1) or px_ in (bx0, bx1 - 1) else 70
                pixels[index:index + 3] = bytes((shade, shade, shade))

    # Overflow from the report, in red by how far the edge is over
    report = open(args.report).read()
    for capacity, usage, over, ax, ay, bx, by in re.findall(
            r"capacity:(\d+) usage:(\d+) congestion:(\d+)\s*\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)",
            report):
        level = min(1.0, int(over) / max(1, int(capacity)))
        px0, py0, px1, py1 = pixel_box(*(float(value) * units for value in (ax, ay, bx, by)))
        for py_ in range(py0, py1):
            for px_ in range(px0, px1):
                index = (py_ * width + px_) * 3
                pixels[index:index + 3] = bytes((255, int(200 * (1 - level)), 0))

    write_png(args.png, width, height, pixels)


if __name__ == "__main__":
    main()
