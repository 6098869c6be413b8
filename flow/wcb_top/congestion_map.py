#!/usr/bin/env python3
"""Congestion map of the top"""

import argparse
import re
import struct
import sys
import zlib
from collections import defaultdict


def fail(message):
    print(f"congestion_map: FAIL {message}", file=sys.stderr)
    sys.exit(1)


# Read macro sizes from the LEFs
def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                    macro = None
    return sizes


# Read the die and the placed macros from the DEF
def read_def(path, sizes):
    units = None
    die = None
    macros = []
    in_components = False
    with open(path) as def_file:
        text = def_file.read()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not match:
        fail(f"{path}: no UNITS line")
    units = float(match.group(1))
    match = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not match:
        fail(f"{path}: no DIEAREA line")
    die = [int(value) / units for value in match.groups()]
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        fail(f"{path}: no COMPONENTS section")
    for statement in section.group(1).split(";"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-" or words[2] not in sizes:
            continue
        placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        if not placed:
            fail(f"{path}: macro {words[1]} has no placement")
        x, y = int(placed.group(1)) / units, int(placed.group(2)) / units
        width, height = sizes[words[2]]
        if placed.group(3) in ("E", "W", "FE", "FW"):
            width, height = height, width
        macros.append((words[1], words[2], x, y, x + width, y + height))
    return die, macros


# Read the overflowing gcell edges of one congestion report
def read_report(path):
    edges = []
    kind = None
    overflow = None
    with open(path) as report:
        for line in report:
            line = line.strip()
            if line.startswith("violation type:"):
                kind = line.split(":", 1)[1].strip()
                overflow = None
            elif line.startswith("comment:"):
                match = re.search(r"capacity:(-?\d+) usage:(-?\d+) congestion:(-?\d+)", line)
                if not match:
                    fail(f"{path}: unparsed line '{line}'")
                overflow = int(match.group(3))
            elif line.startswith("bbox"):
                match = re.search(r"\(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)", line)
                if not match or kind is None or overflow is None:
                    fail(f"{path}: unparsed line '{line}'")
                box = [float(value) for value in match.groups()]
                edges.append((kind, overflow, box))
                kind = None
            elif line.startswith("srcs:") or not line:
                continue
            else:
                fail(f"{path}: unparsed line '{line}'")
    return edges


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(tag, data):
        body = tag + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        png.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        png.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--image", required=True)
    parser.add_argument("--scale", type=float, default=4.0, help="pixels per um")
    parser.add_argument("--bands", type=float, default=10.0, help="band height in um for the summary")
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    die, macros = read_def(args.def_file, sizes)
    edges = read_report(args.report)
    print(f"congestion_map: {len(edges)} overflowing gcell edges in {args.report}")

    # Paint partitions and SRAMs grey, horizontal overflow red, vertical blue
    width = int(die[2] * args.scale) + 1
    height = int(die[3] * args.scale) + 1
    pixels = bytearray([255]) * (width * height * 3)

    def paint(box, colour, blend=False):
        x0, y0, x1, y1 = [int(value * args.scale) for value in box]
        for py in range(max(0, y0), min(height, y1 + 1)):
            row = (height - 1 - py) * width
            for px in range(max(0, x0), min(width, x1 + 1)):
                index = (row + px) * 3
                if blend:
                    for channel in range(3):
                        pixels[index + channel] = min(pixels[index + channel], colour[channel])
                else:
                    pixels[index:index + 3] = bytes(colour)

    for name, master, *box in macros:
        paint(box, (205, 205, 205) if master.startswith("wcb_bank") else (150, 150, 150))
    for kind, overflow, box in edges:
        strength = min(1.0, 0.35 + 0.2 * overflow)
        fade = int(255 * (1 - strength))
        colour = (255, fade, fade) if kind.startswith("Horizontal") else (fade, fade, 255)
        paint(box, colour, blend=True)
    write_png(args.image, width, height, pixels)
    print(f"congestion_map: wrote {args.image} ({width} x {height})")

    # Summarize by region and by band of height
    regions = defaultdict(lambda: [0, 0])
    for kind, overflow, box in edges:
        centre_x, centre_y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        inside = [name for name, master, *outline in macros
                  if outline[0] <= centre_x <= outline[2] and outline[1] <= centre_y <= outline[3]]
        region = f"over {inside[0]}" if inside else "spine and channels"
        regions[(region, kind)][0] += 1
        regions[(region, kind)][1] += overflow
    for (region, kind), (count, overflow) in sorted(regions.items()):
        print(f"congestion_map: {region}: {kind}: {count} edges, {overflow} tracks over")
    bands = defaultdict(int)
    for kind, overflow, box in edges:
        bands[int(((box[1] + box[3]) / 2) // args.bands)] += overflow
    for band in sorted(bands):
        print(f"congestion_map: y {band * args.bands:6.1f} to {(band + 1) * args.bands:6.1f} um: {bands[band]} tracks over")


if __name__ == "__main__":
    main()
