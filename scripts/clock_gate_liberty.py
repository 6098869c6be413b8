#!/usr/bin/env python3
# Sequential Liberty with clock gates that always pass the clock

import argparse
import gzip
import os
import re
import sys

CELL = re.compile(r"^\s*cell\s*\(\s*(\S+?)\s*\)")
PIN = re.compile(r"^\s*pin\s*\(\s*(\S+?)\s*\)")
TIMING = re.compile(r"^\s*timing\s*\(")
WHEN = re.compile(r'^\s*when\s*:\s*"(.*)"\s*;')


def strip_pass_condition(lines, cells, output, condition):
    depth = 0
    cell_depth = pin_depth = timing_depth = None
    dropped = 0
    kept = []
    for line in lines:
        match = CELL.match(line)
        if match and cell_depth is None and re.fullmatch(cells, match.group(1)):
            cell_depth = depth
        match = PIN.match(line)
        if match and cell_depth is not None and pin_depth is None and match.group(1) == output:
            pin_depth = depth
        if pin_depth is not None and timing_depth is None and TIMING.match(line):
            timing_depth = depth
        match = WHEN.match(line)
        if timing_depth is not None and match and match.group(1) == condition:
            dropped += 1
            continue
        kept.append(line)
        depth += line.count("{") - line.count("}")
        if timing_depth is not None and depth <= timing_depth:
            timing_depth = None
        if pin_depth is not None and depth <= pin_depth:
            pin_depth = None
        if cell_depth is not None and depth <= cell_depth:
            cell_depth = None
    return kept, dropped


def main():
    parser = argparse.ArgumentParser(description="Copy sequential Liberty with the clock gates' passing arc unconditional")
    parser.add_argument("--dest", required=True)
    parser.add_argument("--cells", default=r"ICG\w*")
    parser.add_argument("--output", default="GCLK")
    parser.add_argument("--condition", default="(ENA) + (!ENA * SE)")
    parser.add_argument("libs", nargs="+")
    args = parser.parse_args()

    # OpenSTA passes no clock edge through a conditional arc once the condition's inputs are constant, as
    # SE is in shift, so the registers behind every gate would go untimed. Sign-off times them.
    os.makedirs(args.dest, exist_ok=True)
    for path in args.libs:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            lines = handle.readlines()
        kept, dropped = strip_pass_condition(lines, args.cells, args.output, args.condition)
        if not dropped:
            sys.exit(f"clock_gate_liberty: FAIL no clock-gate arc under '{args.condition}' in {path}")
        name = os.path.basename(path)
        if name.endswith(".gz"):
            name = name[:-3]
        with open(os.path.join(args.dest, name), "w") as handle:
            handle.writelines(kept)
        print(f"clock_gate_liberty: {name}, {dropped} clock-gate arcs made unconditional")


if __name__ == "__main__":
    main()
