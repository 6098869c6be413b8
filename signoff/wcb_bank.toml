# wcb_bank sign-off configuration
include = "signoff/wcb_bank.limits.toml"
design = "designs/wcb_bank.json"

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
