# wcb_top sign-off configuration
include = "signoff/wcb_top.limits.toml"
design = "design.json"

# Partition views of the routed bank. CI names the interim ones of the bank's global placement.
[vars]
bank_views = "build/wcb_bank/views"
bank_gds = "build/wcb_bank/orfs/results/asap7/wcb_bank/base/6_final.gds"
bank_report = "build/signoff-bank/report.json"

# Flow outputs
[files]
synth = "build/wcb_top/synth/wcb_top.v"
def = "build/wcb_top/orfs/results/asap7/wcb_top/base/6_final.def"
gds = "build/wcb_top/orfs/results/asap7/wcb_top/base/6_final.gds"

# Top scan chains stitched after global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's four clk_core chains and its clk_cfg chain (scan bits 16 to 20) are stitched by location after the first global placement; scan_en at 0 holds every scan flop and clock gate on its functional input"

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

# Supply feed points, on the M9 straps under each 16 um bump
[power]
workload = "test=workload"         # steady four-store, one-snoop window of the workload run
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"
sources.VDD = [
  ["M9", 29.7, 65.6], ["M9", 29.7, 71.6], ["M9", 29.7, 77.6], ["M9", 40.5, 65.6],
  ["M9", 40.5, 71.6], ["M9", 40.5, 77.6], ["M9", 72.9, 65.6], ["M9", 72.9, 71.6],
  ["M9", 72.9, 77.6], ["M9", 83.7, 65.6], ["M9", 83.7, 71.6], ["M9", 83.7, 77.6],
  ["M9", 116.1, 65.6], ["M9", 116.1, 71.6], ["M9", 116.1, 77.6], ["M9", 126.9, 65.6],
  ["M9", 126.9, 71.6], ["M9", 126.9, 77.6], ["M9", 159.3, 65.6], ["M9", 159.3, 71.6],
  ["M9", 159.3, 77.6], ["M9", 170.1, 65.6], ["M9", 170.1, 71.6], ["M9", 170.1, 77.6],
  ["M9", 202.5, 65.6], ["M9", 202.5, 71.6], ["M9", 202.5, 77.6], ["M9", 213.3, 65.6],
  ["M9", 213.3, 71.6], ["M9", 213.3, 77.6], ["M9", 29.7, 161.0], ["M9", 29.7, 167.0],
  ["M9", 29.7, 173.0], ["M9", 40.5, 161.0], ["M9", 40.5, 167.0], ["M9", 40.5, 173.0],
  ["M9", 72.9, 161.0], ["M9", 72.9, 167.0], ["M9", 72.9, 173.0], ["M9", 83.7, 161.0],
  ["M9", 83.7, 167.0], ["M9", 83.7, 173.0], ["M9", 116.1, 161.0], ["M9", 116.1, 167.0],
  ["M9", 116.1, 173.0], ["M9", 126.9, 161.0], ["M9", 126.9, 167.0], ["M9", 126.9, 173.0],
  ["M9", 159.3, 161.0], ["M9", 159.3, 167.0], ["M9", 159.3, 173.0], ["M9", 170.1, 161.0],
  ["M9", 170.1, 167.0], ["M9", 170.1, 173.0], ["M9", 202.5, 161.0], ["M9", 202.5, 167.0],
  ["M9", 202.5, 173.0], ["M9", 213.3, 161.0], ["M9", 213.3, 167.0], ["M9", 213.3, 173.0]
]
sources.VSS = [
  ["M9", 24.3, 17.9], ["M9", 24.3, 23.9], ["M9", 24.3, 29.9], ["M9", 35.1, 17.9],
  ["M9", 35.1, 23.9], ["M9", 35.1, 29.9], ["M9", 67.5, 17.9], ["M9", 67.5, 23.9],
  ["M9", 67.5, 29.9], ["M9", 78.3, 17.9], ["M9", 78.3, 23.9], ["M9", 78.3, 29.9],
  ["M9", 110.7, 17.9], ["M9", 110.7, 23.9], ["M9", 110.7, 29.9], ["M9", 121.5, 17.9],
  ["M9", 121.5, 23.9], ["M9", 121.5, 29.9], ["M9", 153.9, 17.9], ["M9", 153.9, 23.9],
  ["M9", 153.9, 29.9], ["M9", 164.7, 17.9], ["M9", 164.7, 23.9], ["M9", 164.7, 29.9],
  ["M9", 197.1, 17.9], ["M9", 197.1, 23.9], ["M9", 197.1, 29.9], ["M9", 207.9, 17.9],
  ["M9", 207.9, 23.9], ["M9", 207.9, 29.9], ["M9", 24.3, 113.3], ["M9", 24.3, 119.3],
  ["M9", 24.3, 125.3], ["M9", 35.1, 113.3], ["M9", 35.1, 119.3], ["M9", 35.1, 125.3],
  ["M9", 67.5, 113.3], ["M9", 67.5, 119.3], ["M9", 67.5, 125.3], ["M9", 78.3, 113.3],
  ["M9", 78.3, 119.3], ["M9", 78.3, 125.3], ["M9", 110.7, 113.3], ["M9", 110.7, 119.3],
  ["M9", 110.7, 125.3], ["M9", 121.5, 113.3], ["M9", 121.5, 119.3], ["M9", 121.5, 125.3],
  ["M9", 153.9, 113.3], ["M9", 153.9, 119.3], ["M9", 153.9, 125.3], ["M9", 164.7, 113.3],
  ["M9", 164.7, 119.3], ["M9", 164.7, 125.3], ["M9", 197.1, 113.3], ["M9", 197.1, 119.3],
  ["M9", 197.1, 125.3], ["M9", 207.9, 113.3], ["M9", 207.9, 119.3], ["M9", 207.9, 125.3]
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
