# Top repair after the clock tree

source $::env(WCB_FLOW)/wcb_top/report_stage.tcl

set block [ord::get_db_block]
set clock_port $::env(CLOCK_PORT)

# Walk the ungated part of the tree from the clock port through its buffers,
# and keep the nets that clock registers. Nets behind a clock gate are left
# out, because an SRAM hung there would lose edges whenever the gate is closed.
set tree_nets [list [[$block findBTerm $clock_port] getNet]]
set leaves {}
for {set index 0} {$index < [llength $tree_nets]} {incr index} {
  set net [lindex $tree_nets $index]
  set driver ""
  set registers 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$iterm isOutputSignal]} {
      set driver $inst
    } elseif {[string match BUF* [$master getName]]} {
      lappend tree_nets [[$inst findITerm Y] getNet]
    } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
      incr registers
    }
  }
  if {$registers > 0 && $driver ne ""} {
    lappend leaves [list $net $driver]
  }
}
if {[llength $leaves] == 0} {
  utl::error FLW 932 "cts: no buffered register leaf found under $clock_port"
}

# Give each log SRAM a buffer of its own at the leaf level, fed from the net
# above the leaf buffer nearest to its clock pin, so that the SRAM is clocked
# with the registers that feed it
set dbu [$block getDbUnitsPerMicron]
set hung 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
    continue
  }
  set pin [$inst findITerm clk]
  if {[$pin getNet] ne "NULL"} {
    utl::error FLW 933 "cts: [$inst getName]/clk is already clocked"
  }
  set box [$pin getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]

  set nearest ""
  foreach leaf $leaves {
    set driver [lindex $leaf 1]
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $driver
      set nearest_distance $distance
    }
  }
  set parent [[$nearest findITerm A] getNet]

  set buffer [odb::dbInst_create $block [$nearest getMaster] "clkbuf_log_$hung"]
  set net [odb::dbNet_create $block "clknet_log_$hung"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $pin connect $net

  # Start the buffer 2 um beside the pin, on the side away from the SRAM
  set side [expr {$pin_x < ([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2 ? -1 : 1}]
  $buffer setLocation [expr {$pin_x + $side * 2 * $dbu}] $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s clocked by clkbuf_log_%d from %s, %.1f um from the leaf buffer" [$inst getName] $hung \
    [$parent getName] [expr {double($nearest_distance) / $dbu}]]
  incr hung
}
if {$hung != 2} {
  utl::error FLW 934 "cts: $hung log SRAMs hung on the tree, expected 2"
}
detailed_placement

# Read the constraints again behind the tree, so that the port budgets count
# from the mean clock arrival at the registers
set ::clock_tree_built 1
read_sdc $::env(WCB_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Stitch the top's chains again by clock leaf, when the flow asks for it
if {$::env(SCAN_LEAF_STITCH)} {
  source $::env(WCB_FLOW)/common/scan_leaf_stitch.tcl
  estimate_parasitics -placement
}
report_top_stage 4_cts_before_repair $clock_port

# Repair setup and hold at both corners, then legalize the new cells. The
# platform bars the HB delay cells with every other weak cell, but for hold
# one of them stands in for two buffers. Most scan hops join two leaves of the
# tree and miss hold by a few ps, so hold repair may add a buffer for each of
# two thirds of the flops, above its usual cap.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
repair_timing_helper -max_buffer_percent 40
source $::env(WCB_FLOW)/wcb_top/port_buffers.tcl
restore_port_buffers
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_top_stage 4_cts $clock_port
