#!/usr/bin/env python3
# Bump feed points as drop-analysis sources

import argparse
import tomllib

parser = argparse.ArgumentParser(description="Write the sign-off feed points of one net as a source file")
parser.add_argument("--config", required=True)
parser.add_argument("--net", required=True)
parser.add_argument("--size", type=float, required=True, help="side of each source in microns")
parser.add_argument("--volts", type=float, required=True)
parser.add_argument("--output", required=True)
args = parser.parse_args()

with open(args.config, "rb") as handle:
    points = tomllib.load(handle)["power"]["sources"][args.net]
with open(args.output, "w") as handle:
    for layer, x, y in points:
        handle.write(f"{x}, {y}, {args.size}, {args.volts}\n")
print(f"feed_points: {len(points)} {args.net} sources in {args.output}")
