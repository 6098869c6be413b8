#!/usr/bin/env python3
# Four-state simulation of control outputs after reset

import argparse
import fnmatch
import os
import re
import shlex
import subprocess
import sys

from netlist import ports_of


def say(message):
    print(f"check_reset_x: {message}", flush=True)


def read_file_lists(paths):
    files = []
    for path in paths:
        if not os.path.isfile(path):
            raise OSError(f"no file {path}")
        if path.endswith(".f"):
            with open(path, encoding="utf-8") as handle:
                files += [line.strip() for line in handle if line.strip()]
        else:
            files.append(os.path.abspath(path))
    return files


def find_ports(files, top):
    for path in files:
        with open(path, encoding="utf-8", errors="replace") as handle:
            if not re.search(rf"^\s*module\s+{re.escape(top)}\b", handle.read(), re.M):
                continue
        return path, ports_of(path, top)
    return None, None


def write_testbench(path, args, ports, controls, settle_cycles):
    clocks = dict(args.clock)
    lines = [
        "// Reset testbench, written by scripts/check_reset_x.py",
        "`timescale 1ns/1ps",
        "module reset_x_tb;",
        "  int unknown = 0;",
        "  int shown [string];",
        "  int checked = 0;",
    ]
    for name, period in clocks.items():
        lines.append(f"  logic {name} = 1'b0;")
    for name, _, _ in args.reset:
        lines.append(f"  logic {name} = 1'b0;")
    for name, direction, width in ports:
        if direction == "output" and name in controls:
            lines.append(f"  wire [{width - 1}:0] {name};")
    lines.append("")
    for name, period in clocks.items():
        lines.append(f"  always #({period / 2.0:.4f}) {name} = ~{name};")
    lines += ["", f"  {args.top} dut ("]
    connections = []
    for name, direction, width in ports:
        if direction == "output":
            if name in controls:
                connections.append(f"    .{name}({name})")
            continue
        if name in clocks or name in [reset for reset, _, _ in args.reset]:
            connections.append(f"    .{name}({name})")
            continue
        value = 0
        for pattern, held in args.holds:
            if fnmatch.fnmatchcase(name, pattern):
                value = held
                break
        connections.append(f"    .{name}({width}'d{value if value == 0 else (1 << width) - 1})")
    lines.append(",\n".join(connections))
    lines += ["  );", ""]

    # Release each reset after its minimum width, at a falling edge of its clock
    for name, clock, cycles in args.reset:
        lines += [
            "  initial begin",
            f"    repeat ({cycles}) @(posedge {clock});",
            f"    @(negedge {clock});",
            f"    {name} = 1'b1;",
            f"    $display(\"RESET {name} released at %0.3f ns after {cycles} cycles of {clock}\", $realtime);",
            "  end",
        ]

    # Check every control output at each falling edge of the first clock once all resets are released
    first_clock = args.clock[0][0]
    released = " && ".join(name for name, _, _ in args.reset)
    lines += [
        "",
        "  initial begin",
        f"    wait ({released});",
        f"    repeat ({settle_cycles}) @(posedge {first_clock});",
        f"    repeat ({args.idle_cycles}) begin",
        f"      @(negedge {first_clock});",
    ]
    for name in controls:
        lines += [
            f"      if ($isunknown({name})) begin",
            f"        if (!shown.exists(\"{name}\")) shown[\"{name}\"] = 0;",
            f"        if (shown[\"{name}\"]++ < 3)",
            f"          $display(\"RESET UNKNOWN {name} = %b at %0.3f ns\", {name}, $realtime);",
            "        unknown++;",
            "      end",
            "      checked++;",
        ]
    lines += [
        "    end",
        f"    $display(\"RESET CHECKED %0d values of {len(controls)} outputs, %0d unknown\", checked, unknown);",
        "    if (unknown == 0) $display(\"RESET PASS\");",
        "    else $display(\"RESET FAIL\");",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    with open(path, "w", encoding="utf-8") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sources", nargs="+", required=True, help="RTL or netlist files, models and .f lists")
    parser.add_argument("--top", required=True)
    parser.add_argument("--clock", nargs="+", required=True, help="PORT=PERIOD_NS, the first one paces the checks")
    parser.add_argument("--reset", nargs="+", required=True, help="PORT=CLOCK:CYCLES, active low, held for CYCLES")
    parser.add_argument("--hold", nargs="*", default=[], help="PATTERN=0|1 for other inputs, which are 0 by default")
    parser.add_argument("--controls", required=True, help="regular expression of the control outputs")
    parser.add_argument("--idle-cycles", type=int, default=100)
    parser.add_argument("--settle-cycles", type=int, default=0)
    parser.add_argument("--sim", required=True, help="simulator command with {files} and {top}")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()
    args.clock = [(item.split("=")[0], float(item.split("=")[1])) for item in args.clock]
    args.reset = [(item.split("=")[0], item.split("=")[1].split(":")[0], int(item.split(":")[1])) for item in args.reset]
    args.holds = [(item.split("=")[0], int(item.split("=")[1])) for item in args.hold]

    try:
        files = read_file_lists(args.sources)
    except OSError as error:
        say(f"FAIL {error}")
        return 1
    source, ports = find_ports(files, args.top)
    if not ports:
        say(f"FAIL no module {args.top} with ports in the sources")
        return 1
    say(f"ports of {args.top} from {source}")
    names = {name for name, _, _ in ports}
    for name in [clock for clock, _ in args.clock] + [reset for reset, _, _ in args.reset]:
        if name not in names:
            say(f"FAIL {args.top} has no port {name}")
            return 1
    controls = [name for name, direction, _ in ports if direction == "output" and re.search(args.controls, name)]
    if not controls:
        say(f"FAIL no output of {args.top} matches {args.controls}")
        return 1
    say(f"{len(controls)} control outputs: {' '.join(controls)}")
    for name, clock, cycles in args.reset:
        say(f"{name} held low for {cycles} cycles of {clock}, then released")

    os.makedirs(args.work, exist_ok=True)
    testbench = os.path.join(args.work, "reset_x_tb.sv")
    write_testbench(testbench, args, ports, controls, args.settle_cycles)
    file_list = os.path.join(args.work, "files.f")
    with open(file_list, "w", encoding="utf-8") as handle:
        handle.write("\n".join(files + [os.path.abspath(testbench)]) + "\n")

    # Run from X, in four states
    log_path = os.path.join(args.work, "sim.log")
    command = shlex.split(args.sim.format(files=file_list, top="reset_x_tb"))
    say(f"simulating {args.idle_cycles} idle cycles after the resets, log in {log_path}")
    try:
        with open(log_path, "w", encoding="utf-8") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout, check=False)
    except subprocess.TimeoutExpired:
        say(f"FAIL the simulation ran past {args.timeout} s")
        return 1
    except OSError as error:
        say(f"FAIL the simulator did not start: {error}")
        return 1
    with open(log_path, encoding="utf-8", errors="replace") as handle:
        log_lines = handle.read().splitlines()
    for line in log_lines:
        if line.startswith("RESET "):
            say(line[len("RESET "):])
    if result.returncode != 0:
        say(f"FAIL the simulator exited with {result.returncode}; last lines:")
        for line in log_lines[-10:]:
            say(f"  {line}")
        return 1
    if "RESET PASS" not in log_lines:
        say("FAIL some control output is unknown after reset" if "RESET FAIL" in log_lines else "FAIL no verdict in the log")
        return 1
    say(f"PASS every control output of {args.top} is 0 or 1 after reset")
    return 0


if __name__ == "__main__":
    sys.exit(main())
