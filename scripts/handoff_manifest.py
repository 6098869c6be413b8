#!/usr/bin/env python3
# Hand-off manifest and guide

import argparse
import csv
import datetime
import hashlib
import json
import os
import subprocess
import sys
import textwrap

MANIFEST = "MANIFEST.tsv"


def say(message):
    print(f"handoff_manifest: {message}", flush=True)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def tree_files(root):
    found = []
    for folder, dirs, files in os.walk(root):
        dirs.sort()
        for name in sorted(files):
            path = os.path.relpath(os.path.join(folder, name), root)
            if path != MANIFEST:
                found.append(path)
    return found


def write_manifest(root, records):
    rows = [list(record) for record in records]
    for path in tree_files(root):
        full = os.path.join(root, path)
        rows.append(["file", path, str(os.path.getsize(full)), sha256(full)])
    with open(os.path.join(root, MANIFEST), "w", newline="") as handle:
        handle.write("# Saker-WCB hand-off manifest, written by scripts/handoff_manifest.py\n")
        handle.write("# record\tname\tfields\n")
        writer = csv.writer(handle, delimiter="\t", lineterminator="\n")
        writer.writerows(rows)
    return rows


def git(root, *words):
    result = subprocess.run(["git", "-C", root, *words], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"handoff_manifest: FAIL git {' '.join(words)}: {result.stderr.strip()}")
    return result.stdout


def tool_version(command):
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=60)
    except (OSError, subprocess.TimeoutExpired) as error:
        sys.exit(f"handoff_manifest: FAIL {command[0]} gave no version: {error}")
    text = (result.stdout + result.stderr).strip().splitlines()
    if result.returncode != 0 or not text:
        sys.exit(f"handoff_manifest: FAIL {command[0]} gave no version")
    return text[0].strip()


def read_report(level, path, project, signed_as):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        sys.exit(f"handoff_manifest: FAIL {level}: cannot read {path}: {error}")
    for key in ("verdict", "name", "inputs", "version"):
        if key not in report:
            sys.exit(f"handoff_manifest: FAIL {level}: {path} has no '{key}'")
    if report["name"] != signed_as:
        sys.exit(f"handoff_manifest: FAIL {path} is the report of {report['name']}, not of {signed_as}")
    written = datetime.datetime.fromtimestamp(os.path.getmtime(path), datetime.timezone.utc)
    return {
        "verdict": report["verdict"],
        "version": report["version"],
        "not_run": report.get("not_run", []),
        "inputs": report["inputs"],
        "path": os.path.relpath(os.path.abspath(path), project),
        "written": written.strftime("%Y-%m-%d %H:%M:%S UTC"),
        "sha256": sha256(path),
        "name": signed_as,
    }


def read_slack(path):
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        sys.exit(f"handoff_manifest: FAIL {path} holds no compared slack")
    return rows


def spef_capacitance(path):
    unit = None
    total = 0.0
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                unit = " ".join(line.split()[1:])
            elif line.startswith("*D_NET"):
                total += float(line.split()[2])
    if unit != "1 PF":
        sys.exit(f"handoff_manifest: FAIL {path}: capacitance unit '{unit}', 1 PF expected")
    return total


def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines) + "\n"


def paragraph(text):
    return textwrap.fill(text, 100) + "\n"


def bullet(text):
    return textwrap.fill(text, 100, initial_indent="* ", subsequent_indent="  ")


