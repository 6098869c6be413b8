#!/usr/bin/env python3
# Spare cell map of a routed level

import argparse
import math
import re
import sys
import tomllib

SPARE = re.compile(r"^spare_(\d+)_([a-z0-9]+)$")
SPARE_TIE = re.compile(r"^spare_tie_(\d+)$")
FUNCTION_CELLS = {
    "inv": "INVx1", "buf": "BUFx2", "nand2": "NAND2x1", "nor2": "NOR2x1", "and2": "AND2x2", "or2": "OR2x2",
    "aoi21": "AOI21x1", "oai21": "OAI21x1", "xor2": "XOR2x2", "ao22": "AO22x1", "flop": "SDFHx1",
}
FUNCTIONS = list(FUNCTION_CELLS)
LIBRARY = "_ASAP7_75t_L"
TIE_MASTER = "TIELOx1" + LIBRARY
NOT_LOGIC = ("FILLER", "DECAP", "TAPCELL", "TIEHI", "TIELO")
CLOCK_DRIVER = re.compile(r"^(BUF|INV|CKINV|HB|ICG)")
SUPPLY_USES = ("POWER", "GROUND")
SWAPPED_ORIENTS = ("W", "E", "FW", "FE")
CHECKS = ("names", "clusters", "composition", "distance", "tie nets", "tied inputs", "open outputs",
          "flop clocks", "flop list", "used list")
SHOWN_PER_CHECK = 20


class ParseError(Exception):
    pass


def say(message):
    print(f"check_spares: {message}", flush=True)


class Report:
    def __init__(self):
        self.faults = {name: [] for name in CHECKS}
        self.run = []

    def start(self, name):
        self.run.append(name)

    def fault(self, name, message):
        self.faults[name].append(message)

    def close(self, name, summary):
        faults = self.faults[name]
        for message in faults[:SHOWN_PER_CHECK]:
            say(f"FAIL {name}: {message}")
        if len(faults) > SHOWN_PER_CHECK:
            say(f"FAIL {name}: and {len(faults) - SHOWN_PER_CHECK} more")
        say(f"{'FAIL' if faults else 'PASS'} {name}: {summary}")

    def failed(self):
        return [name for name in self.run if self.faults[name]]


# Read the LEFs' cell classes, sizes and pins
def read_lefs(paths):
    masters = {}
    for path in paths:
        try:
            with open(path, encoding="utf-8", errors="replace") as handle:
                text = handle.read()
        except OSError as error:
            raise ParseError(f"cannot read LEF {path}: {error}") from error
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.S | re.M):
            name, body = match.group(1), match.group(2)
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
            kind = re.search(r"^\s*CLASS\s+([\w ]+?)\s*;", body, re.M)
            if not size or not kind:
                raise ParseError(f"{path}: macro {name} has no SIZE or CLASS")
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\b", body, re.S | re.M):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                use = re.search(r"USE\s+(\w+)", pin.group(2))
                pins[pin.group(1)] = {
                    "direction": direction.group(1) if direction else None,
                    "use": use.group(1) if use else "SIGNAL",
                }
            masters[name] = {
                "width": float(size.group(1)),
                "height": float(size.group(2)),
                "class": " ".join(kind.group(1).split()),
                "pins": pins,
            }
    return masters


def section(text, name, path):
    match = re.search(rf"^{name}\s+(\d+)\s*;(.*?)^END\s+{name}\b", text, re.S | re.M)
    if not match:
        raise ParseError(f"{path}: no {name} section")
    statements = [statement.split() for statement in match.group(2).split(";")]
    statements = [tokens for tokens in statements if tokens]
    if len(statements) != int(match.group(1)):
        raise ParseError(f"{path}: {name} declares {match.group(1)} entries and holds {len(statements)}")
    for tokens in statements:
        if tokens[0] != "-" or len(tokens) < 2:
            raise ParseError(f"{path}: unparsed {name} entry: {' '.join(tokens[:8])}")
    return statements


