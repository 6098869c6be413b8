#!/usr/bin/env python3
# Top floorplan targets

import argparse
import re
import sys

# Port groups and the die edge that each must sit on, with the half of that edge where it matters
PORT_SIDES = [
    (r"st0_|inv0_", "top", "left"),
    (r"st1_|inv1_", "top", "right"),
    (r"st2_|inv2_", "bottom", "left"),
    (r"st3_|inv3_", "bottom", "right"),
    (r"snp_|clk_|rst_", "top", None),
    (r"cfg_|scan_", "bottom", None),
    (r"l2_wr0_|l2_comp0_", "left", None),
    (r"l2_wr1_|l2_comp1_", "right", None),
]

# Mirror images of an orientation across a vertical and a horizontal axis
MIRROR_X = {"N": "FN", "FN": "N", "S": "FS", "FS": "S"}
MIRROR_Y = {"N": "FS", "FS": "N", "S": "FN", "FN": "S"}

# Edge of the partition that holds its ports, after each orientation, for ports on the bottom edge of its view
PORT_EDGE = {"N": "bottom", "FN": "bottom", "S": "top", "FS": "top"}

parser = argparse.ArgumentParser(description="Hold the top's placed partitions, SRAMs and ports to the floorplan")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--partition", default="wcb_bank")
parser.add_argument("--partition-lef", required=True, help="the partition's abstract, for its size and port edge")
parser.add_argument("--sram", default="fakeram_256x64")
parser.add_argument("--sram-lef", required=True)
parser.add_argument("--max-channel-um", type=float, default=10.0)
args = parser.parse_args()

failures = []


def check(passed, message):
    print(f"check_top_floorplan: {'ok  ' if passed else 'FAIL'} {message}")
    if not passed:
        failures.append(message)


def lef_macro(path, name):
    """Return the size of a macro and the mean y of its signal pins, in um."""
    with open(path) as handle:
        text = handle.read()
    block = re.search(rf"MACRO {re.escape(name)}\b(.*?)END {re.escape(name)}\b", text, re.S)
    if not block:
        sys.exit(f"check_top_floorplan: {path} holds no macro {name}")
    size = re.search(r"SIZE ([0-9.]+) BY ([0-9.]+)", block.group(1))
    pin_y = []
    for pin in re.finditer(r"PIN (\S+)(.*?)END \1", block.group(1), re.S):
        if "USE SIGNAL" in pin.group(2) or "USE CLOCK" in pin.group(2):
            for rect in re.finditer(r"RECT\s+([-0-9.]+) ([-0-9.]+) ([-0-9.]+) ([-0-9.]+)", pin.group(2)):
                pin_y.append((float(rect.group(2)) + float(rect.group(4))) / 2)
    if not size or not pin_y:
        sys.exit(f"check_top_floorplan: {name} in {path} has no size or no signal pin")
    return float(size.group(1)), float(size.group(2)), sum(pin_y) / len(pin_y)


