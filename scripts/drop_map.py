#!/usr/bin/env python3
"""Picture of a supply net's static drop, from the voltage table of a sign-off run's ir check.

Each pixel is a square of the layout and shows the largest drop of any cell terminal in it, from
black (none) through blue, green and yellow to red (the scale's top). Areas without a terminal,
such as macros, stay dark grey. Writes a PNG with the standard library alone.
"""

import argparse
import csv
import struct
import sys
import zlib


def read_drops(path, supply, ground):
    """(x, y, drop in mV) of every terminal in the table."""
    drops = []
    with open(path, newline="") as table:
        reader = csv.DictReader(table)
        needed = {"X location", "Y location", "Voltage"}
        if reader.fieldnames is None or not needed <= set(reader.fieldnames):
            sys.exit(f"drop_map: {path} lacks the columns {sorted(needed)}")
        for row in reader:
            try:
                x, y, volts = float(row["X location"]), float(row["Y location"]), float(row["Voltage"])
            except ValueError:
                sys.exit(f"drop_map: {path}: cannot read the row {row}")
            drop = (supply - volts) if not ground else volts
            drops.append((x, y, drop * 1000.0))
    if not drops:
        sys.exit(f"drop_map: {path} has no terminal")
    return drops


def colour(fraction):
    """Black, blue, green, yellow, red for 0 to 1."""
    stops = [(0, 0, 0), (0, 0, 255), (0, 200, 0), (255, 230, 0), (255, 0, 0)]
    fraction = min(max(fraction, 0.0), 1.0) * (len(stops) - 1)
    low = min(int(fraction), len(stops) - 2)
    part = fraction - low
    return tuple(round(a + (b - a) * part) for a, b in zip(stops[low], stops[low + 1]))


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(c for pixel in pixels[row * width:(row + 1) * width] for c in pixel)
                   for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as image:
        image.write(b"\x89PNG\r\n\x1a\n")
        image.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        image.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        image.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("table", help="ir/NET.voltage.csv of a sign-off run")
    parser.add_argument("image", help="PNG to write")
    parser.add_argument("--supply", type=float, required=True, help="the net's ideal voltage in V")
    parser.add_argument("--ground", action="store_true", help="a ground net: the drop is the voltage itself")
    parser.add_argument("--die", type=float, nargs=4, required=True, metavar=("X1", "Y1", "X2", "Y2"),
                        help="the die in um")
    parser.add_argument("--pixel", type=float, default=0.54, help="pixel size in um")
    parser.add_argument("--scale-mv", type=float, required=True, help="the drop shown in red, in mV")
    parser.add_argument("--zoom", type=int, default=1, help="screen pixels for each pixel, each way")
    args = parser.parse_args()

    drops = read_drops(args.table, args.supply, args.ground)
    x1, y1, x2, y2 = args.die
    width = max(1, round((x2 - x1) / args.pixel))
    height = max(1, round((y2 - y1) / args.pixel))
    worst = [None] * (width * height)
    for x, y, drop in drops:
        column = min(width - 1, max(0, int((x - x1) / args.pixel)))
        row = min(height - 1, max(0, int((y2 - y) / args.pixel)))
        cell = row * width + column
        if worst[cell] is None or drop > worst[cell]:
            worst[cell] = drop
    pixels = [(48, 48, 48) if drop is None else colour(drop / args.scale_mv) for drop in worst]
    zoom = max(1, args.zoom)
    pixels = [pixels[(row // zoom) * width + column // zoom]
              for row in range(height * zoom) for column in range(width * zoom)]
    write_png(args.image, pixels, width * zoom, height * zoom)
    top = max(drops, key=lambda item: item[2])
    print(f"drop_map: {args.image}: {width} x {height} pixels of {args.pixel} um, "
          f"worst {top[2]:.2f} mV at ({top[0]:.2f}, {top[1]:.2f}), red at {args.scale_mv} mV")


if __name__ == "__main__":
    main()
