# Netlist of a placed level from its DEF

foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

# Leave out the cells that carry no logic
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(CHECK_NETLIST)
puts "def_netlist: wrote $::env(CHECK_NETLIST)"
