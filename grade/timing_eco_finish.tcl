# Hold check, placement and route of the 1 GHz grade's timing ECO

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set_dont_use $::env(DONT_USE_CELLS)

# Load the swapped and sized level at FF alone, as sign-off times hold
if {$::env(CORNERS) ne "fast"} {
  utl::error FLW 974 "timing_eco: the hold check takes the fast corner alone, not $::env(CORNERS)"
}
read_db $::env(RESULTS_DIR)/6_0_setup.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set spef $::env(ECO_PARASITICS)/FF.spef
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(WCB_SDC)
set_propagated_clock [all_clocks]
read_spef $spef

# The level's inputs of the core clock, named by ECO_INPUT_HOLD_PORTS, keep their hold margin from a
# clock arrival ECO_INPUT_HOLD_SHIFT_PS earlier than the level's own reference: timed flat, the port
# budgets count from the mean clock arrival of every register, the partitions' included, which is
# earlier than the mean over the level's own registers when the partitions' trees are faster.
set input_shift [expr {[info exists ::env(ECO_INPUT_HOLD_SHIFT_PS)] ? $::env(ECO_INPUT_HOLD_SHIFT_PS) : 0}]
if {$input_shift != 0} {
  set shifted {}
  foreach pattern $::env(ECO_INPUT_HOLD_PORTS) {
    set found [get_ports -quiet $pattern]
    if {![llength $found]} {
      utl::error FLW 976 "timing_eco: no input port matches $pattern"
    }
    lappend shifted {*}$found
  }
  set_input_delay -min [expr {-$input_shift}] {*}[at_mean_arrival clk_core] $shifted
  puts [format "timing_eco: %d inputs keep the hold margin from a clock arrival %s ps earlier" \
    [llength $shifted] $input_shift]
}

set block [ord::get_db_block]
set db [ord::get_db]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "timing_eco: after the changes, hold %.1f ps at FF" $hold]
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1

# Take the fill out, keeping each cell's master and place, so that hold buffers find free sites
set fill {}
foreach inst [$block getInsts] {
  if {[regexp {^(FILLER|ECO_FILLER|SPARE_FILLER)_} [$inst getName]]} {
    lassign [$inst getLocation] x y
    lappend fill [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]]
    odb::dbInst_destroy $inst
  }
}
puts "timing_eco: [llength $fill] fill cells taken out"

# Repair hold to the level's share of the flat margin. This session sees FF alone, so a later one
# at SS checks that the buffers left setup at its target.
set hold_buffers {}
set hold_sized {}
if {$hold < $::env(ECO_HOLD_MARGIN_PS)} {
  set before {}
  set places {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
    dict set places [$inst getName] [list [$inst getLocation] [$inst getOrient]]
  }
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN_PS) -hold_missed_only -skip_cell_moves -verbose

  # The buffers' legalisation shifts their neighbours: those go back, and the buffers are placed below
  set count 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $places $name] && [lindex [dict get $places $name] 0] ne [$inst getLocation]} {
      lassign [dict get $places $name] location orient
      $inst setOrient $orient
      $inst setLocation {*}$location
      incr count
    }
  }
  puts "timing_eco: $count cells shifted by the hold repair put back where they stood"
  set hold_sized {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      lappend hold_buffers $inst
    } elseif {[dict get $before $name] ne [[$inst getMaster] getName]} {
      lappend hold_sized $inst
    }
  }
  puts "timing_eco: hold repair sized [llength $hold_sized] cells"
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  puts [format "timing_eco: %d hold buffers, hold %.1f ps at FF" [llength $hold_buffers] $hold]
  if {$hold < $::env(ECO_HOLD_MARGIN_PS)} {
    utl::error FLW 975 [format "timing_eco: hold %.1f ps at FF is under the level's margin of %s ps" $hold $::env(ECO_HOLD_MARGIN_PS)]
  }
  set record [open $::env(REPORTS_DIR)/timing_eco_changes.tsv a]
  foreach inst $hold_buffers {
    puts $record "added\t[$inst getName]\t[[$inst getMaster] getName]"
  }
  foreach inst $hold_sized {
    puts $record "sized\t[$inst getName]\t[dict get $before [$inst getName]]\t[[$inst getMaster] getName]"
  }
  close $record
}

# Cells that sizing and repair changed, from the record of the setup phase
set sized {}
set record [open $::env(REPORTS_DIR)/timing_eco_changes.tsv]
foreach line [split [string trim [read $record]] "\n"] {
  lassign [split $line \t] kind name
  if {$kind in {sized added rewired}} {
    lappend sized [$block findInst $name]
  } elseif {$kind eq "removed"} {
    utl::error FLW 976 "timing_eco: repair removed $name, which the ECO does not allow"
  }
}
close $record
set sized [lsort -unique [concat $sized $hold_buffers $hold_sized]]
puts "timing_eco: [llength $sized] sized, added or rewired cells to place and route"

if {[llength $sized] > 0} {
  global_route -start_incremental

  # Legalise the sized cells with every other cell locked, then give each its own status back
  set others {}
  set status {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $sized $inst] < 0} {
      lappend others $inst
      lappend status [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  set before {}
  foreach inst $sized {
    dict set before [$inst getName] [$inst getLocation]
  }
  detailed_placement
  foreach inst $others old $status {
    $inst setPlacementStatus $old
  }
  check_placement -verbose
  set moved {}
  foreach inst $sized {
    if {[dict get $before [$inst getName]] ne [$inst getLocation]} {
      lappend moved [$inst getName]
    }
  }
  puts "timing_eco: [llength $moved] sized cells moved in legalisation: [lsort $moved]"

  # Route the nets of the sized cells again, every other wire kept
  set touched {}
  foreach inst $sized {
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend touched $net
      }
    }
  }
  foreach net [lsort -unique $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_connect
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/timing_eco_congestion.rpt
  set_thread_count $::env(NUM_CORES)
  detailed_route -output_drc $::env(REPORTS_DIR)/timing_eco_route_drc.rpt -output_maze $::env(RESULTS_DIR)/timing_eco_maze.log \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
  puts "timing_eco: [llength [lsort -unique $touched]] nets routed again"
}

# Put the fill back where no sized cell stands, then fill the gaps
set taken {}
foreach inst $sized {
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
puts "timing_eco: $restored fill cells put back, [llength $removed] under sized cells"
filler_placement -prefix ECO_FILLER_ $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
puts "timing_eco: $::env(RESULTS_DIR)/6_1_fill.odb"
