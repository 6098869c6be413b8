#!/usr/bin/env python3
# Release figures of a build, and the table of two releases

import argparse
import csv
import json
import math
import os
import re
import sys

LEVELS = ("wcb_bank", "wcb_top")
BANK_COPIES = 4
SUPPLY_RAILS = ("VDD", "VSS")
FLAT_RUNS = ("func_ss", "func_ff", "shift_ss", "shift_ff")
FLAT_FIGURES = ("setup_wns", "setup_tns", "hold_wns", "hold_tns")
HOLD_NAME = re.compile(r"hold\d+$")

# Release targets
HOLD_BUFFERS_MAX = 6000
PLACED_CELLS_MAX = 125000
IR_DROP_SHARE_PCT = {"wcb_bank": 0.5, "wcb_top": 2.0}
IR_DROP_MAX_PCT = 2.5

FIELDS = ("figure", "level", "value", "unit", "source")


def say(message):
    print(f"release_figures: {message}", flush=True)


class Failure(Exception):
    pass


def level_paths(level):
    short = level.split("_")[1]
    flow = f"{level}/orfs"
    return {
        "cts_log": f"{flow}/logs/asap7/{level}/base/4_1_cts.log",
        "grt_log": f"{flow}/logs/asap7/{level}/base/5_1_grt.log",
        "def": f"{flow}/results/asap7/{level}/base/6_final.def",
        "report": f"signoff-{short}/report.json",
        "ir": f"signoff-{short}/ir",
    }


def read_lines(build, relative):
    path = os.path.join(build, relative)
    try:
        with open(path, encoding="utf-8", errors="replace") as handle:
            return handle.read().splitlines()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")


def number(text):
    value = float(text)
    if value.is_integer() and "." not in text and "e" not in text.lower():
        return int(value)
    return value


class Figures:
    def __init__(self):
        self.rows = []
        self.values = {}

    def add(self, figure, level, value, unit, source):
        if value is None or (isinstance(value, float) and not math.isfinite(value)):
            raise Failure(f"{level} {figure}: no value in {source}")
        self.rows.append((figure, level, value, unit, source))
        self.values[(figure, level)] = value

    def get(self, figure, level):
        return self.values.get((figure, level))


# Hold buffers of the flow's repairs
# ==============================================================================

INSERTED = re.compile(r"\[INFO RSZ-0032\] Inserted (\d+) hold buffers\.$")
NO_HOLD = re.compile(r"\[INFO RSZ-0033\] No hold violations found\.$")


def hold_inserted(build, relative):
    """Buffers that the repairs of one step inserted, summed over its repair calls."""
    total = 0
    lines_seen = []
    for index, line in enumerate(read_lines(build, relative), 1):
        if "RSZ-0032" in line:
            match = INSERTED.search(line.strip())
            if not match:
                raise Failure(f"{relative}:{index}: cannot parse '{line.strip()}'")
            total += int(match.group(1))
            lines_seen.append(str(index))
        elif "RSZ-0033" in line:
            if not NO_HOLD.search(line.strip()):
                raise Failure(f"{relative}:{index}: cannot parse '{line.strip()}'")
            lines_seen.append(str(index))
    if not lines_seen:
        raise Failure(f"{relative}: no line of the hold repair (RSZ-0032 or RSZ-0033)")
    return total, f"{relative}:{','.join(lines_seen)}"


# Global route overflow
# ==============================================================================

FIRST_ROUTES = re.compile(r"\[INFO GRT-9038\] Overflow of the first routes: (\d+) tracks on (\d+) gcell edges, "
                          r"(\d+) edges short of tracks\.$")
PASS_OVERFLOW = re.compile(r"\[INFO GRT-9038\] Overflow: (\d+) tracks on (\d+) gcell edges, (\d+) edges short of tracks\.$")
OVER_CAPACITY = re.compile(r"\[INFO GRT-9010\] (\d+) gcell edges exceed the adjusted capacity by (\d+) tracks; "
                           r"all have free tracks\.$")


ROUTE_COMMAND = re.compile(r"^global_route\b")


