#!/usr/bin/env python3
# Hand-off completeness

import argparse
import csv
import hashlib
import os
import re
import sys

LEVEL_FILES = (
    "{level}.odb", "{level}.def", "{level}.gds", "{level}.lef",
    "{level}_slow.lib", "{level}_typical.lib", "{level}_fast.lib",
    "{level}.v", "{level}_physical.v",
    "{level}_SS.spef", "{level}_TT.spef", "{level}_FF.spef",
    "{level}_func_SS.sdc", "{level}_func_TT.sdc", "{level}_func_FF.sdc",
    "{level}_shift_SS.sdc", "{level}_shift_TT.sdc", "{level}_shift_FF.sdc",
)
COMMON_FILES = ("README.rst", "MANIFEST.tsv", "kit/kit_setup.py", "models/fakeregfile_64x64.sv", "models/fakeram_256x64.sv")

# The clock whose period sets the grade, in the kit's time unit (ps) as the timer writes it
GRADE_CLOCK = "clk_core"

PHYSICAL_ONLY = re.compile(r"^\s*(FILLER|TAPCELL|DECAP)\w*\s+\S+\s*\(", re.M)

# A stand-alone SDC names no folder of the build machine and calls nothing that only the build has
SDC_FORBIDDEN = (
    (re.compile(r"(^|[\s{\"'\[])/(opt|work|var|tmp|root|home|usr)/"), "a path of the build machine"),
    (re.compile(r"\$(::)?env\b|(?<![\w.\]])\$\{?[A-Z][A-Z0-9_]*\}?/"), "an environment variable"),
    (re.compile(r"^\s*(source|read_sdc|include|proc)\b", re.M), "a command that reads or defines more"),
    (re.compile(r"\b(at_mean_arrival|mean_clock_arrival|clock_arrival|clocked_registers)\b"), "a helper procedure"),
)


class Checker:
    def __init__(self, root):
        self.root = root
        self.failures = []

    def say(self, message):
        print(f"check_handoff: {message}", flush=True)

    def fail(self, message):
        self.failures.append(message)
        self.say(f"FAIL {message}")

    def path(self, name):
        return os.path.join(self.root, name)

    def present(self, name):
        full = self.path(name)
        if not os.path.isfile(full):
            self.fail(f"missing {name}")
            return False
        if os.path.getsize(full) == 0:
            self.fail(f"empty {name}")
            return False
        return True

    def text(self, name):
        with open(self.path(name), errors="replace") as handle:
            return handle.read()


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def check_manifest(checker, folders, signed_as):
    if not os.path.isfile(checker.path("MANIFEST.tsv")):
        return
    with open(checker.path("MANIFEST.tsv"), newline="") as handle:
        rows = [row for row in csv.reader(handle, delimiter="\t") if row and not row[0].startswith("#")]
    listed = {}
    for row in rows:
        if row[0] == "file":
            if len(row) != 4:
                checker.fail(f"manifest row {row} has {len(row)} fields, 4 expected")
                continue
            listed[row[1]] = (int(row[2]), row[3])
    if not any(row[0] == "commit" for row in rows):
        checker.fail("manifest names no commit")
    for folder in folders:
        runs = [row for row in rows if row[0] == "signoff" and row[1] == folder]
        if not runs:
            checker.fail(f"manifest names no sign-off run of {folder}")
        elif folder in signed_as and not any(len(row) > 6 and row[6] == signed_as[folder] for row in runs):
            checker.fail(f"manifest does not name {signed_as[folder]} as the sign-off level of {folder}")

    # Every listed file exists as listed, and every file is listed
    for name, (size, digest) in sorted(listed.items()):
        full = checker.path(name)
        if not os.path.isfile(full):
            checker.fail(f"manifest lists {name}, which is missing")
        elif os.path.getsize(full) != size:
            checker.fail(f"{name} has {os.path.getsize(full)} bytes, the manifest {size}")
        elif sha256(full) != digest:
            checker.fail(f"{name} differs from its checksum in the manifest")
    for folder, dirs, files in os.walk(checker.root):
        for name in files:
            relative = os.path.relpath(os.path.join(folder, name), checker.root)
            if relative != "MANIFEST.tsv" and relative not in listed:
                checker.fail(f"{relative} is not in the manifest")
    checker.say(f"manifest lists {len(listed)} files")


