#!/usr/bin/env python3
# Sequential equivalence of a mutant with the design

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

VERDICTS = {0: "PASS equivalent", 1: "FAIL not equivalent", 2: "UNDECIDED no answer"}


def log(text):
    print(f"mutant equiv: {text}", flush=True)


def modules_of(path):
    with open(path, encoding="utf-8") as handle:
        return re.findall(r"^\s*module\s+(\w+)", handle.read(), re.M)


def main():
    parser = argparse.ArgumentParser(description="Prove a mutated copy of the RTL equal to the RTL at the top's ports")
    parser.add_argument("--patch", required=True, help="diff against the repository, applied with patch -p1")
    parser.add_argument("--top", default="wcb_top")
    parser.add_argument("--rtl", required=True, nargs="+")
    parser.add_argument("--parameter", action="append", default=[],
                        help="NAME=VALUE of the candidate's top, for a unit whose mutant sits in one instance")
    parser.add_argument("--models", nargs="*", default=[], help="simulation models read as logic in both designs")
    parser.add_argument("--wrapper", nargs="*", default=[], help="a wrapper read in both designs, such as the top")
    parser.add_argument("--libs", required=True, nargs="+", help="synthesis libraries, macros last")
    parser.add_argument("--netlist-libs", required=True, nargs="+")
    parser.add_argument("--dont-use", default="")
    parser.add_argument("--sdc", default="", help="constraints of the synthesis, if the unit has its own")
    parser.add_argument("--sdc-dir", default="/opt/signoff")
    parser.add_argument("--clock", required=True, action="append")
    parser.add_argument("--reset", action="append", default=[], help="NAME=LEVEL held during the reset")
    parser.add_argument("--reset-cycles", default="8")
    parser.add_argument("--hold", action="append", default=[], help="input held at a value, NAME=0|1")
    parser.add_argument("--mode", default="reset")
    parser.add_argument("--key", action="append", default=[], help="further job line, KEY: VALUE")
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", default="4")
    parser.add_argument("--wall", default="1800")
    parser.add_argument("--synth-exe", required=True)
    parser.add_argument("--equiv-exe", required=True)
    parser.add_argument("--synth-script", required=True)
    args = parser.parse_args()
    root = os.getcwd()

    # The checker refuses links in its paths and inputs in its own folder
    work = os.path.realpath(args.work)
    inputs = os.path.join(work, "in")
    if os.path.exists(work):
        shutil.rmtree(work)
    os.makedirs(inputs)

    # Leave out the libraries of macros that a model replaces
    modelled = {name for model in args.models for name in modules_of(model)}
    def kept(libs):
        return [os.path.realpath(lib) for lib in libs
                if not any(os.path.basename(lib).startswith(name + ".") for name in modelled)]
    libs = kept(args.libs)
    netlist_libs = kept(args.netlist_libs)
    models = [os.path.realpath(model) for model in args.models + args.wrapper]

    # Copy the RTL folders whole, since a patch for the top also touches files that a unit lacks
    candidate_dir = os.path.join(work, "candidate")
    for folder in sorted({os.path.dirname(os.path.relpath(source, root)) for source in args.rtl}):
        shutil.copytree(os.path.join(root, folder), os.path.join(candidate_dir, folder))
    log(f"applying {args.patch}")
    with open(args.patch, encoding="utf-8") as handle:
        subprocess.run(["patch", "-p1", "--forward", "-d", candidate_dir], stdin=handle, check=True)
    candidate_rtl = [os.path.join(candidate_dir, os.path.relpath(source, root)) for source in args.rtl]

    # Write the reference of the design
    reference = os.path.join(inputs, "ref.v")
    findings = os.path.join(inputs, "findings.txt")
    command = [args.synth_exe, "ref", "--top", args.top, "-o", reference, "--findings", findings,
               "--threads", args.threads]
    for lib in libs:
        command += ["--lib", lib]
    command += [os.path.realpath(source) for source in args.rtl] + models
    log("writing the reference of the design")
    subprocess.run(command, check=True, cwd=work, stdout=subprocess.DEVNULL)

    # Synthesize the mutant
    synth_dir = os.path.join(work, "synth")
    os.makedirs(synth_dir)
    environment = dict(os.environ, SYNTH_TOP=args.top, SYNTH_OUT_DIR=synth_dir, SYNTH_THREADS=args.threads,
                       SYNTH_LIBS=" ".join(libs), SYNTH_DONT_USE=args.dont_use,
                       SYNTH_SOURCES=" ".join(candidate_rtl + models),
                       SYNTH_SDC=os.path.realpath(args.sdc) if args.sdc else "", SYNTH_SDC_DIR=args.sdc_dir,
                       SYNTH_PARAMETERS=" ".join(args.parameter))
    log("synthesizing the mutant")
    with open(os.path.join(synth_dir, "synth.log"), "w", encoding="utf-8") as synth_log:
        subprocess.run([args.synth_exe, os.path.realpath(args.synth_script)], env=environment,
                       cwd=synth_dir, stdout=synth_log, stderr=subprocess.STDOUT, check=True)
    shutil.copy(os.path.join(synth_dir, f"{args.top}.v"), os.path.join(inputs, "net.v"))
    shutil.copytree(os.path.join(synth_dir, "stages"), os.path.join(inputs, "stages"))

    # Write the job
    def mapping(items):
        return "{" + ", ".join(item.replace("=", ": ") for item in items) + "}"
    with open(findings, encoding="utf-8") as handle:
        open_values = any(re.search(rf"^\s*{kind}\b", line) for line in handle
                          for kind in ("x", "undriven", "full_case", "parallel_case"))
    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        "liberty_files: [" + ", ".join(f"'{lib}'" for lib in netlist_libs) + "]",
        f"mode: {args.mode}",
        "registers: free",
        f"golden_x: {'dont_care' if open_values else 'free'}",
        "coarse_cells: true",
        "clock: [" + ", ".join(args.clock) + "]",
        "control_rule: off",
        "hints: ['in/stages']",
        f"budget_wall_s: {args.wall}",
        f"threads: {args.threads}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
        "trace_vcd: 'difference.vcd'",
    ]
    if args.reset:
        lines += [f"reset: {mapping(args.reset)}", f"reset_cycles: {args.reset_cycles}"]
    if args.hold:
        lines.append(f"constants: {mapping(args.hold)}")
    lines += args.key
    job = os.path.join(work, "job.yaml")
    with open(job, "w", encoding="utf-8") as handle:
        handle.write("\n".join(lines) + "\n")
    log(f"job in {job}, wall budget {args.wall} s")

    # Only a proof passes
    start = time.time()
    # Print the search's rounds and depths, which an undecided run reports
    result = subprocess.run([args.equiv_exe, "--config", job], cwd=work, env=dict(os.environ, EQCHECK_VERBOSE="1"))
    elapsed = time.time() - start
    verdict = VERDICTS.get(result.returncode, f"FAIL the checker ended with {result.returncode}")
    summary = {"patch": args.patch, "top": args.top, "parameters": args.parameter, "mode": args.mode, "exit": result.returncode, "verdict": verdict,
               "wall_s": round(elapsed)}
    report = os.path.join(work, "report.json")
    if os.path.exists(report):
        with open(report, encoding="utf-8") as handle:
            data = json.load(handle)
        summary.update(claim=data.get("claim"), why=data.get("why"),
                       differences=data.get("comparison", {}).get("differences", [])[:4])
    with open(os.path.join(work, "outcome.json"), "w", encoding="utf-8") as handle:
        json.dump(summary, handle, indent=2)
    log(f"{verdict} after {round(elapsed)} s")
    return result.returncode if result.returncode in VERDICTS else 5


if __name__ == "__main__":
    sys.exit(main())