def read_def(path):
    try:
        with open(path, encoding="utf-8", errors="replace") as handle:
            text = handle.read()
    except OSError as error:
        raise ParseError(f"cannot read DEF {path}: {error}") from error
    text = re.sub(r"^\s*#.*$", "", text, flags=re.M)
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise ParseError(f"{path}: no UNITS line")
    scale = float(units.group(1))

    # Components and their places
    components = {}
    for tokens in section(text, "COMPONENTS", path):
        if len(tokens) < 3:
            raise ParseError(f"{path}: unparsed component: {' '.join(tokens)}")
        name, master = tokens[1], tokens[2]
        place = None
        for index, token in enumerate(tokens):
            if token in ("PLACED", "FIXED", "COVER"):
                if tokens[index + 1] != "(" or tokens[index + 4] != ")":
                    raise ParseError(f"{path}: unparsed place of {name}")
                place = (int(tokens[index + 2]) / scale, int(tokens[index + 3]) / scale, tokens[index + 5])
        components[name] = {"master": master, "place": place}

    # Block pins and their directions
    pins = {}
    for tokens in section(text, "PINS", path):
        direction = tokens[tokens.index("DIRECTION") + 1] if "DIRECTION" in tokens else None
        pins[tokens[1]] = direction

    # Nets: their pins and use
    nets = {}
    for tokens in section(text, "NETS", path):
        name = tokens[1]
        terms = []
        index = 2
        while index < len(tokens) and tokens[index] == "(":
            close = tokens.index(")", index)
            inner = tokens[index + 1:close]
            if len(inner) not in (2, 4) or (len(inner) == 4 and inner[2:] != ["+", "SYNTHESIZED"]):
                raise ParseError(f"{path}: unparsed pin of net {name}: {' '.join(inner)}")
            terms.append((inner[0], inner[1]))
            index = close + 1
        if index < len(tokens) and tokens[index] != "+":
            raise ParseError(f"{path}: unparsed net {name} at '{tokens[index]}'")
        use = "SIGNAL"
        for position in range(index, len(tokens) - 2):
            if tokens[position] == "+" and tokens[position + 1] == "USE":
                use = tokens[position + 2]
                break
        nets[name] = {"terms": terms, "use": use}
    return {"components": components, "pins": pins, "nets": nets}


def read_spec(path):
    try:
        with open(path, "rb") as handle:
            spec = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise ParseError(f"cannot read spec {path}: {error}") from error
    unknown = set(spec) - {"clusters", "kinds"}
    if unknown:
        raise ParseError(f"{path}: unknown keys {sorted(unknown)}")
    count = spec.get("clusters")
    kinds = spec.get("kinds")
    if not isinstance(count, int) or count < 1 or not isinstance(kinds, dict) or not kinds:
        raise ParseError(f"{path}: needs a cluster count and at least one kind under [kinds]")

    # Give each cluster its kind, the kind without a list taking the rest
    expected = {}
    rest = []
    for kind, table in kinds.items():
        if not isinstance(table, dict) or set(table) - {"functions", "clusters"}:
            raise ParseError(f"{path}: kind {kind} must hold functions and may hold clusters")
        functions = table.get("functions")
        if not isinstance(functions, list) or not functions or len(set(functions)) != len(functions):
            raise ParseError(f"{path}: kind {kind} needs a list of distinct functions")
        unknown = [function for function in functions if function not in FUNCTION_CELLS]
        if unknown:
            raise ParseError(f"{path}: kind {kind} names unknown functions {unknown}")
        if "clusters" not in table:
            rest.append(kind)
            continue
        indices = table["clusters"]
        if not isinstance(indices, list) or not all(isinstance(index, int) for index in indices):
            raise ParseError(f"{path}: clusters of kind {kind} must be a list of cluster numbers")
        for index in indices:
            if not 0 <= index < count or index in expected:
                raise ParseError(f"{path}: cluster {index} of kind {kind} is out of range or given twice")
            expected[index] = (kind, set(functions))
    if len(rest) > 1:
        raise ParseError(f"{path}: only one kind may leave out its clusters, not {rest}")
    for index in range(count):
        if index not in expected:
            if not rest:
                raise ParseError(f"{path}: cluster {index} has no kind")
            expected[index] = (rest[0], set(kinds[rest[0]]["functions"]))
    return count, expected


