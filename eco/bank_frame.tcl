# Bank outline of the released layout

# Read the die of the routed bank that the top was built around
set frame [open $::env(BANK_FRAME_DEF)]
set units 0
set die {}
while {[gets $frame line] >= 0} {
  regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units
  if {[regexp {^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)} $line -> x1 y1 x2 y2]} {
    set die [list $x1 $y1 $x2 $y2]
    break
  }
}
close $frame
if {$units == 0 || [llength $die] != 4} {
  utl::error FLW 941 "bank frame: no units or die area in $::env(BANK_FRAME_DEF)"
}

# Keep that die, and the core inside the flow's margin, whatever the new netlist's area
lassign $die x1 y1 x2 y2
set margin $::env(CORE_MARGIN_UM)
set ::env(DIE_AREA) [format "%.3f %.3f %.3f %.3f" [expr {double($x1) / $units}] [expr {double($y1) / $units}] \
  [expr {double($x2) / $units}] [expr {double($y2) / $units}]]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" [expr {double($x1) / $units + $margin}] \
  [expr {double($y1) / $units + $margin}] [expr {double($x2) / $units - $margin}] [expr {double($y2) / $units - $margin}]]
puts "bank frame: die $::env(DIE_AREA), core $::env(CORE_AREA) um, from [file tail $::env(BANK_FRAME_DEF)]"
