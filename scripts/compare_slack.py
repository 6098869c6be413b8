#!/usr/bin/env python3
# Read-back slack against sign-off

import argparse
import csv
import json
import os
import sys

# Worst setup at the slow corner and worst hold at the fast one, as sign-off reports them
CHECKS = (("setup", "SS"), ("hold", "FF"))


def say(message):
    print(f"compare_slack: {message}", flush=True)


def read_back(path, check):
    try:
        with open(path) as handle:
            rows = {fields[0]: fields[1:] for fields in (line.rstrip("\n").split("\t") for line in handle) if fields[0]}
        value, start, end = rows[check]
        return float(value), f"{start} to {end}"
    except (OSError, ValueError, KeyError) as error:
        say(f"FAIL {path}: no {check} slack ({error})")
        return None, None


def signoff_path(report, check, mode, corner):
    # The slack items read 'N ns (at least 0), START to END', one for register and one for output endpoints
    found = []
    for item in report.get("checks", {}).get("slack", {}).get("items", []):
        if item.get("name") in (f"{check}/{mode}/{corner}", f"output_{check}/{mode}/{corner}"):
            value, _, path = item.get("text", "").partition(", ")
            try:
                found.append((float(value.split()[0]), path))
            except (ValueError, IndexError):
                continue
    return min(found)[1] if found else "not in the report"


def main():
    parser = argparse.ArgumentParser(description="Compare the slack of read-back SDC files with sign-off's")
    parser.add_argument("--report", nargs="+", required=True, help="LEVEL=report.json of the level's sign-off run")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--readback", required=True, help="folder of LEVEL_MODE_CORNER.tsv")
    parser.add_argument("--tolerance-ps", type=float, default=1.0)
    parser.add_argument("--out")
    args = parser.parse_args()

    rows = []
    failed = 0
    for entry in args.report:
        level, path = entry.split("=", 1)
        try:
            with open(path) as handle:
                report = json.load(handle)
            figures = report["figures"]
        except (OSError, ValueError, KeyError) as error:
            say(f"FAIL {level}: cannot read the figures of {path} ({error})")
            failed += 1
            continue
        for mode in args.modes:
            for check, corner in CHECKS:
                figure = f"{check}_slack_{mode}_{corner}_ns"
                if figure not in figures:
                    say(f"FAIL {level}: {path} has no {figure}")
                    failed += 1
                    continue
                signoff = float(figures[figure])
                readback, path = read_back(os.path.join(args.readback, f"{level}_{mode}_{corner}.tsv"), check)
                if readback is None:
                    failed += 1
                    continue
                difference = round((readback - signoff) * 1000.0, 3) + 0.0
                verdict = "PASS" if abs(difference) <= args.tolerance_ps else "FAIL"
                failed += verdict == "FAIL"
                signed_path = signoff_path(report, check, mode, corner)
                say(f"{verdict} {level} {mode} {check} at {corner}: sign-off {signoff:.6f} ns, "
                    f"read back {readback:.6f} ns, {difference:+.3f} ps apart")
                say(f"  sign-off path {signed_path}")
                say(f"  read-back path {path}")
                rows.append({"level": level, "mode": mode, "check": check, "corner": corner,
                             "signoff_ns": f"{signoff:.6f}", "readback_ns": f"{readback:.6f}",
                             "difference_ps": f"{difference:+.3f}", "signoff_path": signed_path,
                             "readback_path": path})

    if args.out:
        with open(args.out, "w", newline="") as handle:
            writer = csv.DictWriter(handle, fieldnames=list(rows[0]) if rows else ["level"], delimiter="\t",
                                    lineterminator="\n")
            writer.writeheader()
            writer.writerows(rows)
    if failed or not rows:
        say(f"FAIL {failed} of {len(rows)} figures differ from sign-off by more than {args.tolerance_ps:g} ps or are missing")
        sys.exit(1)
    say(f"PASS {len(rows)} figures within {args.tolerance_ps:g} ps of sign-off")


if __name__ == "__main__":
    main()
