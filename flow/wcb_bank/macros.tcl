# Bank macro row

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

# Find the macros in row order, left to right
set row {}
foreach pattern $::env(MACRO_ROW_ORDER) {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [string map {\\ ""} [$inst getName]]] && [lsearch -exact $row $inst] < 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 931 "macros: pattern $pattern matches [llength $found] macros, not one"
  }
  lappend row [lindex $found 0]
}
set macro_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macro_count
  }
}
if {$macro_count != [llength $row]} {
  utl::error FLW 932 "macros: $macro_count macros, [llength $row] in the row order"
}

# Snap to the site in x and to the M4 pitch in y, so the pins sit on tracks
proc snap {value step} {
  return [expr {floor($value / $step + 0.5) * $step}]
}
set site_width 0.054
set track_y 0.048

set master [[lindex $row 0] getMaster]
set width [expr {double([$master getWidth]) / $dbu}]
set height [expr {double([$master getHeight]) / $dbu}]
set channel [snap $::env(MACRO_CHANNEL_UM) $site_width]
set back_gap [snap $::env(MACRO_BACK_GAP_UM) $site_width]

# Pins face in pairs, R0 pins on the left edge and MY pins on the right
set orients {R0 MY R0 MY R0}
set gaps [list $back_gap $channel $back_gap $channel]
set row_width [expr {5 * $width + 2 * $channel + 2 * $back_gap}]
set x [snap [expr {($core_left + $core_right - $row_width) / 2.0}] $site_width]
set y [expr {floor(($core_top - $height) / $track_y + 1e-6) * $track_y}]

set places {}
foreach inst $row orient $orients gap [concat $gaps 0] {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  puts [format "macros: %s %s at %.3f %.3f" [$inst getName] $orient $x $y]
  lappend places [list $inst $x $orient]
  set x [snap [expr {$x + $width + $gap}] $site_width]
}

# Soft blockages keep cells out of the channel mouths and off the outer pin face
set halo_x $::env(MACRO_ROWS_HALO_X)
set halo_y $::env(MACRO_ROWS_HALO_Y)
set mouth 3.0
set bottom $y
foreach {left_index right_index} {1 2 3 4} {
  set left_edge [expr {[lindex $places $left_index 1] + $width}]
  set right_edge [lindex $places $right_index 1]
  create_blockage -soft -region [list [expr {$left_edge - $halo_x}] [expr {$bottom - $halo_y - $mouth}] \
    [expr {$right_edge + $halo_x}] $bottom]
}
set outer [lindex $places 0 1]
create_blockage -soft -region [list [expr {$outer - $halo_x - $mouth}] [expr {$bottom - $halo_y - $mouth}] \
  $outer $core_top]
puts [format "macros: row %.3f um wide, channels %.3f um, bottom at %.3f" $row_width $channel $bottom]
