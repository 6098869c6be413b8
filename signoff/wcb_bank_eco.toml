# wcb_bank_eco sign-off configuration
include = "signoff/wcb_bank_eco.limits.toml"
design = "designs/wcb_bank_eco.json"

# The new run's synthesis of the repaired RTL, and its layout with spares
[files]
synth = "build/wcb_bank_eco/route/synth/wcb_bank.v"
def = "build/wcb_bank_eco/orfs/results/asap7/wcb_bank/base/6_final.def"
gds = "build/wcb_bank_eco/orfs/results/asap7/wcb_bank/base/6_final.gds"

# The released bank with spares, whose outline and ports the new run keeps, so that the routed top fits it
[frozen]
start = "build/wcb_bank_spares/orfs/results/asap7/wcb_bank/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the repaired drain picker changes the netlist, so the bank is placed and routed again in the released bank's die with every port drawn where it was"

# Changes of the new run
[[goal]]
figure = "cells_added"

[[goal]]
figure = "cells_removed"

[[goal]]
figure = "nets_rerouted"

# The testbench must catch the old drain pick order
[[fault]]
patch = "tests/cases/bank_pick_affordable_first.patch"
fails = "bench"

# Scan chains stitched in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by location after the first global placement and stitched again after the clock tree, leaf by leaf in order of falling clock arrival; scan_en at 0 holds every scan flop and clock gate on its functional input"

# Row and mask macros
[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["models/fakeregfile_64x64.sv"]

# Timing modes
[[mode]]
name = "func"
sdc = ["constraints/wcb_bank.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wcb_bank_shift.sdc"]

# Port budgets, 60% of the period to the top's side of each boundary path. Inputs from the top's
# registers take 20 ps of their clock-to-Q as the least input delay.
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.02, 0.667]
output_ns = [0.0, 0.667]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.2, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# The tied bank index and the scan ports, which no register of the top need drive
[[timing.port]]
name = ["bank_id*", "scan_*"]
modes = ["func"]
input_ns = [0.0, 0.667]

[[timing.port]]
name = ["bank_id*", "scan_*"]
modes = ["shift"]
input_pct = [0, 50]
