#!/usr/bin/env python3
# Flat timing across the hierarchy, every mode at every corner

import argparse
import os
import re
import subprocess
import sys

from netlist import NetlistError, read_netlists

TCL = os.path.join(os.path.dirname(os.path.abspath(__file__)), "flat_timing.tcl")
FIGURES = ("setup_wns", "setup_tns", "hold_wns", "hold_tns")

# Ties, unread macro outputs and the like carry no parasitics. A larger share of a level's cells shows
# parasitics that were not read, such as a partition's under a wrong instance path.
UNANNOTATED_SHARE = 0.02

# A parasitics path may hold this mark, which each corner fills with its name in upper case (ss -> SS)
CORNER_MARK = "{CORNER}"


def say(message):
    print(f"check_flat_timing: {message}", flush=True)


def corner_path(path, corner):
    return path.replace(CORNER_MARK, corner.upper())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", nargs="+", required=True, help="the top's final netlist, then each partition's")
    parser.add_argument("--spef", required=True, help=f"the top's parasitics, {CORNER_MARK} standing for the corner")
    parser.add_argument("--partition", nargs="*", default=[],
                        help=f"INSTANCE=SPEF for every partition copy, {CORNER_MARK} standing for the corner")
    parser.add_argument("--mode", nargs="+", required=True, help="NAME=SDC")
    parser.add_argument("--corner", nargs="+", required=True, help="NAME=LIB,LIB,...")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    # A missing routed input is a failure, never a pass
    partitions = [item.split("=", 1) for item in args.partition]
    for path in args.netlist:
        if not os.path.isfile(path):
            say(f"FAIL no routed database: {path} is missing")
            return 1
    modes = [item.split("=", 1) for item in args.mode]
    corners = [(name, libs.split(",")) for name, libs in (item.split("=", 1) for item in args.corner)]
    for path in [sdc for _, sdc in modes] + [lib for _, libs in corners for lib in libs]:
        if not os.path.isfile(path):
            say(f"FAIL no file {path}")
            return 1

    # Parasitics of every level at every corner, each file checked before any timing starts
    parasitics = {}
    for corner, _ in corners:
        parasitics[corner] = [("top", corner_path(args.spef, corner))] + [
            (instance, corner_path(spef, corner)) for instance, spef in partitions]
        for level, path in parasitics[corner]:
            if not os.path.isfile(path):
                say(f"FAIL {corner}: no parasitics of {level}: {path} is missing")
                return 1

    # Count each level's own cells, to judge the drivers that lack parasitics
    try:
        modules = read_netlists(args.netlist)
    except (NetlistError, OSError) as error:
        say(f"FAIL {error}")
        return 1
    if args.top not in modules:
        say(f"FAIL no module {args.top} in the netlists")
        return 1
    levels = {"top": sum(1 for instance in modules[args.top].instances if instance.master not in modules)}
    for instance, _ in partitions:
        master = next((entry.master for entry in modules[args.top].instances if entry.name == instance), None)
        if master not in modules:
            say(f"FAIL no partition instance {instance} with a netlist in {args.top}")
            return 1
        levels[instance] = len(modules[master].instances)

    os.makedirs(args.work, exist_ok=True)
    failed = False
    rows = []
    for mode, sdc in modes:
        for corner, libs in corners:
            name = f"{mode}_{corner}"
            say(f"{name}: timing {args.top} flat with {len(partitions)} partition copies, log in {args.work}/{name}.log")
            top_spef = parasitics[corner][0][1]
            partition_spefs = parasitics[corner][1:]
            say(f"{name}: parasitics " + ", ".join(dict.fromkeys([top_spef] + [spef for _, spef in partition_spefs])))
            figures_path = os.path.join(args.work, f"{name}.txt")
            for stale in (figures_path, figures_path + ".annotation"):
                if os.path.exists(stale):
                    os.remove(stale)
            environment = dict(os.environ, CHECK_LIBS=" ".join(libs), CHECK_NETLISTS=" ".join(args.netlist),
                               CHECK_TOP=args.top, CHECK_SPEF=top_spef, CHECK_SDC=sdc, CHECK_OUT=figures_path,
                               CHECK_REPORT=os.path.join(args.work, f"{name}_paths.rpt"),
                               CHECK_PARTITION_SPEFS=" ".join(f"{instance} {spef}" for instance, spef in partition_spefs))
            log_path = os.path.join(args.work, f"{name}.log")
            try:
                with open(log_path, "w", encoding="utf-8") as log:
                    result = subprocess.run([args.sta, "-no_init", "-exit", "-threads", str(args.threads), TCL],
                                            env=environment, stdout=log, stderr=subprocess.STDOUT,
                                            timeout=args.timeout, check=False)
            except subprocess.TimeoutExpired:
                say(f"FAIL {name}: the timer ran past {args.timeout} s")
                failed = True
                continue
            with open(log_path, encoding="utf-8", errors="replace") as handle:
                log_lines = handle.read().splitlines()
            errors = [line for line in log_lines if line.startswith("Error")]
            if result.returncode != 0 or errors or not os.path.exists(figures_path):
                say(f"FAIL {name}: the timer stopped (exit {result.returncode})")
                for line in (errors or log_lines[-5:]):
                    say(f"  {line}")
                failed = True
                continue

            # Read the figures, and the parasitics that reached every driver
            figures = {}
            with open(figures_path, encoding="utf-8") as handle:
                for line in handle:
                    key, value = line.split()
                    figures[key] = float(value)
            if set(figures) != set(FIGURES):
                say(f"FAIL {name}: figures missing from {figures_path}")
                failed = True
                continue
            with open(figures_path + ".annotation", encoding="utf-8", errors="replace") as handle:
                annotation = handle.read()
            bare = re.search(r"Found (\d+) unannotated drivers", annotation)
            partial = re.search(r"Found (\d+) partially unannotated drivers", annotation)
            if not bare or not partial:
                say(f"FAIL {name}: the parasitic annotation report has no driver counts")
                failed = True
                continue
            lacking = {level: 0 for level in levels}
            for line in annotation.splitlines():
                if re.match(r"^ \S", line):
                    head = line.strip().split("/")[0]
                    lacking[head if head in levels and head != "top" else "top"] += 1
            bare_levels = [level for level, count in lacking.items() if count > UNANNOTATED_SHARE * max(levels[level], 1)]
            misses = [kind for kind, missed in (("setup", figures["setup_wns"] < 0), ("hold", figures["hold_wns"] < 0),
                                                ("parasitics", bool(bare_levels))) if missed]
            verdict = f"FAIL {' and '.join(misses)}:" if misses else "ok"
            say(f"{name}: {verdict} setup WNS {figures['setup_wns']:.2f} ps, TNS {figures['setup_tns']:.2f}, "
                f"hold WNS {figures['hold_wns']:.2f} ps, TNS {figures['hold_tns']:.2f}")
            say(f"{name}: drivers without full parasitics: " + ", ".join(
                f"{level} {lacking[level]} of {levels[level]} cells" for level in levels)
                + f", at most {100 * UNANNOTATED_SHARE:g}% each")
            rows.append((name, figures))
            failed |= bool(misses)

    # One table of every mode and corner
    if rows:
        say(f"{'mode_corner':14} {'setup WNS':>10} {'setup TNS':>11} {'hold WNS':>10} {'hold TNS':>10}")
        for name, figures in rows:
            say(f"{name:14} {figures['setup_wns']:10.2f} {figures['setup_tns']:11.2f} {figures['hold_wns']:10.2f} {figures['hold_tns']:10.2f}")
    if failed or len(rows) != len(modes) * len(corners):
        say("FAIL")
        return 1
    say(f"PASS {args.top} flat, {len(rows)} mode and corner pairs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
