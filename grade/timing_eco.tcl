# Timing ECO of the 1 GHz grade on a routed level

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set_dont_use $::env(DONT_USE_CELLS)

# Load the routed level with the sign-off parasitics of one corner, as sign-off times it. With both
# corners in one session, the port budgets count from a register chosen for both, 40 ps off the
# slow corner's mean clock arrival in the bank.
if {[llength $::env(CORNERS)] != 1} {
  utl::error FLW 972 "timing_eco: give one corner a session, not $::env(CORNERS)"
}
read_db [expr {$::env(ECO_PHASE) eq "verify" ? "$::env(RESULTS_DIR)/6_1_fill.odb" : $::env(ECO_ODB)}]
source $::env(PLATFORM_DIR)/setRC.tcl
set spef $::env(ECO_PARASITICS)/[dict get {slow SS fast FF} $::env(CORNERS)].spef

# Time the routed result with the router's own extraction. The start's parasitics would give a net
# that a new buffer split the whole of its old wire, ahead of the buffer.
if {$::env(ECO_PHASE) eq "verify"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/6_1_fill_verify.spef
  write_spef $spef
}

# Read the parasitics before the constraints, whose port budgets count from the registers' mean
# clock arrival, and again after them, as a later load is timed wrongly until they are read again
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(WCB_SDC)
set_propagated_clock [all_clocks]
read_spef $spef

set block [ord::get_db_block]
set phase $::env(ECO_PHASE)
set setup_target $::env(ECO_SETUP_TARGET_PS)
set hold_floor $::env(ECO_HOLD_FLOOR_PS)
set hold_margin $::env(ECO_HOLD_MARGIN_PS)
set keep_patterns $::env(ECO_KEEP_LVT)
set guard_file $::env(REPORTS_DIR)/timing_eco_hold_guard.txt
set sequential_patterns {DFF* SDF* ASYNC_DFF* DHL* DLL* ICG*}

proc worst {delay} {
  sta::time_sta_ui [sta::worst_slack_cmd $delay]
}

proc say_slack {label} {
  if {$::env(CORNERS) eq "slow"} {
    puts [format "timing_eco: %s, setup %.1f ps at SS" $label [worst max]]
  } else {
    puts [format "timing_eco: %s, hold %.1f ps at FF" $label [worst min]]
  }
}

proc instance_hold {inst} {
  set least 1e30
  foreach pin [get_pins -of_objects $inst] {
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack < $least} {
      set least $slack
    }
  }
  return $least
}

# At FF, before any change: note the cells too close to a hold miss to be made faster
if {$phase eq "guard"} {
  say_slack "start"
  set guard [open $guard_file w]
  set count 0
  foreach inst [get_cells *] {
    if {[instance_hold $inst] < $hold_floor} {
      puts $guard [get_full_name $inst]
      incr count
    }
  }
  close $guard
  puts "timing_eco: $count cells under $hold_floor ps of hold slack at FF, in $guard_file"
  report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1
  exit
}

# At SS, after placement and route: setup must still reach the level's floor
if {$phase eq "verify"} {
  say_slack "after placement and route"
  report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1
  if {[worst max] < $::env(ECO_SETUP_FLOOR_PS)} {
    utl::error FLW 977 [format "timing_eco: setup %.1f ps at SS is under the floor of %s ps" [worst max] $::env(ECO_SETUP_FLOOR_PS)]
  }
  exit
}

# At SS: swap, then size, the cells of the paths under the target
if {$phase ne "setup"} {
  utl::error FLW 973 "timing_eco: unknown phase $phase"
}
say_slack "start"
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1
set guarded {}
set guard [open $guard_file]
foreach name [split [string trim [read $guard]] "\n"] {
  dict set guarded $name 1
}
close $guard
puts "timing_eco: [dict size $guarded] cells kept off the lists for hold"

# Note where every cell stands. Inserting a buffer legalises it by shifting its neighbours, which the
# ECO must not move: they go back at the end, and the new cells are legalised round them later.
set places {}
foreach inst [$block getInsts] {
  dict set places [$inst getName] [list [$inst getLocation] [$inst getOrient]]
}