def guide(levels, reports, partition, commit, state, slack, tolerance, wires):
    top = levels[-1]
    passed = all(reports[level]["verdict"] == "PASS" for level in levels)
    text = ["Saker-WCB hand-off\n==================\n"]
    text.append(paragraph(
        f"This folder holds the write-combining buffer at both levels: the partition ``{partition}``, placed four "
        f"times, and the top level ``{top}``, which you instance in the cluster. Each level is routed and filled. "
        + ("Both levels passed their whole sign-off run. " if passed else
           "Not every level passed its whole sign-off run, so the design is not signed off (see the table below). ")
        + f"``make handoff`` wrote the folder from the build of commit {commit[:12]} ({state}). "
        f"``{MANIFEST}`` lists every file with its size and SHA-256, the tool versions and the sign-off runs."))

    text.append("Sign-off\n--------\n")
    text.append(paragraph(
        "Each level comes from the database that its last whole sign-off run read. The hand-off fails when the "
        "DEF, GDS or partition views differ from the inputs that the run recorded."))
    text.append(table(["level", "signed off as", "verdict", "report", "written"],
                      [[f"``{level}``", f"``{reports[level]['name']}``", reports[level]["verdict"],
                        f"``{reports[level]['path']}``", reports[level]["written"]] for level in levels]))

    text.append("Files of each level\n-------------------\n")
    text.append(paragraph("Every level has the same files, named after it (``LEVEL`` below)."))
    text.append(table(["file", "contents"], [
        ["``LEVEL.odb``", "routed database, as the router wrote it"],
        ["``LEVEL.def``", "DEF of the routed database, which sign-off read"],
        ["``LEVEL.gds``", "layout merged with the cells' layouts; the top's holds the partition's layout too"],
        ["``LEVEL.lef``", f"abstract; ``{partition}.lef`` is the one that the top was built and signed off with"],
        ["``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``",
         "timing views at SS, TT and FF, each written in a session of its own, with the clock tree in every arc "
         "from a clock pin"],
        ["``LEVEL.v``", "netlist without the physical-only cells (fill, tap and decap); tie cells are kept"],
        ["``LEVEL_physical.v``", "netlist with every cell and its supply pins"],
        ["``LEVEL_SS.spef``, ``LEVEL_TT.spef``, ``LEVEL_FF.spef``", "parasitics that sign-off timed each corner with"],
        ["``LEVEL_func_CORNER.sdc``, ``LEVEL_shift_CORNER.sdc``",
         "constraints of the functional and the scan shift mode at SS, TT and FF"],
    ]))

    text.append("Kit and models\n--------------\n")
    text.append(paragraph(
        "The design uses the ASAP7 platform of OpenROAD-flow-scripts without the withdrawn 64x256 SRAM shape "
        "(``fakeram7_64x256``). Make the run-time copy of the platform before you read any view:"))
    text.append(".. code-block:: sh\n\n   python3 kit/kit_setup.py --source $FLOW_HOME/platforms/asap7 --dest KIT\n")
    text.append(paragraph(
        "The script copies the platform into ``KIT`` without the shape's LEF, Liberty and model, removes it from "
        "the kit's SRAM list, writes ``KIT/KIT_MANIFEST`` and fails when any file of the copy still names the "
        "shape. ``models/fakeregfile_64x64.sv`` and ``models/fakeram_256x64.sv`` are the simulation models of the "
        "two SRAMs that the netlists instance (five of the first in each partition, two of the second at the "
        "top)."))

    text.append("Constraints\n-----------\n")
    text.append(paragraph(
        "The timer wrote one SDC for each mode and corner, after it had read the project's constraints of the "
        "mode on the routed level with that corner's libraries and sign-off parasitics alone. Every value is "
        "resolved, and the files name no path and no procedure of the build machine. Clocks are propagated. "
        "Port budgets count from the clock pin of the register whose arrival the timer found nearest the mean "
        "at that corner (``-reference_pin``), as sign-off chooses it at each corner, so time each corner with "
        "its own file. Another corner's file puts the budgets a few picoseconds off."))
    text.append(paragraph(
        f"Each SDC was read back into the timer on the level's DEF with the parasitics of the corner, and its "
        f"worst setup slack at SS and hold slack at FF were compared with the sign-off run's. The hand-off fails "
        f"on a difference beyond {tolerance:g} ps."))
    text.append(table(["level", "mode", "check", "sign-off (ns)", "read back (ns)", "difference (ps)"],
                      [[f"``{row['level']}``", row["mode"], f"{row['check']} at {row['corner']}",
                        f"{float(row['signoff_ns']):.6f}", f"{float(row['readback_ns']):.6f}",
                        f"{float(row['difference_ps']):+.3f}"] for row in slack]))
    text.append(paragraph("The worst paths were these:"))
    text.append(table(["level", "mode", "check", "sign-off", "read back"],
                      [[f"``{row['level']}``", row["mode"], f"{row['check']} at {row['corner']}",
                        f"``{row['signoff_path']}``", f"``{row['readback_path']}``"] for row in slack]))

    text.append("Notes\n-----\n")
    text.append(bullet(
        "The three SPEF files of a level are equal, because ASAP7 has one set of extraction rules. They are the "
        "sign-off run's own extraction, taken in place of the router's, which reads more wire capacitance:") + "\n")
    text.append(table(["level", "router (pF)", "sign-off (pF)"],
                      [[f"``{level}``", f"{router:.2f}", f"{signoff:.2f}"] for level, (router, signoff) in wires.items()]))
    text.append("\n".join([
        bullet(f"The timing views of ``{top}`` were written from the sign-off parasitics of their corner. Those of "
               f"``{partition}`` are the views that the top was built and signed off with, and they read the "
               f"router's extraction at every corner."),
        bullet(f"The flat names of ``{top}`` hold the slashes of kept modules (``u_core_reset_sync/_04_``), so its "
               f"SPEF divides the hierarchy with ``|``. Read it with the divider that the file declares (in "
               f"OpenSTA, ``sta::set_path_divider |`` before ``read_spef``), or those nets go without "
               f"parasitics."),
        bullet("The SRAM cells (``fakeregfile_64x64``, ``fakeram_256x64``) are empty in the GDS files, because the "
               "kit has no layout of them."),
        bullet("OpenSTA passes no clock through an ICG cell's conditional arc once the condition's inputs are "
               "held, as ``scan_en`` is in shift, so the registers behind every clock gate go untimed. The SDC "
               "files were written and read back with copies of the kit's sequential Liberty in which the gate's "
               "passing arc has no condition. Time the shift mode likewise."),
    ]) + "\n")
    return "\n".join(text)


