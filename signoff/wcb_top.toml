# wcb_top sign-off configuration
include = "signoff/wcb_top.limits.toml"
design = "design.json"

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
sources.VDD = [
  ["M9", 29.7, 60.8], ["M9", 29.7, 66.8], ["M9", 29.7, 72.8], ["M9", 40.5, 60.8],
  ["M9", 40.5, 66.8], ["M9", 40.5, 72.8], ["M9", 83.7, 60.8], ["M9", 83.7, 66.8],
  ["M9", 83.7, 72.8], ["M9", 94.5, 60.8], ["M9", 94.5, 66.8], ["M9", 94.5, 72.8],
  ["M9", 137.7, 60.8], ["M9", 137.7, 66.8], ["M9", 137.7, 72.8], ["M9", 148.5, 60.8],
  ["M9", 148.5, 66.8], ["M9", 148.5, 72.8], ["M9", 191.7, 60.8], ["M9", 191.7, 66.8],
  ["M9", 191.7, 72.8], ["M9", 202.5, 60.8], ["M9", 202.5, 66.8], ["M9", 202.5, 72.8],
  ["M9", 29.7, 149.9], ["M9", 29.7, 155.9], ["M9", 29.7, 161.9], ["M9", 40.5, 149.9],
  ["M9", 40.5, 155.9], ["M9", 40.5, 161.9], ["M9", 83.7, 149.9], ["M9", 83.7, 155.9],
  ["M9", 83.7, 161.9], ["M9", 94.5, 149.9], ["M9", 94.5, 155.9], ["M9", 94.5, 161.9],
  ["M9", 137.7, 149.9], ["M9", 137.7, 155.9], ["M9", 137.7, 161.9], ["M9", 148.5, 149.9],
  ["M9", 148.5, 155.9], ["M9", 148.5, 161.9], ["M9", 191.7, 149.9], ["M9", 191.7, 155.9],
  ["M9", 191.7, 161.9], ["M9", 202.5, 149.9], ["M9", 202.5, 155.9], ["M9", 202.5, 161.9]
]
sources.VSS = [
  ["M9", 2.7, 16.3], ["M9", 2.7, 22.3], ["M9", 2.7, 28.3], ["M9", 13.5, 16.3],
  ["M9", 13.5, 22.3], ["M9", 13.5, 28.3], ["M9", 56.7, 16.3], ["M9", 56.7, 22.3],
  ["M9", 56.7, 28.3], ["M9", 67.5, 16.3], ["M9", 67.5, 22.3], ["M9", 67.5, 28.3],
  ["M9", 110.7, 16.3], ["M9", 110.7, 22.3], ["M9", 110.7, 28.3], ["M9", 121.5, 16.3],
  ["M9", 121.5, 22.3], ["M9", 121.5, 28.3], ["M9", 164.7, 16.3], ["M9", 164.7, 22.3],
  ["M9", 164.7, 28.3], ["M9", 175.5, 16.3], ["M9", 175.5, 22.3], ["M9", 175.5, 28.3],
  ["M9", 2.7, 105.4], ["M9", 2.7, 111.4], ["M9", 2.7, 117.4], ["M9", 13.5, 105.4],
  ["M9", 13.5, 111.4], ["M9", 13.5, 117.4], ["M9", 56.7, 105.4], ["M9", 56.7, 111.4],
  ["M9", 56.7, 117.4], ["M9", 67.5, 105.4], ["M9", 67.5, 111.4], ["M9", 67.5, 117.4],
  ["M9", 110.7, 105.4], ["M9", 110.7, 111.4], ["M9", 110.7, 117.4], ["M9", 121.5, 105.4],
  ["M9", 121.5, 111.4], ["M9", 121.5, 117.4], ["M9", 164.7, 105.4], ["M9", 164.7, 111.4],
  ["M9", 164.7, 117.4], ["M9", 175.5, 105.4], ["M9", 175.5, 111.4], ["M9", 175.5, 117.4]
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
