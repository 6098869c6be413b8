#!/usr/bin/env python3
# Figures of two releases in both grades

import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
from datetime import datetime, timezone

from check_clock_tree import read_table
from check_spares import FUNCTION_CELLS, LIBRARY, SPARE, SPARE_TIE, ParseError, section
from release_figures import FIRST_ROUTES, FLAT_RUNS, PASS_OVERFLOW, Failure, read_lines

RELEASES = ("old", "new")
GRADES = {"900mhz": "900 MHz", "1ghz": "1 GHz"}
PARTS = {"bank": "bank", "spares": "top with spares", "top": "top"}
BANK_COPIES = 4
RAILS = ("VDD", "VSS")
CORNERS = ("ss", "ff")
CHECK_DIRS = ("flat", "clock_top", "clock_bank")
CLOCK = "clk_core"
ROW_UTILIZATION = os.path.join(os.path.dirname(os.path.abspath(__file__)), "row_utilization.py")

# The check that makes each report figure, for a figure that a report lacks
FIGURE_CHECKS = {
    "cells_added": "frozen", "cells_removed": "frozen", "cells_moved": "frozen", "cells_resized": "frozen",
    "nets_rerouted": "frozen", "lines_percent": "coverage", "branches_percent": "coverage",
    "mutants_percent": "mutants", "control_mutants_percent": "mutants", "power_mw": "power",
    "leakage_power_mw": "power", "drc_violations": "drc", "router_violations": "routing",
    "clock_latency_ns": "clocks", "port_skew_ns": "clocks",
}

# A grade whose top is made by an ECO that routes only its changed nets has no global route of the
# whole top. The 1.3 grade's record gives its figure in words.
NO_TRIAL = {
    ("old", "1ghz"): "the grade's ECO routed only its changed nets, and its run record "
                     "(1 GHz grade timing ECO) gives no new overflow",
    ("new", "1ghz"): "the grade's ECO routes only its changed nets on the top of the 900 MHz grade, "
                     "whose trial route stands in the 900 MHz table",
}
NO_SPARE_LEVEL = "no level with spares"


def say(message):
    print(f"release_grades: {message}", flush=True)