def main():
    parser = argparse.ArgumentParser(description="Write the hand-off guide and manifest")
    parser.add_argument("--root", required=True)
    parser.add_argument("--project", default=".")
    parser.add_argument("--report", nargs="+", required=True,
                        help="LEVEL=report.json or LEVEL:SIGNED_LEVEL=report.json, the partition first")
    parser.add_argument("--signed", nargs="*", default=[], help="HANDOFF_FILE=BUILD_FILE, compared with the reports' inputs")
    parser.add_argument("--slack", required=True, help="the compared slack of scripts/compare_slack.py")
    parser.add_argument("--tolerance-ps", type=float, required=True)
    parser.add_argument("--router-spef", nargs="+", required=True, help="LEVEL=SPEF of the router's own extraction")
    parser.add_argument("--tool-versions", required=True)
    parser.add_argument("--timer", default="openroad")
    args = parser.parse_args()

    root = os.path.abspath(args.root)
    project = os.path.abspath(args.project)
    levels = []
    reports = {}
    for entry in args.report:
        level, path = entry.split("=", 1)
        level, _, signed_as = level.partition(":")
        levels.append(level)
        reports[level] = read_report(level, path, project, signed_as or level)
        say(f"{level}: sign-off of {reports[level]['name']} {reports[level]['verdict']} in {reports[level]['path']}, "
            f"written {reports[level]['written']}")

    # Hold the hand-off to the files that the sign-off runs read
    recorded = {}
    for level in levels:
        recorded.update(reports[level]["inputs"])
    signed_rows = []
    for entry in args.signed:
        handed, built = entry.split("=", 1)
        built = os.path.relpath(os.path.abspath(built), project)
        if built not in recorded:
            sys.exit(f"handoff_manifest: FAIL no sign-off run recorded {built}")
        if sha256(os.path.join(root, handed)) != recorded[built]:
            sys.exit(f"handoff_manifest: FAIL {handed} differs from {built} as sign-off read it")
        signed_rows.append(["signed", handed, built, recorded[built]])
        say(f"{handed} equals {built} as sign-off read it")

    commit = git(project, "rev-parse", "HEAD").strip()
    changed = [line for line in git(project, "status", "--porcelain").splitlines() if line.strip()]
    state = "clean tree" if not changed else f"{len(changed)} paths changed or untracked"
    slack = read_slack(args.slack)

    # Compare the wire capacitance of the router's extraction with the handed-off one
    wires = {}
    for entry in args.router_spef:
        level, path = entry.split("=", 1)
        wires[level] = (spef_capacitance(path), spef_capacitance(os.path.join(root, level, f"{level}_SS.spef")))
        say(f"{level}: wire capacitance {wires[level][0]:.2f} pF in the router's extraction, {wires[level][1]:.2f} pF in sign-off's")

    with open(os.path.join(root, "README.rst"), "w") as handle:
        handle.write(guide(levels, reports, levels[0], commit, state, slack, args.tolerance_ps, wires))
    say(f"wrote {os.path.join(root, 'README.rst')}")

    records = [["commit", commit, "clean" if not changed else "changed", str(len(changed))]]
    for level in levels:
        report = reports[level]
        records.append(["signoff", level, report["verdict"], report["path"], report["written"], report["sha256"],
                        report["name"]])
    records.append(["tools", "tools/README.rst", args.tool_versions])
    records.append(["tool", args.timer, tool_version([args.timer, "-version"])])
    records.append(["tool", "klayout", tool_version(["klayout", "-v"])])
    records.append(["tool", "signoff", reports[levels[-1]]["version"]])
    records.extend(signed_rows)
    for row in slack:
        records.append(["slack", row["level"], row["mode"], row["check"], row["corner"], row["signoff_ns"],
                        row["readback_ns"], row["difference_ps"]])
    rows = write_manifest(root, records)
    files = sum(1 for row in rows if row[0] == "file")
    say(f"wrote {os.path.join(root, MANIFEST)} with {files} files")


if __name__ == "__main__":
    main()
