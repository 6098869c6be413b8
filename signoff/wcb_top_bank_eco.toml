# wcb_top_bank_eco sign-off configuration
include = "signoff/wcb_top_bank_eco.limits.toml"
design = "designs/wcb_top_bank_eco.json"

# Partition views, layout and sign-off report of the repaired bank
[vars]
bank_views = "build/wcb_bank_eco/views"
bank_gds = "build/wcb_bank_eco/orfs/results/asap7/wcb_bank/base/6_final.gds"
bank_report = "build/signoff-bank-eco/report.json"

# Release 1.4's synthesis of the top, which the hold ECO keeps, and the ECO's layout merged with the
# repaired bank
[files]
synth = "build/wcb_top_metal/synth/wcb_top.v"
def = "build/wcb_top_bank_eco/orfs/results/asap7/wcb_top/base/6_final.def"
gds = "build/wcb_top_bank_eco/orfs/results/asap7/wcb_top/base/6_final.gds"

# The routed top after the metal-only ECO, to which the hold ECO only adds buffers
[frozen]
start = "build/wcb_top_metal/orfs/results/asap7/wcb_top/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "logic", "clock_tree", "placement"]

# Changes of the hold ECO
[[goal]]
figure = "cells_added"

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"

# The testbench must catch an output register that loads the data unmasked, AGE_LIMIT's old reset value
# and the old drain pick order
[[fault]]
patch = "tests/cases/metal_mask_removed.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/metal_age_reset_16.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/bank_pick_affordable_first.patch"
fails = "bench"

# Top scan chains stitched in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's four clk_core chains and its clk_cfg chain (scan bits 16 to 20) are stitched by location after the first global placement and stitched again after the clock tree, leaf by leaf in order of falling clock arrival; scan_en at 0 holds every scan flop and clock gate on its functional input"

# Partitions, placed four times
[[macro]]
name = "wcb_bank"
lef = "$bank_views/wcb_bank.lef"
gds = "$bank_gds"
report = "$bank_report"
lib = { slow = "$bank_views/wcb_bank_slow.lib", typical = "$bank_views/wcb_bank_typical.lib", fast = "$bank_views/wcb_bank_fast.lib" }
model = ["rtl/wcb_bank.sv"]

# Log macros
[[macro]]
name = "fakeram_256x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib" }
model = ["models/fakeram_256x64.sv"]

