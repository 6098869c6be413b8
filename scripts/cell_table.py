#!/usr/bin/env python3
# Cells of a level by class and unit

import argparse
import collections
import hashlib
import json
import os
import re
import sys

import netlist

# Cells that the flow adds, by the step whose database first holds them and the leaf name that step
# gives. The timing-driven global placement keeps the buffers of its design repair, which it names
# rebuffer like the setup repair after the clock tree does, so only the step tells the two apart.
ADDED = (
    ("port buffers", r"3_3_place_gp", r"(input|output)\d+", "inputN, outputN"),
    ("port buffers", r"3_3_place_gp|4_cts|5_1_grt", r"port_input\d+", "port_inputN, put back after a repair"),
    ("design-repair buffers", r"3_3_place_gp", r"rebuffer\d+", "rebufferN"),
    ("design-repair buffers", r"3_4_place_resized|5_1_grt", r"max_length\d+", "max_lengthN"),
    ("design-repair buffers", r"3_4_place_resized|5_1_grt", r"load_slew\d+", "load_slewN"),
    ("clock-tree buffers", r"4_cts", r"clkbuf_\w+", "clkbuf_*"),
    ("setup-repair cells", r"4_cts|5_1_grt", r"rebuffer\d+", "rebufferN"),
    ("setup-repair cells", r"4_cts|5_1_grt", r"remap\d+", "remapN"),
    ("hold buffers", r"4_cts|5_1_grt", r"hold\d+", "holdN"),
)
ENDS = (("tap cells", re.compile(r"TAP_TAPCELL_ROW_")), ("endcaps", re.compile(r"PHY_EDGE_ROW_")))

PLACED_CLASSES = ("registers", "clock gates", "synthesized logic", "tie cells", "port buffers",
                  "design-repair buffers", "clock-tree buffers", "setup-repair cells", "hold buffers")
PHYSICAL_CLASSES = ("tap cells", "endcaps", "macros", "fill cells")


def say(message):
    print(f"cell_table: {message}", flush=True)


class Failure(Exception):
    pass


