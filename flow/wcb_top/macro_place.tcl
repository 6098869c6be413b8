# Partition and log SRAM placement

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]

# Find the four partitions and number them from their instance names
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "wcb_bank"} {
    regexp {(\d+)\D*$} [$inst getName] -> index
    dict set banks $index $inst
  }
}
if {[lsort [dict keys $banks]] ne {0 1 2 3}} {
  error "expected partitions 0 to 3, found [dict keys $banks]"
}

set bank_master [[dict get $banks 0] getMaster]
set bank_width [ord::dbu_to_microns [$bank_master getWidth]]
set bank_height [ord::dbu_to_microns [$bank_master getHeight]]
set spine_bottom $bank_height
set spine_top [expr {$die_height - $bank_height}]
puts "floorplan: partition $bank_width x $bank_height um, spine $spine_bottom to $spine_top um"

# Put the mirrored column where its M5 pins fall on the top's M5 tracks, at
# most the column gap away from the left column. A pin at x in the partition
# lies at origin + width - x in a mirrored copy, and the partition's tracks
# start where the top's do, so the origin must be 2 * offset - width on the
# track pitch. M3 pins can't meet their grid in both orientations at once.
set gap $::env(WCB_COLUMN_GAP)
set grid [$block findTrackGrid [[ord::get_db_tech] findLayer M5]]
set pitch [lindex [$grid getGridPatternX 0] 2]
set offset [lindex [$grid getGridPatternX 0] 0]
set width_dbu [$bank_master getWidth]
set limit_dbu [ord::microns_to_dbu [expr {$bank_width + $gap}]]
set phase [expr {((2 * $offset - $width_dbu) % $pitch + $pitch) % $pitch}]
set right_dbu [expr {$limit_dbu - (($limit_dbu - $phase) % $pitch + $pitch) % $pitch}]
set right_x [ord::dbu_to_microns $right_dbu]
puts "floorplan: column gap [expr {$right_x - $bank_width}] um"

# Place the partitions 2x2, each with its port edge on the spine
foreach {index x y orientation} [list \
    0 0 $spine_top R0 \
    1 $right_x $spine_top MY \
    2 0 0 MX \
    3 $right_x 0 R180] {
  set name [[dict get $banks $index] getName]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  puts "floorplan: partition $index ($name) at $x $y $orientation"
}

# Find the log SRAMs, half 0 and half 1
set logs {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    regexp {(\d+)\D*$} [$inst getName] -> index
    dict set logs $index $inst
  }
}
if {[lsort [dict keys $logs]] ne {0 1}} {
  error "expected log halves 0 and 1, found [dict keys $logs]"
}

# Stand each log SRAM at an outer end of the spine, 2 um from the die's edge
# and under the drain half of its column, with its pins facing the centre.
# Only the L2 channel's port wires then pass it, on M6, and the drain rows
# drop straight into the arbiter beside it.
set log_master [[dict get $logs 0] getMaster]
set log_width [ord::dbu_to_microns [$log_master getWidth]]
set log_height [ord::dbu_to_microns [$log_master getHeight]]
set log_y [expr {($spine_bottom + $spine_top - $log_height) / 2}]
set log_left_x 2
set log_right_x [expr {$die_width - 2 - $log_width}]
foreach {index x orientation} [list 0 $log_left_x MY 1 $log_right_x R0] {
  set name [[dict get $logs $index] getName]
  place_macro -macro_name $name -location [list $x $log_y] -orientation $orientation
  puts "floorplan: log half $index ($name) at $x $log_y $orientation"
}

# Keep global placement out of a channel TOP_CENTRE_CHANNEL wide down the
# middle of the spine, under the column gap, which the nets between the two
# halves of the die must cross
if {[info exists ::env(TOP_CENTRE_CHANNEL)] && $::env(TOP_CENTRE_CHANNEL) > 0} {
  set microns [$block getDbUnitsPerMicron]
  set middle [expr {($bank_width + $right_x) / 2.0}]
  set left [expr {$middle - $::env(TOP_CENTRE_CHANNEL) / 2.0}]
  set right [expr {$middle + $::env(TOP_CENTRE_CHANNEL) / 2.0}]
  set blockage [odb::dbBlockage_create $block [expr {int($left * $microns)}] [expr {int($spine_bottom * $microns)}] \
    [expr {int($right * $microns)}] [expr {int($spine_top * $microns)}]]
  $blockage setSoft
  puts [format "floorplan: soft placement blockage over the spine from %.3f to %.3f um" $left $right]
}
