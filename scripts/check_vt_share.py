#!/usr/bin/env python3
# SLVT share of a level's cells

import argparse
import re
import sys

KIT_CELL = re.compile(r"^(\w+)_ASAP7_75t_(SL|L|R|SRAM)$")
PHYSICAL_KINDS = (("tap", re.compile(r"^TAPCELL")), ("fill", re.compile(r"^FILLER")), ("decap", re.compile(r"^DECAP")))
VERILOG_KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}
VT_NAMES = {"SL": "SLVT", "L": "LVT", "R": "RVT", "SRAM": "SRAM"}


def say(message):
    print(f"check_vt_share: {message}", flush=True)


def def_masters(path, text):
    match = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END\s+COMPONENTS", text, re.S | re.M)
    if not match:
        say(f"FAIL {path}: no COMPONENTS section")
        return None
    masters = re.findall(r"^\s*-\s+\S+\s+(\S+)", match.group(2), re.M)
    if len(masters) != int(match.group(1)):
        say(f"FAIL {path}: COMPONENTS declares {match.group(1)} components, {len(masters)} were read")
        return None
    return masters


def verilog_masters(path, text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = re.findall(r"^\s*module\s+(\S+?)\s*[(#;]", text, re.M)
    if len(modules) != 1:
        say(f"FAIL {path}: {len(modules)} modules, a flat netlist of one level is needed")
        return None
    masters = []
    for match in re.finditer(r"^\s*([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\(", text, re.M | re.S):
        if match.group(1) not in VERILOG_KEYWORDS:
            masters.append(match.group(1))
    return masters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", help="DEF or flat Verilog netlist of one level")
    parser.add_argument("--max-percent", type=float, required=True, help="largest SLVT share of the counted cells")
    args = parser.parse_args()

    say(f"reading {args.layout}")
    try:
        with open(args.layout, encoding="utf-8", errors="replace") as handle:
            text = handle.read()
    except OSError as error:
        say(f"FAIL {error}")
        return 1
    masters = def_masters(args.layout, text) if args.layout.endswith(".def") else verilog_masters(args.layout, text)
    if masters is None:
        return 1

    # Sort every instance into logic by Vt, physical-only cells and macros
    by_vt = {}
    physical = {kind: 0 for kind, _ in PHYSICAL_KINDS}
    macros = {}
    for master in masters:
        cell = KIT_CELL.match(master)
        if not cell:
            macros[master] = macros.get(master, 0) + 1
            continue
        kind = next((kind for kind, pattern in PHYSICAL_KINDS if pattern.match(cell.group(1))), None)
        if kind:
            physical[kind] += 1
        else:
            by_vt[cell.group(2)] = by_vt.get(cell.group(2), 0) + 1

    counted = sum(by_vt.values())
    if counted == 0:
        say("FAIL no logic cell of the kit found")
        return 1
    say(f"counted: {counted} logic cells of the kit, that is every standard cell but taps, fill and decap")
    for vt in ("SL", "L", "R", "SRAM"):
        if vt in by_vt:
            say(f"  {VT_NAMES[vt]:5} {by_vt[vt]:7} {100.0 * by_vt[vt] / counted:6.2f}%")
    say("not counted: " + ", ".join(f"{physical[kind]} {kind}" for kind, _ in PHYSICAL_KINDS))
    if macros:
        say("not counted, macros and partitions: " + ", ".join(f"{count} {name}" for name, count in sorted(macros.items())))

    share = 100.0 * by_vt.get("SL", 0) / counted
    if share > args.max_percent:
        say(f"FAIL SLVT share {share:.2f}% is over {args.max_percent:g}%")
        return 1
    say(f"PASS SLVT share {share:.2f}%, at most {args.max_percent:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
