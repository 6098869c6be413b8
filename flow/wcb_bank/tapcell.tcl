# Bank taps

# Cut rows at the macro halos, so the pin channels hold no rows, and tap every row piece
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y) \
  -row_min_width 14

# Report the shortest row pieces left
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set shortest 1e9
foreach row [$block getRows] {
  set box [$row getBBox]
  set length [expr {double([$box xMax] - [$box xMin]) / $dbu}]
  set shortest [expr {min($shortest, $length)}]
}
puts [format "tapcell: %d rows, shortest %.2f um" [llength [$block getRows]] $shortest]
