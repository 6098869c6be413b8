# Bank core size

source $::env(WCB_FLOW)/common/scan_cells.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set excluded [scan_excluded_prefixes]

# Sum cell area as it will be after the scan swap
set cell_area 0.0
set macro_area 0.0
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macros
    continue
  }
  set twin_name [scan_twin_name [$master getName]]
  if {$twin_name ne "" && ![scan_is_excluded [$inst getName] $excluded]} {
    set twin [$db findMaster $twin_name]
    set area [expr {double([$twin getWidth]) * [$twin getHeight] / ($dbu * $dbu)}]
  }
  set cell_area [expr {$cell_area + $area}]
}
if {$macros != 5} {
  utl::error FLW 921 "floorplan: $macros macros found, the bank has 5"
}

# Landscape core at the starting utilization
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set core_area [expr {($cell_area + $::env(MACRO_AREA_UM2)) / $::env(CORE_UTIL_TARGET)}]
set width [expr {sqrt($core_area * $::env(CORE_ASPECT_TARGET))}]
set rows [expr {2 * round($core_area / $width / $row_height / 2.0)}]
set height [expr {$rows * $row_height}]
set sites [expr {round($core_area / $height / $site_width)}]
set width [expr {$sites * $site_width}]

set margin $::env(CORE_MARGIN_UM)
set core_right [expr {$margin + $width}]
set core_top [expr {$margin + $height}]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin $core_right $core_top]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" [expr {$core_right + $margin}] [expr {$core_top + $margin}]]

puts [format "floorplan: cells after scan %.1f um2, macros %.1f um2 (%d)" $cell_area $macro_area $macros]
puts [format "floorplan: core %.3f x %.3f um (%d rows), aspect %.2f, utilization %.1f%%" \
  $width $height $rows [expr {$width / $height}] \
  [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}]]