def overflow(build, relative):
    """Tracks over capacity at the first routes, after the last congestion pass, and at the end of the step.

    The router prints GRT-9010 after a route that leaves edges over the adjusted capacity and nothing
    after one that leaves none, so the end of the step is the last GRT-9010 if it follows the last
    route command, and 0 if that command's route ended (the router's closing lines, or the step writing
    its database) and no GRT-9010 follows it."""
    first = last_pass = final = None
    last_route = None
    route_ended = None
    for index, line in enumerate(read_lines(build, relative), 1):
        text = line.strip()
        if ROUTE_COMMAND.search(text):
            last_route = index
            route_ended = None
            final = None
        elif "GRT-9038" in text:
            first_match = FIRST_ROUTES.search(text)
            pass_match = PASS_OVERFLOW.search(text)
            if first_match:
                if first is None:
                    first = (int(first_match.group(1)), index)
            elif pass_match:
                last_pass = (int(pass_match.group(1)), index)
            else:
                raise Failure(f"{relative}:{index}: cannot parse '{text}'")
        elif "GRT-9010" in text:
            match = OVER_CAPACITY.search(text)
            if not match:
                raise Failure(f"{relative}:{index}: cannot parse '{text}'")
            final = (int(match.group(2)), index)
        elif "GRT-0096" in text or "GRT-0752" in text or ("LPN-0001" in text and "global_route:" in text) \
                or text.startswith("write_db "):
            route_ended = index
    if final is None and last_route is not None and route_ended is not None:
        final = (0, f"{route_ended} (no GRT-9010 after the route of line {last_route})")
    for name, found in (("overflow of the first routes", first), ("overflow of a congestion pass", last_pass),
                        ("edges over the adjusted capacity (GRT-9010), or a finished route without it", final)):
        if found is None:
            raise Failure(f"{relative}: no line of the {name}")
    return first, last_pass, final


# Final DEF: hold instances and scan wire
# ==============================================================================

def read_lefs(paths):
    """Size, class and signal pins of every LEF macro, with the first shape of each pin."""
    macros = {}
    for path in paths:
        macro = pin = None
        in_port = False
        try:
            handle = open(path, encoding="utf-8", errors="replace")
        except OSError as error:
            raise Failure(f"cannot read LEF {path}: {error.strerror}")
        with handle:
            for line in handle:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = {"class": "", "size": None, "pins": {}}
                    macros[words[1]] = macro
                    pin = None
                elif macro is None:
                    continue
                elif words[0] == "SIZE" and pin is None:
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "CLASS" and pin is None:
                    macro["class"] = words[1]
                elif words[0] == "PIN":
                    pin = {"direction": "", "use": "SIGNAL", "shape": None}
                    macro["pins"][words[1]] = pin
                elif pin is not None and words[0] == "DIRECTION":
                    pin["direction"] = words[1]
                elif pin is not None and words[0] == "USE":
                    pin["use"] = words[1]
                elif pin is not None and words[0] == "PORT":
                    in_port = True
                elif pin is not None and in_port and words[0] == "RECT" and pin["shape"] is None:
                    x1, y1, x2, y2 = (float(word) for word in words[1:5])
                    pin["shape"] = ((x1 + x2) / 2, (y1 + y2) / 2)
                elif words[0] == "END" and in_port and len(words) == 1:
                    in_port = False
                elif words[0] == "END" and pin is not None and len(words) > 1:
                    pin = None
    return macros


CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def read_def(build, relative):
    """Placed components and the pins on each signal net of a DEF."""
    path = os.path.join(build, relative)
    components = {}
    ports = {}
    port = None
    nets = {}
    units = None
    section = None
    statement = ""
    net_name = None
    net_pins = None
    try:
        handle = open(path, encoding="utf-8", errors="replace")
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    with handle:
        for line in handle:
            text = line.strip()
            if section is None:
                if text.startswith("UNITS DISTANCE MICRONS"):
                    units = int(text.split()[3])
                elif text.startswith("COMPONENTS "):
                    section = "components"
                elif text.startswith("PINS "):
                    section = "pins"
                elif text.startswith("NETS "):
                    section = "nets"
                continue
            if text.startswith("END COMPONENTS") or text.startswith("END PINS") or text.startswith("END NETS"):
                section = None
                continue
            if section == "pins":
                words = text.split()
                if words and words[0] == "-":
                    port = words[1]
                if "DIRECTION" in words:
                    ports[port] = words[words.index("DIRECTION") + 1]
                continue
            if section == "components":
                statement += " " + text
                if not text.endswith(";"):
                    continue
                words = statement.split()
                statement = ""
                if words[0] != "-":
                    raise Failure(f"{relative}: cannot parse component '{' '.join(words)}'")
                place = None
                for keyword in ("PLACED", "FIXED", "COVER"):
                    if keyword in words:
                        at = words.index(keyword)
                        place = (int(words[at + 2]), int(words[at + 3]), words[at + 5])
                components[words[1]] = (words[2], place)
            else:
                # Pins of a net stand before its first option; routes follow
                if text.startswith("- "):
                    words = text.split()
                    net_name = words[1]
                    net_pins = []
                    nets[net_name] = net_pins
                    text = text[2 + len(net_name) + 1:]
                if net_pins is None:
                    continue
                head = text.split("+", 1)[0].split(";", 1)[0]
                net_pins.extend(CONNECTION.findall(head))
                if "+" in text or ";" in text:
                    net_pins = None
    if units is None:
        raise Failure(f"{relative}: no UNITS DISTANCE line")
    if not components or not nets:
        raise Failure(f"{relative}: no COMPONENTS or NETS section")
    return units, components, ports, nets