class Pending(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    try:
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    return digest.hexdigest()


def stamp(path):
    return datetime.fromtimestamp(os.path.getmtime(path), timezone.utc).strftime("%Y-%m-%d %H:%M UTC")


def split_key(text, fields, option):
    key, separator, value = text.partition("=")
    parts = key.split(":")
    if not separator or len(parts) != fields or parts[0] not in RELEASES or parts[1] not in GRADES:
        raise Failure(f"{option} {text}: expected RELEASE:GRADE{':PART' if fields == 3 else ''}=...")
    if fields == 3 and parts[2] not in PARTS:
        raise Failure(f"{option} {text}: no part {parts[2]}")
    return tuple(parts), value


def values(text, count, option):
    items = text.split(",")
    if len(items) != count or not all(items):
        raise Failure(f"{option} {text}: expected {count} comma-separated values")
    return items


# Cells of the table
# ==============================================================================

def value(text, run):
    return ("value", text, run)


def absent(reason):
    return ("n/a", reason, "")


def pending(reason):
    return ("pending", reason, "")


def ps(seconds_ns):
    return f"{seconds_ns * 1000:+.1f}"


def combine(cells, text):
    """A cell made of others: pending or n/a if any of them is."""
    for cell in cells:
        if cell[0] != "value":
            return cell
    return value(text, ", ".join(dict.fromkeys(cell[2] for cell in cells if cell[2])))


# One level: its sign-off report and final DEF
# ==============================================================================

class Level:
    def __init__(self, release, grade, part, name, report_path, def_path):
        self.release, self.grade, self.part = release, grade, part
        self.name, self.report_path, self.def_path = name, report_path, def_path
        self.report = None
        self.waiting = None
        self.def_hash = None
        self.run = f"sign-off {name}"
        self.def_run = f"DEF {name}"
        self.utilization = None
        self.spares = None
        self.spare_run = None

    def load(self):
        if not os.path.isfile(self.report_path):
            raise Pending(f"{self.report_path} does not exist")
        try:
            with open(self.report_path, encoding="utf-8") as handle:
                report = json.load(handle)
        except (OSError, ValueError) as error:
            raise Failure(f"cannot parse {self.report_path}: {error}")
        if not isinstance(report, dict):
            raise Failure(f"{self.report_path}: not a sign-off report")
        for key in ("figures", "checks", "inputs"):
            if not isinstance(report.get(key), dict):
                raise Failure(f"{self.report_path}: no {key} section")
        if report.get("name") != self.name:
            raise Pending(f"{self.report_path} is the report of {report.get('name')}, not of {self.name}")
        own = f"build/{self.name}/orfs/results/asap7/{report.get('top')}/base/6_final.def"
        if own not in report["inputs"]:
            raise Failure(f"{self.report_path}: its inputs name no final DEF {own}")
        if not os.path.isfile(self.def_path):
            raise Pending(f"{self.def_path} does not exist")
        self.def_hash = sha256(self.def_path)
        if report["inputs"][own] != self.def_hash:
            raise Pending(f"{self.report_path} signed off DEF {report['inputs'][own][:12]}, and "
                          f"{self.def_path} is {self.def_hash[:12]}")
        self.report = report

    def kind(self):
        if self.report.get("release") is True:
            return "release run"
        record = self.report["checks"].get("record", {})
        if record.get("status") == "n/a":
            return "run with --record"
        return f"run compared with the record ({record.get('status', 'no record check')})"

    def figure(self, name):
        figures = self.report["figures"]
        if name in figures:
            found = figures[name]
            if not isinstance(found, (int, float)) or isinstance(found, bool):
                raise Failure(f"{self.report_path}: figure {name} is not a number")
            return found
        check = FIGURE_CHECKS.get(name)
        status = self.report["checks"].get(check, {}).get("status") if check else None
        if status == "n/a":
            notes = self.report["checks"][check].get("notes") or ["no reason given"]
            return absent(f"{check} not applicable at {self.name} ({notes[0]})")
        raise Failure(f"{self.report_path}: no figure {name}")

    def check(self, name):
        found = self.report["checks"].get(name)
        if not isinstance(found, dict) or "status" not in found:
            raise Failure(f"{self.report_path}: no check {name}")
        return found

    def drops(self):
        """Static drop of each rail in percent, from the ir check's items."""
        items = {item.get("name"): item for item in self.check("ir").get("items", [])}
        found = {}
        for rail in RAILS:
            item = items.get(f"drop/{rail}")
            match = re.match(r"^([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at ", (item or {}).get("text", ""))
            if not match:
                raise Failure(f"{self.report_path}: no item drop/{rail} of the ir check that can be read")
            found[rail] = float(match.group(1))
        stated = self.figure("ir_drop_pct")
        if isinstance(stated, tuple) or abs(max(found.values()) - stated) > 0.001:
            raise Failure(f"{self.report_path}: the ir items' worst drop {max(found.values())} % is not ir_drop_pct")
        return found

    def bank_power_note(self):
        for note in self.check("power").get("notes", []):
            match = re.match(r"^each wcb_bank counts with the ([\d.]+) mW of its own run$", note)
            if match:
                decimals = len(match.group(1).partition(".")[2])
                return float(match.group(1)), 0.5 * 10 ** -decimals + 1e-9
        raise Failure(f"{self.report_path}: the power check names no bank power")


def level_cell(level, reason_absent, make):
    if level is None:
        return absent(reason_absent)
    if level.waiting:
        return pending(level.waiting)
    return make(level)


# The own checks of a grade: their log and folders
# ==============================================================================

COMMAND = re.compile(r"^python3 scripts/(check_flat_timing|check_clock_tree)\.py ")
FLAT_ROW = re.compile(r"^check_flat_timing: ((?:func|shift)_(?:ss|ff))\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)$")
VERDICT = re.compile(r"^check_(?:flat_timing|clock_tree): (PASS|FAIL)\b")
READING = re.compile(r"^check_clock_tree: (\S+) at (\w+): reading (\S+) with (\S+)$")
BOUNDARY = re.compile(r"^check_clock_tree: (\w+): (ok|FAIL) (u_bank\d+): pin .*?, (\d+) boundary registers outside "
                      r"(-?[\d.]+) to (-?[\d.]+) \(mean (-?[\d.]+)\), inside less outside [+-]?[\d.]+, "
                      r"worst from the joint mean ([\d.]+), bound [\d.]+$")
PORT_REGISTERS = re.compile(r"^check_clock_tree: (\w+): (\d+) port registers on (\S+), late arrival without derates "
                            r"(-?[\d.]+) to (-?[\d.]+) ps, mean (-?[\d.]+), spread [\d.]+$")
VIEW = re.compile(r"^check_clock_tree: (\w+): (ok|FAIL) at a [\d.]+ ps clock slew the view states ([\d.]+) ps late "
                  r"\(([\d.]+) early\) insertion, ([+-]?[\d.]+) ps from the port registers' mean, bound [\d.]+$")


def segments(log):
    """Each run of the flat and clock checks in a make log: its command, joined, and the lines of its tool
    that follow it, up to the next run of that tool."""
    lines = read_lines(os.path.dirname(log) or ".", os.path.basename(log))
    found = []
    latest = {}
    index = 0
    while index < len(lines):
        match = COMMAND.match(lines[index])
        if not match:
            tool = lines[index].split(":", 1)[0]
            if tool in latest:
                latest[tool]["lines"].append((index + 1, lines[index].rstrip()))
            index += 1
            continue
        start = index
        command = lines[index].rstrip()
        while command.endswith("\\") and index + 1 < len(lines):
            index += 1
            command = command[:-1] + " " + lines[index].strip()
        work = re.search(r"--work (\S+)", command)
        found.append({"tool": match.group(1), "command": command, "line": start + 1,
                      "work": work.group(1) if work else "", "lines": []})
        latest[match.group(1)] = found[-1]
        index += 1
    return found


def folder_tail(path):
    parts = os.path.normpath(path).split(os.sep)
    return "/".join(parts[-2:])


class Checks:
    def __init__(self, release, grade, log, folders):
        self.release, self.grade, self.log = release, grade, log
        self.folders = dict(zip(CHECK_DIRS, folders))
        self.waiting = None
        self.flat = self.flat_verdict = None
        self.boundary = self.top_verdict = None
        self.view = self.bank_verdict = None
        self.run = f"own checks, {GRADES[grade]}"
        self.lines = {}

    def segment(self, runs, tool, sub, needs):
        tail = folder_tail(self.folders[sub])
        chosen = [run for run in runs if run["tool"] == tool and run["work"].endswith("/" + tail)]
        if not chosen:
            raise Failure(f"{self.log}: no run of {tool}.py with --work .../{tail}")
        run = chosen[-1]
        if len(chosen) > 1:
            say(f"{self.log}: {len(chosen)} runs of {tool}.py on .../{tail}, the last from line {run['line']} taken")
        for level in needs:
            if f"/{level}/orfs/results/" not in run["command"]:
                raise Failure(f"{self.log}:{run['line']}: the {sub} check did not read the layout of {level}")
        self.lines[sub] = run["line"]
        return run

    def read(self, release_name, bank, top, newer_than):
        if not os.path.isfile(self.log):
            raise Pending(f"{self.log} does not exist")
        for sub, folder in self.folders.items():
            if not os.path.isdir(folder):
                raise Pending(f"{folder} does not exist")
        say(f"{release_name}, {GRADES[self.grade]}: own checks in {self.log}")
        runs = segments(self.log)
        flat = self.segment(runs, "check_flat_timing", "flat", (top, bank))
        self.parasitics = "the sign-off's parasitics" if "/parasitics/" in flat["command"] else \
            "the router's extraction"
        self.read_flat(flat, newer_than)
        self.read_top(self.segment(runs, "check_clock_tree", "clock_top", (top,)), top, newer_than)
        self.read_bank(self.segment(runs, "check_clock_tree", "clock_bank", (bank,)), bank, newer_than)
        if newer_than is not None and os.path.getmtime(self.log) < newer_than:
            raise Pending(f"{self.log} is older than the sign-off reports whose parasitics the checks read")

    def fresh(self, path, newer_than):
        if newer_than is not None and os.path.getmtime(path) < newer_than:
            raise Pending(f"{path} is older than the sign-off reports whose parasitics the checks read")

    @staticmethod
    def verdict(run, sub):
        verdicts = [VERDICT.match(text).group(1) for _, text in run["lines"] if VERDICT.match(text)]
        if not verdicts:
            raise Failure(f"the {sub} check from line {run['line']} has no PASS or FAIL line")
        return verdicts[-1]

    def read_flat(self, run, newer_than):
        rows = {}
        for number, text in run["lines"]:
            match = FLAT_ROW.match(text)
            if match:
                rows[match.group(1)] = dict(zip(("setup_wns", "setup_tns", "hold_wns", "hold_tns"),
                                                (float(word) for word in match.group(2, 3, 4, 5))))
        for name in FLAT_RUNS:
            if name not in rows:
                raise Failure(f"{self.log}: the flat check from line {run['line']} has no summary line of {name}")

            # The log's figures must be those of the folder
            path = os.path.join(self.folders["flat"], f"{name}.txt")
            stored = {}
            for index, line in enumerate(read_lines(self.folders["flat"], f"{name}.txt"), 1):
                words = line.split()
                if not words:
                    continue
                if len(words) != 2 or words[0] not in rows[name]:
                    raise Failure(f"{path}:{index}: cannot parse '{line.strip()}'")
                stored[words[0]] = float(words[1])
            if stored.keys() != rows[name].keys() or any(abs(stored[key] - rows[name][key]) > 0.006 for key in stored):
                raise Failure(f"{path} differs from the summary line of {name} in {self.log}")
            self.fresh(path, newer_than)
        self.flat = rows
        self.flat_verdict = self.verdict(run, "flat")

    def arrivals(self, sub, corner, newer_than):
        path = os.path.join(self.folders[sub], f"arrivals_{corner}.txt")
        if not os.path.isfile(path):
            raise Failure(f"{path} does not exist")
        self.fresh(path, newer_than)
        try:
            return read_table(path)[0]
        except (OSError, ValueError, IndexError) as error:
            raise Failure(f"cannot parse {path}: {error}")

    @staticmethod
    def same(figures, registers, where):
        late = [entry["late"] for entry in registers]
        if not late:
            raise Failure(f"{where}: no register in the arrival table")
        stored = (len(late), round(min(late), 1), round(max(late), 1), round(sum(late) / len(late), 1))
        logged = (int(figures[0]),) + tuple(round(float(word), 1) for word in figures[1:])
        if any(abs(a - b) > 0.051 for a, b in zip(stored, logged)):
            raise Failure(f"{where}: the arrival table gives {stored}, the log {logged}")

    def readings(self, run, level):
        netlists = [READING.match(text).group(3) for _, text in run["lines"] if READING.match(text)]
        if not netlists or any(f"/{level}/orfs/results/" not in netlist for netlist in netlists):
            raise Failure(f"{self.log}:{run['line']}: the clock check's runs do not all read {level}")

    def read_top(self, run, level, newer_than):
        self.readings(run, level)
        worst = {}
        for corner in CORNERS:
            copies = {}
            for _, text in run["lines"]:
                match = BOUNDARY.match(text)
                if match and match.group(1) == corner:
                    copies[match.group(3)] = match.groups()
            if len(copies) != BANK_COPIES:
                raise Failure(f"{self.log}: the clock_top check from line {run['line']} gives {len(copies)} "
                              f"partition lines at {corner}, not {BANK_COPIES}")
            registers = self.arrivals("clock_top", corner, newer_than)
            for copy, groups in copies.items():
                near = [entry for entry in registers if entry["side"] == f"boundary:{copy}" and entry["clock"] == CLOCK]
                self.same(groups[3:7], near, f"{self.folders['clock_top']} {corner} {copy}")
            worst[corner] = max(float(groups[7]) for groups in copies.values())
        self.boundary = worst
        self.top_verdict = self.verdict(run, "clock_top")

    def read_bank(self, run, level, newer_than):
        self.readings(run, level)
        gaps = {}
        for corner in CORNERS:
            ports = [PORT_REGISTERS.match(text) for _, text in run["lines"]]
            ports = [match for match in ports if match and match.group(1) == corner and match.group(3) == CLOCK]
            views = [VIEW.match(text) for _, text in run["lines"]]
            views = [match for match in views if match and match.group(1) == corner]
            if len(ports) != 1 or len(views) != 1:
                raise Failure(f"{self.log}: the clock_bank check from line {run['line']} gives no single port "
                              f"register line and view line at {corner}")
            registers = self.arrivals("clock_bank", corner, newer_than)
            port = [entry for entry in registers if entry["side"] == "port" and entry["clock"] == CLOCK]
            groups = ports[0].groups()
            late = [entry["late"] for entry in port]
            if not late or len(late) != int(groups[1]) or abs(sum(late) / len(late) - float(groups[5])) > 0.051:
                raise Failure(f"{self.folders['clock_bank']} {corner}: the arrival table's port registers differ "
                              f"from the log's")
            gaps[corner] = float(views[0].group(5))
        self.view = gaps
        self.bank_verdict = self.verdict(run, "clock_bank")


def check_cell(checks, make):
    if checks.waiting:
        return pending(checks.waiting)
    return value(make(checks), checks.run)


# Utilization, spare cells and the trial route
# ==============================================================================

def utilization(level, lefs):
    say(f"{level.name}: row utilization of {level.def_path}")
    command = [sys.executable, ROW_UTILIZATION, "--def", level.def_path, "--lef", *lefs, "--label", level.name]
    result = subprocess.run(command, capture_output=True, text=True, check=False)
    lines = result.stdout.splitlines()
    if result.returncode != 0:
        raise Failure(f"row_utilization.py on {level.def_path}: {(lines or result.stderr.splitlines() or ['no output'])[-1]}")
    placeable = logic = None
    for line in lines:
        match = re.match(rf"^row_utilization: {re.escape(level.name)} rows .* placeable ([\d.]+) um2$", line)
        if match:
            placeable = float(match.group(1))
        match = re.match(rf"^row_utilization: {re.escape(level.name)} logic cells (\d+), ([\d.]+) um2, ", line)
        if match:
            logic = (int(match.group(1)), float(match.group(2)))
    if not placeable or logic is None:
        raise Failure(f"row_utilization.py on {level.def_path}: no placeable area or logic cells line")
    return logic[1] / placeable * 100, logic[0], logic[1], placeable


def short_master(master):
    return master[:-len(LIBRARY)] if master.endswith(LIBRARY) else master


def def_spares(level):
    """Spare and tie cells of a final DEF by cluster and master."""
    try:
        with open(level.def_path, encoding="utf-8", errors="replace") as handle:
            text = handle.read()
        statements = section(text, "COMPONENTS", level.def_path)
    except (OSError, ParseError) as error:
        raise Failure(str(error))
    cells = {}
    for tokens in statements:
        if len(tokens) < 3:
            raise Failure(f"{level.def_path}: unparsed component {' '.join(tokens)}")
        match = SPARE.match(tokens[1]) or SPARE_TIE.match(tokens[1])
        if match:
            cells[tokens[1]] = (int(match.group(1)), tokens[2])
    return cells


def spare_text(cells):
    if not cells:
        return "none"
    order = [cell + LIBRARY for cell in FUNCTION_CELLS.values()] + ["TIELOx1" + LIBRARY]
    counts = {}
    for _, master in cells.values():
        counts[master] = counts.get(master, 0) + 1
    masters = sorted(counts, key=lambda master: (order.index(master) if master in order else len(order), master))
    return ", ".join(f"{short_master(master)} {counts[master]}" for master in masters)


def cross_spares(level, cells, spare_map, stage_log):
    """The spare map and the stage log of a spare level must give the DEF's spares."""
    if not os.path.isfile(spare_map):
        raise Pending(f"{spare_map} does not exist")
    if not os.path.isfile(stage_log):
        raise Pending(f"{stage_log} does not exist")
    rows = read_lines(os.path.dirname(spare_map), os.path.basename(spare_map))
    if not rows or rows[0].split(",") != ["cluster", "instance", "master", "x_um", "y_um"]:
        raise Failure(f"{spare_map}: no header cluster,instance,master,x_um,y_um")
    mapped = {}
    for index, row in enumerate(rows[1:], 2):
        fields = row.split(",")
        if len(fields) != 5 or not fields[0].isdigit():
            raise Failure(f"{spare_map}:{index}: cannot parse '{row}'")
        mapped[fields[1]] = (int(fields[0]), fields[2])
    if mapped != cells:
        raise Failure(f"{spare_map} lists {len(mapped)} spare and tie cells, {level.def_path} holds {len(cells)} "
                      f"or others")

    clusters = created = ties = left_out = None
    for line in read_lines(os.path.dirname(stage_log), os.path.basename(stage_log)):
        if match := re.match(r"^spares: (\d+) clusters$", line):
            clusters = int(match.group(1))
        elif match := re.match(r"^spares: (\d+) spare cells and (\d+) tie cells created$", line):
            created, ties = int(match.group(1)), int(match.group(2))
        elif match := re.match(r"^spares: \d+ flops on \d+ leaves, .*, (\d+) left out$", line):
            left_out = int(match.group(1))
    if None in (clusters, created, ties, left_out):
        raise Failure(f"{stage_log}: no line of the clusters, cells created or flops left out")
    if clusters != len({cluster for cluster, _ in cells.values()}) or created - left_out + ties != len(cells):
        raise Failure(f"{stage_log}: {clusters} clusters and {created - left_out + ties} cells, "
                      f"{level.def_path} holds others")


def trial_route(path, level, expected_def_hash):
    """Tracks over capacity after the last congestion pass, edges over the reserve at the end and wire."""
    lines = read_lines(os.path.dirname(path), os.path.basename(path))
    database = last_pass = final = wire = None
    first = None
    in_final = False
    for index, line in enumerate(lines, 1):
        text = line.strip()
        if match := re.match(r"^read (\S+\.odb)\b", text):
            database = match.group(1)
        elif "GRT-9038" in text:
            if match := FIRST_ROUTES.search(text):
                first = int(match.group(1))
            elif match := PASS_OVERFLOW.search(text):
                last_pass = (int(match.group(1)), int(match.group(2)))
            else:
                raise Failure(f"{path}:{index}: cannot parse '{text}'")
        elif "GRT-0096" in text:
            in_final = True
        elif in_final and text.startswith("Total"):
            words = text.split()
            if not words[-1].isdigit():
                raise Failure(f"{path}:{index}: cannot parse '{text}'")
            final = int(words[-1])
            in_final = False
        elif match := re.search(r"\[INFO GRT-0018\] Total wirelength: (\d+) um$", text):
            wire = int(match.group(1))
    if database is None or f"/{level}/orfs/results/" not in database:
        raise Failure(f"{path}: the trial did not read the database of {level}")
    if None in (first, last_pass, final, wire):
        raise Failure(f"{path}: no overflow of the first routes, of a congestion pass, final congestion report "
                      f"or wirelength")

    # The database routed must be the one beside the DEF that was signed off
    beside = database[:-len(".odb")] + ".def"
    if expected_def_hash is not None and database.endswith("6_final.odb") and sha256(beside) != expected_def_hash:
        raise Failure(f"{path}: {beside} is no longer the DEF that {level} signed off")
    return {"first": first, "last": last_pass, "final": final, "wire": wire, "database": database}


# Table
# ==============================================================================

class Grades:
    def __init__(self, args):
        self.args = args
        self.names = {}
        self.runs = {}
        self.levels = {}
        self.checks = {}
        self.bank_lefs = {}
        self.trials = {}
        self.spare_inputs = {}
        self.problems = []
        self.waiting = []

    def configure(self):
        args = self.args
        for item in args.name:
            release, _, text = item.partition("=")
            if release not in RELEASES or not text:
                raise Failure(f"--name {item}: expected old=TEXT or new=TEXT")
            self.names[release] = text
        for item in args.run:
            release, _, text = item.partition("=")
            if release not in RELEASES or not text:
                raise Failure(f"--run {item}: expected old=TEXT or new=TEXT")
            self.runs[release] = text
        for release in RELEASES:
            if release not in self.names or release not in self.runs:
                raise Failure(f"no --name and --run of the {release} release")
        for item in args.level:
            key, text = split_key(item, 3, "--level")
            self.levels[key] = Level(*key, *values(text, 3, "--level"))
        for item in args.checks:
            key, text = split_key(item, 2, "--checks")
            given = values(text, 4, "--checks")
            self.checks[key] = Checks(*key, given[0], given[1:])
        for item in args.bank_lef:
            key, text = split_key(item, 2, "--bank-lef")
            self.bank_lefs[key] = text
        for item in args.trial:
            key, text = split_key(item, 2, "--trial")
            self.trials[key] = values(text, 2, "--trial")
        for item in args.spares:
            key, text = split_key(item, 3, "--spares")
            self.spare_inputs[key] = values(text, 2, "--spares")

        # Every grade needs a bank and a top in both releases, and their checks
        for release in RELEASES:
            for grade in GRADES:
                for part in ("bank", "top"):
                    if (release, grade, part) not in self.levels:
                        raise Failure(f"no --level {release}:{grade}:{part}")
                for table, option in ((self.checks, "--checks"), (self.bank_lefs, "--bank-lef")):
                    if (release, grade) not in table:
                        raise Failure(f"no {option} {release}:{grade}")
                if (release, grade) not in self.trials and (release, grade) not in NO_TRIAL:
                    raise Failure(f"no --trial {release}:{grade}")

    def attempt(self, release, step, on_pending=None):
        """Run one step; a missing or stale input of the new release waits if pending is allowed."""
        try:
            step()
        except Pending as reason:
            if release == "new" and self.args.allow_pending:
                self.waiting.append(str(reason))
                if on_pending:
                    on_pending(str(reason))
            else:
                refused = "" if release == "old" else ", and pending levels are refused without --allow-pending"
                self.problems.append(f"{reason}{refused}")
        except Failure as error:
            self.problems.append(str(error))

    def level(self, release, grade, part):
        return self.levels.get((release, grade, part))

    @staticmethod
    def order(key):
        return (RELEASES.index(key[0]), list(GRADES).index(key[1])) + tuple(list(PARTS).index(part) for part in key[2:])

    def read(self):
        for key, level in sorted(self.levels.items(), key=lambda item: self.order(item[0])):
            say(f"{self.names[key[0]]}, {GRADES[key[1]]} {PARTS[key[2]]}: reading {level.report_path}")

            def waits(reason, level=level):
                level.waiting = reason

            self.attempt(key[0], lambda level=level: level.load(), waits)

        # A level of the new release that shares its name with one of the old must be a new run
        for (release, grade, part), level in self.levels.items():
            older = self.level("old", grade, part)
            if release == "new" and level.report and older and older.report and older.name == level.name \
                    and older.def_hash == level.def_hash:
                self.fail_level(level, f"{level.report_path} signed off DEF {level.def_hash[:12]}, as "
                                       f"{self.names['old']}'s {older.report_path} did")

        # Each top drew the power and views of its own grade's bank
        for (release, grade, part), level in self.levels.items():
            bank = self.level(release, grade, "bank")
            if part == "bank" or not level.report or not bank.report:
                continue
            named = [path for path in level.report["inputs"] if re.match(r"^build/signoff-[\w-]+/report\.json$", path)]
            if len(named) != 1 or level.report["inputs"][named[0]] != sha256(bank.report_path):
                self.fail_level(level, f"{level.report_path} was not signed off with the bank of {bank.report_path}")
                continue
            try:
                stated, tolerance = level.bank_power_note()
                if abs(stated - bank.figure("power_mw")) > tolerance:
                    raise Failure(f"{level.report_path} counts each bank at {stated} mW, {bank.report_path} "
                                  f"gives {bank.figure('power_mw'):.2f}")
            except Failure as error:
                self.problems.append(str(error))
            lef = self.bank_lefs[(release, grade)]
            listed = [digest for path, digest in level.report["inputs"].items() if path.endswith("/wcb_bank.lef")]
            if listed and os.path.isfile(lef) and sha256(lef) not in listed:
                self.fail_level(level, f"{lef} is not the bank abstract that {level.report_path} read")

        for key, level in sorted(self.levels.items(), key=lambda item: self.order(item[0])):
            if level.report:
                self.attempt(key[0], lambda level=level: self.layout(level),
                             lambda reason, level=level: setattr(level, "waiting", reason))

        for (release, grade), checks in sorted(self.checks.items(), key=lambda item: self.order(item[0])):
            bank, top = self.level(release, grade, "bank"), self.level(release, grade, "top")
            if bank.waiting or top.waiting or not bank.report or not top.report:
                checks.waiting = "the checks follow the sign-off of both levels, which is pending or unread"
                continue
            newer = max(os.path.getmtime(bank.report_path), os.path.getmtime(top.report_path)) \
                if release == "new" else None

            def waits(reason, checks=checks):
                checks.waiting = reason

            self.attempt(release, lambda checks=checks, bank=bank, top=top, newer=newer:
                         checks.read(self.names[release], bank.name, top.name, newer), waits)

        self.trial_figures = {}
        for (release, grade), (level_name, path) in sorted(self.trials.items(), key=lambda item: self.order(item[0])):
            owner = [level for level in self.levels.values() if level.release == release and level.name == level_name]
            expected = owner[0].def_hash if owner and owner[0].report else None

            def trial(release=release, grade=grade, level_name=level_name, path=path, expected=expected, owner=owner):
                if not os.path.isfile(path):
                    raise Pending(f"{path} does not exist")

                # The stage gates the final database on the trial, so a trial of the new release comes between
                if release == "new" and owner and owner[0].report:
                    stage = self.spare_inputs.get((release, grade, owner[0].part), (None, None))[1]
                    if os.path.getmtime(path) > os.path.getmtime(owner[0].def_path) or \
                            (stage and os.path.isfile(stage) and os.path.getmtime(path) < os.path.getmtime(stage)):
                        raise Failure(f"{path} was not written between the spare stage and the final DEF of {level_name}")
                say(f"{self.names[release]}, {GRADES[grade]}: trial route in {path}")
                self.trial_figures[(release, grade)] = (trial_route(path, level_name, expected), path, level_name)

            self.attempt(release, trial)

    def fail_level(self, level, reason):
        if level.release == "new" and self.args.allow_pending:
            level.waiting = reason
            level.report = None
            self.waiting.append(reason)
        else:
            self.problems.append(reason)

    def layout(self, level):
        lefs = list(self.args.lef)
        if level.part != "bank":
            lefs.append(self.bank_lefs[(level.release, level.grade)])
        missing = [path for path in lefs if not os.path.isfile(path)]
        if missing:
            raise Failure(f"no LEF {missing[0]}")
        level.utilization = utilization(level, lefs)
        cells = def_spares(level)
        inputs = self.spare_inputs.get((level.release, level.grade, level.part))
        if inputs:
            cross_spares(level, cells, *inputs)
            level.spare_run = f"spare map {level.name}"
        level.spares = cells

    # Rows of one grade
    # ==========================================================================

    def rows(self, grade):
        parts = [part for part in PARTS if any(self.level(release, grade, part) for release in RELEASES)]
        rows = []

        def guarded(make, *given):
            try:
                return make(*given)
            except Failure as error:
                self.problems.append(str(error))
                return absent("unread")

        def per_part(label, make, which=None):
            for part in which or parts:
                if part not in parts:
                    continue
                cells = []
                for release in RELEASES:
                    level = self.level(release, grade, part)
                    reason = NO_SPARE_LEVEL if part == "spares" else f"no {part} level"
                    cells.append(guarded(level_cell, level, reason, make))
                rows.append((f"{label}, {PARTS[part]}", cells))

        def per_grade(label, make):
            rows.append((label, [guarded(make, release) for release in RELEASES]))

        def report_figure(name, show):
            def make(level):
                found = level.figure(name)
                if isinstance(found, tuple):
                    return found
                return value(show(found), level.run)
            return make

        def checks_figure(show):
            return lambda release: check_cell(self.checks[(release, grade)], show)

        # Levels and verdicts
        for part in parts:
            rows.append((f"level, {PARTS[part]}", [value(level.name, "") if level else absent(NO_SPARE_LEVEL)
                                                   for level in (self.level(release, grade, part) for release in RELEASES)]))

        def verdict(level):
            passed = sum(1 for check in level.report["checks"].values() if check.get("status") == "pass")
            return value(f"{level.report.get('verdict')}, {passed} checks passed", level.run)
        per_part("sign-off verdict", verdict)

        # Timing of each level and flat
        for name, label in (("setup_slack_func_SS_ns", "setup at SS, func (ps)"),
                            ("setup_slack_shift_SS_ns", "setup at SS, shift (ps)"),
                            ("hold_slack_func_FF_ns", "hold at FF, func (ps)"),
                            ("hold_slack_shift_FF_ns", "hold at FF, shift (ps)")):
            per_part(label, report_figure(name, ps))
        for run, figure, label in (("func_ss", "setup_wns", "flat setup WNS at SS, func (ps)"),
                                   ("func_ff", "hold_wns", "flat hold WNS at FF, func (ps)"),
                                   ("shift_ss", "setup_wns", "flat setup WNS at SS, shift (ps)"),
                                   ("shift_ff", "hold_wns", "flat hold WNS at FF, shift (ps)")):
            per_grade(label, checks_figure(lambda checks, run=run, figure=figure: f"{checks.flat[run][figure]:+.2f}"))
        per_grade("flat timing check", checks_figure(lambda checks: checks.flat_verdict))

        # Spare cells and utilization, from the final DEF
        def spares(show):
            return lambda level: value(show(level.spares), level.spare_run or level.def_run)
        per_part("spare clusters", spares(lambda cells: f"{len({cluster for cluster, _ in cells.values()})}"))
        per_part("spare and tie cells", spares(lambda cells: f"{len(cells)}"))
        per_part("spare cells by function", spares(spare_text))
        per_part("logic cells' share of the rows (%)",
                 lambda level: value(f"{level.utilization[0]:.2f} ({level.utilization[2]:,.1f} of "
                                     f"{level.utilization[3]:,.1f} um2)", level.def_run))

        # Global route of the whole top from its placement
        def trial(show):
            def make(release):
                if (release, grade) in NO_TRIAL:
                    return absent(NO_TRIAL[(release, grade)])
                if (release, grade) not in self.trial_figures:
                    return pending(f"the trial route of the {self.names[release]} top is not read")
                figures, _, level_name = self.trial_figures[(release, grade)]
                return value(show(figures), f"trial route {level_name}")
            return make
        per_grade("trial global route of the whole top: gcell edges over the reserve at the end",
                  trial(lambda figures: f"{figures['final']}"))
        per_grade("trial global route: overflow after the last congestion pass (tracks on edges)",
                  trial(lambda figures: f"{figures['last'][0]} on {figures['last'][1]}"))
        per_grade("trial global route: estimated wire (um)", trial(lambda figures: f"{figures['wire']:,}"))

        # Changes of each ECO level
        for name, label in (("cells_added", "cells added"), ("cells_removed", "cells removed"),
                            ("cells_moved", "cells moved"), ("cells_resized", "cells resized"),
                            ("nets_rerouted", "nets rerouted")):
            per_part(label, report_figure(name, lambda found: f"{int(found):,}"))

        # Power and static drop
        per_part("power on the workload (mW)", report_figure("power_mw", lambda found: f"{found:.2f}"))
        per_part("leakage (mW)", report_figure("leakage_power_mw", lambda found: f"{found:.3f}"))

        def both(release, total):
            bank, top = self.level(release, grade, "bank"), self.level(release, grade, "top")
            cells = [level_cell(level, "", lambda level: value("", level.run)) for level in (bank, top)]
            if any(cell[0] != "value" for cell in cells):
                return combine(cells, "")
            return combine(cells, total(bank, top))

        def figures(level, *names):
            found = [level.figure(name) for name in names]
            for item in found:
                if isinstance(item, tuple):
                    raise Failure(f"{level.report_path}: {item[1]}")
            return found

        per_grade("power of the spine alone, top less four banks (mW)", lambda release: both(
            release, lambda bank, top: f"{figures(top, 'power_mw')[0] - BANK_COPIES * figures(bank, 'power_mw')[0]:.2f}"))
        per_grade("leakage of four banks and the top (mW)", lambda release: both(
            release, lambda bank, top: f"{figures(top, 'leakage_power_mw')[0] + BANK_COPIES * figures(bank, 'leakage_power_mw')[0]:.3f}"))

        for rail in RAILS:
            per_part(f"static drop of {rail} (%)", lambda level, rail=rail: value(f"{level.drops()[rail]:.3f}", level.run))
        for rail in RAILS:
            per_grade(f"static drop of {rail}, bank and top added (%)", lambda release, rail=rail: both(
                release, lambda bank, top: f"{bank.drops()[rail] + top.drops()[rail]:.3f}"))

        # Clocks at the boundary
        per_part("clock insertion at SS (ps)", report_figure("clock_latency_ns", lambda found: f"{found * 1000:.1f}"))
        per_part("port skew at SS (ps)", report_figure("port_skew_ns", lambda found: f"{found * 1000:.1f}"))
        for corner in CORNERS:
            per_grade(f"bank's stated insertion less its port registers' mean at {corner.upper()} (ps)",
                      checks_figure(lambda checks, corner=corner: f"{checks.view[corner]:+.1f}"))
        for corner in CORNERS:
            per_grade(f"partition boundary, worst from the joint mean at {corner.upper()} (ps)",
                      checks_figure(lambda checks, corner=corner: f"{checks.boundary[corner]:.1f}"))
        per_grade("clock checks of the bank and the top",
                  checks_figure(lambda checks: f"{checks.bank_verdict}, {checks.top_verdict}"))

        # Layout checks
        def counted(figure, check):
            def make(level):
                found = level.figure(figure)
                if isinstance(found, tuple):
                    return found
                return value(f"{int(found)}, {check} {level.check(check)['status']}", level.run)
            return make
        per_part("DRC violations", counted("drc_violations", "drc"))
        per_part("LVS", lambda level: value(f"lvs {level.check('lvs')['status']}", level.run))
        per_part("router violations", counted("router_violations", "routing"))

        # Testbench figures
        bench = [part for part in ("bank", "top")]
        for name, label, show in (("bench_store_rate", "stores per cycle", "{:g}"),
                                  ("bench_snoop_rate", "snoops per cycle", "{:g}"),
                                  ("bench_drain_rate", "rows drained per cycle", "{:g}"),
                                  ("bench_max_snoop_latency", "snoop latency, largest (cycles)", "{:g}"),
                                  ("bench_max_drain_latency", "drain latency, largest (cycles)", "{:g}"),
                                  ("lines_percent", "lines covered (%)", "{:.1f}"),
                                  ("branches_percent", "branches covered (%)", "{:.1f}"),
                                  ("mutants_percent", "mutants caught (%)", "{:.1f}"),
                                  ("control_mutants_percent", "control mutants caught (%)", "{:.1f}")):
            per_part(label, report_figure(name, show.format), bench)
        return rows

    # Run lists
    # ==========================================================================

    def run_lines(self, release, grade):
        lines = []
        for part in PARTS:
            level = self.level(release, grade, part)
            if level is None:
                continue
            if level.waiting:
                lines.append(f"* {level.name}: pending, {level.waiting}.")
                continue
            if not level.report:
                continue
            written = f", written {stamp(level.report_path)}" if release == "new" else ""
            lines.append(f"* ``{level.run}``: ``{level.report_path}`` ({level.kind()}, SIGNOFF "
                         f"{level.report.get('verdict')}{written}), final DEF {level.def_hash[:12]}.")
            lines.append(f"* ``{level.def_run}``: ``scripts/row_utilization.py`` and the spare cells' names on "
                         f"``{level.def_path}`` ({level.def_hash[:12]}, the DEF that the sign-off read).")
            if level.spare_run:
                spare_map, stage_log = self.spare_inputs[(release, grade, part)]
                lines.append(f"* ``{level.spare_run}``: ``{spare_map}`` and the stage log ``{stage_log}``, "
                             f"both equal to the DEF's spares.")
        checks = self.checks[(release, grade)]
        if checks.waiting:
            lines.append(f"* own checks: pending, {checks.waiting}.")
        else:
            where = ", ".join(f"{sub} from line {checks.lines[sub]} (``{checks.folders[sub]}``)" for sub in CHECK_DIRS)
            lines.append(f"* ``{checks.run}``: ``{checks.log}``, {where}. The flat check read {checks.parasitics}.")
        if (release, grade) in self.trial_figures:
            figures, path, level_name = self.trial_figures[(release, grade)]
            lines.append(f"* ``trial route {level_name}``: ``{path}``, a global route of every signal and clock "
                         f"net of ``{figures['database']}`` with the flow's reserve.")
        return lines

    def write(self, out):
        args = self.args
        old, new = self.names["old"], self.names["new"]
        tables = {grade: self.rows(grade) for grade in GRADES}
        if self.problems:
            return
        title = f"Figures of {old} and {new}"
        lines = [".. This file is written by scripts/release_grades.py. Do not edit it, but run the command",
                 "   below, which reads the sign-off reports, own checks and layouts named in its run lists.",
                 "",
                 f"   {args.command}",
                 "",
                 title, "=" * len(title), "",
                 f"The tables hold the figures of both grades in {old} and in {new}, each level under its own "
                 "name. Every figure names the run that made it, and the runs are listed under each table. "
                 "Slack and skew are in ps and timed with 5% OCV. Power and drop rest on the estimated SRAM "
                 "power, so they are estimates. The drops of the bank and the top are added, because they add "
                 "at every bank, and the power of the top already counts its four banks.", "",
                 f"{old}: {self.runs['old']}.", "",
                 f"{new}: {self.runs['new']}.", ""]
        if self.waiting:
            lines += [f"Some inputs of {new} were not there yet, so their figures read pending:", ""]
            lines += [f"* {reason}" for reason in dict.fromkeys(self.waiting)]
            lines.append("")
        for grade, grade_name in GRADES.items():
            heading = f"{grade_name} grade"
            lines += [heading, "-" * len(heading), "", ".. list-table::", "   :header-rows: 1", "",
                      "   * - figure", f"     - {old}", f"     - {new}", f"     - run, {old}", f"     - run, {new}"]
            for label, cells in tables[grade]:
                lines.append(f"   * - {label}")
                for kind, text, _ in cells:
                    lines.append(f"     - {text if kind == 'value' else 'pending' if kind == 'pending' else 'n/a, ' + text}")
                for kind, _, run in cells:
                    lines.append(f"     - ``{run}``" if kind == "value" and run else "     -")
            lines.append("")
            for release in RELEASES:
                lines += [f"Runs of {self.names[release]} in the {grade_name} grade:", ""]
                lines += self.run_lines(release, grade)
                lines.append("")
        # Paths inside the project are given from its root
        text = "\n".join(lines).rstrip().replace(os.getcwd() + os.sep, "") + "\n"
        os.makedirs(os.path.dirname(os.path.abspath(out)), exist_ok=True)
        with open(out, "w", encoding="utf-8") as handle:
            handle.write(text)
        self.written = sum(len(rows) for rows in tables.values())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", nargs=2, required=True, help="old=TEXT new=TEXT, the releases' names")
    parser.add_argument("--run", nargs=2, required=True, help="old=TEXT new=TEXT, the runs that made each release")
    parser.add_argument("--level", nargs="+", required=True,
                        help="RELEASE:GRADE:PART=LEVEL,REPORT,DEF for parts bank, spares and top")
    parser.add_argument("--checks", nargs="+", required=True,
                        help="RELEASE:GRADE=LOG,FLAT,CLOCK_TOP,CLOCK_BANK, the make log of the own checks and their folders")
    parser.add_argument("--bank-lef", nargs="+", required=True, help="RELEASE:GRADE=LEF of the bank in that grade")
    parser.add_argument("--lef", nargs="+", required=True, help="kit and SRAM LEFs")
    parser.add_argument("--trial", nargs="*", default=[], help="RELEASE:GRADE=LEVEL,LOG of a trial global route")
    parser.add_argument("--spares", nargs="*", default=[], help="RELEASE:GRADE:PART=SPARE_MAP,STAGE_LOG of a spare level")
    parser.add_argument("--allow-pending", action="store_true",
                        help="write a missing or stale level of the new release as pending")
    parser.add_argument("--command", default="python3 scripts/release_grades.py ...", help="command for the file's header")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    grades = Grades(args)
    try:
        grades.configure()
    except Failure as error:
        say(f"FAIL {error}")
        return 1
    grades.read()
    if not grades.problems:
        grades.write(args.out)
    if grades.problems:
        for problem in grades.problems:
            say(f"FAIL {problem}")
        say(f"FAIL {len(grades.problems)} inputs missing, stale or unparsed, no table written")
        return 1
    for reason in dict.fromkeys(grades.waiting):
        say(f"pending: {reason}")
    state = f", {len(set(grades.waiting))} inputs pending" if grades.waiting else ""
    say(f"PASS {grades.written} rows of both grades, {grades.names['old']} and {grades.names['new']}, in {args.out}{state}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
