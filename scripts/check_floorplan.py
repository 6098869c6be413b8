#!/usr/bin/env python3
# Floorplan and scan check of a placed partition

import argparse
import math
import re
import sys

SUPPLY_USES = ("POWER", "GROUND")
ORIENT_NAMES = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, passed, message):
        print(f"check_floorplan: {'PASS' if passed else 'FAIL'} {message}")
        if not passed:
            self.failures += 1


def read_settings(path):
    settings = {}
    with open(path, encoding="utf-8") as handle:
        for line in handle:
            match = re.match(r"\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_limits_top_layer(path):
    with open(path, encoding="utf-8") as handle:
        text = handle.read()
    match = re.search(r"^\s*top_layer\s*=\s*\"(\w+)\"", text, re.M)
    return match.group(1) if match else None


def read_lefs(paths):
    masters = {}
    for path in paths:
        with open(path, encoding="utf-8", errors="replace") as handle:
            text = handle.read()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.S | re.M):
            name, body = match.group(1), match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+(\w+)", body)
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\b", body, re.S | re.M):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                use = re.search(r"USE\s+(\w+)", pin.group(2))
                xs = [float(value) for rect in re.findall(r"RECT\s+([\d.\s-]+);", pin.group(2))
                      for value in rect.split()[0::2]]
                pins[pin.group(1)] = {
                    "direction": direction.group(1) if direction else "INPUT",
                    "use": use.group(1) if use else "SIGNAL",
                    "xs": xs,
                }
            masters[name] = {
                "width": float(size.group(1)) if size else 0.0,
                "height": float(size.group(2)) if size else 0.0,
                "class": kind.group(1) if kind else "",
                "pins": pins,
            }
    return masters


def section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.S | re.M)
    return match.group(1) if match else None


