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


def grade_label(period):
    return f"{period:.3f} ns ({1000.0 / period:.0f} MHz)"


def guide(grades, levels, reports, commit, state, slack, tolerance, wires):
    partition, top = levels[0], levels[-1]
    passed = all(report["verdict"] == "PASS" for report in reports.values())
    names = ", ".join(f"``{grade}``" for grade in grades)
    text = ["Saker-WCB hand-off\n==================\n"]
    text.append(paragraph(
        f"This folder holds the write-combining buffer at both levels: the partition ``{partition}``, placed four "
        f"times, and the top level ``{top}``, which you instance in the cluster. Each level is routed and filled. "
        f"It holds {'one speed grade' if len(grades) == 1 else f'{len(grades)} speed grades'} ({names}). "
        + ("Every level passed its whole sign-off run. " if passed else
           "Not every level passed its whole sign-off run, so the design is not signed off (see the table below). ")
        + f"``make handoff`` wrote the folder from the build of commit {commit[:12]} ({state}). "
        f"``{MANIFEST}`` lists every file with its size and SHA-256, the tool versions and the sign-off runs."))

    text.append("Speed grades\n------------\n")
    text.append(paragraph(
        "Each grade has a folder of its own, which holds a folder for each level. File names are the same in "
        "every grade, because the grades share cell names, LEF footprint, pins and bump points. You therefore "
        "change grade by changing the grade folder alone, and your floorplan and scripts stay as they are. Take "
        "both levels from one grade folder, since each top was timed and signed off with the partition views of "
        "its own grade."))
    text.append(table(["folder", "clk_core", f"``{partition}`` signed off as", f"``{top}`` signed off as"],
                      [[f"``{grade}/``", grade_label(period),
                        f"``{reports[f'{grade}/{partition}']['name']}``", f"``{reports[f'{grade}/{top}']['name']}``"]
                       for grade, period in grades.items()]))

    text.append("Sign-off\n--------\n")
    text.append(paragraph(
        "Each level comes from the database that its last whole sign-off run read. The hand-off fails when the "
        "DEF, GDS or partition views of a grade differ from the inputs that the runs of that grade recorded."))
    text.append(table(["folder", "signed off as", "verdict", "report", "written"],
                      [[f"``{key}``", f"``{reports[key]['name']}``", reports[key]["verdict"],
                        f"``{reports[key]['path']}``", reports[key]["written"]] for key in reports]))

    text.append("Files of each level\n-------------------\n")
    text.append(paragraph(
        "Every level of every grade has the same files, in ``GRADE/LEVEL/`` and named after the level (``LEVEL`` "
        "below)."))
    text.append(table(["file", "contents"], [
        ["``LEVEL.odb``", "routed database, as the router wrote it"],
        ["``LEVEL.def``", "DEF of the routed database, which sign-off read"],
        ["``LEVEL.gds``", "layout merged with the cells' layouts; the top's holds the partition's layout of its grade"],
        ["``LEVEL.lef``", f"abstract; ``{partition}.lef`` is the one that the top of the grade was built and signed off with"],
        ["``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``",
         "timing views at SS, TT and FF, each written in a session of its own, with the clock tree in every arc "
         "from a clock pin"],
        ["``LEVEL.v``", "netlist without the physical-only cells (fill, tap and decap); tie cells are kept"],
        ["``LEVEL_physical.v``", "netlist with every cell and its supply pins"],
        ["``LEVEL_SS.spef``, ``LEVEL_TT.spef``, ``LEVEL_FF.spef``", "parasitics that sign-off timed each corner with"],
        ["``LEVEL_func_CORNER.sdc``, ``LEVEL_shift_CORNER.sdc``",
         "constraints of the functional and the scan shift mode at SS, TT and FF, at the grade's period"],
    ]))

    text.append("Kit and models\n--------------\n")
    text.append(paragraph(
        "Both grades use the ASAP7 platform of OpenROAD-flow-scripts without the withdrawn 64x256 SRAM shape "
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
        "The timer wrote one SDC for each mode and corner of each grade, after it had read the grade's own "
        "constraints of the mode on the routed level with that corner's libraries and sign-off parasitics alone. "
        "In the functional files clk_core has the grade's period, and the hand-off fails on any other. Every value "
        "is resolved, and the files name no path and no procedure of the build machine. Clocks are propagated. "
        "Port budgets count from the clock pin of the register whose arrival the timer found nearest the mean "
        "at that corner (``-reference_pin``), as sign-off chooses it at each corner, so time each corner with "
        "its own file. Another corner's file puts the budgets a few picoseconds off."))
    text.append(paragraph(
        f"Each SDC was read back into the timer on the level's DEF with the parasitics of the corner, and its "
        f"worst setup slack at SS and hold slack at FF were compared with those of the sign-off run of the same "
        f"level and grade. The hand-off fails on a difference beyond {tolerance:g} ps."))
    text.append(table(["folder", "mode", "check", "sign-off (ns)", "read back (ns)", "difference (ps)"],
                      [[f"``{row['grade']}/{row['level']}``", row["mode"], f"{row['check']} at {row['corner']}",
                        f"{float(row['signoff_ns']):.6f}", f"{float(row['readback_ns']):.6f}",
                        f"{float(row['difference_ps']):+.3f}"] for row in slack]))
    text.append(paragraph("The worst paths were these:"))
    text.append(table(["folder", "mode", "check", "sign-off", "read back"],
                      [[f"``{row['grade']}/{row['level']}``", row["mode"], f"{row['check']} at {row['corner']}",
                        f"``{row['signoff_path']}``", f"``{row['readback_path']}``"] for row in slack]))

    text.append("Notes\n-----\n")
    text.append(bullet(
        "The three SPEF files of a level are equal, because ASAP7 has one set of extraction rules. They are the "
        "sign-off run's own extraction, taken in place of the router's, which reads more wire capacitance:") + "\n")
    text.append(table(["folder", "router (pF)", "sign-off (pF)"],
                      [[f"``{key}``", f"{router:.2f}", f"{signoff:.2f}"] for key, (router, signoff) in wires.items()]))
    text.append("\n".join([
        bullet(f"The timing views of ``{top}`` were written from the sign-off parasitics of their corner, with the "
               f"views of ``{partition}`` of the same grade as handed off. Those of ``{partition}`` are the views "
               f"that the top of the grade was built and signed off with, copied as the build wrote them."),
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


def pairs(entries, what):
    found = {}
    for entry in entries:
        key, separator, value = entry.partition("=")
        if not separator or not key or not value:
            sys.exit(f"handoff_manifest: FAIL {what} '{entry}' is not KEY=VALUE")
        found[key] = value
    return found


def main():
    parser = argparse.ArgumentParser(description="Write the hand-off guide and manifest")
    parser.add_argument("--root", required=True)
    parser.add_argument("--project", default=".")
    parser.add_argument("--grade", nargs="+", required=True, help="GRADE=PERIOD_NS, one folder of the hand-off each")
    parser.add_argument("--report", nargs="+", required=True,
                        help="GRADE/LEVEL:SIGNED_LEVEL=report.json, the partition first in each grade")
    parser.add_argument("--signed", nargs="*", default=[],
                        help="GRADE/LEVEL/FILE=BUILD_FILE, compared with the inputs that the grade's reports recorded")
    parser.add_argument("--slack", nargs="+", required=True, help="GRADE=compared slack of scripts/compare_slack.py")
    parser.add_argument("--tolerance-ps", type=float, required=True)
    parser.add_argument("--router-spef", nargs="+", required=True, help="GRADE/LEVEL=SPEF of the router's own extraction")
    parser.add_argument("--tool-versions", required=True)
    parser.add_argument("--timer", default="openroad")
    args = parser.parse_args()

    root = os.path.abspath(args.root)
    project = os.path.abspath(args.project)
    grades = {}
    for grade, period in pairs(args.grade, "grade").items():
        try:
            grades[grade] = float(period)
        except ValueError:
            sys.exit(f"handoff_manifest: FAIL grade {grade} has no period ('{period}')")

    # Sign-off report of every level of every grade
    levels = []
    reports = {}
    for entry in args.report:
        key, path = entry.split("=", 1)
        key, _, signed_as = key.partition(":")
        grade, _, level = key.partition("/")
        if grade not in grades or not level:
            sys.exit(f"handoff_manifest: FAIL report '{entry}' names no level of a grade in {', '.join(grades)}")
        if level not in levels:
            levels.append(level)
        reports[key] = read_report(key, path, project, signed_as or level)
        say(f"{key}: sign-off of {reports[key]['name']} {reports[key]['verdict']} in {reports[key]['path']}, "
            f"written {reports[key]['written']}")
    for grade in grades:
        for level in levels:
            if f"{grade}/{level}" not in reports:
                sys.exit(f"handoff_manifest: FAIL no sign-off report of {grade}/{level}")

    # Hold the hand-off to the files that the sign-off runs of the same grade read
    signed_rows = []
    for handed, built in pairs(args.signed, "signed file").items():
        grade = handed.split("/", 1)[0]
        recorded = {}
        for key, report in reports.items():
            if key.split("/", 1)[0] == grade:
                recorded.update(report["inputs"])
        built = os.path.relpath(os.path.abspath(built), project)
        if built not in recorded:
            sys.exit(f"handoff_manifest: FAIL no sign-off run of grade {grade} recorded {built}")
        if sha256(os.path.join(root, handed)) != recorded[built]:
            sys.exit(f"handoff_manifest: FAIL {handed} differs from {built} as sign-off read it")
        signed_rows.append(["signed", handed, built, recorded[built]])
        say(f"{handed} equals {built} as sign-off read it")

    commit = git(project, "rev-parse", "HEAD").strip()
    changed = [line for line in git(project, "status", "--porcelain").splitlines() if line.strip()]
    state = "clean tree" if not changed else f"{len(changed)} paths changed or untracked"

    # Read-back slack of each grade, in the order of the grades
    tables = pairs(args.slack, "slack table")
    slack = []
    for grade in grades:
        if grade not in tables:
            sys.exit(f"handoff_manifest: FAIL no compared slack of grade {grade}")
        slack.extend(dict(row, grade=grade) for row in read_slack(tables[grade]))

    # Compare the wire capacitance of the router's extraction with the handed-off one
    wires = {}
    for key, path in pairs(args.router_spef, "router parasitics").items():
        level = key.rsplit("/", 1)[-1]
        wires[key] = (spef_capacitance(path), spef_capacitance(os.path.join(root, key, f"{level}_SS.spef")))
        say(f"{key}: wire capacitance {wires[key][0]:.2f} pF in the router's extraction, {wires[key][1]:.2f} pF in sign-off's")

    with open(os.path.join(root, "README.rst"), "w") as handle:
        handle.write(guide(grades, levels, reports, commit, state, slack, args.tolerance_ps, wires))
    say(f"wrote {os.path.join(root, 'README.rst')}")

    records = [["commit", commit, "clean" if not changed else "changed", str(len(changed))]]
    for grade, period in grades.items():
        records.append(["grade", grade, f"{period:.3f}"])
    for key, report in reports.items():
        records.append(["signoff", key, report["verdict"], report["path"], report["written"], report["sha256"],
                        report["name"]])
    records.append(["tools", "tools/README.rst", args.tool_versions])
    records.append(["tool", args.timer, tool_version([args.timer, "-version"])])
    records.append(["tool", "klayout", tool_version(["klayout", "-v"])])
    records.append(["tool", "signoff", ", ".join(sorted({report["version"] for report in reports.values()}))])
    records.extend(signed_rows)
    for row in slack:
        records.append(["slack", f"{row['grade']}/{row['level']}", row["mode"], row["check"], row["corner"],
                        row["signoff_ns"], row["readback_ns"], row["difference_ps"]])
    rows = write_manifest(root, records)
    files = sum(1 for row in rows if row[0] == "file")
    say(f"wrote {os.path.join(root, MANIFEST)} with {files} files")


if __name__ == "__main__":
    main()
