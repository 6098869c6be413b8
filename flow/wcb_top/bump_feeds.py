#!/usr/bin/env python3
# Bump feed points on the top's M9 straps

import argparse
import re
import sys
import tomllib

# Bump plan: 16 um bumps in rows that alternate between the nets, centres in um
BUMP_SIZE = 16.0
BUMP_ROWS = {
    "VDD": [11.9, 59.7, 107.4, 155.1],
    "VSS": [35.8, 83.5, 131.2, 179.0],
}
BUMP_COLUMNS = {
    "VDD": [35.1, 78.3, 121.5, 164.7, 207.9],
    "VSS": [29.7, 72.9, 116.1, 159.3, 202.5],
}

# One feed point every 2 um along each strap under a bump, so that the points
# cover the strap's whole length under the bump
POINT_STEP = 2.0

parser = argparse.ArgumentParser(description="Write or check the feed points of the top's bumps")
parser.add_argument("--def", dest="def_file", required=True, help="the top's DEF with its supply straps")
parser.add_argument("--check", help="a sign-off configuration whose feed points must equal these")
parser.add_argument("--write", help="a sign-off configuration whose feed point lists are to be replaced")
args = parser.parse_args()


def read_straps(path):
    """Return the centre x and half width in um of every vertical M9 strap, by net."""
    straps = {}
    net = None
    units = None
    in_special = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[0] == "SPECIALNETS":
                in_special = True
            elif words[:2] == ["END", "SPECIALNETS"]:
                in_special = False
            elif in_special and words[0] == "-":
                net = words[1]
            elif in_special and net:
                match = re.search(r"(?:ROUTED|NEW) M9 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", line)
                if match:
                    width, x0, _, x1, _ = match.groups()
                    if x1 in ("*", x0):
                        straps.setdefault(net, set()).add((int(x0), int(width)))
    if units is None:
        sys.exit("bump_feeds: the DEF states no units")
    return {name: sorted((x / units, width / units / 2) for x, width in found) for name, found in straps.items()}


def feed_points(straps, net):
    """Return the feed points of one net: on every own strap that lies wholly under a bump."""
    points = []
    half = BUMP_SIZE / 2
    steps = int(round(BUMP_SIZE / POINT_STEP))
    for row in BUMP_ROWS[net]:
        for column in BUMP_COLUMNS[net]:
            under = [x for x, half_width in straps[net] if column - half <= x - half_width and x + half_width <= column + half]
            if not under:
                sys.exit(f"bump_feeds: no {net} strap lies under the bump at ({column}, {row})")
            for x in under:
                for step in range(steps):
                    y = row - half + POINT_STEP * (step + 0.5)
                    points.append(["M9", round(x, 3), round(y, 3)])
    return points


straps = read_straps(args.def_file)
result = {}
for net in ("VDD", "VSS"):
    if net not in straps:
        sys.exit(f"bump_feeds: the DEF has no M9 strap of {net}")
    result[net] = feed_points(straps, net)
    print(f"bump_feeds: {net}: {len(straps[net])} M9 straps, {len(result[net])} feed points", file=sys.stderr)

# Compare with the configuration, or print the lines that it takes
if args.check:
    with open(args.check, "rb") as handle:
        sources = tomllib.load(handle)["power"]["sources"]
    failed = False
    for net, points in result.items():
        stated = [[layer, float(x), float(y)] for layer, x, y in sources.get(net, [])]
        if stated != points:
            print(f"bump_feeds: FAIL {args.check} states {len(stated)} {net} feed points, which differ from the {len(points)} on the straps under the bumps")
            failed = True
    if failed:
        sys.exit(1)
    print(f"bump_feeds: PASS the feed points of {args.check} lie on the straps under the bumps")
else:
    lines = []
    for net, points in result.items():
        lines.append(f"sources.{net} = [")
        rows = [", ".join(f'["{layer}", {x}, {y}]' for layer, x, y in points[start:start + 4]) for start in range(0, len(points), 4)]
        lines.append(",\n".join(f"  {row}" for row in rows))
        lines.append("]")
    if not args.write:
        print("\n".join(lines))
        sys.exit(0)

    # Replace the lists from the first one's opening line to the last one's closing bracket
    with open(args.write) as handle:
        config = handle.read().split("\n")
    first = next((index for index, line in enumerate(config) if line.startswith("sources.VDD = [")), None)
    last_open = next((index for index, line in enumerate(config) if line.startswith("sources.VSS = [")), None)
    if first is None or last_open is None or last_open < first:
        sys.exit(f"bump_feeds: {args.write} has no sources.VDD list followed by a sources.VSS list")
    last = next((index for index in range(last_open, len(config)) if config[index] == "]"), None)
    if last is None:
        sys.exit(f"bump_feeds: the sources.VSS list of {args.write} has no closing bracket on a line of its own")
    config[first:last + 1] = "\n".join(lines).split("\n")
    with open(args.write, "w") as handle:
        handle.write("\n".join(config))
    print(f"bump_feeds: wrote the feed points into {args.write}")
