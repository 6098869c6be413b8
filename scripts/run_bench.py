#!/usr/bin/env python3
# Testbench runs in the simulator

import argparse
import json
import os
import shlex
import subprocess
import sys
import time

parser = argparse.ArgumentParser(description="Run every testbench run of a design file in the simulator")
parser.add_argument("--design", required=True, help="design file with the bench's files and runs")
parser.add_argument("--sim", required=True, help="command with {files}, {top}, {timescale} and {plusargs}")
parser.add_argument("--work", required=True)
parser.add_argument("--runs", nargs="*", help="plusargs of the runs to take instead of the design file's")
args = parser.parse_args()

with open(args.design) as handle:
    design = json.load(handle)
bench = design["bench"]
os.makedirs(args.work, exist_ok=True)
files = os.path.join(args.work, "files.f")
with open(files, "w") as handle:
    handle.write("\n".join(design["files"] + bench["files"]) + "\n")

# Run each set of plusargs and look for the bench's verdict
runs = args.runs if args.runs else bench["plusargs"]
failed = []
for plusargs in runs:
    name = plusargs.replace("+", "").replace(" ", "_").replace("=", "-")
    log = os.path.join(args.work, f"{name}.log")
    command = args.sim.format(files=files, top=bench["top"], timescale=bench["timescale"], plusargs=plusargs)
    start = time.time()
    with open(log, "w") as handle:
        status = subprocess.run(shlex.split(command), stdout=handle, stderr=subprocess.STDOUT).returncode
    with open(log) as handle:
        lines = handle.read().splitlines()
    verdict = "BENCH PASS" in lines and not any(line.startswith("BENCH FAIL") for line in lines)
    figures = [line.split(None, 1)[1] for line in lines if line.startswith("FIGURE ")]
    result = "pass" if status == 0 and verdict else "FAIL"
    print(f"run_bench: {result} {plusargs} in {time.time() - start:.1f} s, exit {status}"
          + (f", {', '.join(figures)}" if figures else "") + f", log {log}")
    if result != "pass":
        failed.append(plusargs)

if failed:
    print(f"run_bench: FAIL {len(failed)} of {len(runs)} runs: {', '.join(failed)}")
    sys.exit(1)
print(f"run_bench: PASS {len(runs)} runs of {bench['top']}")
