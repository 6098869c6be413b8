#!/usr/bin/env python3
# Small hand-off tree for the completeness check

import argparse
import os
import shutil
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(HERE, "..", "..", "scripts"))

import handoff_manifest  # noqa: E402

PARTITION = "wcb_bank"
TOP = "wcb_top"

# Folder, clk_core period in ps and sign-off levels of each grade
GRADES = {
    "900mhz": (1111.0, {PARTITION: "wcb_bank", TOP: "wcb_top_eco"}),
    "1ghz": (1000.0, {PARTITION: "wcb_bank_1ghz", TOP: "wcb_top_1ghz"}),
}

SDC = """create_clock -name clk_core -period {period:.4f} [get_ports {{clk_core}}]
set_propagated_clock [get_clocks {{clk_core}}]
set_input_delay 667.0000 -clock [get_clocks {{clk_core}}] -max -reference_pin [get_pins {{u_reg$_DFF_P_/CLK}}] [get_ports {{data_in}}]
"""
BAD_SDC_LINE = "source /opt/signoff/sdc.tcl\n"


def write(path, text):
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as handle:
        handle.write(text)


def write_gds(path, level, empty_partition):
    import klayout.db as db
    layout = db.Layout()
    layout.dbu = 0.001
    metal = layout.layer(20, 0)
    partition = layout.create_cell(PARTITION)
    if not empty_partition:
        partition.shapes(metal).insert(db.Box(0, 0, 1000, 500))
    if level == TOP:
        top = layout.create_cell(TOP)
        top.shapes(metal).insert(db.Box(0, 0, 3000, 1500))
        for x, y in ((0, 0), (1500, 0), (0, 800), (1500, 800)):
            top.insert(db.CellInstArray(partition.cell_index(), db.Trans(db.Point(x, y))))
    layout.write(path)


def main():
    parser = argparse.ArgumentParser(description="Write a small hand-off tree, whole or with one fault")
    parser.add_argument("--dest", required=True)
    parser.add_argument("--fault", choices=["none", "missing", "empty", "sdc", "gds", "signed", "period"], default="none")
    args = parser.parse_args()

    root = os.path.abspath(args.dest)
    if os.path.exists(root):
        shutil.rmtree(root)

    # Level files of each grade, each with a line that its check looks for. The faults of one grade go into
    # the 900 MHz folder, and the 1 GHz top's functional SDC of the period fault keeps the 900 MHz period.
    signoff = []
    for grade, (period, signed_as) in GRADES.items():
        for level in (PARTITION, TOP):
            folder = os.path.join(root, grade, level)
            write(os.path.join(folder, f"{level}.odb"), "routed database\n")
            write(os.path.join(folder, f"{level}.def"), f"DESIGN {level} ;\n")
            write(os.path.join(folder, f"{level}.lef"), f"MACRO {level}\nEND {level}\n")
            for corner in ("slow", "typical", "fast"):
                write(os.path.join(folder, f"{level}_{corner}.lib"),
                      f"library ({level}_{corner}) {{\n  cell ({level}) {{\n  }}\n}}\n")
            write(os.path.join(folder, f"{level}.v"), f"module {level} ();\n  TIELOx1_ASAP7_75t_R tie_0 (.L());\nendmodule\n")
            write(os.path.join(folder, f"{level}_physical.v"),
                  f"module {level} ();\n  TIELOx1_ASAP7_75t_R tie_0 (.L());\n  FILLER_ASAP7_75t_R FILLER_0 (.VDD(VDD));\nendmodule\n")
            for corner in ("SS", "TT", "FF"):
                write(os.path.join(folder, f"{level}_{corner}.spef"), f'*SPEF "ieee 1481-1999"\n*DESIGN "{level}"\n')
            for mode in ("func", "shift"):
                for corner in ("SS", "TT", "FF"):
                    bad = args.fault == "sdc" and grade == "900mhz" and level == TOP and mode == "shift" and corner == "FF"
                    slow = args.fault == "period" and grade == "1ghz" and level == TOP and mode == "func"
                    clock = 10000.0 if mode == "shift" else GRADES["900mhz"][0] if slow else period
                    write(os.path.join(folder, f"{level}_{mode}_{corner}.sdc"),
                          (BAD_SDC_LINE if bad else "") + SDC.format(period=clock))
            write_gds(os.path.join(folder, f"{level}.gds"), level, args.fault == "gds" and grade == "900mhz" and level == TOP)
            name = TOP if args.fault == "signed" and grade == "900mhz" and level == TOP else signed_as[level]
            signoff.append(["signoff", f"{grade}/{level}", "PASS", "report.json", "now", "0" * 64, name])

    # Kit script, models and guide
    write(os.path.join(root, "kit", "kit_setup.py"), "# kit set-up\n")
    for model in ("fakeregfile_64x64", "fakeram_256x64"):
        write(os.path.join(root, "models", f"{model}.sv"), f"module {model} ();\nendmodule\n")
    write(os.path.join(root, "README.rst"), "Hand-off\n========\n")
    handoff_manifest.write_manifest(root, [["commit", "0" * 40, "clean", "0"]] + signoff)

    # Damage the tree after its manifest
    if args.fault == "missing":
        os.remove(os.path.join(root, "900mhz", PARTITION, f"{PARTITION}_fast.lib"))
    elif args.fault == "empty":
        open(os.path.join(root, "900mhz", TOP, f"{TOP}_FF.spef"), "w").close()
    print(f"handoff_tree: wrote {root} with fault {args.fault}")


if __name__ == "__main__":
    main()
