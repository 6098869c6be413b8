#!/usr/bin/env python3
# Clock arrivals at port registers and across the hierarchy

import argparse
import os
import re
import statistics
import subprocess
import sys

TCL = os.path.join(os.path.dirname(os.path.abspath(__file__)), "clock_arrivals.tcl")


def say(message):
    print(f"check_clock_tree: {message}", flush=True)


def numbers(text):
    return [float(value) for value in text.replace('"', "").split(",") if value.strip()]


def interpolate(index, values, slew):
    if len(values) == 1:
        return values[0]
    if len(index) != len(values):
        raise ValueError(f"a table of {len(values)} values on an index of {len(index)}")
    if slew <= index[0]:
        return values[0]
    for position in range(1, len(index)):
        if slew <= index[position]:
            fraction = (slew - index[position - 1]) / (index[position] - index[position - 1])
            return values[position - 1] + fraction * (values[position] - values[position - 1])
    return values[-1]


def view_insertion(path, pin, slew):
    """Late and early clock insertion that a partition's timing view states at a clock slew, in ps."""
    with open(path, encoding="utf-8", errors="replace") as handle:
        text = handle.read()
    unit = re.search(r"time_unit\s*:\s*\"?1(ps|ns)\"?", text)
    if not unit:
        raise ValueError(f"{path} gives no time unit")
    scale = 1000.0 if unit.group(1) == "ns" else 1.0
    templates = {match.group(1): numbers(match.group(2)) for match in re.finditer(
        r"lu_table_template\s*\(\s*(\w+)\s*\)\s*\{[^}]*?index_1\s*\(\s*\"([^\"]*)\"\s*\)", text)}
    start = re.search(rf"\bpin\s*\(\s*\"?{re.escape(pin)}\"?\s*\)\s*\{{", text)
    if not start:
        raise ValueError(f"{path} has no pin {pin}")
    depth, position = 1, start.end()
    while depth and position < len(text):
        depth += {"{": 1, "}": -1}.get(text[position], 0)
        position += 1
    body = text[start.end():position]
    figures = {}
    beyond = False
    for kind in ("max", "min"):
        group = re.search(rf"timing_type\s*:\s*{kind}_clock_tree_path\s*;.*?cell_rise\s*\(\s*(\w+)\s*\)\s*\{{(.*?)\}}", body, re.S)
        if not group:
            raise ValueError(f"{path} states no rising {kind}_clock_tree_path on {pin}")
        values = re.search(r"values\s*\(\s*\"([^\"]*)\"\s*\)", group.group(2))
        if not values:
            raise ValueError(f"{path}: the {kind}_clock_tree_path of {pin} has no values")
        own_index = re.search(r"index_1\s*\(\s*\"([^\"]*)\"\s*\)", group.group(2))
        template = group.group(1)
        if own_index:
            index = numbers(own_index.group(1))
        elif template == "scalar":
            index = [0.0]
        elif template in templates:
            index = templates[template]
        else:
            raise ValueError(f"{path}: no template {template}")
        index = [value * scale for value in index]
        beyond |= len(index) > 1 and not index[0] <= slew <= index[-1]
        figures[kind] = interpolate(index, [value * scale for value in numbers(values.group(1))], slew)
    return figures["max"], figures["min"], beyond


def read_table(path):
    registers = []
    partitions = {}
    ports = {}
    missing = []
    with open(path, encoding="utf-8") as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "register":
                registers.append({"clock": words[1], "side": words[2], "late": float(words[3]),
                                  "early": float(words[4]), "name": " ".join(words[5:])})
            elif words[0] == "partition":
                partitions[words[1]] = (float(words[3]), float(words[4]), float(words[5]))
            elif words[0] == "clock_port":
                ports[words[1]] = float(words[2])
            elif words[0] == "missing":
                missing.append(words[1])
            elif words[0] != "clocks":
                raise ValueError(f"{path}: unparsed line {line.strip()}")
    return registers, partitions, ports, missing