def clock_periods(text):
    periods = {}
    for line in text.splitlines():
        words = line.replace("{", " ").replace("}", " ").split()
        if not words or words[0] != "create_clock":
            continue
        try:
            name = words[words.index("-name") + 1]
            periods[name] = float(words[words.index("-period") + 1])
        except (ValueError, IndexError):
            periods[line.strip()[:60]] = None
    return periods


def check_sdc(checker, name, period_ps=None):
    text = checker.text(name)
    for pattern, what in SDC_FORBIDDEN:
        match = pattern.search(text)
        if match:
            line = text.count("\n", 0, match.start()) + 1
            checker.fail(f"{name} line {line} holds {what}: {text.splitlines()[line - 1].strip()[:100]}")
    clocks = len(re.findall(r"^create_clock\b", text, re.M))
    if not clocks:
        checker.fail(f"{name} creates no clock")
    if period_ps is not None:
        found = clock_periods(text).get(GRADE_CLOCK)
        if found is None:
            checker.fail(f"{name} gives {GRADE_CLOCK} no period")
        elif abs(found - period_ps) > 0.01:
            checker.fail(f"{name}: {GRADE_CLOCK} at {found:g} ps, the grade's period is {period_ps:g} ps")
        else:
            checker.say(f"{name}: {GRADE_CLOCK} at {found:g} ps, the grade's period")
    checker.say(f"{name}: {clocks} clocks, {len(text.splitlines())} lines")


def check_content(checker, grade, level):
    folder = f"{grade}/{level}"
    if os.path.isfile(checker.path(f"{folder}/{level}.lef")) and not re.search(rf"^MACRO\s+{level}\s*$", checker.text(f"{folder}/{level}.lef"), re.M):
        checker.fail(f"{folder}/{level}.lef has no MACRO {level}")
    for corner in ("slow", "typical", "fast"):
        name = f"{folder}/{level}_{corner}.lib"
        if os.path.isfile(checker.path(name)) and not re.search(rf"\bcell\s*\(\s*\"?{level}\"?\s*\)", checker.text(name)):
            checker.fail(f"{name} has no cell {level}")
    for corner in ("SS", "TT", "FF"):
        name = f"{folder}/{level}_{corner}.spef"
        if os.path.isfile(checker.path(name)):
            with open(checker.path(name)) as handle:
                head = handle.read(4096)
            if not re.search(rf'^\*DESIGN\s+"{level}"', head, re.M):
                checker.fail(f"{name} is not the parasitics of {level}")
    logical, physical = f"{folder}/{level}.v", f"{folder}/{level}_physical.v"
    if os.path.isfile(checker.path(logical)) and PHYSICAL_ONLY.search(checker.text(logical)):
        checker.fail(f"{logical} holds physical-only cells")
    if os.path.isfile(checker.path(physical)):
        count = len(PHYSICAL_ONLY.findall(checker.text(physical)))
        if not count:
            checker.fail(f"{physical} holds no physical-only cell")
        else:
            checker.say(f"{physical}: {count} fill, tap and decap cells")


def own_content(layout, cell):
    shapes = sum(cell.shapes(layer).size() for layer in layout.layer_indexes())
    return shapes, cell.child_instances()


