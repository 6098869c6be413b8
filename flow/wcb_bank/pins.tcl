# Bank port band

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax] - [$die xMin]) / $dbu}]
set middle [expr {$die_width / 2.0}]

# Sort the ports by the interface they belong to
set store {}
set drain {}
set control {}
foreach term [$block getBTerms] {
  set name [$term getName]
  if {[$term getSigType] in {POWER GROUND} || $name eq "clk_core"} {
    continue
  }
  if {[string match st_* $name] || [string match snp_* $name]} {
    lappend store $name
  } elseif {[string match dr_* $name] || [string match comp_* $name]} {
    lappend drain $name
  } else {
    lappend control $name
  }
}

# Put the clock at the middle of the port edge
place_pin -pin_name clk_core -layer M5 -location [list $middle 0] -force_to_die_boundary

# Keep every port on the bottom edge, which faces the spine in the R0 copy
set corner 2.0
set gap 0.5
set_io_pin_constraint -pin_names $store -region [format "bottom:%.3f-%.3f" [expr {$middle + $gap}] [expr {$die_width - $corner}]]
set_io_pin_constraint -pin_names $drain -region [format "bottom:%.3f-%.3f" $corner [expr {$middle - $gap}]]
set_io_pin_constraint -pin_names $control -region [format "bottom:%.3f-%.3f" [expr {0.35 * $die_width}] [expr {0.65 * $die_width}]]
puts "pins: [llength $store] store and snoop ports on the right half, [llength $drain] drain ports on the left half, [llength $control] others near the clock"
