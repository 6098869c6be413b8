#!/usr/bin/env python3
# Bank match check in the testbench

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import time

parser = argparse.ArgumentParser(description="Run testbench runs with the match check bound into every bank")
parser.add_argument("--design", required=True, help="design file with the bench's files and runs")
parser.add_argument("--check", required=True, help="file with the check module and its bind statement")
parser.add_argument("--sim", required=True, help="command with {files}, {top}, {timescale} and {plusargs}")
parser.add_argument("--instances", type=int, required=True, help="banks that must report their counts in every run")
parser.add_argument("--replace", nargs="*", default=[], metavar="FILE=COPY", help="compile COPY in place of FILE")
parser.add_argument("--runs", nargs="*", help="plusargs of the runs to take instead of the design file's")
parser.add_argument("--work", required=True)
args = parser.parse_args()

with open(args.design) as handle:
    design = json.load(handle)
bench = design["bench"]
files = design["files"] + bench["files"] + [args.check]

# Swap in the copies
for pair in args.replace:
    original, copy = pair.split("=", 1)
    if original not in files:
        sys.exit(f"check_bank_match: FAIL {original} is not in the file list")
    if not os.path.isfile(copy):
        sys.exit(f"check_bank_match: FAIL {copy} does not exist")
    files[files.index(original)] = copy
    print(f"check_bank_match: {copy} compiled in place of {original}")

missing = [name for name in files if not os.path.isfile(name)]
if missing:
    sys.exit(f"check_bank_match: FAIL missing {', '.join(missing)}")

os.makedirs(args.work, exist_ok=True)
file_list = os.path.join(args.work, "files.f")
with open(file_list, "w") as handle:
    handle.write("\n".join(files) + "\n")

COUNT = re.compile(r"^MATCH (\S+): (\d+) moves checked, (\d+) hits, (\d+) from B2, (\d+) allocations, "
                   r"(\d+) first writes on a hit, (\d+) stalls$")
FIELDS = ["moves", "hits", "bypass", "allocations", "first", "stalls"]

# Run each set of plusargs and read the counts of every bank
runs = args.runs if args.runs else bench["plusargs"]
totals = dict.fromkeys(FIELDS, 0)
failed = []
for plusargs in runs:
    name = plusargs.replace("+", "").replace(" ", "_").replace("=", "-")
    log = os.path.join(args.work, f"{name}.log")
    command = args.sim.format(files=file_list, top=bench["top"], timescale=bench["timescale"], plusargs=plusargs)
    start = time.time()
    with open(log, "w") as handle:
        status = subprocess.run(shlex.split(command), stdout=handle, stderr=subprocess.STDOUT).returncode
    with open(log) as handle:
        lines = handle.read().splitlines()

    counts = dict.fromkeys(FIELDS, 0)
    banks = 0
    unparsed = []
    for line in lines:
        if line.startswith("MATCH ") and "MATCH FAIL" not in line:
            found = COUNT.match(line)
            if not found:
                unparsed.append(line)
                continue
            banks += 1
            for field, value in zip(FIELDS, found.groups()[1:]):
                counts[field] += int(value)
    failures = [line[line.index("MATCH FAIL"):] for line in lines if "MATCH FAIL" in line]
    bench_pass = "BENCH PASS" in lines and not any(line.startswith("BENCH FAIL") for line in lines)

    problems = []
    if status != 0:
        problems.append(f"exit {status}")
    if failures:
        problems.append(f"{len(failures)} failed checks")
    if not bench_pass:
        problems.append("no BENCH PASS")
    if unparsed:
        problems.append(f"{len(unparsed)} unparsed count lines")
    if banks != args.instances:
        problems.append(f"{banks} of {args.instances} banks reported")
    if counts["moves"] == 0:
        problems.append("no move checked")

    result = "FAIL " + ", ".join(problems) if problems else "pass"
    print(f"check_bank_match: {result} {plusargs} in {time.time() - start:.1f} s, {counts['moves']} moves checked "
          f"({counts['hits']} hits, {counts['bypass']} of them from B2, {counts['allocations']} allocations, "
          f"{counts['first']} first writes on a hit, {counts['stalls']} stalls), log {log}", flush=True)
    for line in failures[:5] + unparsed[:5]:
        print(f"check_bank_match:   {line}")
    if problems:
        failed.append(plusargs)
    for field in FIELDS:
        totals[field] += counts[field]

summary = (f"{totals['moves']} B1 to B2 moves checked in {len(runs)} run{'s' if len(runs) > 1 else ''}, {totals['hits']} hits, "
           f"{totals['bypass']} of them from B2, {totals['allocations']} allocations, "
           f"{totals['first']} first writes on a hit, {totals['stalls']} stalls")

# Every kind of move must have been seen
KINDS = {"hits": "hit", "bypass": "hit on B2's allocation", "allocations": "allocation"}
unseen = [kind for field, kind in KINDS.items() if totals[field] == 0]
if failed or unseen:
    if unseen:
        print(f"check_bank_match: FAIL no {', no '.join(unseen)} seen")
    if failed:
        print(f"check_bank_match: FAIL {len(failed)} of {len(runs)} runs: {', '.join(failed)}")
    print(f"check_bank_match: {summary}")
    sys.exit(1)
print(f"check_bank_match: PASS {summary}")