def centre(macros, master, place, units, relative, name):
    if place is None:
        raise Failure(f"{relative}: {name} is not placed")
    size = macros.get(master, {}).get("size")
    if size is None:
        raise Failure(f"{relative}: no LEF size of {master} ({name})")
    width, height = size
    if place[2] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return place[0] / units + width / 2, place[1] / units + height / 2


def partition_pin(macros, master, place, units, pin):
    """Location of a partition pin for the partition's placement and orientation."""
    shape = macros[master]["pins"][pin]["shape"]
    width, height = macros[master]["size"]
    x, y = shape
    orient = place[2]
    if orient in ("S", "FN"):
        x = width - x
    if orient in ("S", "FS"):
        y = height - y
    if orient not in ("N", "S", "FN", "FS"):
        raise Failure(f"partition orientation {orient} is not handled")
    return place[0] / units + x, place[1] / units + y


def scan_chains(units, components, ports, nets, macros, relative):
    """Chains from each scan_in port to its scan_out port, followed back from every SI through
    buffers and inverters. A partition's scan_in[k] leads on to its own scan_out[k]."""
    pin_net = {}
    driver = {}
    for net, pins in nets.items():
        for instance, pin in pins:
            pin_net[(instance, pin)] = net
            if instance == "PIN":
                if ports.get(pin) == "INPUT":
                    driver.setdefault(net, []).append((instance, pin))
                continue
            master = components.get(instance, (None,))[0]
            if master not in macros:
                raise Failure(f"{relative}: no LEF macro {master} of {instance} on net {net}")
            if macros[master]["pins"].get(pin, {}).get("direction") == "OUTPUT":
                driver.setdefault(net, []).append((instance, pin))

    def signal_pins(master, direction):
        return [name for name, pin in macros[master]["pins"].items()
                if pin["direction"] == direction and pin["use"] not in ("POWER", "GROUND")]

    def kind(instance):
        master = components[instance][0]
        if macros[master]["class"] == "BLOCK":
            return "partition"
        if "SI" in macros[master]["pins"]:
            return "flop"
        if len(signal_pins(master, "INPUT")) == 1 and len(signal_pins(master, "OUTPUT")) == 1:
            return "buffer"
        return "other"

    def source_of(sink, what):
        """Chain element that drives a sink through buffers and inverters."""
        net = pin_net.get(sink)
        for _ in range(1000):
            if net is None:
                raise Failure(f"{relative}: cannot follow {what}: pin {sink[0]}/{sink[1]} is on no net")
            drivers = driver.get(net, [])
            if len(drivers) != 1:
                raise Failure(f"{relative}: cannot follow {what}: net {net} has {len(drivers)} drivers")
            instance, pin = drivers[0]
            if instance == "PIN":
                if not pin.startswith("scan_in"):
                    raise Failure(f"{relative}: cannot follow {what}: it comes from port {pin}")
                return ("port", pin)
            role = kind(instance)
            if role == "flop":
                return ("flop", instance)
            if role == "partition" and pin.startswith("scan_out"):
                return ("partition", instance, pin)
            if role != "buffer":
                raise Failure(f"{relative}: cannot follow {what}: net {net} is driven by "
                              f"{instance} ({components[instance][0]})")
            master = components[instance][0]
            net = pin_net.get((instance, signal_pins(master, "INPUT")[0]))
        raise Failure(f"{relative}: cannot follow {what}: a loop of buffers")

    # Every sink of a chain and the element before it
    sinks = []
    for instance, (master, _) in components.items():
        if master not in macros:
            continue
        role = kind(instance)
        if role == "flop" and (instance, "SI") in pin_net:
            sinks.append(("flop", instance))
        elif role == "partition":
            for pin in macros[master]["pins"]:
                if pin.startswith("scan_in") and (instance, pin) in pin_net:
                    sinks.append(("partition_in", instance, pin))
    flops_unconnected = [instance for instance, (master, _) in components.items()
                         if master in macros and kind(instance) == "flop" and (instance, "SI") not in pin_net]
    if flops_unconnected:
        raise Failure(f"{relative}: cannot follow the chains: SI of {flops_unconnected[0]} and "
                      f"{len(flops_unconnected) - 1} more on no net")
    ports_out = sorted(pin for instance, pin in pin_net if instance == "PIN" and pin.startswith("scan_out"))
    for port in ports_out:
        sinks.append(("port_out", port))

    following = {}
    for sink in sinks:
        if sink[0] == "flop":
            key = (sink[1], "SI")
        elif sink[0] == "partition_in":
            key = (sink[1], sink[2])
        else:
            key = ("PIN", sink[1])
        what = {"flop": f"SI of {sink[1]}", "partition_in": f"{sink[-1]} of {sink[1]}"}.get(sink[0], f"port {sink[1]}")
        before = source_of(key, f"the chain at {what}")
        if before in following:
            raise Failure(f"{relative}: cannot follow the chains: {' '.join(before[1:])} feeds both "
                          f"{' '.join(following[before][1:])} and {' '.join(sink[1:])}")
        following[before] = sink

    # Walk each chain from its scan_in port
    chains = []
    seen = set()
    ports_in = sorted((pin for instance, pin in pin_net if instance == "PIN" and pin.startswith("scan_in")),
                      key=lambda name: int(re.sub(r"\D", "", name) or 0))
    if not ports_in:
        raise Failure(f"{relative}: no scan_in port")
    for port in ports_in:
        element = ("port", port)
        chain = []
        while True:
            sink = following.get(element)
            if sink is None:
                raise Failure(f"{relative}: cannot follow the chain from {port}: "
                              f"nothing follows {' '.join(element[1:])}")
            if sink[0] == "port_out":
                break
            if sink[0] == "flop":
                if sink[1] in seen:
                    raise Failure(f"{relative}: cannot follow the chain from {port}: {sink[1]} is met twice")
                seen.add(sink[1])
                chain.append(sink)
                element = ("flop", sink[1])
            else:
                chain.append(sink)
                element = ("partition", sink[1], sink[2].replace("scan_in", "scan_out"))
                chain.append(element)
        chains.append((port, chain))
    flops = sum(1 for sink in sinks if sink[0] == "flop")
    if len(seen) != flops:
        raise Failure(f"{relative}: cannot follow the chains: {flops - len(seen)} of {flops} scan flops "
                      f"lie on no chain from a scan_in port")
    return chains


