# Scan chains stitched again by clock leaf

set block [ord::get_db_block]
set scene $::env(SCAN_LEAF_SCENE)

proc center {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_buffer {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc leaf_of {inst} {
  return [[[$inst findITerm CLK] getNet] getName]
}

proc permutations {items} {
  if {[llength $items] <= 1} {
    return [list $items]
  }
  set result {}
  for {set i 0} {$i < [llength $items]} {incr i} {
    foreach rest [permutations [lreplace $items $i $i]] {
      lappend result [list [lindex $items $i] {*}$rest]
    }
  }
  return $result
}

# Read the chains that the stitch after global placement wrote
set chains {}
set handle [open $::env(REPORTS_DIR)/scan_chains.txt]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^chain ([0-9]+) ([0-9]+) } $line -> index length]} {
    lappend chains [dict create index $index length $length flops {}]
  } elseif {[string trim $line] ne ""} {
    set inst [$block findInst [string trim $line]]
    if {$inst eq "NULL"} {
      utl::error FLW 951 "scan leaf: [string trim $line] of the chain report is not in the design"
    }
    set chain [lindex $chains end]
    dict lappend chain flops $inst
    lset chains end $chain
  }
}
close $handle
if {[llength $chains] == 0} {
  utl::error FLW 952 "scan leaf: no chain in $::env(REPORTS_DIR)/scan_chains.txt"
}