# Cells of the paths under the target that may change: combinational, no clock cell, not kept LVT
# and not close to a hold miss. The reason for each cell refused is counted.
set refused {}
proc path_cells {ends} {
  set cells {}
  foreach end $ends {
    foreach point [get_property $end points] {
      set inst [[get_property $point pin] instance]
      if {$inst eq "NULL" || $inst eq ""} {
        continue
      }
      set name [get_full_name $inst]
      if {[dict exists $cells $name] || [dict exists $::refused $name]} {
        continue
      }
      set reason ""
      set master [get_property $inst ref_name]
      foreach pattern $::sequential_patterns {
        if {[string match $pattern $master]} {
          set reason "sequential"
        }
      }
      if {![string match *_ASAP7_75t_* $master]} {
        set reason "macro"
      }
      foreach pattern $::keep_patterns {
        if {[string match $pattern $name]} {
          set reason "kept LVT"
        }
      }
      foreach output [get_pins -of_objects $inst -filter "direction == output"] {
        if {$reason eq "" && [sta::is_clock $output]} {
          set reason "clock"
        }
      }
      if {$reason eq "" && [dict exists $::guarded $name]} {
        set reason "hold"
      }
      if {$reason ne ""} {
        dict set ::refused $name $reason
        continue
      }
      dict set cells $name $inst
    }
  }
  return $cells
}

proc failing_ends {} {
  find_timing_paths -path_delay max -slack_max $::setup_target -group_path_count 100000 -endpoint_path_count 1
}

# Swap LVT cells to SLVT: one footprint, so nothing moves and no wire changes
set swapped {}
for {set round 1} {$round <= $::env(ECO_SWAP_ROUNDS)} {incr round} {
  set ends [failing_ends]
  if {[llength $ends] == 0} {
    break
  }
  set chosen {}
  dict for {name inst} [path_cells $ends] {
    if {[dict exists $swapped $name]} {
      continue
    }
    set master [get_property $inst ref_name]
    if {[regexp {^(.*)_ASAP7_75t_L$} $master -> base]} {
      set target [get_lib_cells -quiet */${base}_ASAP7_75t_SL]
      if {[llength $target]} {
        dict set chosen $name [lindex $target 0]
      }
    }
  }
  if {[dict size $chosen] == 0} {
    puts "timing_eco: swap round $round, [llength $ends] ends under $setup_target ps, no cell left to swap"
    break
  }
  dict for {name target} $chosen {
    replace_cell $name $target
    dict set swapped $name [get_name $target]
  }
  say_slack "swap round $round, [llength $ends] ends under $setup_target ps, [dict size $chosen] cells to SLVT"
}
puts "timing_eco: [dict size $swapped] cells swapped to SLVT"

# Size up, one cell at a time along the worst path, to the drive of the same function and Vt that
# gives that path the most slack
proc end_slack {end} {
  set found [find_timing_paths -path_delay max -to [get_property $end endpoint] -group_path_count 1 -endpoint_path_count 1]
  get_property [lindex $found 0] slack
}

# A hold delay cell that hold repair left on such a path, while no hold miss guards it, takes the
# drives of a buffer of its Vt.
proc drives {master} {
  if {[regexp {^HB[0-9]xp67_ASAP7_75t_(SL|L)$} $master -> vt]} {
    set function BUF
  } elseif {![regexp {^(.*)x[0-9p]+f?_ASAP7_75t_(SL|L)$} $master -> function vt]} {
    return {}
  }
  set options {}
  foreach cell [get_lib_cells -quiet */${function}x*_ASAP7_75t_$vt] {
    set name [get_name $cell]
    if {[regexp "^${function}x\[0-9\]+f?_ASAP7_75t_$vt\$" $name] && ![string match *xp* $name]} {
      lappend options $cell
    }
  }
  return $options
}

set resized {}
set original {}
for {set round 1} {$::env(ECO_SIZING) && $round <= $::env(ECO_SIZE_ROUNDS)} {incr round} {
  set ends [failing_ends]
  if {[llength $ends] == 0} {
    break
  }
  set changed 0
  foreach end $ends {
    dict for {name inst} [path_cells [list $end]] {
      set master [get_property $inst ref_name]
      set best_slack [end_slack $end]
      set best [lindex [get_lib_cells */$master] 0]
      foreach option [drives $master] {
        if {[get_name $option] eq $master} {
          continue
        }
        if {![replace_cell $name $option]} {
          continue
        }
        set slack [end_slack $end]
        if {$slack > $best_slack + 0.5} {
          set best_slack $slack
          set best $option
        }
      }
      replace_cell $name $best
      if {[get_name $best] ne $master} {
        if {![dict exists $original $name]} {
          dict set original $name $master
        }
        dict set resized $name [get_name $best]
        incr changed
      }
    }
  }
  say_slack "size round $round, [llength $ends] ends under $setup_target ps, $changed cells sized"
  if {$changed == 0} {
    break
  }
}
set reasons {}
dict for {name reason} $refused {
  dict incr reasons $reason
}
puts "timing_eco: [dict size $resized] cells sized, refused by reason: $reasons"