def scan_wire(units, components, macros, chains, relative):
    """Manhattan distance between consecutive chain elements, flops at their cell centres and
    partitions at their scan pins. Hops from and to the ports are left out."""
    total = 0.0
    hops = 0
    flops = 0
    for _, chain in chains:
        points = []
        for element in chain:
            master, place = components[element[1]]
            if element[0] == "flop":
                flops += 1
                points.append((element[0], centre(macros, master, place, units, relative, element[1])))
            else:
                points.append((element[0], partition_pin(macros, master, place, units, element[2])))
        for (kind, first), (_, second) in zip(points, points[1:]):
            # The hop from a partition's scan_in to its scan_out lies inside the partition
            if kind == "partition_in":
                continue
            total += abs(first[0] - second[0]) + abs(first[1] - second[1])
            hops += 1
    return total, hops, flops


# Sign-off report, IR drop per rail and flat timing
# ==============================================================================

def read_report(build, relative):
    path = os.path.join(build, relative)
    try:
        with open(path, encoding="utf-8") as handle:
            report = json.load(handle)
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    except ValueError as error:
        raise Failure(f"cannot parse {path}: {error}")
    figures = report.get("figures")
    if not isinstance(figures, dict):
        raise Failure(f"{relative}: no figures")
    return figures


def report_figure(figures, relative, name):
    value = figures.get(name)
    if not isinstance(value, (int, float)) or isinstance(value, bool):
        raise Failure(f"{relative}: no figure {name}")
    return value


