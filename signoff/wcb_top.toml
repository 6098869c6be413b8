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
