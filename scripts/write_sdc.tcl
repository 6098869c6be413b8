# Resolved constraints of one mode

foreach lib $::env(SDC_LIBS) {
  read_liberty $lib
}
foreach lef $::env(SDC_LEFS) {
  read_lef $lef
}
read_def $::env(SDC_DEF)
source [file join [file dirname [info script]] read_parasitics.tcl]
read_parasitics $::env(SDC_SPEF)

# Source the mode's constraints on the built tree, as sign-off reads them
set ::clock_tree_built 1
source $::env(SDC_MODE_FILE)
set_propagated_clock [all_clocks]

write_sdc -no_timestamp -digits 4 $::env(SDC_OUT)
puts "write_sdc: wrote $::env(SDC_OUT)"
