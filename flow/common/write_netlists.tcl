# Final netlists with and without the physical-only cells

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(NETLIST_ODB)

# Leave out fill, tap and decap cells, and keep tie cells, which drive logic
set physical [find_physical_only_masters]
puts "netlists: physical-only masters [lsort $physical]"
write_verilog -remove_cells $physical $::env(NETLIST_LOGICAL)
puts "netlists: $::env(NETLIST_LOGICAL)"

# Keep every cell, with its supply pins
write_verilog -include_pwr_gnd $::env(NETLIST_PHYSICAL)
puts "netlists: $::env(NETLIST_PHYSICAL)"
