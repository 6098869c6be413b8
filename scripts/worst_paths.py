#!/usr/bin/env python3
# Worst setup and hold path of each path group of a level

import argparse
import os
import re
import subprocess
import sys

TCL = os.path.join(os.path.dirname(os.path.abspath(__file__)), "worst_paths.tcl")
CHECKS = (("setup", "max"), ("hold", "min"))


def say(message):
    print(f"worst_paths: {message}", flush=True)


def short(name):
    """Register names without the synthesis cell suffix and the register's pin."""
    name = re.sub(r"\$_[A-Z0-9_]+_(?=/|$)", "", name)
    return re.sub(r"/(QN|Q|D|SI|CLK)$", "", name)


def pairs(items, what):
    result = {}
    for item in items:
        if "=" not in item:
            raise ValueError(f"{what} {item} is not NAME=VALUE")
        name, value = item.split("=", 1)
        result[name] = value
    return result


def run_session(args, mode, sdc, check, delay, corner, libs, spef):
    """One timer session; its table lines, or None when it failed."""
    name = f"{mode}_{check}_{corner}"
    out = os.path.join(args.work, f"{name}.txt")
    if os.path.exists(out):
        os.remove(out)
    environment = dict(os.environ, PATHS_LIBS=" ".join(libs), PATHS_NETLIST=args.netlist, PATHS_TOP=args.level,
                       PATHS_SPEF=spef, PATHS_SDC=sdc, PATHS_MODE=mode, PATHS_DELAY=delay, PATHS_OUT=out,
                       PATHS_REPORT=os.path.join(args.work, f"{name}_paths.rpt"), PATHS_GROUPS=args.groups)
    log_path = os.path.join(args.work, f"{name}.log")
    say(f"{args.level} {mode}: {check} at {corner}, log in {log_path}")
    try:
        with open(log_path, "w", encoding="utf-8") as log:
            result = subprocess.run([args.sta, "-no_init", "-exit", "-threads", str(args.threads), TCL],
                                    env=environment, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=args.timeout, check=False)
    except subprocess.TimeoutExpired:
        say(f"FAIL {name}: the timer ran past {args.timeout} s")
        return None
    with open(log_path, encoding="utf-8", errors="replace") as handle:
        log_lines = handle.read().splitlines()
    errors = [line for line in log_lines if line.startswith("Error")]
    lines = []
    if os.path.exists(out):
        with open(out, encoding="utf-8") as handle:
            lines = [line.rstrip("\n").split("\t") for line in handle if line.strip()]
    if result.returncode != 0 or errors or not lines or lines[-1] != ["end"]:
        say(f"FAIL {name}: the timer stopped (exit {result.returncode})")
        for line in (errors or log_lines[-5:]):
            say(f"  {line}")
        return None
    return lines[:-1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, help="top module of the netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", nargs="+", required=True, help="CORNER=SPEF")
    parser.add_argument("--corner", nargs="+", required=True, help="CORNER=LIB,LIB,...")
    parser.add_argument("--mode", nargs="+", required=True, help="MODE=SDC, functional mode first")
    parser.add_argument("--setup-corner", default="ss")
    parser.add_argument("--hold-corner", default="ff")
    parser.add_argument("--groups", required=True)
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    # A missing input is a failure, never an empty table
    try:
        spefs = pairs(args.spef, "--spef")
        corners = {name: value.split(",") for name, value in pairs(args.corner, "--corner").items()}
        modes = list(pairs(args.mode, "--mode").items())
    except ValueError as error:
        say(f"FAIL {error}")
        return 1
    for corner in (args.setup_corner, args.hold_corner):
        if corner not in corners or corner not in spefs:
            say(f"FAIL no libraries or parasitics for corner {corner}")
            return 1
    inputs = [args.netlist, args.groups] + [sdc for _, sdc in modes] + list(spefs.values())
    inputs += [lib for libs in corners.values() for lib in libs]
    for path in inputs:
        if not os.path.isfile(path):
            say(f"FAIL no file {path}")
            return 1
    os.makedirs(args.work, exist_ok=True)

    # One session per mode and check
    results = {}
    order = []
    failures = []
    absent = {}
    for mode, sdc in modes:
        for check, delay in CHECKS:
            corner = args.setup_corner if check == "setup" else args.hold_corner
            lines = run_session(args, mode, sdc, check, delay, corner, corners[corner], spefs[corner])
            if lines is None:
                failures.append(f"{mode} {check} session")
                continue
            for fields in lines:
                kind, group = fields[0], fields[1]
                if group not in order and kind != "absent":
                    order.append(group)
                if kind in ("overall", "path"):
                    if len(fields) != 5:
                        say(f"FAIL unparsed line {fields}")
                        failures.append(group)
                        continue
                    results[(group, mode, check)] = (float(fields[2]), short(fields[3]), short(fields[4]))
                elif kind == "unchecked":
                    results[(group, mode, check)] = (None, fields[2] if len(fields) > 2 else "not timed", "")
                elif kind == "absent":
                    absent[group] = fields[2]
                elif kind == "nomatch":
                    say(f"FAIL {group}: {fields[2]} pattern {fields[3]} matches nothing ({mode}, {check})")
                    failures.append(group)
                elif kind == "badgroup":
                    say(f"FAIL {group}: {fields[2]}")
                    failures.append(group)
                elif kind == "nopath":
                    say(f"FAIL {group}: no {check} path in {mode} mode")
                    failures.append(group)
                elif kind != "skipped":
                    say(f"FAIL unparsed line {fields}")
                    failures.append(group)

    # One table row per group and mode, setup at the slow corner and hold at the fast one
    say(f"{args.level}: setup at {args.setup_corner}, hold at {args.hold_corner}, slack in ps")
    say(f"{'group':40} {'mode':6} {'setup':>8} {'hold':>8}  setup path; hold path")
    for group in order:
        for mode, _ in modes:
            setup = results.get((group, mode, "setup"))
            hold = results.get((group, mode, "hold"))
            if setup is None and hold is None:
                continue
            cells = []
            paths = []
            for figure in (setup, hold):
                if figure is None:
                    cells.append("failed")
                    paths.append("no figure")
                elif figure[0] is None:
                    cells.append("none")
                    paths.append(figure[1])
                else:
                    cells.append(f"{figure[0]:+.1f}")
                    paths.append(f"{figure[1]} -> {figure[2]}")
            say(f"{group:40} {mode:6} {cells[0]:>8} {cells[1]:>8}  {paths[0]}; {paths[1]}")
    for group, reason in absent.items():
        say(f"{group:40} {'':6} {'absent':>8} {'':>8}  {reason}")

    if failures:
        say(f"FAIL {len(set(failures))} of {len(order)} groups without a figure: {', '.join(sorted(set(failures)))}")
        return 1
    say(f"PASS {args.level}: {len(order)} groups, each with a path, reports in {args.work}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