IR_LINE = re.compile(r"^(Supply voltage|Worstcase IR drop)\s*:\s*(\S+) V$")


def rail_drop(build, relative, rail):
    """Worst static drop of one rail from the solver's voltage of every pin, against the supply that
    the VDD log states, and checked against the log's rounded worst drop."""
    stated = {}
    for name in ("VDD", rail):
        for index, line in enumerate(read_lines(build, f"{relative}/{name}.log"), 1):
            match = IR_LINE.match(line.strip())
            if match:
                try:
                    stated[(name, match.group(1))] = float(match.group(2))
                except ValueError:
                    raise Failure(f"{relative}/{name}.log:{index}: cannot parse '{line.strip()}'")
    supply = stated.get(("VDD", "Supply voltage"))
    logged = stated.get((rail, "Worstcase IR drop"))
    if not supply or logged is None:
        raise Failure(f"{relative}: no supply voltage in VDD.log or worst drop in {rail}.log")
    table = f"{relative}/{rail}.voltage.csv"
    lines = read_lines(build, table)
    reader = csv.DictReader(lines)
    if "Voltage" not in (reader.fieldnames or []):
        raise Failure(f"{table}: no Voltage column")
    voltages = []
    for index, row in enumerate(reader, 2):
        try:
            voltages.append(float(row["Voltage"]))
        except (TypeError, ValueError):
            raise Failure(f"{table}:{index}: cannot parse '{lines[index - 1]}'")
    if not voltages:
        raise Failure(f"{table}: no pin voltage")
    drop = supply - min(voltages) if rail == "VDD" else max(voltages)

    # The log prints three digits, and not always rounded to the nearest
    digit = 10 ** (math.floor(math.log10(abs(logged))) - 2) if logged else 1e-6
    if abs(drop - logged) > digit * 1.01:
        raise Failure(f"{table}: worst drop {drop:.6f} V, its log {logged:.2e} V")
    return drop * 1000, drop / supply * 100, table


def flat_figures(build):
    """Setup and hold WNS and TNS across the hierarchy from the flat timing check."""
    found = {}
    for run in FLAT_RUNS:
        relative = f"checks/flat/{run}.txt"
        values = {}
        for index, line in enumerate(read_lines(build, relative), 1):
            words = line.split()
            if not words:
                continue
            if len(words) != 2 or words[0] not in FLAT_FIGURES:
                raise Failure(f"{relative}:{index}: cannot parse '{line.strip()}'")
            try:
                values[words[0]] = (float(words[1]), f"{relative}:{index}")
            except ValueError:
                raise Failure(f"{relative}:{index}: cannot parse '{line.strip()}'")
        for figure in FLAT_FIGURES:
            if figure not in values:
                raise Failure(f"{relative}: no {figure}")
        found[run] = values
    return found


# Figures of a build
# ==============================================================================

TIMING_FIGURE = re.compile(r"(setup|hold)_slack_(\w+)_(SS|TT|FF)_ns$")
CLOCK_ARRIVAL = re.compile(r"clock_arrival_\w+_(SS|FF)_ns$")