def read_def(path):
    """Return the die, the placed instances of the named masters and the signal pins' places."""
    die = None
    units = None
    instances = []
    pins = {}
    section = None
    pin = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) for word in re.findall(r"-?\d+", line)]
                die = numbers
            elif words[0] in ("COMPONENTS", "PINS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "COMPONENTS" and words[0] == "-":
                place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if words[2] in (args.partition, args.sram) and place:
                    instances.append((words[1], words[2], int(place.group(1)), int(place.group(2)), place.group(3)))
            elif section == "PINS" and words[0] == "-":
                pin = words[1] if "SPECIAL" not in line else None
            elif section == "PINS" and pin:
                place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                if place:
                    pins[pin] = (int(place.group(1)), int(place.group(2)))
    if units is None or die is None:
        sys.exit(f"check_top_floorplan: {path} states no units or die area")
    scale = 1.0 / units
    die = [value * scale for value in die]
    instances = [(name, master, x * scale, y * scale, orient) for name, master, x, y, orient in instances]
    pins = {name: (x * scale, y * scale) for name, (x, y) in pins.items()}
    return die, instances, pins


width, height, pin_y = lef_macro(args.partition_lef, args.partition)
sram_width, sram_height, _ = lef_macro(args.sram_lef, args.sram)
if pin_y > 1.0:
    sys.exit(f"check_top_floorplan: the ports of {args.partition} do not lie on the bottom edge of its view")
die, instances, pins = read_def(args.def_file)
die_x0, die_y0, die_x1, die_y1 = die
print(f"check_top_floorplan: die {die_x1 - die_x0:.3f} x {die_y1 - die_y0:.3f} um, "
      f"{args.partition} {width:.3f} x {height:.3f} um, {len(pins)} signal ports")

# Partitions in a 2 x 2 array, mirrored across the column gap and across the spine
partitions = [entry for entry in instances if entry[1] == args.partition]
check(len(partitions) == 4, f"{len(partitions)} placed {args.partition} instances, 4 expected")
if len(partitions) != 4:
    sys.exit(1)
for name, _, x, y, orient in partitions:
    check(orient in PORT_EDGE, f"{name} has orientation {orient}")
if failures:
    sys.exit(1)
by_row = sorted(partitions, key=lambda entry: (entry[3], entry[2]))
lower = sorted(by_row[:2], key=lambda entry: entry[2])
upper = sorted(by_row[2:], key=lambda entry: entry[2])
for row, label in ((lower, "lower"), (upper, "upper")):
    left, right = row
    check(abs(left[3] - right[3]) < 0.001, f"{label} row: {left[0]} and {right[0]} sit at one height")
    check(MIRROR_X[left[4]] == right[4], f"{label} row: {right[0]} ({right[4]}) mirrors {left[0]} ({left[4]}) across the column gap")
    gap = right[2] - (left[2] + width)
    check(0 < gap <= args.max_channel_um, f"{label} row: channel between {left[0]} and {right[0]} is {gap:.3f} um, at most {args.max_channel_um:g}")
for bottom, top in zip(lower, upper):
    check(MIRROR_Y[bottom[4]] == top[4], f"{top[0]} ({top[4]}) mirrors {bottom[0]} ({bottom[4]}) across the spine")
spine_y0 = lower[0][3] + height
spine_y1 = upper[0][3]
check(spine_y1 > spine_y0, f"spine from {spine_y0:.3f} to {spine_y1:.3f} um")

# Each partition's port edge faces the spine
for name, _, x, y, orient in lower:
    check(PORT_EDGE[orient] == "top", f"{name} ({orient}) has its ports on its {PORT_EDGE[orient]} edge, facing the spine above it")
for name, _, x, y, orient in upper:
    check(PORT_EDGE[orient] == "bottom", f"{name} ({orient}) has its ports on its {PORT_EDGE[orient]} edge, facing the spine below it")

# Log SRAMs in the spine, away from its centre
srams = [entry for entry in instances if entry[1] == args.sram]
check(len(srams) == 2, f"{len(srams)} placed {args.sram} instances, 2 expected")
centre = (die_x0 + die_x1) / 2
quarter = (die_x1 - die_x0) / 4
for name, _, x, y, orient in srams:
    inside = spine_y0 <= y and y + sram_height <= spine_y1
    check(inside, f"{name} lies in the spine ({y:.3f} to {y + sram_height:.3f} um)")
    away = x + sram_width <= centre - quarter or x >= centre + quarter
    check(away, f"{name} lies outside the middle half of the spine (x {x:.3f} to {x + sram_width:.3f} um)")

# Ports on the edges of the floorplan
tolerance = 0.5
for pattern, side, half in PORT_SIDES:
    names = [name for name in pins if re.match(pattern, name)]
    wrong = []
    for name in names:
        x, y = pins[name]
        on_side = {
            "top": abs(y - die_y1) < tolerance,
            "bottom": abs(y - die_y0) < tolerance,
            "left": abs(x - die_x0) < tolerance,
            "right": abs(x - die_x1) < tolerance,
        }[side]
        in_half = half is None or (half == "left" and x < centre) or (half == "right" and x > centre)
        if side in ("left", "right"):
            in_half = in_half and spine_y0 <= y <= spine_y1
        if not (on_side and in_half):
            wrong.append(name)
    where = side + (f", {half} half" if half else "") + (", within the spine" if side in ("left", "right") else "")
    check(names and not wrong, f"{len(names)} ports {pattern.replace('|', ' ')} on the {where}"
          + (f"; {len(wrong)} elsewhere, such as {wrong[0]}" if wrong else ""))

if failures:
    print(f"check_top_floorplan: FAIL {len(failures)} of the floorplan targets missed")
    sys.exit(1)
print("check_top_floorplan: PASS the top meets its floorplan targets")