def read_def(path):
    with open(path, encoding="utf-8", errors="replace") as handle:
        text = handle.read()
    design = {}
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    components = section(text, "COMPONENTS")
    pins = section(text, "PINS")
    nets = section(text, "NETS")
    if not (units and die and components is not None and pins is not None and nets is not None):
        return None
    scale = float(units.group(1))
    design["die"] = [int(value) / scale for value in die.groups()]

    design["rows"] = []
    for row in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\w+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        x, y, count, _, step, _ = (int(value) for value in row.groups())
        design["rows"].append((x / scale, y / scale, (x + count * step) / scale))

    design["components"] = {}
    for item in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", components, re.S | re.M):
        name, master, rest = item.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", rest)
        design["components"][name] = {
            "master": master,
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
            "orient": place.group(4) if place else None,
        }

    design["pins"] = {}
    for item in re.finditer(r"^\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*?);\s*$", pins, re.S | re.M):
        name, net, rest = item.groups()
        use = re.search(r"\+\s+USE\s+(\w+)", rest)
        layer = re.search(r"\+\s+LAYER\s+(\w+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
        design["pins"][name] = {
            "net": net,
            "use": use.group(1) if use else "SIGNAL",
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
        }

    design["nets"] = {}
    for item in re.finditer(r"^\s*-\s+(\S+)(.*?);\s*$", nets, re.S | re.M):
        name, rest = item.groups()
        terms = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", rest.split("+")[0])
        layers = set(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", rest))
        design["nets"][name] = {"terms": terms, "layers": layers}

    design["blockages"] = []
    blockages = section(text, "BLOCKAGES") or ""
    for item in re.finditer(r"-\s+PLACEMENT\s+(\+\s+SOFT\s+)?.*?RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", blockages):
        soft = bool(item.group(1))
        box = [int(value) / scale for value in item.groups()[1:]]
        design["blockages"].append((soft, box))
    return design


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def check_core(report, design, masters, settings, floorplan):
    rows = design["rows"]
    report.check(bool(rows), f"{len(rows)} rows")
    if not rows:
        return None
    core = [min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows),
            max(r[1] for r in rows) + 0.27]
    width, height = core[2] - core[0], core[3] - core[1]
    aspect_target = float(settings.get("CORE_ASPECT_TARGET", "1.6"))
    aspect = width / height
    report.check(abs(aspect - aspect_target) <= 0.05 and width > height,
                 f"landscape core {width:.2f} x {height:.2f} um, aspect {aspect:.3f} (target {aspect_target})")

    if floorplan is not None:
        cells = 0.0
        macros = 0.0
        for component in floorplan["components"].values():
            master = masters.get(component["master"])
            if master is None:
                report.check(False, f"no LEF view of {component['master']}")
                return core
            area = master["width"] * master["height"]
            if master["class"].startswith("BLOCK"):
                macros += area
            elif not component["master"].startswith("TAPCELL"):
                cells += area
        utilization = (cells + macros) / (width * height)
        target = float(settings.get("CORE_UTIL_TARGET", "0.56"))
        report.check(abs(utilization - target) <= 0.01,
                     f"starting utilization {100 * utilization:.1f}% (cells {cells:.0f} um2, macros {macros:.0f} um2, target {100 * target:.0f}%)")
    return core


def check_macros(report, design, masters, settings, core):
    macros = []
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master and master["class"].startswith("BLOCK"):
            macros.append((name, component, master))
    report.check(len(macros) == 5, f"{len(macros)} macros, the bank has 5")
    if not macros or core is None:
        return []
    macros.sort(key=lambda item: item[1]["x"])

    # One row flush with the far long edge
    boxes = []
    for name, component, master in macros:
        report.check(component["status"] in ("FIXED", "COVER"), f"macro {name} is {component['status']}")
        box = [component["x"], component["y"], component["x"] + master["width"], component["y"] + master["height"]]
        boxes.append(box)
        report.check(core[3] - box[3] < 0.27 and box[3] <= core[3] + 1e-6,
                     f"macro {name} top at {box[3]:.3f} um, flush with the core top {core[3]:.3f} um")
        report.check(abs(box[1] - boxes[0][1]) < 1e-6, f"macro {name} in the row at y {box[1]:.3f} um")

    # Pins face in pairs into shared channels
    faces = []
    for (name, component, master), box in zip(macros, boxes):
        orient = ORIENT_NAMES.get(component["orient"], component["orient"])
        report.check(orient in ("R0", "MY"), f"macro {name} is {orient}")
        xs = [x for pin in master["pins"].values() if pin["use"] not in SUPPLY_USES for x in pin["xs"]]
        left_pins = max(xs) < master["width"] / 2 if xs else True
        faces.append("left" if left_pins == (orient == "R0") else "right")
    channels = 0
    open_faces = 0
    for index in range(len(macros)):
        if faces[index] == "left" and (index == 0 or faces[index - 1] != "right"):
            open_faces += 1
        if faces[index] == "right" and (index == len(macros) - 1 or faces[index + 1] != "left"):
            open_faces += 1
        if index + 1 < len(macros):
            gap = boxes[index + 1][0] - boxes[index][2]
            if faces[index] == "right" and faces[index + 1] == "left":
                channels += 1
                channel = float(settings.get("MACRO_CHANNEL_UM", "6"))
                report.check(abs(gap - channel) < 0.06, f"pin channel {index}-{index + 1} is {gap:.3f} um wide")
                mouth = [boxes[index][2], boxes[index][1] - 3.0, boxes[index + 1][0], boxes[index][1]]
                soft = any(kind and overlap(box, mouth) for kind, box in design["blockages"])
                report.check(soft, f"soft blockage at the mouth of channel {index}-{index + 1}")
            elif faces[index] == "left" and faces[index + 1] == "right":
                report.check(gap < 2.2, f"macros {index} and {index + 1} stand back to back {gap:.3f} um apart")
            else:
                report.check(False, f"macros {index} and {index + 1} face one way, {gap:.3f} um apart")
    report.check(channels == 2 and open_faces == 1,
                 f"pins face in pairs: {channels} shared channels, {open_faces} pin edge facing the open core")

    # No row under a macro or inside its halo, so the channels hold no cells
    halo_x = float(settings.get("MACRO_ROWS_HALO_X", "0"))
    halo_y = float(settings.get("MACRO_ROWS_HALO_Y", "0"))
    rows_inside = 0
    for box in boxes:
        keepout = [box[0] - halo_x + 0.01, box[1] - halo_y + 0.01, box[2] + halo_x - 0.01, box[3]]
        rows_inside += sum(1 for row in design["rows"] if overlap([row[0], row[1], row[2], row[1] + 0.27], keepout))
    report.check(rows_inside == 0, f"{rows_inside} rows inside the macro halos of {halo_x} x {halo_y} um")
    short_rows = sum(1 for row in design["rows"] if row[2] - row[0] < 14.0)
    report.check(short_rows == 0, f"{short_rows} rows under 14 um, which would get no tap")
    return boxes


def check_cells_clear(report, design, masters, boxes, settings):
    halo_x = float(settings.get("MACRO_ROWS_HALO_X", "0"))
    inside = []
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if not master or master["class"].startswith("BLOCK") or component["x"] is None:
            continue
        centre = (component["x"] + master["width"] / 2, component["y"] + master["height"] / 2)
        for box in boxes:
            if box[0] - halo_x < centre[0] < box[2] + halo_x and box[1] < centre[1] < box[3]:
                inside.append(name)
    report.check(not inside, f"{len(inside)} cells inside a macro or its channel" + (f", such as {inside[0]}" if inside else ""))


def check_tag_array(report, design, masters, boxes, settings):
    prefix = settings.get("TAG_ARRAY_PREFIX")
    if not prefix or not boxes:
        report.check(False, "no tag array prefix or no macro row to judge the tag array by")
        return
    ys = sorted(component["y"] for name, component in design["components"].items()
                if name.replace("\\", "").startswith(prefix + ".") and component["y"] is not None)
    if not ys:
        report.check(False, f"no placed cell of {prefix}")
        return
    low, middle, high = ys[len(ys) // 10], ys[len(ys) // 2], ys[9 * len(ys) // 10]
    bottom = min(box[1] for box in boxes)
    report.check(high < bottom and low > design["die"][1] + 2.0,
                 f"tag array ({len(ys)} cells of {prefix}) between the port band and the macros: "
                 f"y {low:.1f} to {high:.1f} um, median {middle:.1f}, macros from {bottom:.1f} um")


def check_pins(report, design, settings):
    die = design["die"]
    middle = (die[0] + die[2]) / 2
    layers = set(settings.get("IO_PLACER_V", "M5 M3").split())
    signal = {name: pin for name, pin in design["pins"].items() if pin["use"] not in SUPPLY_USES}
    supply = {name: pin for name, pin in design["pins"].items() if pin["use"] in SUPPLY_USES}
    off_edge = [name for name, pin in signal.items() if pin["y"] is None or pin["y"] - die[1] > 0.2]
    report.check(not off_edge, f"{len(signal) - len(off_edge)} of {len(signal)} ports on the bottom edge" +
                 (f", {off_edge[0]} is not" if off_edge else ""))
    wrong_layer = [name for name, pin in signal.items() if pin["layer"] not in layers]
    report.check(not wrong_layer, f"ports on {' and '.join(sorted(layers))}" + (f", {wrong_layer[0]} is not" if wrong_layer else ""))
    store = [name for name in signal if name.startswith(("st_", "snp_"))]
    drain = [name for name in signal if name.startswith(("dr_", "comp_"))]
    store_out = [name for name in store if signal[name]["x"] is None or signal[name]["x"] <= middle]
    drain_out = [name for name in drain if signal[name]["x"] is None or signal[name]["x"] >= middle]
    report.check(store and not store_out, f"{len(store)} store and snoop ports on the half nearer the spine's centre" +
                 (f", {store_out[0]} is not" if store_out else ""))
    report.check(drain and not drain_out, f"{len(drain)} drain ports on the half nearer the die's side edge" +
                 (f", {drain_out[0]} is not" if drain_out else ""))
    clock = signal.get("clk_core")
    report.check(clock is not None and clock["x"] is not None and abs(clock["x"] - middle) < 1.0,
                 "clock port at the middle of the port edge")
    supply_layers = {pin["layer"] for pin in supply.values()}
    report.check(supply and supply_layers == {"M6"}, f"supply pins on {', '.join(sorted(filter(None, supply_layers)))}")


def check_layers(report, design, settings, limits_top):
    report.check(settings.get("MIN_ROUTING_LAYER") == "M2" and settings.get("MAX_ROUTING_LAYER") == "M6",
                 f"routing layers {settings.get('MIN_ROUTING_LAYER')} to {settings.get('MAX_ROUTING_LAYER')}")
    report.check(limits_top == settings.get("MAX_ROUTING_LAYER"),
                 f"top routing layer {settings.get('MAX_ROUTING_LAYER')} equals the limits' {limits_top}")
    allowed = {f"M{index}" for index in range(1, 7)}
    high = sorted({layer for net in design["nets"].values() for layer in net["layers"]} - allowed)
    report.check(not high, "no signal wire above M6" + (f", found on {', '.join(high)}" if high else ""))


def check_chains(report, design, masters, settings, excluded):
    components = design["components"]

    def is_scan(name):
        return re.match(r"SDF[HL]x\d+_", components[name]["master"]) is not None

    def is_flop(name):
        master = components[name]["master"]
        return re.match(r"(DFF|SDF)", master) is not None

    def is_synchronizer(name):
        plain = name.replace("\\", "")
        return any(plain.startswith(prefix + ".") or plain.startswith(prefix + "/") for prefix in excluded)

    flops = [name for name in components if is_flop(name)]
    scan = {name for name in flops if is_scan(name)}
    plain = [name for name in flops if name not in scan and not is_synchronizer(name)]
    report.check(not plain, f"{len(scan)} scan flops, {len(plain)} other flops off the synchronizers" +
                 (f", such as {plain[0]}" if plain else ""))

    # Index the nets by the pins on them
    net_of = {}
    loads = {}
    for net_name, net in design["nets"].items():
        for owner, pin in net["terms"]:
            net_of[(owner, pin)] = net_name
            loads.setdefault(net_name, []).append((owner, pin))

    def single_path_cell(owner):
        master = masters.get(components[owner]["master"]) if owner in components else None
        if not master:
            return None
        inputs = [pin for pin, data in master["pins"].items() if data["direction"] == "INPUT" and data["use"] not in SUPPLY_USES]
        outputs = [pin for pin, data in master["pins"].items() if data["direction"] == "OUTPUT"]
        return (inputs[0], outputs[0]) if len(inputs) == 1 and len(outputs) == 1 else None

    def next_stops(net_name, seen):
        stops = []
        for owner, pin in loads.get(net_name, []):
            if owner == "PIN":
                stops.append(("PIN", pin))
            elif owner in scan and pin == "SI":
                stops.append(("FLOP", owner))
            elif owner not in scan:
                path = single_path_cell(owner)
                if path and pin == path[0] and owner not in seen:
                    seen.add(owner)
                    onward = net_of.get((owner, path[1]))
                    if onward:
                        stops.extend(next_stops(onward, seen))
        return stops

    chain_count = int(settings.get("SCAN_CHAINS", "4"))
    on_chain = {}
    lengths = []
    for index in range(chain_count):
        start = design["pins"].get(f"scan_in[{index}]")
        if start is None:
            report.check(False, f"no port scan_in[{index}]")
            continue
        stops = [stop for stop in next_stops(start["net"], set()) if stop[0] == "FLOP"]
        chain = []
        ending = None
        while len(stops) == 1 and stops[0][0] == "FLOP":
            flop = stops[0][1]
            if flop in on_chain:
                break
            on_chain[flop] = index
            chain.append(flop)
            out_net = net_of.get((flop, "QN"))
            stops = next_stops(out_net, set()) if out_net else []
            ports = [stop for stop in stops if stop[0] == "PIN" and stop[1].startswith("scan_out")]
            scan_stops = [stop for stop in stops if stop[0] == "FLOP"]
            if ports:
                ending = ports[0][1]
                break
            stops = scan_stops
        report.check(ending == f"scan_out[{index}]" and chain,
                     f"chain {index}: scan_in[{index}] through {len(chain)} flops to {ending}")
        if chain:
            report.check(not is_synchronizer(chain[-1]), f"chain {index} ends on {chain[-1]}, no synchronizer stage")
        lengths.append(len(chain))
    missing = [name for name in scan if name not in on_chain]
    report.check(not missing, f"{len(scan) - len(missing)} of {len(scan)} scan flops on a chain" +
                 (f", {missing[0]} is not" if missing else ""))
    if lengths and min(lengths) > 0:
        report.check(max(lengths) - min(lengths) <= max(1, max(lengths) // 100),
                     f"chain lengths {min(lengths)} to {max(lengths)}")
    enable = design["pins"].get("scan_en")
    enable_loads = set()
    if enable:
        pending = [enable["net"]]
        seen = set()
        while pending:
            net_name = pending.pop()
            for owner, pin in loads.get(net_name, []):
                if owner in scan and pin == "SE":
                    enable_loads.add(owner)
                elif owner != "PIN" and owner not in seen:
                    path = single_path_cell(owner)
                    if path and pin == path[0]:
                        seen.add(owner)
                        onward = net_of.get((owner, path[1]))
                        if onward:
                            pending.append(onward)
    report.check(len(enable_loads) == len(scan), f"scan_en reaches {len(enable_loads)} of {len(scan)} scan enables")


def main():
    parser = argparse.ArgumentParser(description="Hold a placed partition to its floorplan and scan targets")
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--floorplan-def", help="DEF of the floorplan, for the starting utilization")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--config", required=True, help="the flow's settings")
    parser.add_argument("--limits", required=True, help="the sign-off limits, for the top routing layer")
    parser.add_argument("--scan-exclude", help="instances kept off the chains")
    parser.add_argument("--legal", action="store_true", help="the placement is legal, so cells are judged too")
    args = parser.parse_args()

    report = Report()
    print(f"check_floorplan: reading {args.def_file}")
    settings = read_settings(args.config)
    masters = read_lefs(args.lef)
    design = read_def(args.def_file)
    if design is None:
        print(f"check_floorplan: FAIL {args.def_file} lacks a section, the design can't be judged")
        return 1
    floorplan = None
    if args.floorplan_def:
        floorplan = read_def(args.floorplan_def)
        if floorplan is None:
            print(f"check_floorplan: FAIL {args.floorplan_def} can't be read")
            return 1
    excluded = []
    if args.scan_exclude:
        with open(args.scan_exclude, encoding="utf-8") as handle:
            excluded = [line.strip() for line in handle if line.strip()]
    unknown = sorted({c["master"] for c in design["components"].values() if c["master"] not in masters})
    report.check(not unknown, "every cell has a LEF view" + (f", {unknown[0]} has none" if unknown else ""))

    core = check_core(report, design, masters, settings, floorplan)
    boxes = check_macros(report, design, masters, settings, core)
    if args.legal and boxes:
        check_cells_clear(report, design, masters, boxes, settings)
    check_tag_array(report, design, masters, boxes, settings)
    check_pins(report, design, settings)
    check_layers(report, design, settings, read_limits_top_layer(args.limits))
    check_chains(report, design, masters, settings, excluded)

    print(f"check_floorplan: {'FAIL' if report.failures else 'PASS'} {report.failures} problems")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
