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
  ["M9", 29.7, 5.9], ["M9", 29.7, 11.9], ["M9", 29.7, 17.9], ["M9", 40.5, 5.9],
  ["M9", 40.5, 11.9], ["M9", 40.5, 17.9], ["M9", 72.9, 5.9], ["M9", 72.9, 11.9],
  ["M9", 72.9, 17.9], ["M9", 83.7, 5.9], ["M9", 83.7, 11.9], ["M9", 83.7, 17.9],
  ["M9", 116.1, 5.9], ["M9", 116.1, 11.9], ["M9", 116.1, 17.9], ["M9", 126.9, 5.9],
  ["M9", 126.9, 11.9], ["M9", 126.9, 17.9], ["M9", 159.3, 5.9], ["M9", 159.3, 11.9],
  ["M9", 159.3, 17.9], ["M9", 170.1, 5.9], ["M9", 170.1, 11.9], ["M9", 170.1, 17.9],
  ["M9", 202.5, 5.9], ["M9", 202.5, 11.9], ["M9", 202.5, 17.9], ["M9", 213.3, 5.9],
  ["M9", 213.3, 11.9], ["M9", 213.3, 17.9], ["M9", 29.7, 53.7], ["M9", 29.7, 59.7],
  ["M9", 29.7, 65.7], ["M9", 40.5, 53.7], ["M9", 40.5, 59.7], ["M9", 40.5, 65.7],
  ["M9", 72.9, 53.7], ["M9", 72.9, 59.7], ["M9", 72.9, 65.7], ["M9", 83.7, 53.7],
  ["M9", 83.7, 59.7], ["M9", 83.7, 65.7], ["M9", 116.1, 53.7], ["M9", 116.1, 59.7],
  ["M9", 116.1, 65.7], ["M9", 126.9, 53.7], ["M9", 126.9, 59.7], ["M9", 126.9, 65.7],
  ["M9", 159.3, 53.7], ["M9", 159.3, 59.7], ["M9", 159.3, 65.7], ["M9", 170.1, 53.7],
  ["M9", 170.1, 59.7], ["M9", 170.1, 65.7], ["M9", 202.5, 53.7], ["M9", 202.5, 59.7],
  ["M9", 202.5, 65.7], ["M9", 213.3, 53.7], ["M9", 213.3, 59.7], ["M9", 213.3, 65.7],
  ["M9", 29.7, 101.4], ["M9", 29.7, 107.4], ["M9", 29.7, 113.4], ["M9", 40.5, 101.4],
  ["M9", 40.5, 107.4], ["M9", 40.5, 113.4], ["M9", 72.9, 101.4], ["M9", 72.9, 107.4],
  ["M9", 72.9, 113.4], ["M9", 83.7, 101.4], ["M9", 83.7, 107.4], ["M9", 83.7, 113.4],
  ["M9", 116.1, 101.4], ["M9", 116.1, 107.4], ["M9", 116.1, 113.4], ["M9", 126.9, 101.4],
  ["M9", 126.9, 107.4], ["M9", 126.9, 113.4], ["M9", 159.3, 101.4], ["M9", 159.3, 107.4],
  ["M9", 159.3, 113.4], ["M9", 170.1, 101.4], ["M9", 170.1, 107.4], ["M9", 170.1, 113.4],
  ["M9", 202.5, 101.4], ["M9", 202.5, 107.4], ["M9", 202.5, 113.4], ["M9", 213.3, 101.4],
  ["M9", 213.3, 107.4], ["M9", 213.3, 113.4], ["M9", 29.7, 149.1], ["M9", 29.7, 155.1],
  ["M9", 29.7, 161.1], ["M9", 40.5, 149.1], ["M9", 40.5, 155.1], ["M9", 40.5, 161.1],
  ["M9", 72.9, 149.1], ["M9", 72.9, 155.1], ["M9", 72.9, 161.1], ["M9", 83.7, 149.1],
  ["M9", 83.7, 155.1], ["M9", 83.7, 161.1], ["M9", 116.1, 149.1], ["M9", 116.1, 155.1],
  ["M9", 116.1, 161.1], ["M9", 126.9, 149.1], ["M9", 126.9, 155.1], ["M9", 126.9, 161.1],
  ["M9", 159.3, 149.1], ["M9", 159.3, 155.1], ["M9", 159.3, 161.1], ["M9", 170.1, 149.1],
  ["M9", 170.1, 155.1], ["M9", 170.1, 161.1], ["M9", 202.5, 149.1], ["M9", 202.5, 155.1],
  ["M9", 202.5, 161.1], ["M9", 213.3, 149.1], ["M9", 213.3, 155.1], ["M9", 213.3, 161.1]
]
sources.VSS = [
  ["M9", 24.3, 29.8], ["M9", 24.3, 35.8], ["M9", 24.3, 41.8], ["M9", 35.1, 29.8],
  ["M9", 35.1, 35.8], ["M9", 35.1, 41.8], ["M9", 67.5, 29.8], ["M9", 67.5, 35.8],
  ["M9", 67.5, 41.8], ["M9", 78.3, 29.8], ["M9", 78.3, 35.8], ["M9", 78.3, 41.8],
  ["M9", 110.7, 29.8], ["M9", 110.7, 35.8], ["M9", 110.7, 41.8], ["M9", 121.5, 29.8],
  ["M9", 121.5, 35.8], ["M9", 121.5, 41.8], ["M9", 153.9, 29.8], ["M9", 153.9, 35.8],
  ["M9", 153.9, 41.8], ["M9", 164.7, 29.8], ["M9", 164.7, 35.8], ["M9", 164.7, 41.8],
  ["M9", 197.1, 29.8], ["M9", 197.1, 35.8], ["M9", 197.1, 41.8], ["M9", 207.9, 29.8],
  ["M9", 207.9, 35.8], ["M9", 207.9, 41.8], ["M9", 24.3, 77.5], ["M9", 24.3, 83.5],
  ["M9", 24.3, 89.5], ["M9", 35.1, 77.5], ["M9", 35.1, 83.5], ["M9", 35.1, 89.5],
  ["M9", 67.5, 77.5], ["M9", 67.5, 83.5], ["M9", 67.5, 89.5], ["M9", 78.3, 77.5],
  ["M9", 78.3, 83.5], ["M9", 78.3, 89.5], ["M9", 110.7, 77.5], ["M9", 110.7, 83.5],
  ["M9", 110.7, 89.5], ["M9", 121.5, 77.5], ["M9", 121.5, 83.5], ["M9", 121.5, 89.5],
  ["M9", 153.9, 77.5], ["M9", 153.9, 83.5], ["M9", 153.9, 89.5], ["M9", 164.7, 77.5],
  ["M9", 164.7, 83.5], ["M9", 164.7, 89.5], ["M9", 197.1, 77.5], ["M9", 197.1, 83.5],
  ["M9", 197.1, 89.5], ["M9", 207.9, 77.5], ["M9", 207.9, 83.5], ["M9", 207.9, 89.5],
  ["M9", 24.3, 125.2], ["M9", 24.3, 131.2], ["M9", 24.3, 137.2], ["M9", 35.1, 125.2],
  ["M9", 35.1, 131.2], ["M9", 35.1, 137.2], ["M9", 67.5, 125.2], ["M9", 67.5, 131.2],
  ["M9", 67.5, 137.2], ["M9", 78.3, 125.2], ["M9", 78.3, 131.2], ["M9", 78.3, 137.2],
  ["M9", 110.7, 125.2], ["M9", 110.7, 131.2], ["M9", 110.7, 137.2], ["M9", 121.5, 125.2],
  ["M9", 121.5, 131.2], ["M9", 121.5, 137.2], ["M9", 153.9, 125.2], ["M9", 153.9, 131.2],
  ["M9", 153.9, 137.2], ["M9", 164.7, 125.2], ["M9", 164.7, 131.2], ["M9", 164.7, 137.2],
  ["M9", 197.1, 125.2], ["M9", 197.1, 131.2], ["M9", 197.1, 137.2], ["M9", 207.9, 125.2],
  ["M9", 207.9, 131.2], ["M9", 207.9, 137.2], ["M9", 24.3, 173.0], ["M9", 24.3, 179.0],
  ["M9", 24.3, 185.0], ["M9", 35.1, 173.0], ["M9", 35.1, 179.0], ["M9", 35.1, 185.0],
  ["M9", 67.5, 173.0], ["M9", 67.5, 179.0], ["M9", 67.5, 185.0], ["M9", 78.3, 173.0],
  ["M9", 78.3, 179.0], ["M9", 78.3, 185.0], ["M9", 110.7, 173.0], ["M9", 110.7, 179.0],
  ["M9", 110.7, 185.0], ["M9", 121.5, 173.0], ["M9", 121.5, 179.0], ["M9", 121.5, 185.0],
  ["M9", 153.9, 173.0], ["M9", 153.9, 179.0], ["M9", 153.9, 185.0], ["M9", 164.7, 173.0],
  ["M9", 164.7, 179.0], ["M9", 164.7, 185.0], ["M9", 197.1, 173.0], ["M9", 197.1, 179.0],
  ["M9", 197.1, 185.0], ["M9", 207.9, 173.0], ["M9", 207.9, 179.0], ["M9", 207.9, 185.0]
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
