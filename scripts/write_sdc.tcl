# Resolved constraints of one mode

# Load every corner, so that each port budget counts from a register near the mean clock arrival at
# all of them. Sign-off loads one corner at a time and takes the register nearest the mean of that one.
define_corners {*}$::env(SDC_CORNERS)
foreach corner $::env(SDC_CORNERS) {
  foreach lib $::env(SDC_LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
}
foreach lef $::env(SDC_LEFS) {
  read_lef $lef
}
read_def $::env(SDC_DEF)
source [file join [file dirname [info script]] read_parasitics.tcl]
foreach corner $::env(SDC_CORNERS) {
  read_parasitics $::env(SDC_SPEF_$corner) $corner
}

# Source the mode's constraints on the built tree, as sign-off reads them
set ::clock_tree_built 1
source $::env(SDC_MODE_FILE)
set_propagated_clock [all_clocks]

write_sdc -no_timestamp -digits 4 $::env(SDC_OUT)
puts "write_sdc: wrote $::env(SDC_OUT)"