def read_names(path):
    try:
        with open(path, encoding="utf-8") as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise ParseError(f"cannot read {path}: {error}") from error
    names = []
    for number, line in enumerate(lines, start=1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        if len(text.split()) != 1:
            raise ParseError(f"{path} line {number}: '{text}' is not one instance name")
        names.append(text)
    if len(set(names)) != len(names):
        raise ParseError(f"{path} names an instance twice")
    return set(names)


def centre(component, master):
    x, y, orient = component["place"]
    width, height = master["width"], master["height"]
    if orient in SWAPPED_ORIENTS:
        width, height = height, width
    return x + width / 2, y + height / 2


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def signal_pins(master, direction):
    return [pin for pin, data in master["pins"].items()
            if data["direction"] == direction and data["use"] not in SUPPLY_USES]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the level")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell, macro and partition LEFs")
    parser.add_argument("--spec", required=True, help="expected clusters and their functions (TOML)")
    parser.add_argument("--spare-flops", required=True, help="spare flops of the level, one instance name a line")
    parser.add_argument("--used", help="spares that a metal ECO connected, one instance name a line")
    parser.add_argument("--max-distance-um", type=float, required=True,
                        help="bound on the distance from a logic cell to the nearest cluster's centroid")
    args = parser.parse_args()

    # Read the inputs
    try:
        masters = read_lefs(args.lef)
        say(f"read {len(masters)} LEF macros")
        count, expected = read_spec(args.spec)
        say(f"expecting {count} clusters from {args.spec}")
        flop_list = read_names(args.spare_flops)
        used = read_names(args.used) if args.used else set()
        design = read_def(args.def_file)
    except ParseError as error:
        say(f"FAIL {error}")
        return 1
    components, nets = design["components"], design["nets"]
    say(f"read {len(components)} components and {len(nets)} nets from {args.def_file}")
    unknown = sorted({component["master"] for component in components.values()} - set(masters))
    if unknown:
        say(f"FAIL masters in no LEF given: {' '.join(unknown[:10])}")
        return 1

    connections = {}
    for net_name, net in nets.items():
        for instance, pin in net["terms"]:
            if instance != "PIN":
                connections.setdefault(instance, {})[pin] = net_name

    def drivers(net_name):
        found = []
        for instance, pin in nets[net_name]["terms"]:
            if instance == "PIN":
                if design["pins"].get(pin) == "INPUT":
                    found.append((instance, pin))
            elif instance in components:
                direction = masters[components[instance]["master"]]["pins"].get(pin, {}).get("direction")
                if direction in ("OUTPUT", "INOUT"):
                    found.append((instance, pin))
        return found

    def others(net_name, instance, pin):
        return [term for term in nets[net_name]["terms"] if term != (instance, pin)] if net_name else []

    report = Report()

    # Sort the spares and ties into clusters by name
    report.start("names")
    clusters = {}
    spares = {}
    for name, component in components.items():
        if not name.startswith("spare_"):
            continue
        tie = SPARE_TIE.match(name)
        spare = SPARE.match(name)
        if tie:
            index, function, wanted = int(tie.group(1)), "tie", TIE_MASTER
        elif spare and spare.group(2) in FUNCTION_CELLS:
            index, function = int(spare.group(1)), spare.group(2)
            wanted = FUNCTION_CELLS[function] + LIBRARY
        else:
            report.fault("names", f"{name} ({component['master']}) follows no spare or tie name")
            continue
        if component["master"] != wanted:
            report.fault("names", f"{name} is a {component['master']}, not a {wanted}")
        if component["place"] is None:
            report.fault("names", f"{name} is not placed")
            continue
        clusters.setdefault(index, {})[function] = name
        spares[name] = (index, function)
    report.close("names", f"{len(spares)} spare and tie cells in {len(clusters)} clusters")

    report.start("clusters")
    if sorted(clusters) != list(range(count)):
        missing = sorted(set(range(count)) - set(clusters))
        extra = sorted(set(clusters) - set(range(count)))
        report.fault("clusters", f"{len(clusters)} clusters found, {count} expected"
                     + (f"; missing {missing}" if missing else "") + (f"; unexpected {extra}" if extra else ""))
    for index, members in sorted(clusters.items()):
        if "tie" not in members:
            report.fault("clusters", f"cluster {index} has no tie cell spare_tie_{index}")
    report.close("clusters", f"{len(clusters)} clusters, {count} expected")

    # Count by function against the cluster's kind
    report.start("composition")
    for index, members in sorted(clusters.items()):
        if index not in expected:
            continue
        kind, functions = expected[index]
        found = set(members) - {"tie"}
        for function in sorted(functions - found, key=FUNCTIONS.index):
            report.fault("composition", f"cluster {index} ({kind}) lacks {function}")
        for function in sorted(found - functions, key=FUNCTIONS.index):
            report.fault("composition", f"cluster {index} ({kind}) holds {function}, which its kind has not")
    report.close("composition", f"{sum(len(members) for members in clusters.values())} cells against "
                 f"{sum(len(functions) + 1 for _, functions in expected.values())} expected")

    # Centroids and the farthest logic cell from any of them
    report.start("distance")
    centroids = {}
    for index, members in sorted(clusters.items()):
        points = [centre(components[name], masters[components[name]["master"]]) for name in members.values()]
        centroids[index] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
    logic = 0
    farthest = {index: (0.0, None) for index in centroids}
    served = {index: 0 for index in centroids}
    worst = (0.0, None, None)
    beyond = 0
    for name, component in components.items():
        master = masters[component["master"]]
        if (master["class"] != "CORE" or component["master"].startswith(NOT_LOGIC) or name.startswith("spare_")
                or component["place"] is None):
            continue
        logic += 1
        if not centroids:
            continue
        x, y = centre(component, master)
        distance, index = min((math.hypot(x - cx, y - cy), index) for index, (cx, cy) in centroids.items())
        served[index] += 1
        if distance > farthest[index][0]:
            farthest[index] = (distance, name)
        if distance > worst[0]:
            worst = (distance, name, index)
        if distance > args.max_distance_um:
            beyond += 1
    if not centroids:
        report.fault("distance", "no cluster to measure from")
    elif logic == 0:
        report.fault("distance", "no placed logic cell")
    elif beyond:
        report.fault("distance", f"{beyond} of {logic} logic cells lie over {args.max_distance_um:g} um from every "
                     f"cluster, the farthest {worst[1]} at {worst[0]:.2f} um from cluster {worst[2]}")

    # Print the map
    columns = FUNCTIONS + ["tie"]
    say("cluster kind  centroid_x centroid_y " + " ".join(f"{column:>5}" for column in columns)
        + "  nearest farthest_um")
    for index, members in sorted(clusters.items()):
        kind = expected.get(index, ("-",))[0]
        cx, cy = centroids[index]
        counts = " ".join(f"{1 if column in members else 0:>5}" for column in columns)
        say(f"{index:>7} {kind:<5} {cx:>10.2f} {cy:>10.2f} {counts}  {served[index]:>7} {farthest[index][0]:>11.2f}")
    if worst[1]:
        say(f"largest distance: {worst[1]} is {worst[0]:.2f} um from the centroid of cluster {worst[2]}")
    if centroids:
        report.close("distance", f"{logic} logic cells, the farthest {worst[0]:.2f} um from its nearest cluster "
                     f"(bound {args.max_distance_um:g} um)")
    else:
        report.close("distance", f"{logic} logic cells and no cluster")

    # Tell used spares from tied and open ones
    unknown_used = sorted(used - set(spares))
    live = {}
    for name, (index, function) in spares.items():
        if function == "tie":
            continue
        master = masters[components[name]["master"]]
        pins = connections.get(name, {})
        own_tie = f"spare_tie_{index}_net"
        reasons = []
        for pin in signal_pins(master, "INPUT"):
            if function == "flop" and master["pins"][pin]["use"] == "CLOCK":
                continue
            net = pins.get(pin)
            if net != own_tie:
                reasons.append(("tied inputs", f"{name}.{pin} is on {net or 'no net'}, not {own_tie}"))
        for pin in signal_pins(master, "OUTPUT"):
            loads = others(pins.get(pin), name, pin)
            if loads:
                shown = ", ".join(f"{instance}.{term}" for instance, term in loads[:3])
                more = f" and {len(loads) - 3} more" if len(loads) > 3 else ""
                reasons.append(("open outputs", f"{name}.{pin} drives {pins[pin]} to {shown}{more}"))
        if reasons:
            live[name] = reasons

    # Tie nets reach only their own cluster's spares, unless the tie is listed as used
    report.start("tie nets")
    for index, members in sorted(clusters.items()):
        tie = members.get("tie")
        if tie is None:
            continue
        net = f"spare_tie_{index}_net"
        if connections.get(tie, {}).get("L") != net:
            report.fault("tie nets", f"{tie}.L is on {connections.get(tie, {}).get('L') or 'no net'}, not {net}")
            continue
        net_drivers = drivers(net)
        if net_drivers != [(tie, "L")]:
            report.fault("tie nets", f"{net} has the drivers {net_drivers}")
        outside = []
        for instance, pin in others(net, tie, "L"):
            if spares.get(instance, (None,))[0] != index:
                outside.append(f"{instance}.{pin}")
        if outside and tie not in used:
            report.fault("tie nets", f"{net} reaches {len(outside)} pins beyond its own cluster "
                         f"({', '.join(outside[:3])}), and {tie} is not listed as used")
        if not outside and tie in used:
            report.fault("used list", f"{tie} is listed as used, and its net reaches only its own cluster's spares")
    report.close("tie nets", f"{sum(1 for members in clusters.values() if 'tie' in members)} tie cells")

    # Tied inputs and open outputs of every spare that is not listed as used
    report.start("tied inputs")
    report.start("open outputs")
    for name in sorted(live, key=natural):
        if name in used:
            continue
        for check, message in live[name]:
            report.fault(check, message + (f", and it is not in {args.used}" if args.used else ""))
    unused = [name for name, (_, function) in spares.items() if function != "tie" and name not in live]
    report.close("tied inputs", f"{len(unused)} spares tied to their own cluster's tie net")
    report.close("open outputs", f"{len(unused)} spares with open outputs")

    # Clock pins of the spare flops
    report.start("flop clocks")
    layout_flops = sorted((name for name, (_, function) in spares.items() if function == "flop"), key=natural)
    for name in layout_flops:
        master = masters[components[name]["master"]]
        clocks = [pin for pin in signal_pins(master, "INPUT") if master["pins"][pin]["use"] == "CLOCK"]
        if len(clocks) != 1:
            report.fault("flop clocks", f"{name} has clock pins {clocks} in its LEF")
            continue
        net = connections.get(name, {}).get(clocks[0])
        if net is None:
            report.fault("flop clocks", f"{name}.{clocks[0]} is on no net")
            continue
        net_drivers = drivers(net)
        if len(net_drivers) != 1:
            report.fault("flop clocks", f"{name}.{clocks[0]} is on {net}, which has {len(net_drivers)} drivers")
            continue
        instance, pin = net_drivers[0]
        driver_master = "" if instance == "PIN" else components[instance]["master"]
        if SPARE_TIE.match(instance) or driver_master.startswith(("TIEHI", "TIELO")) or re.match(r"^spare_tie_\d+_net$", net):
            report.fault("flop clocks", f"{name}.{clocks[0]} is on the tie net {net}")
        elif instance in spares:
            report.fault("flop clocks", f"{name}.{clocks[0]} is driven by the spare {instance}")
        elif not (instance == "PIN" or nets[net]["use"] == "CLOCK" or CLOCK_DRIVER.match(driver_master)):
            report.fault("flop clocks", f"{name}.{clocks[0]} is on {net}, driven by {instance} ({driver_master}), "
                         "which is no clock net")
    report.close("flop clocks", f"{len(layout_flops)} spare flops on driven clock nets")

    # Spare flops against the written list
    report.start("flop list")
    for name in sorted(set(layout_flops) - flop_list, key=natural):
        report.fault("flop list", f"{name} is in the layout and not in {args.spare_flops}")
    for name in sorted(flop_list - set(layout_flops), key=natural):
        report.fault("flop list", f"{name} is in {args.spare_flops} and not in the layout")
    report.close("flop list", f"{len(layout_flops)} spare flops in the layout, {len(flop_list)} in {args.spare_flops}")

    # Used spares: listed, and connected into logic
    if args.used:
        report.start("used list")
        for name in unknown_used:
            report.fault("used list", f"{name} is listed as used and is no spare or tie cell of the layout")
        for name in sorted(used, key=natural):
            if name not in spares or spares[name][1] == "tie":
                continue
            if name not in live:
                report.fault("used list", f"{name} is listed as used and is still tied and open")
                continue
            master = masters[components[name]["master"]]
            pins = connections.get(name, {})
            outputs = signal_pins(master, "OUTPUT")
            if not any(others(pins.get(pin), name, pin) for pin in outputs):
                report.fault("used list", f"{name} is listed as used and drives nothing")
            for pin in signal_pins(master, "INPUT"):
                net = pins.get(pin)
                if net is None or not drivers(net):
                    report.fault("used list", f"{name}.{pin} of a used spare is on {net or 'no net'}, which nothing drives")
        report.close("used list", f"{len(used)} spares listed as used in {args.used}")

    failed = report.failed()
    spare_count = sum(1 for _, function in spares.values() if function != "tie")
    if failed:
        say(f"FAIL {len(failed)} of {len(report.run)} checks: {', '.join(failed)}")
        return 1
    say(f"PASS {len(report.run)} checks: {len(clusters)} clusters, {spare_count} spares, "
        f"{len(used)} used, every logic cell within {worst[0]:.2f} um of a cluster")
    return 0


if __name__ == "__main__":
    sys.exit(main())