# Find each chain's head net, which takes scan_in behind its input buffer, and the load toward
# scan_out that the new last flop is to drive. The walk back from scan_out stops at the first
# net that also feeds logic, because the repair can hang functional loads on the port's buffers.
# What it leaves behind must hold an even count of inverters, so that the chain keeps its
# polarity.
set ends {}
foreach chain $chains {
  set k [dict get $chain index]
  set flops [dict get $chain flops]
  if {[llength $flops] != [dict get $chain length]} {
    utl::error FLW 953 "scan leaf: chain $k lists [llength $flops] flops, its header [dict get $chain length]"
  }
  set out_term [$block findBTerm "scan_out\[$k\]"]
  set tail_net [[[lindex $flops end] findITerm QN] getNet]
  set load $out_term
  set net [$out_term getNet]
  while {$net ne $tail_net && [llength [$net getITerms]] + [llength [$net getBTerms]] == 2} {
    set driver [driver_of $net]
    if {$driver eq "" || ![is_buffer [$driver getInst]]} {
      utl::error FLW 954 "scan leaf: scan_out\[$k\] is not reached from the last flop through buffers"
    }
    set load [[$driver getInst] findITerm A]
    set net [$load getNet]
  }
  set inversions 0
  for {set depth 0} {$net ne $tail_net} {incr depth} {
    set driver [driver_of $net]
    if {$depth > 16 || $driver eq "" || ![is_buffer [$driver getInst]]} {
      utl::error FLW 959 "scan leaf: scan_out\[$k\] is not reached from the last flop through buffers"
    }
    if {[string match INV* [[[$driver getInst] getMaster] getName]]} {
      incr inversions
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {$inversions % 2} {
    utl::error FLW 960 "scan leaf: scan_out\[$k\] would lose an inverter shared with logic"
  }
  dict set ends $k [list [[[lindex $flops 0] findITerm SI] getNet] $load]
}

# Take each leaf's clock and its arrival at the hold scene, midway between early and late, as the
# mean over its flops
set clock_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  dict set clock_pins [get_full_name $pin] $pin
}
set leaf_times {}
set leaf_clock {}
set old_length 0
foreach chain $chains {
  set previous ""
  foreach inst [dict get $chain flops] {
    set pin "[string map {\\ {}} [$inst getName]]/CLK"
    if {![dict exists $clock_pins $pin]} {
      utl::error FLW 957 "scan leaf: $pin is not a register clock pin to the timer"
    }
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 [dict get $clock_pins $pin]]
    if {![regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
      utl::error FLW 955 "scan leaf: no rising clock arrival at $pin"
    }
    dict lappend leaf_times [leaf_of $inst] [expr {($early + $late) / 2.0}]
    dict set leaf_clock [leaf_of $inst] $clock
    if {$previous ne ""} {
      incr old_length [distance [center $previous] [center $inst]]
    }
    set previous $inst
  }
}
set arrival_of {}
foreach {leaf times} $leaf_times {
  dict set arrival_of $leaf [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# Keep every chain in the clock domain it had
set domains {}
foreach chain $chains {
  set clocks {}
  foreach inst [dict get $chain flops] {
    dict set clocks [dict get $leaf_clock [leaf_of $inst]] 1
  }
  if {[dict size $clocks] != 1} {
    utl::error FLW 956 "scan leaf: chain [dict get $chain index] has flops of [dict keys $clocks]"
  }
  dict lappend domains [lindex [dict keys $clocks] 0] $chain
}

set group_size $::env(SCAN_LEAF_GROUP)
set group_count 0
set group_of {}
set pieces {}
foreach {clock domain_chains} $domains {

  # Split the domain's flops into columns of its chains' lengths, leaf by leaf from left to
  # right, so that the hops between leaves stay within a column
  set leaves {}
  foreach chain $domain_chains {
    foreach inst [dict get $chain flops] {
      dict lappend leaves [leaf_of $inst] $inst
    }
  }
  set leaf_x {}
  foreach {leaf flops} $leaves {
    set sum 0
    foreach inst $flops {
      incr sum [lindex [center $inst] 0]
    }
    lappend leaf_x [list $leaf [expr {double($sum) / [llength $flops]}]]
  }
  set sequence {}
  foreach item [lsort -real -index 1 $leaf_x] {
    set flops {}
    foreach inst [dict get $leaves [lindex $item 0]] {
      lappend flops [list $inst [lindex [center $inst] 0]]
    }
    foreach flop [lsort -integer -index 1 $flops] {
      lappend sequence [lindex $flop 0]
    }
  }

  # Cut each column, bottom to top, into groups of whole leaves of at least SCAN_LEAF_GROUP flops
  # (0 keeps the column whole). Within a group the leaves go in order of falling clock arrival,
  # so that every hop between its leaves launches no earlier than it captures, and each flop goes
  # to the nearest free one of its leaf. The hop from one group to the next is left to the hold
  # repair.
  set columns {}
  set start 0
  foreach chain $domain_chains {
    set length [dict get $chain length]
    set parts {}
    foreach inst [lrange $sequence $start [expr {$start + $length - 1}]] {
      dict lappend parts [leaf_of $inst] $inst
    }
    incr start $length
    set heights {}
    foreach {leaf flops} $parts {
      set sum 0
      foreach inst $flops {
        incr sum [lindex [center $inst] 1]
      }
      lappend heights [list $leaf [expr {double($sum) / [llength $flops]}]]
    }
    set groups {}
    set group {}
    set count 0
    foreach item [lsort -real -index 1 $heights] {
      set leaf [lindex $item 0]
      lappend group [list $leaf [dict get $arrival_of $leaf]]
      incr count [llength [dict get $parts $leaf]]
      if {$group_size > 0 && $count >= $group_size} {
        lappend groups $group
        set group {}
        set count 0
      }
    }
    if {[llength $group] > 0} {
      lappend groups $group
    }

    set column {}
    set here [center [$block findBTerm "scan_in\[[dict get $chain index]\]"]]
    foreach group $groups {
      incr group_count
      foreach part [lsort -real -decreasing -index 1 $group] {
        set free {}
        foreach inst [dict get $parts [lindex $part 0]] {
          lappend free [list $inst {*}[center $inst]]
        }
        while {[llength $free] > 0} {
          set best 0
          set best_distance ""
          for {set i 0} {$i < [llength $free]} {incr i} {
            set d [distance $here [lrange [lindex $free $i] 1 2]]
            if {$best_distance eq "" || $d < $best_distance} {
              set best $i
              set best_distance $d
            }
          }
          set item [lindex $free $best]
          set free [lreplace $free $best $best]
          lappend column [lindex $item 0]
          dict set group_of [lindex $item 0] $group_count
          set here [lrange $item 1 2]
        }
      }
    }
    lappend columns $column
  }

  # Give the columns to the domain's chains of the same length in the assignment with the least
  # wire between the ports and the columns' ends. Past six chains the columns keep their order.
  set indices {}
  for {set i 0} {$i < [llength $domain_chains]} {incr i} {
    lappend indices $i
  }
  set candidates [list $indices]
  if {[llength $indices] <= 6} {
    set candidates [permutations $indices]
  }
  set best_cost ""
  foreach permutation $candidates {
    set cost 0
    set valid 1
    foreach chain $domain_chains column_index $permutation {
      set k [dict get $chain index]
      set column [lindex $columns $column_index]
      if {[llength $column] != [dict get $chain length]} {
        set valid 0
        break
      }
      incr cost [distance [center [$block findBTerm "scan_in\[$k\]"]] [center [lindex $column 0]]]
      incr cost [distance [center [$block findBTerm "scan_out\[$k\]"]] [center [lindex $column end]]]
    }
    if {$valid && ($best_cost eq "" || $cost < $best_cost)} {
      set best_cost $cost
      set assignment $permutation
    }
  }
  foreach chain $domain_chains column_index $assignment {
    dict set pieces [dict get $chain index] [lindex $columns $column_index]
  }
}

# Take every flop off its old hop, then connect head, flops and scan_out of each chain
set old_nets {}
foreach {k column} $pieces {
  foreach inst $column {
    set iterm [$inst findITerm SI]
    dict set old_nets [[$iterm getNet] getName] 1
    $iterm disconnect
  }
}

set report [open $::env(REPORTS_DIR)/scan_chains_leaf.txt w]
set flop_count 0
set new_length 0
set crossings 0
set late_captures 0
set group_hops 0
set late_group_hops 0
foreach {k column} $pieces {
  lassign [dict get $ends $k] head load
  puts $report "chain $k [llength $column] scan_in\[$k\] scan_out\[$k\]"
  set previous $head
  set previous_inst ""
  foreach inst $column {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_q_[$inst getId]"]
      [$inst findITerm QN] connect $previous
    }
    if {$previous_inst ne ""} {
      incr new_length [distance [center $previous_inst] [center $inst]]
      set launch [leaf_of $previous_inst]
      set capture [leaf_of $inst]
      set late [expr {[dict get $arrival_of $capture] > [dict get $arrival_of $launch]}]
      if {[dict get $group_of $previous_inst] != [dict get $group_of $inst]} {
        incr group_hops
        incr late_group_hops $late
      } elseif {$launch ne $capture} {
        incr crossings
        incr late_captures $late
      }
    }
    set previous_inst $inst
    incr flop_count
    puts $report "  [$inst getName]"
  }

  # Move the load toward scan_out to the new last flop
  set old_net [$load getNet]
  dict set old_nets [$old_net getName] 1
  $load disconnect
  $load connect $previous
}
close $report

# Remove the buffers and inverters that fed only an old hop
set removed 0
set nets [dict keys $old_nets]
while {[llength $nets] > 0} {
  set net [$block findNet [lindex $nets 0]]
  set nets [lrange $nets 1 end]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set driver [driver_of $net]
  if {[llength [$net getITerms]] > ($driver ne "" ? 1 : 0)} {
    continue
  }
  if {$driver ne "" && [is_buffer [$driver getInst]]} {
    set inst [$driver getInst]
    set input [[$inst findITerm A] getNet]
    odb::dbNet_destroy $net
    odb::dbInst_destroy $inst
    incr removed
    if {$input ne "NULL"} {
      lappend nets [$input getName]
    }
  } elseif {$driver eq ""} {
    odb::dbNet_destroy $net
  }
}

set dbu [$block getDbUnitsPerMicron]
puts [format "scan leaf: %d flops of %d chains on %d leaves of %s at %s" \
  $flop_count [dict size $pieces] [dict size $arrival_of] [dict keys $domains] $scene]
puts "scan leaf: $group_count groups, $group_hops hops between groups, $late_group_hops of them capture later than they launch"
puts "scan leaf: $crossings hops between leaves within a group, $late_captures of them capture later than they launch"
puts [format "scan leaf: flop-to-flop wire %.0f um before, %.0f um after, between placed cell centers" \
  [expr {double($old_length) / $dbu}] [expr {double($new_length) / $dbu}]]
puts "scan leaf: $removed buffers and inverters of old hops removed"
if {$late_captures > 0} {
  utl::error FLW 958 "scan leaf: $late_captures hops between leaves capture later than they launch"
}
