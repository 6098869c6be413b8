#!/usr/bin/env python3
# Kit cell models for every Vt

import argparse
import glob
import os
import re
import sys

# The platform ships its models for RVT alone, and the cells of the other flavors have the same function
VT_TAGS = ("R", "L", "SL")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", required=True, help="the platform's verilog/stdcell folder")
    parser.add_argument("--dest", required=True, help="folder for the run-time copies")
    args = parser.parse_args()

    sources = sorted(glob.glob(os.path.join(args.source, "asap7sc7p5t_*_RVT_*.v")))
    if not sources:
        print(f"cell_models: FAIL no RVT cell models in {args.source}")
        return 1
    os.makedirs(args.dest, exist_ok=True)

    # Rename the cells of each file once for each flavor
    written = []
    for source in sources:
        with open(source, encoding="utf-8") as handle:
            text = handle.read()
        if not re.search(r"^module \w+_ASAP7_75t_R\b", text, re.M):
            print(f"cell_models: FAIL {source} has no RVT cell")
            return 1
        for vt in VT_TAGS:
            name = os.path.basename(source).replace("_RVT_", f"_{vt}VT_")
            path = os.path.join(args.dest, name)
            with open(path, "w", encoding="utf-8") as handle:
                handle.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{vt}", text))
            written.append(os.path.abspath(path))

    with open(os.path.join(args.dest, "cells.f"), "w", encoding="utf-8") as handle:
        handle.write("\n".join(written) + "\n")
    print(f"cell_models: {len(written)} model files for {len(sources)} groups and {len(VT_TAGS)} flavors in {args.dest}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
