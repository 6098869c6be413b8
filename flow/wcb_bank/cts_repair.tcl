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

# Read the constraints behind the tree, so that the port budgets count from the mean clock arrival
# at the registers and the SRAM taps below can be priced
set ::clock_tree_built 1
read_sdc $::env(WCB_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Take the registers' mean clock arrival at each corner
set register_mean {}
lassign [clock_sinks $clock_port] register_pins
foreach corner $::env(CORNERS) {
  set times [clock_arrivals $clock_port $corner $register_pins]
  dict set register_mean $corner [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

proc sram_clock_arrivals {clock inst corner} {
  set name [string map {\\ {}} [$inst getName]]
  set pins {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[get_full_name [get_cells -of_objects $pin]] eq $name} {
      lappend pins $pin
    }
  }
  return [clock_arrivals $clock $corner $pins]
}

# Give the SRAMs a branch of their own at the root, from a buffer beside the root buffer, so that
# their long wires do not load the clock port net
proc sram_trunk {block port_net sample} {
  set trunk [$block findNet clknet_sram_trunk]
  if {$trunk ne "NULL"} {
    return $trunk
  }
  set root ""
  foreach iterm [$port_net getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set root [$iterm getInst]
    }
  }
  set buffer [odb::dbInst_create $block [$sample getMaster] clkbuf_sram_trunk]
  set trunk [odb::dbNet_create $block clknet_sram_trunk]
  $trunk setSigType CLOCK
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $trunk
  $buffer setLocation {*}[$root getLocation]
  $buffer setPlacementStatus PLACED
  return $trunk
}

# Give each SRAM a clock buffer of its own beside its clock pins, on the first net up the tree from
# the nearest register leaf whose arrival puts both pins SRAM_CLOCK_LEAD_PS ahead of the registers'
# mean at the fast corner. The write pins need 50 ps of hold after wclk, and the lead covers it
# where hold buffers would otherwise stand before wdata_in and wmask_in. The placement estimate
# prices the long clock wire high, so the routed lead comes out larger.
set lead $::env(SRAM_CLOCK_LEAD_PS)
set fast_mean [dict get $register_mean fast]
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

  # List the nets up the tree, from the input of the leaf buffer's parent to the clock port
  set taps {}
  set upper $nearest
  while {$upper ne ""} {
    set net [[$upper findITerm A] getNet]
    set upper ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set upper [$iterm getInst]
      }
    }
    if {$upper ne ""} {
      lappend taps [[$upper findITerm A] getNet]
    }
  }
  if {[llength $taps] == 0} {
    set taps [list [[$nearest findITerm A] getNet]]
  }

  set buffer [odb::dbInst_create $block [$nearest getMaster] "clkbuf_sram_$index"]
  set net [odb::dbNet_create $block "clknet_sram_$index"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach iterm $pins {
    $iterm connect $net
    incr hung
  }

  # Stand the buffer in the first row below the macro, under its clock pins
  set row_y ""
  foreach row [$block getRows] {
    set y [[$row getBBox] yMin]
    if {[[$row getBBox] yMax] <= [[$inst getBBox] yMin] && ($row_y eq "" || $y > $row_y)} {
      set row_y $y
    }
  }
  $buffer setLocation [$box xMin] $row_y
  $buffer setPlacementStatus PLACED

  # Try each tap from the lowest up, and keep the first that gives the lead
  set level 0
  foreach tap $taps {
    incr level
    set input [$buffer findITerm A]
    if {[$input getNet] ne "NULL"} {
      $input disconnect
    }
    if {[llength [$tap getBTerms]] > 0} {
      set tap [sram_trunk $block $tap $nearest]
    }
    $input connect $tap
    estimate_parasitics -placement
    set latest [tcl::mathfunc::max {*}[sram_clock_arrivals $clock_port $inst fast]]
    puts [format "cts: [$inst getName] tapped %d above its leaf on [$tap getName]: fast %.1f ps, %+.1f ps from the registers' mean" \
      $level $latest [expr {$latest - $fast_mean}]]
    if {$latest <= $fast_mean - $lead} {
      break
    }
  }
  if {$latest > $fast_mean - $lead} {
    puts [format "cts: [$inst getName] stays %.1f ps short of the lead at the root" [expr {$latest - $fast_mean + $lead}]]
  }
  puts "cts: [$inst getName] clocked by clkbuf_sram_$index on [$tap getName], $level levels above [$nearest getName]"
  incr index
}
set expected [expr {5 * [llength $::env(SRAM_CLOCK_PINS)]}]
if {$hung != $expected} {
  utl::error FLW 942 "cts: $hung SRAM clock pins hung on the tree, expected $expected"
}
detailed_placement
read_sdc $::env(WCB_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Report each SRAM's clock pins against the registers' mean at both corners
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach corner $::env(CORNERS) {
    set times [sram_clock_arrivals $clock_port $inst $corner]
    set mean [dict get $register_mean $corner]
    puts [format "cts: [$inst getName] clock pins at %s: %.1f to %.1f ps, registers' mean %.1f ps, %+.1f to %+.1f ps from it" \
      $corner [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $mean \
      [expr {[tcl::mathfunc::min {*}$times] - $mean}] [expr {[tcl::mathfunc::max {*}$times] - $mean}]]
  }
}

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
