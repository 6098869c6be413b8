# Top-level pin placement

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die_width [ord::dbu_to_microns [[$block getDieArea] dx]]
set die_height [ord::dbu_to_microns [[$block getDieArea] dy]]
# Find the column gap's centre and the spine from the placed partitions
set gap_left 0
set gap_right $die_width
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "wcb_bank"} {
    set bank_height [ord::dbu_to_microns [[$inst getMaster] getHeight]]
    set box [$inst getBBox]
    if {[ord::dbu_to_microns [$box xMin]] < $die_width / 2} {
      set gap_left [ord::dbu_to_microns [$box xMax]]
    } else {
      set gap_right [ord::dbu_to_microns [$box xMin]]
    }
  }
}
set middle [expr {($gap_left + $gap_right) / 2}]
set spine_bottom $bank_height
set spine_top [expr {$die_height - $bank_height}]

# List the free tracks of a layer across one edge, in microns, clear by a
# track's width of the pins already fixed there and by two tracks of the
# supply straps on that layer that run away from the edge. Two tracks cover
# the wide-metal spacing beside a strap. A strap blocks its track even where it
# stops short of the edge, because a pin's wire over a partition has no other
# layer to step around it.
#
# On the top and bottom edges a pin also keeps out of every column of
# global-routing cells (TOP_PIN_GCELL wide, from the die's origin) that a strap
# enters. A strap all but closes such a column, and over a partition a pin's
# wire can't step sideways into the next one, since no horizontal layer is
# left there.
proc free_tracks {layer_name edge} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set across [expr {$edge in {top bottom}}]
  set tracks [expr {$across ? [$grid getGridX] : [$grid getGridY]}]
  set clearance [expr {2 * [$layer getPitch]}]
  set gcell [ord::microns_to_dbu $::env(TOP_PIN_GCELL)]
  set pin_clearance [$layer getWidth]
  set blocked {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] ne $layer} continue
        if {$across} {
          if {[$box xMax] - [$box xMin] > [$box yMax] - [$box yMin]} continue
          set first_column [expr {([$box xMin] - $clearance) / $gcell}]
          set last_column [expr {([$box xMax] + $clearance) / $gcell}]
          lappend blocked [list [expr {$first_column * $gcell}] [expr {($last_column + 1) * $gcell - 1}]]
        } else {
          if {[$box yMax] - [$box yMin] > [$box xMax] - [$box xMin]} continue
          lappend blocked [list [expr {[$box yMin] - $clearance}] [expr {[$box yMax] + $clearance}]]
        }
      }
    }
  }
  # Pins on the opposite edge run over the other partitions and don't count
  set edge_line [ord::microns_to_dbu [edge_at $edge]]
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      if {[$bpin getPlacementStatus] ni {FIRM LOCKED COVER}} continue
      foreach box [$bpin getBoxes] {
        if {[$box getTechLayer] ne $layer} continue
        if {$across && ($edge_line < [$box yMin] || $edge_line > [$box yMax])} continue
        if {!$across && ($edge_line < [$box xMin] || $edge_line > [$box xMax])} continue
        if {$across} {
          lappend blocked [list [expr {[$box xMin] - $pin_clearance}] [expr {[$box xMax] + $pin_clearance}]]
        } else {
          lappend blocked [list [expr {[$box yMin] - $pin_clearance}] [expr {[$box yMax] + $pin_clearance}]]
        }
      }
    }
  }
  set free {}
  foreach track $tracks {
    set clear 1
    foreach span $blocked {
      if {$track >= [lindex $span 0] && $track <= [lindex $span 1]} {
        set clear 0
        break
      }
    }
    if {$clear} {
      lappend free [ord::dbu_to_microns $track]
    }
  }
  return $free
}

# Spread the pins of some ports evenly over a stretch of one edge, taking the
# given layers in turn
proc spread_pins {edge from to layers patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_name $port]
  }
  set count [llength $names]
  set layer_count [llength $layers]
  for {set turn 0} {$turn < $layer_count} {incr turn} {
    set layer [lindex $layers $turn]
    set slots {}
    foreach track [free_tracks $layer $edge] {
      if {$track >= $from && $track <= $to} {
        lappend slots $track
      }
    }
    set mine {}
    for {set index $turn} {$index < $count} {incr index $layer_count} {
      lappend mine [lindex $names $index]
    }
    if {[llength $mine] > [llength $slots]} {
      error "pins: [llength $mine] pins on $layer need more than the [llength $slots] free tracks on $edge from $from to $to um"
    }
    set step [expr {double([llength $slots]) / [llength $mine]}]
    set index 0
    foreach name $mine {
      set along [lindex $slots [expr {int(($index + 0.5) * $step)}]]
      if {$edge in {top bottom}} {
        set location [list $along [edge_at $edge]]
      } else {
        set location [list [edge_at $edge] $along]
      }
      place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
      incr index
    }
  }
  puts "pins: $count on $edge from $from to $to um on $layers"
}

proc edge_at {edge} {
  set die [[ord::get_db_block] getDieArea]
  set edges [list top [$die yMax] bottom [$die yMin] left [$die xMin] right [$die xMax]]
  return [ord::dbu_to_microns [dict get $edges $edge]]
}

# Spread the central groups over the gap and the inner ends of the partitions
set top_reach 18
set bottom_reach 25
set top_inner [expr {$middle - $top_reach}]
set top_outer [expr {$middle + $top_reach}]
set bottom_inner [expr {$middle - $bottom_reach}]
set bottom_outer [expr {$middle + $bottom_reach}]

# Clock on the die's centre line, over the gap
spread_pins top [expr {$middle - 1}] [expr {$middle + 1}] M7 clk_core

# Snoop channel, register clock and resets at the top centre
spread_pins top $top_inner $top_outer M7 {snp_* clk_cfg rst_core_n rst_cfg_n}

# Store and invalidate ports of cores 0 and 1 above their partitions, inside
# the log SRAMs' inner edges, so that their queues stay on the centre's side
set store_left 0
set store_right $die_width
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    set box [$inst getBBox]
    if {[ord::dbu_to_microns [$box xMin]] < $middle} {
      set store_left [expr {max($store_left, [ord::dbu_to_microns [$box xMax]] + 2)}]
    } else {
      set store_right [expr {min($store_right, [ord::dbu_to_microns [$box xMin]] - 2)}]
    }
  }
}
spread_pins top $store_left [expr {$top_inner - 2}] M7 {st0_* inv0_*}
spread_pins top [expr {$top_outer + 2}] $store_right M7 {st1_* inv1_*}

# Register port and scan at the bottom centre
spread_pins bottom $bottom_inner $bottom_outer M7 {cfg_* scan_*}

# Store and invalidate ports of cores 2 and 3 below their partitions
spread_pins bottom $store_left [expr {$bottom_inner - 2}] M7 {st2_* inv2_*}
spread_pins bottom [expr {$bottom_outer + 2}] $store_right M7 {st3_* inv3_*}

# L2 channels at the ends of the spine
spread_pins left [expr {$spine_bottom + 1}] [expr {$spine_top - 1}] {M4 M6} {l2_wr0_* l2_comp0_*}
spread_pins right [expr {$spine_bottom + 1}] [expr {$spine_top - 1}] {M4 M6} {l2_wr1_* l2_comp1_*}