def level_figures(args, level, macros, figures, problems):
    paths = level_paths(level)

    def attempt(step, *values):
        try:
            step(*values)
        except Failure as error:
            problems.append(str(error))

    def holds():
        cts, cts_source = hold_inserted(args.build, paths["cts_log"])
        grt, grt_source = hold_inserted(args.build, paths["grt_log"])
        figures.add("hold_buffers_inserted_cts", level, cts, "count", cts_source)
        figures.add("hold_buffers_inserted_grt", level, grt, "count", grt_source)
        figures.add("hold_buffers_inserted", level, cts + grt, "count", f"{cts_source} + {grt_source}")

    def routes():
        first, last_pass, final = overflow(args.build, paths["grt_log"])
        figures.add("grt_overflow_first_routes", level, first[0], "tracks", f"{paths['grt_log']}:{first[1]}")
        figures.add("grt_overflow_last_pass", level, last_pass[0], "tracks", f"{paths['grt_log']}:{last_pass[1]}")
        figures.add("grt_overflow_step_end", level, final[0], "tracks", f"{paths['grt_log']}:{final[1]}")

    def layout():
        say(f"{level}: reading {paths['def']}")
        units, components, ports, nets = read_def(args.build, paths["def"])
        holds_placed = sum(1 for name in components if HOLD_NAME.match(name))
        figures.add("hold_buffers_final", level, holds_placed, "count", f"{paths['def']}:COMPONENTS hold<N>")
        chains = scan_chains(units, components, ports, nets, macros, paths["def"])
        wire, hops, flops = scan_wire(units, components, macros, chains, paths["def"])
        say(f"{level}: {len(chains)} scan chains, {flops} flops, {hops} hops, {wire:.0f} um")
        source = f"{paths['def']}:chains followed from SI pins"
        figures.add("scan_chains", level, len(chains), "count", source)
        figures.add("scan_flops", level, flops, "count", source)
        figures.add("scan_hops", level, hops, "count", source)
        figures.add("scan_wire_um", level, round(wire, 1), "um", source)

    def report():
        values = read_report(args.build, paths["report"])

        def take(name, unit):
            figures.add(name, level, report_figure(values, paths["report"], name), unit,
                        f"{paths['report']}:figures.{name}")

        take("placed_cells", "count")
        take("cell_area_um2", "um2")
        take("power_mw", "mW")
        take("setup_slack_ns", "ns")
        take("hold_slack_ns", "ns")
        timing = sorted(name for name in values if TIMING_FIGURE.match(name))
        if not timing:
            raise Failure(f"{paths['report']}: no slack figure by mode and corner")
        for name in timing:
            take(name, "ns")
        take("wire_length_um", "um")
        take("vias", "count")
        take("clock_skew_ns", "ns")
        take("clock_latency_ns", "ns")
        arrivals = sorted(name for name in values if CLOCK_ARRIVAL.match(name))
        if not arrivals:
            raise Failure(f"{paths['report']}: no clock arrival at SS or FF")
        for name in arrivals:
            take(name, "ns")
        take("ir_drop_mv", "mV")

    def drops():
        for rail in SUPPLY_RAILS:
            try:
                millivolts, percent, table = rail_drop(args.build, paths["ir"], rail)
            except Failure as error:
                raise Failure(f"{level}: no {rail} drop of its own: {error}")
            figures.add(f"ir_drop_{rail.lower()}_mv", level, round(millivolts, 3), "mV", table)
            figures.add(f"ir_drop_{rail.lower()}_pct", level, round(percent, 4), "%", table)
        worst = max(figures.get(f"ir_drop_{rail.lower()}_mv", level) for rail in SUPPLY_RAILS)
        stated = figures.get("ir_drop_mv", level)
        if stated is not None and abs(worst - stated) > 0.001:
            raise Failure(f"{paths['ir']}: worst rail drop {worst:.3f} mV, the report's ir_drop_mv {stated:.3f} mV")

    say(f"{level}: reading logs, sign-off report and IR drop")
    attempt(holds)
    attempt(routes)
    attempt(report)
    attempt(drops)
    attempt(layout)


def all_levels(figures, problems):
    """Sums over the design with the bank counted once for each copy."""
    for figure, unit in (("hold_buffers_inserted", "count"), ("hold_buffers_final", "count"),
                         ("placed_cells", "count"), ("cell_area_um2", "um2"), ("wire_length_um", "um"),
                         ("vias", "count"), ("scan_wire_um", "um")):
        bank = figures.get(figure, "wcb_bank")
        top = figures.get(figure, "wcb_top")
        if bank is None or top is None:
            problems.append(f"all: {figure} lacks a level")
            continue
        value = top + BANK_COPIES * bank
        if isinstance(value, float):
            value = round(value, 3)
        figures.add(figure, "all", value, unit, f"wcb_top + {BANK_COPIES} x wcb_bank")

    # Drops of the two levels add, whatever the copy
    for rail in SUPPLY_RAILS:
        for unit, suffix in (("mV", "mv"), ("%", "pct")):
            figure = f"ir_drop_{rail.lower()}_{suffix}"
            bank = figures.get(figure, "wcb_bank")
            top = figures.get(figure, "wcb_top")
            if bank is None or top is None:
                problems.append(f"all: {figure} lacks a level")
                continue
            figures.add(figure, "all", round(top + bank, 4), unit, "wcb_top + wcb_bank")


