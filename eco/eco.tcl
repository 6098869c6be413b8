# Release 1.2 ECO on the routed top: zeroed disabled L2 byte lanes

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# Load the routed top with the sign-off's parasitics
read_db $::env(ECO_START_ODB)
set ::clock_tree_built 1
read_sdc $::env(WCB_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
foreach {corner file} {slow SS fast FF} {
  read_spef -corner $corner $::env(ECO_PARASITICS)/$file.spef
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lane_pins [get_pins -quiet {u_l2_arbiter*.l2_wr_data*/D u_l2_arbiter*.l2_wr_be*/D}]
puts "eco: [llength $lane_pins] output register data inputs"
if {[llength $lane_pins] != 576} {
  utl::error FLW 961 "eco: expected the 576 data and byte-enable inputs of both output registers"
}

proc eco_slack {pins kind} {
  set worst 1e30
  foreach pin $pins {
    set slack [get_property $pin [expr {$kind eq "setup" ? "slack_max" : "slack_min"}]]
    if {$slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Report the output registers' paths before the edit
puts [format "eco: before, output registers setup %.1f ps, hold %.1f ps, design setup %.1f ps, hold %.1f ps" \
  [eco_slack $lane_pins setup] [eco_slack $lane_pins hold] \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
report_checks -path_delay max -through [get_pins {u_l2_arbiter*.l2_wr_data*/D}] -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1

# Note every cell that the ECO must leave where it stands
set frozen {}
foreach inst [$block getInsts] {
  lappend frozen $inst
}

# Take the fill out, keeping each cell's master and place
set fill {}
foreach inst $frozen {
  if {[string match FILLER_* [$inst getName]]} {
    lassign [$inst getLocation] x y
    lappend fill [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]]
  }
}
set kept {}
foreach inst $frozen {
  if {[string match FILLER_* [$inst getName]]} {
    odb::dbInst_destroy $inst
  } else {
    lappend kept $inst
  }
}
set frozen $kept
puts "eco: [llength $fill] fill cells taken out"

global_route -start_incremental

# Mask each data bit by its byte enable, with a gate beside the data register
set db [ord::get_db]
set gate_master [$db findMaster $::env(ECO_GATE_CELL)]
set buffer_master [$db findMaster $::env(ECO_BUFFER_CELL)]
set new_insts {}
set touched {}
set lanes {}
foreach channel {0 1} {
  for {set byte 0} {$byte < 32} {incr byte} {
    set enable [$block findInst "u_l2_arbiter$channel.l2_wr_be\[$byte\]\$_DFF_P_"]
    set enable_net [[$enable findITerm D] getNet]
    lappend touched $enable_net
    set gates {}
    for {set bit 0} {$bit < 8} {incr bit} {
      set index [expr {8 * $byte + $bit}]
      set register [$block findInst "u_l2_arbiter$channel.l2_wr_data\[$index\]\$_DFF_P_"]
      if {$register eq "NULL" || $enable eq "NULL"} {
        utl::error FLW 962 "eco: output register bit $index of channel $channel not found"
      }
      set data_pin [$register findITerm D]
      set data_net [$data_pin getNet]
      set name "eco_lane_mask$channel\_$index"
      set gate [odb::dbInst_create $block $gate_master $name]
      set masked [odb::dbNet_create $block "${name}_net"]
      $data_pin disconnect
      $data_pin connect $masked
      [$gate findITerm A] connect $data_net
      [$gate findITerm B] connect $enable_net
      [$gate findITerm Y] connect $masked
      lassign [$register getLocation] x y
      $gate setLocation $x $y
      $gate setPlacementStatus PLACED
      lappend new_insts $gate
      lappend gates $gate
      lappend touched $data_net $masked
    }
    lappend lanes [list $channel $byte $enable_net $gates]
  }
}
puts "eco: [llength $new_insts] mask gates added"

# Place the new cells with every other cell locked, then give each its own status back
proc place_new_cells {frozen} {
  set status {}
  foreach inst $frozen {
    lappend status [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
  detailed_placement
  foreach inst $frozen old $status {
    $inst setPlacementStatus $old
  }
}

place_new_cells $frozen
check_placement -verbose

# Route the changed nets from scratch, every other wire kept
proc route_touched {nets label} {
  foreach net [lsort -unique $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion_$label.rpt
  estimate_parasitics -global_routing
  puts [format "eco: global route %s, output registers setup %.1f ps, hold %.1f ps, design setup %.1f ps, hold %.1f ps" \
    $label [eco_slack $::lane_pins setup] [eco_slack $::lane_pins hold] \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

global_connect
route_touched $touched gates

# Buffer each byte enable whose eight gates leave its path short of the margin at global route
proc lane_slack {gates} {
  set pins {}
  foreach gate $gates {
    foreach load [[[$gate findITerm Y] getNet] getITerms] {
      if {[$load isInputSignal]} {
        lappend pins [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
      }
    }
  }
  return [eco_slack $pins setup]
}

global_route -start_incremental
set touched {}
set buffers {}
set slacks {}
foreach lane $lanes {
  lassign $lane channel byte enable_net gates
  set slack [lane_slack $gates]
  dict set slacks $channel,$byte $slack
  if {$slack >= $::env(ECO_BUFFER_MARGIN_PS)} {
    continue
  }
  set name "eco_lane_enable$channel\_$byte"
  set buffer [odb::dbInst_create $block $buffer_master $name]
  set lane_net [odb::dbNet_create $block "${name}_net"]
  [$buffer findITerm A] connect $enable_net
  [$buffer findITerm Y] connect $lane_net
  set sum_x 0
  set sum_y 0
  foreach gate $gates {
    [$gate findITerm B] disconnect
    [$gate findITerm B] connect $lane_net
    lassign [$gate getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  $buffer setLocation [expr {$sum_x / 8}] [expr {$sum_y / 8}]
  $buffer setPlacementStatus PLACED
  lappend new_insts $buffer
  lappend buffers $buffer
  lappend touched $enable_net $lane_net
}
puts "eco: [llength $buffers] byte enables buffered, margin $::env(ECO_BUFFER_MARGIN_PS) ps"
if {[llength $buffers] > 0} {
  set fixed {}
  foreach inst $new_insts {
    if {[lsearch -exact $buffers $inst] < 0} {
      lappend fixed $inst
    }
  }
  place_new_cells [concat $frozen $fixed]
  check_placement -verbose
  global_connect
}
route_touched $touched buffers
foreach lane $lanes {
  lassign $lane channel byte enable_net gates
  puts [format "eco: channel %d byte %2d setup %.1f ps unbuffered, %.1f ps now" $channel $byte \
    [dict get $slacks $channel,$byte] [lane_slack $gates]]
}
report_checks -path_delay max -through [get_pins {u_l2_arbiter*.l2_wr_data*/D}] -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1

# Detailed route
set_thread_count $::env(NUM_CORES)
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -output_maze $::env(RESULTS_DIR)/eco_maze.log \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

# Put the fill back where no new cell stands, then fill the gaps left around the new cells
set taken {}
foreach inst $new_insts {
  set box [$inst getBBox]
  lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set restored 0
set removed {}
foreach cell $fill {
  lassign $cell name master_name x y orient
  set master [$db findMaster $master_name]
  set x_max [expr {$x + [$master getWidth]}]
  set y_max [expr {$y + [$master getHeight]}]
  set overlap 0
  foreach box $taken {
    lassign $box left bottom right top
    if {$x < $right && $x_max > $left && $y < $top && $y_max > $bottom} {
      set overlap 1
      break
    }
  }
  if {$overlap} {
    lappend removed $name
    continue
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr restored
}
puts "eco: $restored fill cells put back, [llength $removed] under new cells: [lsort $removed]"
filler_placement -prefix ECO_FILLER_ $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/6_1_fill.odb
puts "eco: $::env(RESULTS_DIR)/6_1_fill.odb"
