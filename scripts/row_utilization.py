#!/usr/bin/env python3
"""Standard-cell utilization of the placement rows"""

import argparse
import re
import sys


def fail(message):
    print(f"row_utilization: FAIL {message}")
    sys.exit(1)


# Read cell sizes and classes from the LEFs
def read_lefs(paths):
    masters = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"class": None, "size": None}
                elif name and len(words) >= 2 and words[0] == "CLASS":
                    masters[name]["class"] = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and len(words) == 2 and words[0] == "END" and words[1] == name:
                    name = None
    return masters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--label", default="")
    args = parser.parse_args()

    masters = read_lefs(args.lef)
    with open(args.def_file) as def_file:
        text = def_file.read()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not match:
        fail(f"{args.def_file}: no UNITS line")
    units = float(match.group(1))

    # Sum the rows' area, site by site
    row_area = 0.0
    rows = re.findall(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    if not rows:
        fail(f"{args.def_file}: no ROW lines")
    site_sizes = {}
    for site, x, y, count_x, count_y, step_x, step_y in rows:
        if site not in site_sizes:
            match = re.search(rf"SITE {re.escape(site)}\b.*?SIZE ([\d.]+) BY ([\d.]+)", "\n".join(open(p).read() for p in args.lef), re.S)
            if not match:
                fail(f"site {site} has no size in the LEFs")
            site_sizes[site] = (float(match.group(1)), float(match.group(2)))
        width, height = site_sizes[site]
        row_area += int(count_x) * int(count_y) * width * height

    # Take out the placement blockages that lie over rows
    blocked = 0.0
    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.S | re.M)
    if section:
        for statement in section.group(1).split(";"):
            if "PLACEMENT" not in statement or "SOFT" in statement or "PARTIAL" in statement:
                continue
            for box in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement):
                x0, y0, x1, y1 = [int(value) / units for value in box]
                blocked += (x1 - x0) * (y1 - y0)

    # Sum the standard cells by kind
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        fail(f"{args.def_file}: no COMPONENTS section")
    areas = {"logic": 0.0, "hold": 0.0, "physical": 0.0}
    counts = {"logic": 0, "hold": 0, "physical": 0}
    for statement in section.group(1).split(";"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            continue
        name, master = words[1], words[2]
        if master not in masters:
            fail(f"cell {name}: master {master} is in no LEF given")
        if masters[master]["class"] != "CORE":
            continue
        width, height = masters[master]["size"]
        if master.startswith(("TAPCELL", "FILLER", "DECAP")):
            kind = "physical"
        elif name.startswith("hold"):
            kind = "hold"
        else:
            kind = "logic"
        areas[kind] += width * height
        counts[kind] += 1

    free = row_area - blocked
    total = sum(areas.values())
    print(f"row_utilization: {args.label} rows {row_area:.1f} um2, blocked {blocked:.1f} um2, placeable {free:.1f} um2")
    for kind in ("logic", "hold", "physical"):
        print(f"row_utilization: {args.label} {kind} cells {counts[kind]}, {areas[kind]:.1f} um2, "
              f"{100 * areas[kind] / free:.1f}% of placeable")
    print(f"row_utilization: {args.label} all standard cells {sum(counts.values())}, {total:.1f} um2, "
          f"{100 * total / free:.1f}% of placeable")


if __name__ == "__main__":
    main()