def write_figures(args):
    try:
        macros = read_lefs(args.lef)
    except Failure as error:
        say(f"FAIL {error}")
        return 1
    figures = Figures()
    problems = []
    for level in LEVELS:
        level_figures(args, level, macros, figures, problems)
    all_levels(figures, problems)
    say("reading the flat timing check")
    try:
        for run, values in flat_figures(args.build).items():
            for figure in FLAT_FIGURES:
                value, source = values[figure]
                mode, corner = run.split("_")
                figures.add(f"flat_{figure}_{mode}_{corner.upper()}", "all", value, "ps", source)
    except Failure as error:
        problems.append(str(error))
    if problems:
        for problem in problems:
            say(f"FAIL {problem}")
        say(f"FAIL {len(problems)} figures or files missing or unparsed, no figures written")
        return 1

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w", newline="", encoding="utf-8") as handle:
        handle.write(f"# release_figures.py on {os.path.abspath(args.build)}: {args.run}\n")
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(FIELDS)
        for figure, level, value, unit, source in figures.rows:
            text = str(value) if isinstance(value, int) else f"{value:.6g}" if abs(value) < 1e4 else f"{value:.1f}"
            writer.writerow((figure, level, text, unit, source))
    say(f"PASS {len(figures.rows)} figures of {args.build} in {args.out}")
    return 0


# Table of two releases
# ==============================================================================

def read_figures(path):
    """Rows of a figures file, and the run that its first line names."""
    try:
        with open(path, encoding="utf-8") as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    if not lines or not lines[0].startswith("# "):
        raise Failure(f"{path}: no first line naming the run")
    run = lines[0][2:].strip()
    reader = csv.reader(lines[1:])
    header = next(reader, None)
    if tuple(header or ()) != FIELDS:
        raise Failure(f"{path}: header is not {','.join(FIELDS)}")
    rows = {}
    order = []
    for index, row in enumerate(reader, 3):
        if len(row) != len(FIELDS):
            raise Failure(f"{path}:{index}: cannot parse '{','.join(row)}'")
        figure, level, value, unit, source = row
        try:
            parsed = number(value)
        except ValueError:
            raise Failure(f"{path}:{index}: value '{value}' is not a number")
        if (figure, level) in rows:
            raise Failure(f"{path}:{index}: {figure} of {level} given twice")
        rows[(figure, level)] = (parsed, value, unit, source)
        order.append((figure, level))
    return run, rows, order


def shown(value):
    if isinstance(value, int):
        return f"{value:,}"
    text = f"{value:,.6g}" if abs(value) < 1e5 else f"{value:,.0f}"
    return text


def change(before, after):
    delta = after - before
    if isinstance(before, int) and isinstance(after, int):
        text = f"{delta:+,}"
    else:
        text = f"{delta:+.4g}"
    if before:
        text += f" ({delta / abs(before) * 100:+.1f}%)"
    return text


