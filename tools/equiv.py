#!/usr/bin/env python3
# Equivalence of a placed netlist against the RTL

import argparse
import os
import re
import shutil
import subprocess
import sys


def strip_output_port(text, port):
    """Turn an output port of the netlist's top into a plain wire."""
    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit("equiv: FAIL no module header in the netlist")
    ports = [item.strip() for item in header.group(1).split(",")]
    if port not in ports:
        sys.exit(f"equiv: FAIL the netlist has no port {port}")
    kept = ", ".join(item for item in ports if item != port)
    text = text[: header.start(1)] + kept + text[header.end(1):]
    declaration = re.compile(r"^(\s*)output(\s+\[[^\]]*\])?\s+" + re.escape(port) + r"\s*;", re.M)
    text, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(2) or ''} {port};", text)
    if count != 1:
        sys.exit(f"equiv: FAIL no single declaration of {port}")
    return text


def main():
    parser = argparse.ArgumentParser(description="Prove a netlist of the flow equal to the RTL")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--sources", required=True, nargs="+")
    parser.add_argument("--ref-libs", required=True, nargs="+")
    parser.add_argument("--netlist-libs", required=True, nargs="+")
    parser.add_argument("--stages", required=True)
    parser.add_argument("--clock", required=True, action="append")
    parser.add_argument("--hold", action="append", default=[], help="input held at a value, NAME=0|1")
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", default="4")
    parser.add_argument("--wall", default="1200")
    parser.add_argument("--synth-exe", required=True)
    parser.add_argument("--equiv-exe", required=True)
    args = parser.parse_args()

    # The checker refuses links in its paths and inputs in its own folder
    work = os.path.realpath(args.work)
    inputs = os.path.join(work, "in")
    if os.path.exists(work):
        shutil.rmtree(work)
    os.makedirs(inputs)

    # Write the reference without the outputs that the netlist loses
    reference = os.path.join(inputs, "ref.v")
    command = [args.synth_exe, "ref", "--top", args.top, "-o", reference,
               "--findings", os.path.join(inputs, "findings.txt"), "--threads", args.threads]
    for lib in args.ref_libs:
        command += ["--lib", os.path.realpath(lib)]
    for port in args.remove_port:
        command += ["--remove-port", port]
    command += [os.path.realpath(source) for source in args.sources]
    print("equiv: writing the reference", flush=True)
    subprocess.run(command, check=True, cwd=work)

    # Copy the netlist without those outputs
    with open(args.netlist, encoding="utf-8") as handle:
        text = handle.read()
    for port in args.remove_port:
        text = strip_output_port(text, port)
    netlist = os.path.join(inputs, "net.v")
    with open(netlist, "w", encoding="utf-8") as handle:
        handle.write(text)

    stages = os.path.join(inputs, "stages")
    shutil.copytree(os.path.realpath(args.stages), stages)

    # Write the job
    holds = dict(item.split("=") for item in args.hold)
    findings = open(os.path.join(inputs, "findings.txt"), encoding="utf-8").read()
    dont_care = any(re.search(rf"^\s*{kind}\b", findings, re.M) for kind in ("x", "undriven", "full_case", "parallel_case"))
    job = os.path.join(work, "job.yaml")
    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        "liberty_files: [" + ", ".join(f"'{os.path.realpath(lib)}'" for lib in args.netlist_libs) + "]",
        "mode: replace",
        f"golden_x: {'dont_care' if dont_care else 'free'}",
        "coarse_cells: true",
        "clock: [" + ", ".join(args.clock) + "]",
        "hints: ['in/stages']",
        f"budget_wall_s: {args.wall}",
        f"threads: {args.threads}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    if holds:
        lines.append("constants: {" + ", ".join(f"{name}: {value}" for name, value in holds.items()) + "}")
    with open(job, "w", encoding="utf-8") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"equiv: job in {job}", flush=True)

    # Only a proof passes
    result = subprocess.run([args.equiv_exe, "--config", job], cwd=work)
    verdicts = {0: "PASS equivalent", 1: "FAIL not equivalent", 2: "FAIL no answer"}
    print("equiv: " + verdicts.get(result.returncode, f"FAIL the checker ended with {result.returncode}"))
    return 0 if result.returncode == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