# Where sizing fell short, the router's own repair with pin swaps and buffers on the nets of the
# failing paths, logic kept, flops and the cells near a hold miss untouched, no cell moved
proc snapshot {} {
  set state {}
  foreach inst [$::block getInsts] {
    set pins {}
    foreach term [$inst getITerms] {
      set net [$term getNet]
      lappend pins [[$term getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    dict set state [$inst getName] [list [[$inst getMaster] getName] $pins]
  }
  return $state
}

set repaired {}
if {$::env(ECO_REPAIR) && [worst max] < $setup_target} {
  set before [snapshot]
  set untouched [concat [get_cells -quiet [dict keys $guarded]] [all_registers -cells]]
  set_dont_touch $untouched
  repair_timing -setup -setup_margin $setup_target -skip_remap -skip_gate_cloning -skip_vt_swap -skip_buffer_removal \
    -skip_cell_moves -verbose
  unset_dont_touch $untouched
  dict for {name state} [snapshot] {
    if {![dict exists $before $name]} {
      dict set repaired $name "added [lindex $state 0]"
    } elseif {[lindex [dict get $before $name] 0] ne [lindex $state 0]} {
      dict set repaired $name "sized [lindex [dict get $before $name] 0] [lindex $state 0]"
    } elseif {[lindex [dict get $before $name] 1] ne [lindex $state 1]} {
      dict set repaired $name "rewired [lindex $state 0]"
    }
  }
  foreach name [dict keys $before] {
    if {[$block findInst $name] eq "NULL"} {
      dict set repaired $name "removed"
    }
  }
  puts "timing_eco: repair changed [dict size $repaired] cells"
  say_slack "after repair"
}

# Useful skew: a buffer ahead of the clock pins of the named registers on each of their leaf nets,
# for a capture that no change of data cells can reach. The registers' own launches must have the
# slack to give.
set skewed {}
if {$::env(ECO_SKEW_REGISTERS) ne "" && [worst max] < $setup_target} {
  set leaves {}
  foreach pattern $::env(ECO_SKEW_REGISTERS) {
    foreach register [get_cells $pattern] {
      set clock_pin [get_pins -of_objects $register -filter "lib_pin_name == CLK"]
      dict lappend leaves [get_full_name [get_nets -of_objects $clock_pin]] $clock_pin
    }
  }
  set index 0
  dict for {net pins} $leaves {
    set sum_x 0
    set sum_y 0
    foreach pin $pins {
      lassign [[$block findInst [get_full_name [$pin instance]]] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set dbu [$block getDbUnitsPerMicron]
    set location [list [expr {$sum_x / [llength $pins] / double($dbu)}] [expr {$sum_y / [llength $pins] / double($dbu)}]]
    for {set stage 0} {$stage < $::env(ECO_SKEW_STAGES)} {incr stage} {
      set buffer [insert_buffer -buffer_cell [get_lib_cells */$::env(ECO_SKEW_CELL)] -load_pins $pins \
        -location $location -buffer_name eco_skew$index -net_name eco_skew${index}_clock]
      dict set skewed [get_full_name $buffer] "added $::env(ECO_SKEW_CELL)"
      puts "timing_eco: [get_full_name $buffer] on $net ahead of [llength $pins] registers"
      incr index
    }
  }
  set skew_ends [find_timing_paths -path_delay max -from [get_cells $::env(ECO_SKEW_REGISTERS)] -group_path_count 1]
  say_slack "after useful skew, their own launches [format %.1f [get_property [lindex $skew_ends 0] slack]] ps"
}

say_slack "end"
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1

# Record the changes
set record [open $::env(REPORTS_DIR)/timing_eco_changes.tsv w]
dict for {name master} $swapped {
  puts $record "swapped\t$name\t$master"
}
dict for {name master} $resized {
  puts $record "sized\t$name\t[dict get $original $name]\t$master"
}
dict for {name change} [dict merge $repaired $skewed] {
  puts $record "[lindex $change 0]\t$name\t[join [lrange $change 1 end] \t]"
}
close $record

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
puts "timing_eco: $count shifted cells put back where they stood"
write_db $::env(RESULTS_DIR)/6_0_setup.odb
puts "timing_eco: $::env(RESULTS_DIR)/6_0_setup.odb"
