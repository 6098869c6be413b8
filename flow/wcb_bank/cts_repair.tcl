# Bank repair after the clock tree

source $::env(WCB_FLOW)/common/report_stage.tcl

set block [ord::get_db_block]
set clock_port $::env(CLOCK_PORT)

# Walk the ungated part of the tree from the clock port through its buffers, and keep the nets
# that clock registers. Nets behind a clock gate are left out, because an SRAM hung there would
# lose edges whenever the gate is closed.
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
  utl::error FLW 941 "cts: no buffered register leaf found under $clock_port"
}

# Give each SRAM a buffer of its own, a sibling of the buffer that feeds the leaf buffer nearest to
# its clock pins. Its own wire to the pins, 20 to 45 um with 25 fF a pin, costs about the one level
# of the tree that this skips, and on a shared leaf the SRAM would be clocked late. The buffer
# stands beside its sibling, so that the net that they share keeps its length.
set hung 0
set index 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pins {}
  foreach pin $::env(SRAM_CLOCK_PINS) {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] eq "NULL"} {
      lappend pins $iterm
    }
  }
  if {[llength $pins] == 0} {
    continue
  }
  set box [[lindex $pins 0] getBBox]
  set nearest ""
  foreach leaf $leaves {
    set driver [lindex $leaf 1]
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $driver
      set nearest_distance $distance
    }
  }

  set sibling $nearest
  foreach iterm [[[$nearest findITerm A] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set sibling [$iterm getInst]
    }
  }

  set buffer [odb::dbInst_create $block [$nearest getMaster] "clkbuf_sram_$index"]
  set net [odb::dbNet_create $block "clknet_sram_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$sibling findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  foreach iterm $pins {
    $iterm connect $net
    incr hung
  }
  $buffer setLocation {*}[$sibling getLocation]
  $buffer setPlacementStatus PLACED
  puts "cts: [$inst getName] clocked by clkbuf_sram_$index beside [$sibling getName]"
  incr index
}
set expected [expr {5 * [llength $::env(SRAM_CLOCK_PINS)]}]
if {$hung != $expected} {
  utl::error FLW 942 "cts: $hung SRAM clock pins hung on the tree, expected $expected"
}
detailed_placement

# Read the constraints again behind the tree, so that the port budgets count from the mean clock
# arrival at the registers
set ::clock_tree_built 1
read_sdc $::env(WCB_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Stitch the chains again by clock leaf, when the flow asks for it
if {$::env(SCAN_LEAF_STITCH)} {
  source $::env(WCB_FLOW)/common/scan_leaf_stitch.tcl
  estimate_parasitics -placement
}
report_stage 4_cts_before_repair $clock_port

# Repair setup and hold at both corners, then legalize the new cells. The platform bars the HB
# delay cells with every other weak cell, but for hold one of them stands in for two buffers.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_stage 4_cts $clock_port