def summary(values):
    return min(values), statistics.fmean(values), max(values)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, help="name of the level")
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--corner", nargs="+", required=True, help="NAME=LIB,LIB,... for each corner")
    parser.add_argument("--clock", default="clk_core", help="the clock that crosses the boundary")
    parser.add_argument("--skip-ports", default="scan_*", help="ports whose registers are not port registers")
    parser.add_argument("--view", nargs="*", default=[], help="CORNER=LIB: this level's own timing view, for a partition")
    parser.add_argument("--partition", nargs="*", default=[], help="INSTANCE=CORNER:LIB,... of each partition at a top")
    parser.add_argument("--bound-ps", type=float, required=True)
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    # A missing routed input is a failure, never a pass
    for path in args.netlist + [args.spef, args.sdc]:
        if not os.path.isfile(path):
            say(f"FAIL no routed database: {path} is missing")
            return 1
    corners = {}
    for item in args.corner:
        name, _, libs = item.partition("=")
        corners[name] = libs.split(",")
    views = dict(item.split("=", 1) for item in args.view)
    partitions = {}
    for item in args.partition:
        instance, _, entries = item.partition("=")
        partitions[instance] = dict(entry.split(":", 1) for entry in entries.split(","))
    for path in [lib for libs in corners.values() for lib in libs] + list(views.values()) + \
            [lib for entries in partitions.values() for lib in entries.values()]:
        if not os.path.isfile(path):
            say(f"FAIL no timing view {path}")
            return 1

    os.makedirs(args.work, exist_ok=True)
    failed = False
    for corner, libs in corners.items():
        say(f"{args.level} at {corner}: reading {' '.join(args.netlist)} with {args.spef}")
        partition_libs = [entries[corner] for entries in partitions.values() if corner in entries]
        if len(partition_libs) != len(partitions):
            say(f"FAIL {corner}: not every partition has a view at this corner")
            failed = True
            continue
        table = os.path.join(args.work, f"arrivals_{corner}.txt")
        environment = dict(os.environ, CHECK_LIBS=" ".join(libs + sorted(set(partition_libs))),
                           CHECK_NETLISTS=" ".join(args.netlist), CHECK_TOP=args.level, CHECK_SDC=args.sdc,
                           CHECK_SPEF=args.spef, CHECK_OUT=table, CHECK_PARTITIONS=" ".join(partitions),
                           CHECK_PARTITION_CLOCKS=args.clock, CHECK_SKIP_PORTS=args.skip_ports)
        log_path = os.path.join(args.work, f"sta_{corner}.log")
        if os.path.exists(table):
            os.remove(table)
        try:
            with open(log_path, "w", encoding="utf-8") as log:
                result = subprocess.run([args.sta, "-no_init", "-exit", "-threads", str(args.threads), TCL],
                                        env=environment, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout, check=False)
        except subprocess.TimeoutExpired:
            say(f"FAIL {corner}: the timer ran past {args.timeout} s")
            failed = True
            continue
        with open(log_path, encoding="utf-8", errors="replace") as handle:
            log_lines = handle.read().splitlines()
        errors = [line for line in log_lines if line.startswith("Error")]
        if result.returncode != 0 or errors or not os.path.exists(table):
            say(f"FAIL {corner}: the timer stopped (exit {result.returncode}), log in {log_path}")
            for line in (errors or log_lines[-5:]):
                say(f"  {line}")
            failed = True
            continue
        registers, pins, clock_ports, missing = read_table(table)
        for instance in missing:
            say(f"FAIL {corner}: no partition instance {instance}")
            failed = True

        # Insertion delay and spread at this level's own port registers
        port = [entry["late"] for entry in registers if entry["side"] == "port" and entry["clock"] == args.clock]
        every = [entry["late"] for entry in registers if entry["side"] == "all" and entry["clock"] == args.clock]
        if not port or not every:
            say(f"FAIL {corner}: no register on {args.clock} found")
            failed = True
            continue
        low, mean, high = summary(port)
        say(f"{corner}: {len(port)} port registers on {args.clock}, late arrival without derates {low:.1f} to {high:.1f} ps, "
            f"mean {mean:.1f}, spread {high - low:.1f}")
        low_all, mean_all, high_all = summary(every)
        say(f"{corner}: all {len(every)} registers on {args.clock}, late arrival without derates {low_all:.1f} to {high_all:.1f} ps, mean {mean_all:.1f}")

        # A partition's view must state the insertion that its port registers see
        if corner in views:
            if args.clock not in clock_ports:
                say(f"FAIL {corner}: no slew at the {args.clock} port")
                failed = True
                continue
            slew = clock_ports[args.clock]
            try:
                stated, stated_early, beyond = view_insertion(views[corner], args.clock, slew)
            except ValueError as error:
                say(f"FAIL {corner}: {error}")
                failed = True
                continue
            gap = mean - stated
            verdict = "FAIL" if abs(gap) > args.bound_ps else "ok"
            say(f"{corner}: {verdict} at a {slew:.1f} ps clock slew the view states {stated:.1f} ps late ({stated_early:.1f} early) insertion, "
                f"{gap:+.1f} ps from the port registers' mean, bound {args.bound_ps:g}")
            failed |= verdict == "FAIL"
            if beyond:
                say(f"{corner}: note the slew lies beyond the view's table, whose nearest entry was taken")

        # At a top, each partition's registers sit at its pin arrival plus its stated insertion
        for instance, entries in partitions.items():
            if instance not in pins:
                if instance not in missing:
                    say(f"FAIL {corner}: no {args.clock} pin arrival on {instance}")
                    failed = True
                continue
            pin_late, _, slew = pins[instance]
            try:
                stated, _, beyond = view_insertion(entries[corner], args.clock, slew)
            except ValueError as error:
                say(f"FAIL {corner}: {error}")
                failed = True
                continue
            inside = pin_late + stated
            near = [entry["late"] for entry in registers if entry["side"] == f"boundary:{instance}" and entry["clock"] == args.clock]
            if not near:
                say(f"FAIL {corner}: no register of {args.level} on the boundary of {instance}")
                failed = True
                continue
            low_near, mean_near, high_near = summary(near)
            group = near + [inside]
            group_mean = statistics.fmean(group)
            worst = max(abs(value - group_mean) for value in group)
            verdict = "FAIL" if abs(inside - mean_near) > args.bound_ps or worst > args.bound_ps else "ok"
            say(f"{corner}: {verdict} {instance}: pin {pin_late:.1f} ps + stated {stated:.1f} at {slew:.1f} ps slew = {inside:.1f} inside, "
                f"{len(near)} boundary registers outside {low_near:.1f} to {high_near:.1f} (mean {mean_near:.1f}), "
                f"inside less outside {inside - mean_near:+.1f}, worst from the joint mean {worst:.1f}, bound {args.bound_ps:g}")
            failed |= verdict == "FAIL"
            if beyond:
                say(f"{corner}: note the slew at {instance} lies beyond the view's table, whose nearest entry was taken")

    if failed:
        say("FAIL")
        return 1
    say(f"PASS {args.level}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