def release_targets(before, after):
    """Verdict lines of the release targets on the later release's figures."""
    def value(rows, figure, level):
        if (figure, level) not in rows:
            raise Failure(f"no {figure} of {level} for the release targets")
        return rows[(figure, level)][0]

    lines = []
    holds = value(after, "hold_buffers_final", "all")
    lines.append((holds <= HOLD_BUFFERS_MAX,
                  f"hold buffers in the final layouts of every level, bank four times: {holds:,}, at most {HOLD_BUFFERS_MAX:,}"))
    cells = value(after, "placed_cells", "all")
    lines.append((cells <= PLACED_CELLS_MAX,
                  f"placed cells of every level, bank four times: {cells:,}, at most {PLACED_CELLS_MAX:,}"))
    for level in LEVELS:
        now = value(after, "power_mw", level)
        then = value(before, "power_mw", level)
        lines.append((now < then, f"{level} power on the workload: {now:.2f} mW, below {then:.2f} mW"))
    for level in LEVELS:
        setup = value(after, "setup_slack_ns", level)
        hold = value(after, "hold_slack_ns", level)
        lines.append((setup >= 0 and hold >= 0,
                      f"{level} setup and hold met: {setup * 1000:+.1f} ps and {hold * 1000:+.1f} ps"))
    worst = {}
    for check in ("setup", "hold"):
        worst[check] = min((value(after, f"flat_{check}_wns_{run.split('_')[0]}_{run.split('_')[1].upper()}", "all"), run)
                           for run in FLAT_RUNS)
    lines.append((worst["setup"][0] >= 0 and worst["hold"][0] >= 0,
                  f"flat setup and hold met in func and shift at SS and FF: worst {worst['setup'][0]:+.1f} ps "
                  f"({worst['setup'][1]}) and {worst['hold'][0]:+.1f} ps ({worst['hold'][1]})"))
    for rail in SUPPLY_RAILS:
        drops = [value(after, f"ir_drop_{rail.lower()}_pct", level) for level in LEVELS]
        total = value(after, f"ir_drop_{rail.lower()}_pct", "all")
        within = all(drop <= IR_DROP_SHARE_PCT[level] for drop, level in zip(drops, LEVELS)) and total <= IR_DROP_MAX_PCT
        lines.append((within, f"{rail} static drop: {drops[0]:.2f}% bank and {drops[1]:.2f}% top, at most "
                              f"{IR_DROP_SHARE_PCT['wcb_bank']}% and {IR_DROP_SHARE_PCT['wcb_top']}%, "
                              f"{total:.2f}% summed, at most {IR_DROP_MAX_PCT}%"))
    return lines


def write_table(args):
    try:
        before_run, before, before_order = read_figures(args.before)
        after_run, after, after_order = read_figures(args.after)
        missing = [key for key in before_order if key not in after] + [key for key in after_order if key not in before]
        if missing:
            for figure, level in missing:
                say(f"FAIL {figure} of {level} is in only one of {args.before} and {args.after}")
            raise Failure(f"{len(missing)} figure{'s' if len(missing) != 1 else ''} in only one release")
        targets = release_targets(before, after)
    except Failure as error:
        say(f"FAIL {error}")
        return 1

    lines = [f"{args.before_name}: {before_run}", "", f"{args.after_name}: {after_run}", "",
             ".. list-table::", "   :header-rows: 1", "",
             "   * - figure", "     - level", "     - unit", f"     - {args.before_name}", f"     - {args.after_name}",
             "     - change", "     - source"]
    for key in after_order:
        old, _, unit, old_source = before[key]
        new, _, _, new_source = after[key]
        source = new_source if old_source == new_source else f"{args.before_name} {old_source}, {args.after_name} {new_source}"
        lines += [f"   * - {key[0]}", f"     - {key[1]}", f"     - {unit}", f"     - {shown(old)}", f"     - {shown(new)}",
                  f"     - {change(old, new)}", f"     - ``{source}``"]
    lines += ["", "Release targets on the figures of " + args.after_name + ":", ""]
    for passed, text in targets:
        lines.append(f"* {'PASS' if passed else 'FAIL'} {text}")
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w", encoding="utf-8") as handle:
        handle.write("\n".join(lines) + "\n")
    for passed, text in targets:
        say(f"{'PASS' if passed else 'FAIL'} {text}")
    failed = sum(1 for passed, _ in targets if not passed)
    say(f"table of {len(after_order)} figures in {args.out}")
    if failed:
        say(f"FAIL {failed} of {len(targets)} release targets missed")
        return 1
    say(f"PASS {len(targets)} release targets met")
    return 0


def main():
    parser = argparse.ArgumentParser()
    modes = parser.add_subparsers(dest="mode", required=True)
    extract = modes.add_parser("figures", help="figures of one build folder as CSV")
    extract.add_argument("--build", required=True)
    extract.add_argument("--lef", nargs="+", required=True, help="kit, SRAM and partition LEFs")
    extract.add_argument("--run", required=True, help="run that made the build, for the file's first line")
    extract.add_argument("--out", required=True)
    table = modes.add_parser("table", help="reStructuredText table of two figure files")
    table.add_argument("--before", required=True)
    table.add_argument("--after", required=True)
    table.add_argument("--before-name", default="1.0")
    table.add_argument("--after-name", default="1.1")
    table.add_argument("--out", required=True)
    args = parser.parse_args()
    return write_figures(args) if args.mode == "figures" else write_table(args)


if __name__ == "__main__":
    sys.exit(main())
