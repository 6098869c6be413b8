# wcb_bank_1ghz sign-off configuration
include = "signoff/wcb_bank_1ghz.limits.toml"
design = "designs/wcb_bank_1ghz.json"

# The grade's routed bank; the starting point is measured on the repaired bank with -D results=...
[vars]
results = "build/wcb_bank_1ghz/orfs/results/asap7/wcb_bank/base"

# The repaired bank's synthesis, which its spare stage and the timing ECO keep, and the ECO's layout
[files]
synth = "build/wcb_bank_eco/route/synth/wcb_bank.v"
def = "$results/6_final.def"
gds = "$results/6_final.gds"

# The repaired routed bank with spares, whose cells the ECO only swaps, sizes and buffers
[frozen]
start = "build/wcb_bank_eco/orfs/results/asap7/wcb_bank/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "logic", "clock_tree", "placement"]

# Changes of the ECO
[[goal]]
figure = "cells_added"

[[goal]]
figure = "cells_removed"

[[goal]]
figure = "cells_resized"

[[goal]]
figure = "cells_moved"

[[goal]]
figure = "nets_rerouted"

# The testbench must catch the old drain pick order
[[fault]]
patch = "tests/cases/bank_pick_affordable_first.patch"
fails = "bench"

# Directed drain-trigger bench around the same top: a lone entry at each place waits exactly for
# its age limit, and a closed epoch drains while another bank takes a store every cycle
[[extra_bench]]
top = "wcb_drain_tb"
files = [
  "rtl/wcb_sync.sv", "rtl/wcb_ram_log.sv", "rtl/wcb_out_queue.sv", "rtl/wcb_store_port.sv",
  "rtl/wcb_crossbar.sv", "rtl/wcb_epoch_seq.sv", "rtl/wcb_snoop_fe.sv", "rtl/wcb_inv_log.sv",
  "build/wcb_top_metal/src/rtl/wcb_l2_arbiter.sv", "build/wcb_top_metal/src/rtl/wcb_regs.sv",
  "rtl/wcb_cfg_front.sv", "rtl/wcb_cfg_core.sv",
  "rtl/wcb_top.sv", "models/ICGx1_ASAP7_75t_R.sv", "models/fakeregfile_64x64.sv",
  "models/fakeram_256x64.sv", "tests/bench/wcb_drain_tb.sv"
]
timescale = "1ns/1ps"
plusargs = ["+test=age", "+test=stream"]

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
sdc = ["constraints/wcb_bank_1ghz.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wcb_bank_1ghz_shift.sdc"]

# Port budgets by interface, from the top's sign-off paths at 1.000 ns (the specification's section on
# the 1 GHz grade). Every entry after the first tightens it. Inputs from the top's registers take 20 ps
# of their clock-to-Q as the least input delay.
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.02, 0.02]
output_ns = [0.0, 0.25]

[[timing.port]]
name = ["st_valid", "st_urgent", "st_epoch*", "st_tag*", "st_row", "st_half", "st_data*", "st_be*", "rst_sync_n"]
modes = ["func"]
input_ns = [0.02, 0.4]

[[timing.port]]
name = ["snp_valid", "snp_addr*", "cfg_*"]
modes = ["func"]
input_ns = [0.02, 0.45]

[[timing.port]]
name = ["drain_epoch*", "drain_open", "dr_credit", "comp_*"]
modes = ["func"]
input_ns = [0.02, 0.3]

[[timing.port]]
name = ["snp_hit"]
modes = ["func"]
output_ns = [0.0, 0.37]

[[timing.port]]
name = ["dr_valid"]
modes = ["func"]
output_ns = [0.0, 0.78]

[[timing.port]]
name = ["dr_tag*", "dr_row", "dr_entry*", "dr_data*", "dr_be*"]
modes = ["func"]
output_ns = [0.0, 0.45]

# The tied bank index, a static input timed from the clock edge with 20 ps outside, and the scan
# ports, which no register of the top need drive
[[timing.port]]
name = ["bank_id*"]
modes = ["func"]
input_ns = [0.0, 0.02]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.2, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["bank_id*", "scan_*"]
modes = ["shift"]
input_pct = [0, 50]