def check_gds(checker, grade, levels, partitions):
    try:
        import klayout.db as db
    except ImportError as error:
        checker.fail(f"cannot read GDS without the klayout module ({error})")
        return
    content = {}
    layouts = {}
    for level in levels:
        name = f"{grade}/{level}/{level}.gds"
        if not os.path.isfile(checker.path(name)) or os.path.getsize(checker.path(name)) == 0:
            continue
        layout = db.Layout()
        try:
            layout.read(checker.path(name))
        except RuntimeError as error:
            checker.fail(f"{name} cannot be read: {error}")
            continue
        layouts[level] = layout
        tops = [cell.name for cell in layout.top_cells()]
        if tops != [level]:
            checker.fail(f"{name} has top cells {tops}, not {level}")
            continue
        content[level] = own_content(layout, layout.cell(level))
        if not any(content[level]):
            checker.fail(f"{name}: {level} is empty")
        empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
        checker.say(f"{name}: {content[level][0]} shapes and {content[level][1]} instances in {level}; "
                    f"empty cells {', '.join(empty) if empty else 'none'}")

    # The top's stream holds the partition's layout of the same grade, not a reference to an empty cell
    for top, partition in partitions:
        if top not in layouts:
            continue
        name = f"{grade}/{top}/{top}.gds"
        layout = layouts[top]
        cell = layout.cell(partition)
        if cell is None:
            checker.fail(f"{name} has no cell {partition}")
            continue
        placed = sum(1 for _ in cell.each_parent_inst())
        found = own_content(layout, cell)
        if not any(found):
            checker.fail(f"{name}: {partition} is an empty cell, {placed} references to it")
            continue
        if partition in content and found != content[partition]:
            checker.fail(f"{name}: {partition} has {found[0]} shapes and {found[1]} instances, "
                         f"its own stream {content[partition][0]} and {content[partition][1]}")
            continue
        checker.say(f"{name}: {partition} placed {placed} times, {found[0]} shapes and {found[1]} instances, "
                    f"as in {grade}/{partition}/{partition}.gds")


def pairs(parser, entries, what):
    found = {}
    for entry in entries:
        key, separator, value = entry.partition("=")
        if not separator or not key or not value:
            parser.error(f"{what} '{entry}' is not KEY=VALUE")
        found[key] = value
    return found


def main():
    parser = argparse.ArgumentParser(description="Check that the hand-off is complete")
    parser.add_argument("--root", required=True)
    parser.add_argument("--grade", nargs="+", required=True, help="GRADE=PERIOD_NS, a folder of the hand-off each")
    parser.add_argument("--levels", nargs="+", required=True)
    parser.add_argument("--partition", nargs="*", default=[], help="TOP=PARTITION whose layout the top's GDS holds")
    parser.add_argument("--signed-as", nargs="*", default=[],
                        help="GRADE/LEVEL=SIGNED_LEVEL, the sign-off level of the files")
    args = parser.parse_args()

    grades = {}
    for grade, period in pairs(parser, args.grade, "grade").items():
        try:
            grades[grade] = float(period) * 1000.0
        except ValueError:
            parser.error(f"grade {grade} has no period in ns ('{period}')")
    partitions = list(pairs(parser, args.partition, "partition").items())
    signed_as = pairs(parser, args.signed_as, "sign-off level")

    checker = Checker(os.path.abspath(args.root))
    if not os.path.isdir(checker.root):
        checker.fail(f"no hand-off folder {checker.root}")
    else:
        required = list(COMMON_FILES)
        folders = [f"{grade}/{level}" for grade in grades for level in args.levels]
        for folder in folders:
            level = folder.split("/")[-1]
            required.extend(f"{folder}/{name.format(level=level)}" for name in LEVEL_FILES)
        present = [name for name in required if checker.present(name)]
        checker.say(f"{len(present)} of {len(required)} required files present and not empty")
        check_manifest(checker, folders, signed_as)
        for grade, period_ps in grades.items():
            checker.say(f"grade {grade}: {GRADE_CLOCK} at {period_ps:g} ps")
            for level in args.levels:
                for mode in ("func", "shift"):
                    for corner in ("SS", "TT", "FF"):
                        name = f"{grade}/{level}/{level}_{mode}_{corner}.sdc"
                        if name in present:
                            check_sdc(checker, name, period_ps if mode == "func" else None)
                check_content(checker, grade, level)
            check_gds(checker, grade, args.levels, partitions)

    if checker.failures:
        count = len(checker.failures)
        checker.say(f"FAIL {count} problem{'' if count == 1 else 's'} in {checker.root}")
        sys.exit(1)
    checker.say(f"PASS {checker.root}")


if __name__ == "__main__":
    main()