def plain(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_lefs(paths):
    """Class, pin directions and clock pins of every LEF macro."""
    macros = {}
    for path in paths:
        macro = pin = None
        try:
            handle = open(path, encoding="utf-8", errors="replace")
        except OSError as error:
            raise Failure(f"LEF {path}: {error}")
        with handle:
            for line in handle:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = {"class": "", "pins": {}, "clock": False}
                    macros[words[1]] = macro
                elif macro is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    macro["class"] = " ".join(words[1:])
                elif words[0] == "PIN":
                    pin = re.sub(r"\[\d+\]$", "", words[1])
                elif words[0] == "DIRECTION" and pin:
                    macro["pins"][pin] = words[1]
                elif words[0] == "USE" and pin and words[1] == "CLOCK":
                    macro["clock"] = True
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return macros


def read_sequential(paths):
    """Kind of every sequential cell of the Liberty files: register, latch or clock gate."""
    kinds = {}
    for path in paths:
        cell = None
        try:
            handle = open(path, encoding="utf-8", errors="replace")
        except OSError as error:
            raise Failure(f"Liberty {path}: {error}")
        with handle:
            for line in handle:
                match = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
                if match:
                    cell = match.group(1)
                elif cell and re.match(r"\s*ff\s*\(", line):
                    kinds[cell] = "registers"
                elif cell and re.match(r"\s*latch\s*\(", line):
                    kinds[cell] = "latches"
                elif cell and "clock_gating_integrated_cell" in line:
                    kinds[cell] = "clock gates"
    return kinds


def read_components(path):
    """Instances of a DEF with their masters, checked against the count the file declares."""
    try:
        handle = open(path, encoding="utf-8", errors="replace")
    except OSError as error:
        raise Failure(f"DEF {path}: {error}")
    components = {}
    declared = None
    with handle:
        for line in handle:
            if declared is None:
                match = re.match(r"COMPONENTS\s+(\d+)\s*;", line)
                if match:
                    declared = int(match.group(1))
                continue
            if line.startswith("END COMPONENTS"):
                break
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
            if match:
                components[plain(match.group(1))] = match.group(2)
    if declared is None:
        raise Failure(f"DEF {path}: no COMPONENTS section")
    if len(components) != declared:
        raise Failure(f"DEF {path}: COMPONENTS declares {declared} instances, {len(components)} were read")
    return components


def flat_instances(path, top):
    """Leaf instances of a synthesized netlist, with kept modules flattened as the flow names them."""
    try:
        modules = netlist.read_netlists([path])
    except (OSError, netlist.NetlistError) as error:
        raise Failure(f"netlist {path}: {error}")
    if top not in modules:
        raise Failure(f"netlist {path}: no module {top}")
    instances = []

    def visit(module, prefix, outer):
        for instance in module.instances:
            pins = {}
            for pin, expression in instance.connections.items():
                bits = netlist.expression_bits(module, expression)
                pins[pin] = [outer.get(bit, prefix + bit) if bit not in ("0", "1", "x") else None for bit in bits]
            if instance.master in modules:
                inner = modules[instance.master]
                mapping = {}
                for pin, bits in pins.items():
                    mapping.update(zip(inner.bits(pin), bits))
                visit(inner, f"{prefix}{instance.name}/", mapping)
            else:
                instances.append((prefix + instance.name, instance.master, pins))

    visit(modules[top], "", {})
    return instances


def unit_of(name):
    """RTL module instance that holds a register: the path up to its first u_ level."""
    parts = re.split(r"\.(?![^\[]*\])|/", name)
    for index, part in enumerate(parts[:-1]):
        if part.startswith("u_"):
            return ".".join(parts[:index + 1])
    return None


def register_group(name, unit):
    """Register name inside its unit, without bit indices and the synthesis suffix; generate indices become *."""
    name = re.sub(r"\$_\w+$", "", name)
    name = re.sub(r"(\[\d+\])+$", "", name)
    if name.startswith(unit) and len(name) > len(unit):
        name = name[len(unit) + 1:]
    return re.sub(r"\[\d+\]", "[*]", name)


def attribute_logic(instances, kinds, own):
    """Unit of each combinational cell of the synthesized netlist, by the registers around it.

    A cell inside a kept module belongs to it. Otherwise it goes to the one unit whose registers
    feed it, else to the one unit whose registers it feeds, else it lies between units. Macros,
    partitions and ports are passed over, so a cell between an SRAM's read data and a register
    goes to that register's unit.
    """
    driver = {}
    readers = collections.defaultdict(list)
    for name, _, pins, directions in instances:
        for pin, bits in pins.items():
            for bit in bits:
                if bit is None:
                    continue
                if directions[pin] == "OUTPUT":
                    driver[bit] = name
                else:
                    readers[bit].append(name)

    logic = [name for name, *_ in instances if kinds[name] == "synthesized logic"]
    inputs = {name: [] for name in logic}
    outputs = {name: [] for name in logic}
    endpoint_unit = {}
    for name, _, pins, directions in instances:
        kind = kinds[name]
        if kind in ("registers", "clock gates"):
            endpoint_unit[name] = unit_of(name) or own
        if kind != "synthesized logic":
            continue
        for pin, bits in pins.items():
            for bit in bits:
                if bit is None:
                    continue
                if directions[pin] == "OUTPUT":
                    outputs[name].extend(readers.get(bit, []))
                elif bit in driver:
                    inputs[name].append(driver[bit])

    # Order the logic from the registers forward
    pending = {name: sum(1 for source in inputs[name] if source in inputs) for name in logic}
    order = [name for name in logic if pending[name] == 0]
    for name in order:
        for reader in outputs[name]:
            if reader in pending:
                pending[reader] -= 1
                if pending[reader] == 0:
                    order.append(reader)
    if len(order) != len(logic):
        raise Failure(f"{len(logic) - len(order)} cells of the synthesized netlist lie on loops of logic")

    sources = {}
    for name in order:
        found = set()
        for source in inputs[name]:
            found |= sources[source] if source in sources else {endpoint_unit[source]} if source in endpoint_unit else set()
        sources[name] = frozenset(found)
    sinks = {}
    for name in reversed(order):
        found = set()
        for reader in outputs[name]:
            found |= sinks[reader] if reader in sinks else {endpoint_unit[reader]} if reader in endpoint_unit else set()
        sinks[name] = frozenset(found)

    units = {}
    for name in logic:
        if "/" in name:
            units[name] = unit_of(name)
        elif len(sources[name]) == 1:
            units[name] = next(iter(sources[name]))
        elif len(sinks[name]) == 1:
            units[name] = next(iter(sinks[name]))
        elif not sources[name] and not sinks[name]:
            units[name] = "no register on either side"
        else:
            kinds = {re.sub(r"\[\d+\]", "[*]", unit) for unit in sources[name] or sinks[name]}
            units[name] = "between " + " and ".join(sorted(kinds))
    return units


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def table(rows, header):
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
    lines = ["  ".join(str(value).rjust(width) if index else str(value).ljust(width)
                       for index, (value, width) in enumerate(zip(row, widths))) for row in [header] + rows]
    return "\n".join("  " + line.rstrip() for line in lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, help="top module of the level")
    parser.add_argument("--netlist", required=True, help="synthesized netlist")
    parser.add_argument("--stage", nargs="+", required=True, metavar="STEP=DEF",
                        help="DEF of each step after synthesis in flow order, the final database last")
    parser.add_argument("--lef", nargs="+", required=True, help="LEFs of every cell, macro and partition")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files of the sequential cells")
    parser.add_argument("--report", required=True, help="report.json of the level's sign-off run")
    parser.add_argument("--partition", nargs="*", default=[], metavar="MASTER=REPORT",
                        help="a partition placed in this level, with the report.json of its own sign-off run")
    parser.add_argument("--registers", action="store_true", help="also list register bits by unit")
    args = parser.parse_args()

    try:
        return run(args)
    except Failure as error:
        say(f"FAIL {error}")
        return 1


def run(args):
    failures = []

    say(f"reading {len(args.lef)} LEFs and {len(args.liberty)} Liberty files")
    macros = read_lefs(args.lef)
    sequential = read_sequential(args.liberty)

    def kind_of(master):
        macro = macros.get(master)
        if macro is None:
            raise Failure(f"no LEF for the master {master}")
        if macro["class"].startswith("BLOCK"):
            return "macros"
        if macro["class"] in ("CORE TIEHIGH", "CORE TIELOW"):
            return "tie cells"
        if macro["class"] in ("CORE SPACER", "CORE WELLTAP"):
            return macro["class"]
        if macro["clock"]:
            if master not in sequential:
                raise Failure(f"no Liberty cell for the clocked master {master}")
            return sequential[master]
        return "synthesized logic"

    # Read the cells that synthesis made
    say(f"reading the synthesized netlist {args.netlist}")
    synthesized = []
    for name, master, pins in flat_instances(args.netlist, args.level):
        directions = {}
        for pin in pins:
            direction = macros.get(master, {"pins": {}})["pins"].get(pin)
            if direction is None:
                raise Failure(f"netlist: no direction for pin {pin} of {master} ({name})")
            directions[pin] = direction
        synthesized.append((name, master, pins, directions))
    synthesized_kind = {name: kind_of(master) for name, master, *_ in synthesized}
    for name, kind in synthesized_kind.items():
        if kind not in ("registers", "clock gates", "synthesized logic", "tie cells", "macros"):
            failures.append(f"synthesized instance {name} is a {kind} cell")

    units = attribute_logic(synthesized, synthesized_kind, args.level)
    for name, kind in synthesized_kind.items():
        if kind in ("registers", "clock gates"):
            units[name] = unit_of(name) or args.level

    # Find the step that first holds each instance
    steps = []
    for item in args.stage:
        step, _, path = item.partition("=")
        if not path:
            raise Failure(f"--stage {item}: give STEP=DEF")
        say(f"reading the instances of {step} from {path}")
        steps.append((step, read_components(path)))
    final_step, final = steps[-1]
    first_step = {}
    for step, components in steps:
        for name in components:
            first_step.setdefault(name, step)

    # Sort every instance of the final database into one class
    counts = collections.Counter()
    unclassified = []
    added_by = collections.Counter()
    for name, master in final.items():
        leaf = name.rsplit("/", 1)[-1]
        step = "synthesis" if name in synthesized_kind else first_step[name]
        kind = kind_of(master)
        label = ""
        if kind == "CORE SPACER":
            kind, label = "fill cells", "LEF class CORE SPACER"
        elif kind == "CORE WELLTAP":
            kind, label = next(((ends, pattern.pattern + "*") for ends, pattern in ENDS if pattern.match(leaf)), (None, ""))
        elif step == "synthesis":
            if synthesized_kind[name] != kind:
                kind = None
        elif kind == "tie cells":
            label = "LEF class CORE TIEHIGH or TIELOW"
        elif kind == "synthesized logic":
            rule = next((rule for rule in ADDED if re.fullmatch(rule[1], step) and re.fullmatch(rule[2], leaf)), None)
            kind, label = (rule[0], rule[3]) if rule else (None, "")
        else:
            kind = None
        if kind is None:
            unclassified.append(f"{name} ({master}, first in {step})")
            continue
        counts[kind] += 1
        if step != "synthesis":
            added_by[(kind, step, label)] += 1

    for item in unclassified[:20]:
        say(f"unclassified: {item}")
    if unclassified:
        failures.append(f"{len(unclassified)} of {len(final)} instances unclassified")

    # Print the classes
    placed = sum(counts[kind] for kind in PLACED_CLASSES)
    synth_counts = collections.Counter(synthesized_kind.values())
    synth_cells = len(synthesized) - synth_counts["macros"]
    rows = [(kind, synth_counts[kind] if kind in ("registers", "clock gates", "synthesized logic", "tie cells") else "",
             counts[kind]) for kind in PLACED_CLASSES]
    rows.append(("placed cells", synth_cells, placed))
    rows += [(kind, synth_counts[kind] if kind == "macros" else "", counts[kind]) for kind in PHYSICAL_CLASSES]
    rows.append(("instances", len(synthesized), len(final)))
    print(f"\n{args.level}: cells by class, synthesized netlist and {final_step}\n")
    print(table(rows, ("class", "synthesis", "placed")))

    print(f"\n{args.level}: cells added by the flow, by step and name\n")
    print(table([(kind, step, label, count) for (kind, step, label), count in sorted(added_by.items(), key=lambda item: item[0][1])],
                ("class", "step", "told by", "cells")))

    # Count the synthesized cells by unit
    by_unit = collections.defaultdict(collections.Counter)
    for name, kind in synthesized_kind.items():
        if kind in ("registers", "clock gates", "synthesized logic"):
            by_unit[units[name]][kind + " synthesis"] += 1
            if name in final:
                by_unit[units[name]][kind + " placed"] += 1
    unit_rows = []
    for unit in sorted(by_unit, key=lambda unit: (unit.startswith(("between", "no register")),
                                                 -by_unit[unit]["synthesized logic synthesis"] if unit.startswith("between") else 0, unit)):
        count = by_unit[unit]
        unit_rows.append((unit, count["registers synthesis"], count["clock gates synthesis"],
                          count["synthesized logic synthesis"], count["synthesized logic placed"],
                          count["registers placed"] + count["clock gates placed"] + count["synthesized logic placed"]))
    total = [sum(row[column] for row in unit_rows) for column in range(1, 6)]
    unit_rows.append(("all units", *total))
    print(f"\n{args.level}: synthesized cells by unit\n")
    print(table(unit_rows, ("unit", "registers", "clock gates", "logic synthesis", "logic placed", "placed")))

    if args.registers:
        groups = collections.Counter((units[name], register_group(name, units[name]))
                                     for name, kind in synthesized_kind.items() if kind == "registers")
        print(f"\n{args.level}: register bits by unit\n")
        print(table([(unit, group, bits) for (unit, group), bits in sorted(groups.items())], ("unit", "register", "bits")))

    # Compare the sums with the database and the sign-off run
    print()
    if sum(counts.values()) != len(final):
        failures.append(f"the classes add up to {sum(counts.values())}, the database holds {len(final)} instances")
    try:
        with open(args.report, encoding="utf-8") as handle:
            report = json.load(handle)
        figures = report["figures"]
        inputs = report.get("inputs", {})
    except (OSError, ValueError, KeyError) as error:
        raise Failure(f"sign-off report {args.report}: {error}")
    synth_buffers = sum(1 for name, master, *_ in synthesized
                        if synthesized_kind[name] == "tie cells" or re.match(r"(BUF|HB)", master))
    for figure, value in (("placed_cells", placed), ("synth_cells", synth_cells), ("registers", synth_counts["registers"]),
                          ("logic_cells", synth_cells - synth_buffers)):
        if figure not in figures:
            failures.append(f"the sign-off report has no figure {figure}")
        elif figures[figure] != value:
            failures.append(f"{figure}: {value} counted here, {figures[figure]} in the sign-off report")
        else:
            say(f"{figure}: {value}, as in the sign-off report")
    for path in (args.netlist, args.stage[-1].partition("=")[2]):
        known = next((digest for name, digest in inputs.items()
                      if os.path.realpath(name) == os.path.realpath(path)), None)
        if known is None:
            say(f"{path}: not among the sign-off run's inputs")
        elif known == sha256(path):
            say(f"{path}: the same file as the sign-off run read")
        else:
            say(f"{path}: differs from the file that the sign-off run read")

    # Add the partition copies
    every_level = placed
    terms = [f"{placed} ({args.level})"]
    for item in args.partition:
        master, _, path = item.partition("=")
        copies = sum(1 for placed_master in final.values() if placed_master == master)
        try:
            with open(path, encoding="utf-8") as handle:
                partition_placed = json.load(handle)["figures"]["placed_cells"]
        except (OSError, ValueError, KeyError) as error:
            failures.append(f"partition report {path}: {error}")
            continue
        if copies == 0:
            failures.append(f"no copy of the partition {master} in {final_step}")
        every_level += copies * partition_placed
        terms.append(f"{copies} x {partition_placed} ({master})")
    if args.partition:
        say(f"placed cells of every level, fill, taps, endcaps and macros aside: {' + '.join(terms)} = {every_level}")

    for failure in failures:
        say(f"FAIL {failure}")
    if failures:
        return 1
    say(f"PASS {len(final)} instances in {len(PLACED_CLASSES) + len(PHYSICAL_CLASSES)} classes, "
        f"{placed} placed cells as the sign-off run counts them")
    return 0


if __name__ == "__main__":
    sys.exit(main())