# Row and mask macros inside the partitions
[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["models/fakeregfile_64x64.sv"]

# Timing modes
[[mode]]
name = "func"
sdc = ["constraints/wcb_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wcb_top_shift.sdc"]

# Supply feed points every 2 um along each own-net M9 strap under a 16 um bump,
# written by flow/wcb_top/bump_feeds.py from the routed grid (make top-feeds)
[power]
workload = "test=workload"         # steady four-store, one-snoop window of the workload run
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"
sources.VDD = [
  ["M9", 28.5, 4.9], ["M9", 28.5, 6.9], ["M9", 28.5, 8.9], ["M9", 28.5, 10.9],
  ["M9", 28.5, 12.9], ["M9", 28.5, 14.9], ["M9", 28.5, 16.9], ["M9", 28.5, 18.9],
  ["M9", 34.5, 4.9], ["M9", 34.5, 6.9], ["M9", 34.5, 8.9], ["M9", 34.5, 10.9],
  ["M9", 34.5, 12.9], ["M9", 34.5, 14.9], ["M9", 34.5, 16.9], ["M9", 34.5, 18.9],
  ["M9", 40.5, 4.9], ["M9", 40.5, 6.9], ["M9", 40.5, 8.9], ["M9", 40.5, 10.9],
  ["M9", 40.5, 12.9], ["M9", 40.5, 14.9], ["M9", 40.5, 16.9], ["M9", 40.5, 18.9],
  ["M9", 76.5, 4.9], ["M9", 76.5, 6.9], ["M9", 76.5, 8.9], ["M9", 76.5, 10.9],
  ["M9", 76.5, 12.9], ["M9", 76.5, 14.9], ["M9", 76.5, 16.9], ["M9", 76.5, 18.9],
  ["M9", 82.5, 4.9], ["M9", 82.5, 6.9], ["M9", 82.5, 8.9], ["M9", 82.5, 10.9],
  ["M9", 82.5, 12.9], ["M9", 82.5, 14.9], ["M9", 82.5, 16.9], ["M9", 82.5, 18.9],
  ["M9", 118.5, 4.9], ["M9", 118.5, 6.9], ["M9", 118.5, 8.9], ["M9", 118.5, 10.9],
  ["M9", 118.5, 12.9], ["M9", 118.5, 14.9], ["M9", 118.5, 16.9], ["M9", 118.5, 18.9],
  ["M9", 124.5, 4.9], ["M9", 124.5, 6.9], ["M9", 124.5, 8.9], ["M9", 124.5, 10.9],
  ["M9", 124.5, 12.9], ["M9", 124.5, 14.9], ["M9", 124.5, 16.9], ["M9", 124.5, 18.9],
  ["M9", 160.5, 4.9], ["M9", 160.5, 6.9], ["M9", 160.5, 8.9], ["M9", 160.5, 10.9],
  ["M9", 160.5, 12.9], ["M9", 160.5, 14.9], ["M9", 160.5, 16.9], ["M9", 160.5, 18.9],
  ["M9", 166.5, 4.9], ["M9", 166.5, 6.9], ["M9", 166.5, 8.9], ["M9", 166.5, 10.9],
  ["M9", 166.5, 12.9], ["M9", 166.5, 14.9], ["M9", 166.5, 16.9], ["M9", 166.5, 18.9],
  ["M9", 202.5, 4.9], ["M9", 202.5, 6.9], ["M9", 202.5, 8.9], ["M9", 202.5, 10.9],
  ["M9", 202.5, 12.9], ["M9", 202.5, 14.9], ["M9", 202.5, 16.9], ["M9", 202.5, 18.9],
  ["M9", 208.5, 4.9], ["M9", 208.5, 6.9], ["M9", 208.5, 8.9], ["M9", 208.5, 10.9],
  ["M9", 208.5, 12.9], ["M9", 208.5, 14.9], ["M9", 208.5, 16.9], ["M9", 208.5, 18.9],
  ["M9", 214.5, 4.9], ["M9", 214.5, 6.9], ["M9", 214.5, 8.9], ["M9", 214.5, 10.9],
  ["M9", 214.5, 12.9], ["M9", 214.5, 14.9], ["M9", 214.5, 16.9], ["M9", 214.5, 18.9],
  ["M9", 28.5, 52.7], ["M9", 28.5, 54.7], ["M9", 28.5, 56.7], ["M9", 28.5, 58.7],
  ["M9", 28.5, 60.7], ["M9", 28.5, 62.7], ["M9", 28.5, 64.7], ["M9", 28.5, 66.7],
  ["M9", 34.5, 52.7], ["M9", 34.5, 54.7], ["M9", 34.5, 56.7], ["M9", 34.5, 58.7],
  ["M9", 34.5, 60.7], ["M9", 34.5, 62.7], ["M9", 34.5, 64.7], ["M9", 34.5, 66.7],
  ["M9", 40.5, 52.7], ["M9", 40.5, 54.7], ["M9", 40.5, 56.7], ["M9", 40.5, 58.7],
  ["M9", 40.5, 60.7], ["M9", 40.5, 62.7], ["M9", 40.5, 64.7], ["M9", 40.5, 66.7],
  ["M9", 76.5, 52.7], ["M9", 76.5, 54.7], ["M9", 76.5, 56.7], ["M9", 76.5, 58.7],
  ["M9", 76.5, 60.7], ["M9", 76.5, 62.7], ["M9", 76.5, 64.7], ["M9", 76.5, 66.7],
  ["M9", 82.5, 52.7], ["M9", 82.5, 54.7], ["M9", 82.5, 56.7], ["M9", 82.5, 58.7],
  ["M9", 82.5, 60.7], ["M9", 82.5, 62.7], ["M9", 82.5, 64.7], ["M9", 82.5, 66.7],
  ["M9", 118.5, 52.7], ["M9", 118.5, 54.7], ["M9", 118.5, 56.7], ["M9", 118.5, 58.7],
  ["M9", 118.5, 60.7], ["M9", 118.5, 62.7], ["M9", 118.5, 64.7], ["M9", 118.5, 66.7],
  ["M9", 124.5, 52.7], ["M9", 124.5, 54.7], ["M9", 124.5, 56.7], ["M9", 124.5, 58.7],
  ["M9", 124.5, 60.7], ["M9", 124.5, 62.7], ["M9", 124.5, 64.7], ["M9", 124.5, 66.7],
  ["M9", 160.5, 52.7], ["M9", 160.5, 54.7], ["M9", 160.5, 56.7], ["M9", 160.5, 58.7],
  ["M9", 160.5, 60.7], ["M9", 160.5, 62.7], ["M9", 160.5, 64.7], ["M9", 160.5, 66.7],
  ["M9", 166.5, 52.7], ["M9", 166.5, 54.7], ["M9", 166.5, 56.7], ["M9", 166.5, 58.7],
  ["M9", 166.5, 60.7], ["M9", 166.5, 62.7], ["M9", 166.5, 64.7], ["M9", 166.5, 66.7],
  ["M9", 202.5, 52.7], ["M9", 202.5, 54.7], ["M9", 202.5, 56.7], ["M9", 202.5, 58.7],
  ["M9", 202.5, 60.7], ["M9", 202.5, 62.7], ["M9", 202.5, 64.7], ["M9", 202.5, 66.7],
  ["M9", 208.5, 52.7], ["M9", 208.5, 54.7], ["M9", 208.5, 56.7], ["M9", 208.5, 58.7],
  ["M9", 208.5, 60.7], ["M9", 208.5, 62.7], ["M9", 208.5, 64.7], ["M9", 208.5, 66.7],
  ["M9", 214.5, 52.7], ["M9", 214.5, 54.7], ["M9", 214.5, 56.7], ["M9", 214.5, 58.7],
  ["M9", 214.5, 60.7], ["M9", 214.5, 62.7], ["M9", 214.5, 64.7], ["M9", 214.5, 66.7],
  ["M9", 28.5, 100.4], ["M9", 28.5, 102.4], ["M9", 28.5, 104.4], ["M9", 28.5, 106.4],
  ["M9", 28.5, 108.4], ["M9", 28.5, 110.4], ["M9", 28.5, 112.4], ["M9", 28.5, 114.4],
  ["M9", 34.5, 100.4], ["M9", 34.5, 102.4], ["M9", 34.5, 104.4], ["M9", 34.5, 106.4],
  ["M9", 34.5, 108.4], ["M9", 34.5, 110.4], ["M9", 34.5, 112.4], ["M9", 34.5, 114.4],
  ["M9", 40.5, 100.4], ["M9", 40.5, 102.4], ["M9", 40.5, 104.4], ["M9", 40.5, 106.4],
  ["M9", 40.5, 108.4], ["M9", 40.5, 110.4], ["M9", 40.5, 112.4], ["M9", 40.5, 114.4],
  ["M9", 76.5, 100.4], ["M9", 76.5, 102.4], ["M9", 76.5, 104.4], ["M9", 76.5, 106.4],
  ["M9", 76.5, 108.4], ["M9", 76.5, 110.4], ["M9", 76.5, 112.4], ["M9", 76.5, 114.4],
  ["M9", 82.5, 100.4], ["M9", 82.5, 102.4], ["M9", 82.5, 104.4], ["M9", 82.5, 106.4],
  ["M9", 82.5, 108.4], ["M9", 82.5, 110.4], ["M9", 82.5, 112.4], ["M9", 82.5, 114.4],
  ["M9", 118.5, 100.4], ["M9", 118.5, 102.4], ["M9", 118.5, 104.4], ["M9", 118.5, 106.4],
  ["M9", 118.5, 108.4], ["M9", 118.5, 110.4], ["M9", 118.5, 112.4], ["M9", 118.5, 114.4],
  ["M9", 124.5, 100.4], ["M9", 124.5, 102.4], ["M9", 124.5, 104.4], ["M9", 124.5, 106.4],
  ["M9", 124.5, 108.4], ["M9", 124.5, 110.4], ["M9", 124.5, 112.4], ["M9", 124.5, 114.4],
  ["M9", 160.5, 100.4], ["M9", 160.5, 102.4], ["M9", 160.5, 104.4], ["M9", 160.5, 106.4],
  ["M9", 160.5, 108.4], ["M9", 160.5, 110.4], ["M9", 160.5, 112.4], ["M9", 160.5, 114.4],
  ["M9", 166.5, 100.4], ["M9", 166.5, 102.4], ["M9", 166.5, 104.4], ["M9", 166.5, 106.4],
  ["M9", 166.5, 108.4], ["M9", 166.5, 110.4], ["M9", 166.5, 112.4], ["M9", 166.5, 114.4],
  ["M9", 202.5, 100.4], ["M9", 202.5, 102.4], ["M9", 202.5, 104.4], ["M9", 202.5, 106.4],
  ["M9", 202.5, 108.4], ["M9", 202.5, 110.4], ["M9", 202.5, 112.4], ["M9", 202.5, 114.4],
  ["M9", 208.5, 100.4], ["M9", 208.5, 102.4], ["M9", 208.5, 104.4], ["M9", 208.5, 106.4],
  ["M9", 208.5, 108.4], ["M9", 208.5, 110.4], ["M9", 208.5, 112.4], ["M9", 208.5, 114.4],
  ["M9", 214.5, 100.4], ["M9", 214.5, 102.4], ["M9", 214.5, 104.4], ["M9", 214.5, 106.4],
  ["M9", 214.5, 108.4], ["M9", 214.5, 110.4], ["M9", 214.5, 112.4], ["M9", 214.5, 114.4],
  ["M9", 28.5, 148.1], ["M9", 28.5, 150.1], ["M9", 28.5, 152.1], ["M9", 28.5, 154.1],
  ["M9", 28.5, 156.1], ["M9", 28.5, 158.1], ["M9", 28.5, 160.1], ["M9", 28.5, 162.1],
  ["M9", 34.5, 148.1], ["M9", 34.5, 150.1], ["M9", 34.5, 152.1], ["M9", 34.5, 154.1],
  ["M9", 34.5, 156.1], ["M9", 34.5, 158.1], ["M9", 34.5, 160.1], ["M9", 34.5, 162.1],
  ["M9", 40.5, 148.1], ["M9", 40.5, 150.1], ["M9", 40.5, 152.1], ["M9", 40.5, 154.1],
  ["M9", 40.5, 156.1], ["M9", 40.5, 158.1], ["M9", 40.5, 160.1], ["M9", 40.5, 162.1],
  ["M9", 76.5, 148.1], ["M9", 76.5, 150.1], ["M9", 76.5, 152.1], ["M9", 76.5, 154.1],
  ["M9", 76.5, 156.1], ["M9", 76.5, 158.1], ["M9", 76.5, 160.1], ["M9", 76.5, 162.1],
  ["M9", 82.5, 148.1], ["M9", 82.5, 150.1], ["M9", 82.5, 152.1], ["M9", 82.5, 154.1],
  ["M9", 82.5, 156.1], ["M9", 82.5, 158.1], ["M9", 82.5, 160.1], ["M9", 82.5, 162.1],
  ["M9", 118.5, 148.1], ["M9", 118.5, 150.1], ["M9", 118.5, 152.1], ["M9", 118.5, 154.1],
  ["M9", 118.5, 156.1], ["M9", 118.5, 158.1], ["M9", 118.5, 160.1], ["M9", 118.5, 162.1],
  ["M9", 124.5, 148.1], ["M9", 124.5, 150.1], ["M9", 124.5, 152.1], ["M9", 124.5, 154.1],
  ["M9", 124.5, 156.1], ["M9", 124.5, 158.1], ["M9", 124.5, 160.1], ["M9", 124.5, 162.1],
  ["M9", 160.5, 148.1], ["M9", 160.5, 150.1], ["M9", 160.5, 152.1], ["M9", 160.5, 154.1],
  ["M9", 160.5, 156.1], ["M9", 160.5, 158.1], ["M9", 160.5, 160.1], ["M9", 160.5, 162.1],
  ["M9", 166.5, 148.1], ["M9", 166.5, 150.1], ["M9", 166.5, 152.1], ["M9", 166.5, 154.1],
  ["M9", 166.5, 156.1], ["M9", 166.5, 158.1], ["M9", 166.5, 160.1], ["M9", 166.5, 162.1],
  ["M9", 202.5, 148.1], ["M9", 202.5, 150.1], ["M9", 202.5, 152.1], ["M9", 202.5, 154.1],
  ["M9", 202.5, 156.1], ["M9", 202.5, 158.1], ["M9", 202.5, 160.1], ["M9", 202.5, 162.1],
  ["M9", 208.5, 148.1], ["M9", 208.5, 150.1], ["M9", 208.5, 152.1], ["M9", 208.5, 154.1],
  ["M9", 208.5, 156.1], ["M9", 208.5, 158.1], ["M9", 208.5, 160.1], ["M9", 208.5, 162.1],
  ["M9", 214.5, 148.1], ["M9", 214.5, 150.1], ["M9", 214.5, 152.1], ["M9", 214.5, 154.1],
  ["M9", 214.5, 156.1], ["M9", 214.5, 158.1], ["M9", 214.5, 160.1], ["M9", 214.5, 162.1]
]
sources.VSS = [
  ["M9", 25.5, 28.8], ["M9", 25.5, 30.8], ["M9", 25.5, 32.8], ["M9", 25.5, 34.8],
  ["M9", 25.5, 36.8], ["M9", 25.5, 38.8], ["M9", 25.5, 40.8], ["M9", 25.5, 42.8],
  ["M9", 31.5, 28.8], ["M9", 31.5, 30.8], ["M9", 31.5, 32.8], ["M9", 31.5, 34.8],
  ["M9", 31.5, 36.8], ["M9", 31.5, 38.8], ["M9", 31.5, 40.8], ["M9", 31.5, 42.8],
  ["M9", 67.5, 28.8], ["M9", 67.5, 30.8], ["M9", 67.5, 32.8], ["M9", 67.5, 34.8],
  ["M9", 67.5, 36.8], ["M9", 67.5, 38.8], ["M9", 67.5, 40.8], ["M9", 67.5, 42.8],
  ["M9", 73.5, 28.8], ["M9", 73.5, 30.8], ["M9", 73.5, 32.8], ["M9", 73.5, 34.8],
  ["M9", 73.5, 36.8], ["M9", 73.5, 38.8], ["M9", 73.5, 40.8], ["M9", 73.5, 42.8],
  ["M9", 79.5, 28.8], ["M9", 79.5, 30.8], ["M9", 79.5, 32.8], ["M9", 79.5, 34.8],
  ["M9", 79.5, 36.8], ["M9", 79.5, 38.8], ["M9", 79.5, 40.8], ["M9", 79.5, 42.8],
  ["M9", 109.5, 28.8], ["M9", 109.5, 30.8], ["M9", 109.5, 32.8], ["M9", 109.5, 34.8],
  ["M9", 109.5, 36.8], ["M9", 109.5, 38.8], ["M9", 109.5, 40.8], ["M9", 109.5, 42.8],
  ["M9", 115.5, 28.8], ["M9", 115.5, 30.8], ["M9", 115.5, 32.8], ["M9", 115.5, 34.8],
  ["M9", 115.5, 36.8], ["M9", 115.5, 38.8], ["M9", 115.5, 40.8], ["M9", 115.5, 42.8],
  ["M9", 121.5, 28.8], ["M9", 121.5, 30.8], ["M9", 121.5, 32.8], ["M9", 121.5, 34.8],
  ["M9", 121.5, 36.8], ["M9", 121.5, 38.8], ["M9", 121.5, 40.8], ["M9", 121.5, 42.8],
  ["M9", 157.5, 28.8], ["M9", 157.5, 30.8], ["M9", 157.5, 32.8], ["M9", 157.5, 34.8],
  ["M9", 157.5, 36.8], ["M9", 157.5, 38.8], ["M9", 157.5, 40.8], ["M9", 157.5, 42.8],
  ["M9", 163.5, 28.8], ["M9", 163.5, 30.8], ["M9", 163.5, 32.8], ["M9", 163.5, 34.8],
  ["M9", 163.5, 36.8], ["M9", 163.5, 38.8], ["M9", 163.5, 40.8], ["M9", 163.5, 42.8],
  ["M9", 199.5, 28.8], ["M9", 199.5, 30.8], ["M9", 199.5, 32.8], ["M9", 199.5, 34.8],
  ["M9", 199.5, 36.8], ["M9", 199.5, 38.8], ["M9", 199.5, 40.8], ["M9", 199.5, 42.8],
  ["M9", 205.5, 28.8], ["M9", 205.5, 30.8], ["M9", 205.5, 32.8], ["M9", 205.5, 34.8],
  ["M9", 205.5, 36.8], ["M9", 205.5, 38.8], ["M9", 205.5, 40.8], ["M9", 205.5, 42.8],
  ["M9", 25.5, 76.5], ["M9", 25.5, 78.5], ["M9", 25.5, 80.5], ["M9", 25.5, 82.5],
  ["M9", 25.5, 84.5], ["M9", 25.5, 86.5], ["M9", 25.5, 88.5], ["M9", 25.5, 90.5],
  ["M9", 31.5, 76.5], ["M9", 31.5, 78.5], ["M9", 31.5, 80.5], ["M9", 31.5, 82.5],
  ["M9", 31.5, 84.5], ["M9", 31.5, 86.5], ["M9", 31.5, 88.5], ["M9", 31.5, 90.5],
  ["M9", 67.5, 76.5], ["M9", 67.5, 78.5], ["M9", 67.5, 80.5], ["M9", 67.5, 82.5],
  ["M9", 67.5, 84.5], ["M9", 67.5, 86.5], ["M9", 67.5, 88.5], ["M9", 67.5, 90.5],
  ["M9", 73.5, 76.5], ["M9", 73.5, 78.5], ["M9", 73.5, 80.5], ["M9", 73.5, 82.5],
  ["M9", 73.5, 84.5], ["M9", 73.5, 86.5], ["M9", 73.5, 88.5], ["M9", 73.5, 90.5],
  ["M9", 79.5, 76.5], ["M9", 79.5, 78.5], ["M9", 79.5, 80.5], ["M9", 79.5, 82.5],
  ["M9", 79.5, 84.5], ["M9", 79.5, 86.5], ["M9", 79.5, 88.5], ["M9", 79.5, 90.5],
  ["M9", 109.5, 76.5], ["M9", 109.5, 78.5], ["M9", 109.5, 80.5], ["M9", 109.5, 82.5],
  ["M9", 109.5, 84.5], ["M9", 109.5, 86.5], ["M9", 109.5, 88.5], ["M9", 109.5, 90.5],
  ["M9", 115.5, 76.5], ["M9", 115.5, 78.5], ["M9", 115.5, 80.5], ["M9", 115.5, 82.5],
  ["M9", 115.5, 84.5], ["M9", 115.5, 86.5], ["M9", 115.5, 88.5], ["M9", 115.5, 90.5],
  ["M9", 121.5, 76.5], ["M9", 121.5, 78.5], ["M9", 121.5, 80.5], ["M9", 121.5, 82.5],
  ["M9", 121.5, 84.5], ["M9", 121.5, 86.5], ["M9", 121.5, 88.5], ["M9", 121.5, 90.5],
  ["M9", 157.5, 76.5], ["M9", 157.5, 78.5], ["M9", 157.5, 80.5], ["M9", 157.5, 82.5],
  ["M9", 157.5, 84.5], ["M9", 157.5, 86.5], ["M9", 157.5, 88.5], ["M9", 157.5, 90.5],
  ["M9", 163.5, 76.5], ["M9", 163.5, 78.5], ["M9", 163.5, 80.5], ["M9", 163.5, 82.5],
  ["M9", 163.5, 84.5], ["M9", 163.5, 86.5], ["M9", 163.5, 88.5], ["M9", 163.5, 90.5],
  ["M9", 199.5, 76.5], ["M9", 199.5, 78.5], ["M9", 199.5, 80.5], ["M9", 199.5, 82.5],
  ["M9", 199.5, 84.5], ["M9", 199.5, 86.5], ["M9", 199.5, 88.5], ["M9", 199.5, 90.5],
  ["M9", 205.5, 76.5], ["M9", 205.5, 78.5], ["M9", 205.5, 80.5], ["M9", 205.5, 82.5],
  ["M9", 205.5, 84.5], ["M9", 205.5, 86.5], ["M9", 205.5, 88.5], ["M9", 205.5, 90.5],
  ["M9", 25.5, 124.2], ["M9", 25.5, 126.2], ["M9", 25.5, 128.2], ["M9", 25.5, 130.2],
  ["M9", 25.5, 132.2], ["M9", 25.5, 134.2], ["M9", 25.5, 136.2], ["M9", 25.5, 138.2],
  ["M9", 31.5, 124.2], ["M9", 31.5, 126.2], ["M9", 31.5, 128.2], ["M9", 31.5, 130.2],
  ["M9", 31.5, 132.2], ["M9", 31.5, 134.2], ["M9", 31.5, 136.2], ["M9", 31.5, 138.2],
  ["M9", 67.5, 124.2], ["M9", 67.5, 126.2], ["M9", 67.5, 128.2], ["M9", 67.5, 130.2],
  ["M9", 67.5, 132.2], ["M9", 67.5, 134.2], ["M9", 67.5, 136.2], ["M9", 67.5, 138.2],
  ["M9", 73.5, 124.2], ["M9", 73.5, 126.2], ["M9", 73.5, 128.2], ["M9", 73.5, 130.2],
  ["M9", 73.5, 132.2], ["M9", 73.5, 134.2], ["M9", 73.5, 136.2], ["M9", 73.5, 138.2],
  ["M9", 79.5, 124.2], ["M9", 79.5, 126.2], ["M9", 79.5, 128.2], ["M9", 79.5, 130.2],
  ["M9", 79.5, 132.2], ["M9", 79.5, 134.2], ["M9", 79.5, 136.2], ["M9", 79.5, 138.2],
  ["M9", 109.5, 124.2], ["M9", 109.5, 126.2], ["M9", 109.5, 128.2], ["M9", 109.5, 130.2],
  ["M9", 109.5, 132.2], ["M9", 109.5, 134.2], ["M9", 109.5, 136.2], ["M9", 109.5, 138.2],
  ["M9", 115.5, 124.2], ["M9", 115.5, 126.2], ["M9", 115.5, 128.2], ["M9", 115.5, 130.2],
  ["M9", 115.5, 132.2], ["M9", 115.5, 134.2], ["M9", 115.5, 136.2], ["M9", 115.5, 138.2],
  ["M9", 121.5, 124.2], ["M9", 121.5, 126.2], ["M9", 121.5, 128.2], ["M9", 121.5, 130.2],
  ["M9", 121.5, 132.2], ["M9", 121.5, 134.2], ["M9", 121.5, 136.2], ["M9", 121.5, 138.2],
  ["M9", 157.5, 124.2], ["M9", 157.5, 126.2], ["M9", 157.5, 128.2], ["M9", 157.5, 130.2],
  ["M9", 157.5, 132.2], ["M9", 157.5, 134.2], ["M9", 157.5, 136.2], ["M9", 157.5, 138.2],
  ["M9", 163.5, 124.2], ["M9", 163.5, 126.2], ["M9", 163.5, 128.2], ["M9", 163.5, 130.2],
  ["M9", 163.5, 132.2], ["M9", 163.5, 134.2], ["M9", 163.5, 136.2], ["M9", 163.5, 138.2],
  ["M9", 199.5, 124.2], ["M9", 199.5, 126.2], ["M9", 199.5, 128.2], ["M9", 199.5, 130.2],
  ["M9", 199.5, 132.2], ["M9", 199.5, 134.2], ["M9", 199.5, 136.2], ["M9", 199.5, 138.2],
  ["M9", 205.5, 124.2], ["M9", 205.5, 126.2], ["M9", 205.5, 128.2], ["M9", 205.5, 130.2],
  ["M9", 205.5, 132.2], ["M9", 205.5, 134.2], ["M9", 205.5, 136.2], ["M9", 205.5, 138.2],
  ["M9", 25.5, 172.0], ["M9", 25.5, 174.0], ["M9", 25.5, 176.0], ["M9", 25.5, 178.0],
  ["M9", 25.5, 180.0], ["M9", 25.5, 182.0], ["M9", 25.5, 184.0], ["M9", 25.5, 186.0],
  ["M9", 31.5, 172.0], ["M9", 31.5, 174.0], ["M9", 31.5, 176.0], ["M9", 31.5, 178.0],
  ["M9", 31.5, 180.0], ["M9", 31.5, 182.0], ["M9", 31.5, 184.0], ["M9", 31.5, 186.0],
  ["M9", 67.5, 172.0], ["M9", 67.5, 174.0], ["M9", 67.5, 176.0], ["M9", 67.5, 178.0],
  ["M9", 67.5, 180.0], ["M9", 67.5, 182.0], ["M9", 67.5, 184.0], ["M9", 67.5, 186.0],
  ["M9", 73.5, 172.0], ["M9", 73.5, 174.0], ["M9", 73.5, 176.0], ["M9", 73.5, 178.0],
  ["M9", 73.5, 180.0], ["M9", 73.5, 182.0], ["M9", 73.5, 184.0], ["M9", 73.5, 186.0],
  ["M9", 79.5, 172.0], ["M9", 79.5, 174.0], ["M9", 79.5, 176.0], ["M9", 79.5, 178.0],
  ["M9", 79.5, 180.0], ["M9", 79.5, 182.0], ["M9", 79.5, 184.0], ["M9", 79.5, 186.0],
  ["M9", 109.5, 172.0], ["M9", 109.5, 174.0], ["M9", 109.5, 176.0], ["M9", 109.5, 178.0],
  ["M9", 109.5, 180.0], ["M9", 109.5, 182.0], ["M9", 109.5, 184.0], ["M9", 109.5, 186.0],
  ["M9", 115.5, 172.0], ["M9", 115.5, 174.0], ["M9", 115.5, 176.0], ["M9", 115.5, 178.0],
  ["M9", 115.5, 180.0], ["M9", 115.5, 182.0], ["M9", 115.5, 184.0], ["M9", 115.5, 186.0],
  ["M9", 121.5, 172.0], ["M9", 121.5, 174.0], ["M9", 121.5, 176.0], ["M9", 121.5, 178.0],
  ["M9", 121.5, 180.0], ["M9", 121.5, 182.0], ["M9", 121.5, 184.0], ["M9", 121.5, 186.0],
  ["M9", 157.5, 172.0], ["M9", 157.5, 174.0], ["M9", 157.5, 176.0], ["M9", 157.5, 178.0],
  ["M9", 157.5, 180.0], ["M9", 157.5, 182.0], ["M9", 157.5, 184.0], ["M9", 157.5, 186.0],
  ["M9", 163.5, 172.0], ["M9", 163.5, 174.0], ["M9", 163.5, 176.0], ["M9", 163.5, 178.0],
  ["M9", 163.5, 180.0], ["M9", 163.5, 182.0], ["M9", 163.5, 184.0], ["M9", 163.5, 186.0],
  ["M9", 199.5, 172.0], ["M9", 199.5, 174.0], ["M9", 199.5, 176.0], ["M9", 199.5, 178.0],
  ["M9", 199.5, 180.0], ["M9", 199.5, 182.0], ["M9", 199.5, 184.0], ["M9", 199.5, 186.0],
  ["M9", 205.5, 172.0], ["M9", 205.5, 174.0], ["M9", 205.5, 176.0], ["M9", 205.5, 178.0],
  ["M9", 205.5, 180.0], ["M9", 205.5, 182.0], ["M9", 205.5, 184.0], ["M9", 205.5, 186.0]
]

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_cfg_n"]
modes = ["func"]
reason = "asynchronous reset inputs, each sampled by a two-flop synchronizer (wcb_sync) in every domain that it resets"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_front.req_level"]
reason = "register request level, into clk_core through u_cfg_core.u_req_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_core.ack_level"]
reason = "register acknowledge level, into clk_cfg through u_cfg_front.u_ack_sync"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_front.hold_write", "u_cfg_front.hold_addr", "u_cfg_front.hold_wdata"]
reason = "access fields, loaded only while the handshake is idle and held while the request level crosses; clk_core uses them only behind the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_core.hold_rdata"]
reason = "read data, loaded before the acknowledge level rises and held until the next access; clk_cfg loads cfg_rdata only behind the synchronized acknowledge"

# Outputs and inputs that the specification fixes or leaves unread
[[allow]]
what = "constant_output"
names = ["l2_wr0_addr[1]", "l2_wr1_addr[1]", "l2_wr0_txnid[7]", "l2_wr1_txnid[7]"]
reason = "addr[6] of a row is its channel's number, and the transaction ID's top bit is 0 by its encoding"

[[allow]]
what = "unread_input"
names = ["cfg_addr[0]", "cfg_addr[1]", "cfg_wdata[8]", "cfg_wdata[9]", "cfg_wdata[10]", "cfg_wdata[11]", "cfg_wdata[12]", "cfg_wdata[13]", "cfg_wdata[14]", "cfg_wdata[15]", "cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "registers are word-aligned and no writable field is wider than 8 bits, so the register map reads neither these address nor these data bits"
