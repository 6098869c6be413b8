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

# Place the partitions 2x2, each with its port edge on the spine
set right_x [expr {$die_width - $bank_width}]
foreach {index x y orientation} [list \
    0 0 $spine_top R0 \
    1 $right_x $spine_top MY \
    2 0 0 MX \
    3 $right_x 0 R180] {
  set name [[dict get $banks $index] getName]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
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

# Stand each log SRAM in the spine under the drain half of a column, its inner
# edge 2 um short of the middle of the partitions' port edge, with its pins
# facing the centre
set log_master [[dict get $logs 0] getMaster]
set log_width [ord::dbu_to_microns [$log_master getWidth]]
set log_height [ord::dbu_to_microns [$log_master getHeight]]
set log_y [expr {($spine_bottom + $spine_top - $log_height) / 2}]
set left_x [expr {$bank_width / 2 - 2 - $log_width}]
set right_x [expr {$die_width - $bank_width / 2 + 2}]
foreach {index x orientation} [list 0 $left_x MY 1 $right_x R0] {
  set name [[dict get $logs $index] getName]
  place_macro -macro_name $name -location [list $x $log_y] -orientation $orientation
  puts "floorplan: log half $index ($name) at $x $log_y $orientation"
}
