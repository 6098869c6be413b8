# Spare cell clusters on a routed level

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db $::env(SPARE_START_ODB)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_height [[lindex [$block getRows] 0] getSite]
set row_height [$site_height getHeight]

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc dbu {value} {
  return [expr {round($value * $::dbu)}]
}

proc is_register {master} {
  return [regexp {^(SDFH|DFF|ASYNC_DFF)} [$master getName]]
}

proc is_clock_gate {master} {
  return [string match ICG* [$master getName]]
}

proc is_fill {inst} {
  return [string match FILLER_* [$inst getName]]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Cluster contents, by function and cell
set cluster_cells {
  inv INVx1 buf BUFx2 nand2 NAND2x1 nor2 NOR2x1 and2 AND2x2 or2 OR2x2
  aoi21 AOI21x1 oai21 OAI21x1 xor2 XOR2x2 ao22 AO22x1 flop SDFHx1
}
set thin_functions $::env(SPARE_THIN_FUNCTIONS)
set thin_every $::env(SPARE_THIN_EVERY)
foreach {function cell} $cluster_cells {
  if {[$db findMaster ${cell}_ASAP7_75t_L] eq "NULL"} {
    utl::error FLW 981 "spares: no master ${cell}_ASAP7_75t_L"
  }
}
set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]

# Cells whose surroundings the 1 GHz grade needs: named cells, the last stages ahead of some outputs,
# and the paths from some inputs into some registers with those registers and their clock drivers
set keepout {}
foreach pattern $::env(SPARE_KEEPOUT_CELLS) {
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      dict set keepout [$inst getName] $inst
    }
  }
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

foreach port $::env(SPARE_KEEPOUT_OUTPUTS) {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    utl::error FLW 982 "spares: no output port $port"
  }
  set nets [list [$bterm getNet]]
  for {set depth 0} {$depth < $::env(SPARE_KEEPOUT_DEPTH)} {incr depth} {
    set next {}
    foreach net $nets {
      set driver [driver_of $net]
      if {$driver eq "NULL"} {
        continue
      }
      set inst [$driver getInst]
      dict set keepout [$inst getName] $inst
      if {[is_register [$inst getMaster]]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend next [$iterm getNet]
        }
      }
    }
    set nets $next
  }
}

set keepout_registers {}
foreach pattern $::env(SPARE_KEEPOUT_REGISTERS) {
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]] && [is_register [$inst getMaster]]} {
      lappend keepout_registers $inst
    }
  }
}

# Cells between some inputs and those registers: the inputs' fan-out met by the registers' fan-in
proc combinational {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && ![is_register $master] && ![is_clock_gate $master]}]
}

proc cone {nets direction} {
  set cells {}
  set visited {}
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL" || [dict exists $visited [$net getName]] || [$net getSigType] eq "CLOCK"} {
        continue
      }
      dict set visited [$net getName] 1
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![combinational $inst]} {
          continue
        }
        if {$direction eq "forward" && [$iterm isInputSignal]} {
          dict set cells [$inst getName] $inst
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal]} {
              lappend next [$out getNet]
            }
          }
        } elseif {$direction eq "backward" && [$iterm isOutputSignal]} {
          dict set cells [$inst getName] $inst
          foreach in [$inst getITerms] {
            if {[$in isInputSignal]} {
              lappend next [$in getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  return $cells
}

if {[llength $::env(SPARE_KEEPOUT_INPUTS)] > 0} {
  set nets {}
  foreach port $::env(SPARE_KEEPOUT_INPUTS) {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
      utl::error FLW 986 "spares: no input port $port"
    }
    lappend nets [$bterm getNet]
  }
  set from_ports [cone $nets forward]
  set nets {}
  foreach inst $keepout_registers {
    lappend nets [[$inst findITerm D] getNet]
  }
  set to_registers [cone $nets backward]
  set path_cells 0
  dict for {name inst} $from_ports {
    if {[dict exists $to_registers $name]} {
      dict set keepout $name $inst
      incr path_cells
    }
  }
  puts "spares: $path_cells cells on the paths from $::env(SPARE_KEEPOUT_INPUTS) into [llength $keepout_registers] registers"
}
set keepout_leaves {}
foreach inst $keepout_registers {
  dict set keepout [$inst getName] $inst
  set clock_net [[$inst findITerm CLK] getNet]
  dict set keepout_leaves [$clock_net getName] 1
  set driver [driver_of $clock_net]
  if {$driver ne "NULL"} {
    dict set keepout [[$driver getInst] getName] [$driver getInst]
  }
}
set keepout_boxes {}
set margin [dbu $::env(SPARE_KEEPOUT_UM)]
dict for {name inst} $keepout {
  set box [$inst getBBox]
  lappend keepout_boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}
puts "spares: [dict size $keepout] cells kept clear by $::env(SPARE_KEEPOUT_UM) um: [lsort [dict keys $keepout]]"

proc in_keepout {x y} {
  foreach box $::keepout_boxes {
    lassign $box left bottom right top
    if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
      return 1
    }
  }
  return 0
}

# Note every cell that must stay where it stands, and take the fill out, keeping each one's master and place
set frozen {}
set fill {}
foreach inst [$block getInsts] {
  if {[is_fill $inst]} {
    lassign [$inst getLocation] x y
    lappend fill [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]]
  } else {
    lappend frozen $inst
  }
}

# Free runs of each row: neighbouring fill cells joined, each run with its row's orientation
set site_width [$site_height getWidth]
set by_row {}
foreach cell $fill {
  lassign $cell name master_name x y orient
  dict lappend by_row $y [list $x [expr {$x + [[$db findMaster $master_name] getWidth]}] $orient]
}
set runs {}
dict for {y cells} $by_row {
  set merged {}
  foreach cell [lsort -integer -index 0 $cells] {
    lassign $cell left right orient
    if {[llength $merged] > 0 && [lindex $merged end 1] == $left} {
      lset merged end 1 $right
    } else {
      lappend merged [list $left $right $orient]
    }
  }
  dict set runs $y $merged
}

set row_base [lindex [lsort -integer [dict keys $runs]] 0]

# Free area in bins of 1 um, for a first choice of each cluster's place
set bin [dbu 1.0]
set free {}
foreach cell $fill {
  lassign $cell name master_name x y
  set width [[$db findMaster $master_name] getWidth]
  dict incr free [expr {($x + $width / 2) / $bin}],[expr {($y + $row_height / 2) / $bin}] [expr {$width * $row_height}]
}

proc free_area {x y half_width half_height} {
  set sum 0
  for {set i [expr {($x - $half_width) / $::bin}]} {$i <= ($x + $half_width) / $::bin} {incr i} {
    for {set j [expr {($y - $half_height) / $::bin}]} {$j <= ($y + $half_height) / $::bin} {incr j} {
      if {[dict exists $::free $i,$j]} {
        incr sum [dict get $::free $i,$j]
      }
    }
  }
  return $sum
}

# A cell's place in the runs near a point: the free spot of each run nearest the point, clear of the
# keep-out, and the nearest of those within the window
proc clear_of_keepout {x y width} {
  foreach box $::keepout_boxes {
    lassign $box left bottom right top
    if {$x < $right && $x + $width > $left && $y < $top && $y + $::row_height > $bottom} {
      return 0
    }
  }
  return 1
}

proc find_spot {cx cy width reach} {
  set best {}
  set best_distance 1e30
  set first [expr {($cy - $reach - $::row_height / 2 - $::row_base) / $::row_height}]
  set last [expr {($cy + $reach - $::row_height / 2 - $::row_base) / $::row_height + 1}]
  for {set k $first} {$k <= $last} {incr k} {
    set y [expr {$::row_base + $k * $::row_height}]
    if {![dict exists $::runs $y] || abs($y + $::row_height / 2 - $cy) > $reach} {
      continue
    }
    foreach run [dict get $::runs $y] {
      lassign $run left right orient
      if {$right - $left < $width || $right < $cx - $reach || $left > $cx + $reach} {
        continue
      }
      set x [expr {min(max($cx - $width / 2, $left), $right - $width)}]
      set x [expr {$left + (($x - $left) / $::site_width) * $::site_width}]
      if {![clear_of_keepout $x $y $width]} {
        continue
      }
      set distance [expr {hypot($x + $width / 2 - $cx, $y + $::row_height / 2 - $cy)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best [list $x $y $orient]
      }
    }
  }
  return $best
}

proc take_spot {x y width} {
  set row_runs [dict get $::runs $y]
  set kept {}
  foreach run $row_runs {
    lassign $run left right orient
    if {$x >= $left && $x + $width <= $right} {
      if {$x > $left} {
        lappend kept [list $left $x $orient]
      }
      if {$x + $width < $right} {
        lappend kept [list [expr {$x + $width}] $right $orient]
      }
    } else {
      lappend kept $run
    }
  }
  dict set ::runs $y $kept
}

# Widths of a whole and of a thinned cluster, largest cell first
set cluster_widths {}
foreach {function cell} $cluster_cells {
  lappend cluster_widths [list $function [[$db findMaster ${cell}_ASAP7_75t_L] getWidth]]
}
set cluster_widths [lsort -integer -decreasing -index 1 $cluster_widths]
set tie_width [$tie_master getWidth]

proc cluster_members {index} {
  set members {}
  foreach entry $::cluster_widths {
    set function [lindex $entry 0]
    if {[lsearch -exact $::env(SPARE_DROP_FUNCTIONS) $function] >= 0} {
      continue
    }
    if {$::thin_every > 1 && $index % $::thin_every != 0 && [lsearch -exact $::thin_functions $function] >= 0} {
      continue
    }
    lappend members $entry
  }
  lappend members [list tie $::tie_width]
  return $members
}

# Places for a whole cluster round a point, each cell in the nearest free spot left, or nothing if
# a cell finds none within the spread; the runs are taken only when commit is set
proc place_cluster {cx cy index commit} {
  set saved $::runs
  set places {}
  set worst 0
  foreach entry [cluster_members $index] {
    lassign $entry function width
    set spot [find_spot $cx $cy $width [dbu $::env(SPARE_SPREAD_UM)]]
    if {$spot eq {}} {
      set ::runs $saved
      return {}
    }
    lassign $spot x y orient
    take_spot $x $y $width
    set worst [expr {max($worst, hypot($x + $width / 2 - $cx, $y + $::row_height / 2 - $cy))}]
    lappend places [list $function $x $y $orient]
  }
  if {!$commit} {
    set ::runs $saved
  }
  return [list $worst $places]
}

# Cluster centres: a grid in each region. The points within the search radius, clear of the
# keep-out, are ranked by their free area, and the cluster goes where the first few spread it least;
# a grid point whose cluster fits nowhere within the spread is dropped.
set search [dbu $::env(SPARE_SEARCH_UM)]
set half_width [dbu $::env(SPARE_WINDOW_UM)]
set half_height [expr {$half_width / 2}]
set clusters {}
set core [$block getCoreArea]
set index 0
foreach region $::env(SPARE_REGIONS) {
  if {[lindex $region 0] eq "core"} {
    lassign $region - columns rows
    set region [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]] $columns $rows]
  }
  lassign $region x0 y0 x1 y1 columns rows
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set gx [dbu [expr {$x0 + ($column + 0.5) * ($x1 - $x0) / $columns}]]
      set gy [dbu [expr {$y0 + ($row + 0.5) * ($y1 - $y0) / $rows}]]
      set candidates {}
      for {set dx [expr {-$search}]} {$dx <= $search} {incr dx $bin} {
        for {set dy [expr {-$search}]} {$dy <= $search} {incr dy $bin} {
          set x [expr {$gx + $dx}]
          set y [expr {$gy + $dy}]
          if {hypot($dx, $dy) > $search || $x < [dbu $x0] || $x > [dbu $x1] || $y < [dbu $y0] || $y > [dbu $y1]} {
            continue
          }
          if {[in_keepout $x $y]} {
            continue
          }
          set score [expr {[free_area $x $y $half_width $half_height] / double($bin) - 0.2 * hypot($dx, $dy)}]
          lappend candidates [list $score $x $y]
        }
      }
      set best {}
      set best_spread 1e30
      foreach candidate [lrange [lsort -real -decreasing -index 0 $candidates] 0 [expr {$::env(SPARE_TRIES) - 1}]] {
        lassign $candidate score x y
        set trial [place_cluster $x $y $index 0]
        if {$trial ne {} && [lindex $trial 0] < $best_spread} {
          set best_spread [lindex $trial 0]
          set best [list $x $y]
        }
      }
      if {$best eq {}} {
        puts [format "spares: grid point %.1f %.1f has no room within %s um, dropped" [um $gx] [um $gy] $::env(SPARE_SEARCH_UM)]
        continue
      }
      lassign $best x y
      set placed [place_cluster $x $y $index 1]
      lappend clusters [list $index $x $y [lindex $placed 0] [lindex $placed 1]]
      incr index
    }
  }
}
puts "spares: [llength $clusters] clusters"

foreach inst [$block getInsts] {
  if {[is_fill $inst]} {
    odb::dbInst_destroy $inst
  }
}
puts "spares: [llength $fill] fill cells taken out"

global_route -start_incremental

# Create each cluster in its places, its inputs on its own tie cell
set cell_of [dict create {*}$cluster_cells]
set spares {}
set flops {}
set ties {}
set worst 0
foreach cluster $clusters {
  lassign $cluster index cx cy spread places
  set worst [expr {max($worst, $spread)}]
  set tie [odb::dbInst_create $block $tie_master spare_tie_$index]
  set tie_net [odb::dbNet_create $block spare_tie_${index}_net]
  [$tie findITerm L] connect $tie_net
  lappend ties $tie
  foreach place $places {
    lassign $place function x y orient
    if {$function eq "tie"} {
      set inst $tie
    } else {
      set inst [odb::dbInst_create $block [$db findMaster [dict get $cell_of $function]_ASAP7_75t_L] spare_${index}_$function]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK"} {
          $iterm connect $tie_net
        }
      }
      lappend spares $inst
      if {$function eq "flop"} {
        lappend flops $inst
      }
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
}
puts "spares: [llength $spares] spare cells and [llength $ties] tie cells created"
puts [format "spares: largest distance of a spare from its cluster's centre %.2f um" [um $worst]]
check_placement -verbose

# Registers that a port or a partition's pin reaches through logic alone, either way

set boundary {}
set visited {}
set nets {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getIoType] eq "INPUT" && [lsearch -exact $::env(SPARE_QUIET_INPUTS) $name] < 0 && ![string match scan_* $name]} {
    lappend nets [$bterm getNet]
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(SPARE_PARTITION)} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
  }
}
while {[llength $nets] > 0} {
  set next {}
  foreach net $nets {
    if {$net eq "NULL" || [dict exists $visited [$net getName]] || [$net getSigType] eq "CLOCK"} {
      continue
    }
    dict set visited [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[is_register [$inst getMaster]]} {
        if {$pin eq "D"} {
          dict set boundary [$inst getName] 1
        }
      } elseif {[combinational $inst]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend next [$out getNet]
          }
        }
      }
    }
  }
  set nets $next
}
set forward [dict size $boundary]

set visited {}
set nets {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] eq "OUTPUT" && ![string match scan_* [$bterm getName]]} {
    lappend nets [$bterm getNet]
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(SPARE_PARTITION)} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
  }
}
while {[llength $nets] > 0} {
  set next {}
  foreach net $nets {
    if {$net eq "NULL" || [dict exists $visited [$net getName]] || [$net getSigType] eq "CLOCK"} {
      continue
    }
    dict set visited [$net getName] 1
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    if {[is_register [$inst getMaster]]} {
      dict set boundary [$inst getName] 1
    } elseif {[combinational $inst]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend next [$iterm getNet]
        }
      }
    }
  }
  set nets $next
}
puts "spares: [dict size $boundary] port and boundary registers ($forward capture a port or partition output)"

# Ungated clk_core leaves: nets on register clock pins whose drivers lead back to the clk_core port
# through buffers and inverters alone, with no port or boundary register, macro or kept-out register on them
set root_of {}
proc clock_root {net} {
  set name [$net getName]
  if {[dict exists $::root_of $name]} {
    return [dict get $::root_of $name]
  }
  set root none
  foreach bterm [$net getBTerms] {
    set root [$bterm getName]
  }
  if {$root eq "none"} {
    set driver [driver_of $net]
    if {$driver ne "NULL"} {
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        set input [$inst findITerm A]
        if {$input ne "NULL" && [$input getNet] ne "NULL"} {
          set root [clock_root [$input getNet]]
        }
      } else {
        set root gated
      }
    }
  }
  dict set ::root_of $name $root
  return $root
}

set leaves {}
foreach inst $frozen {
  if {![is_register [$inst getMaster]]} {
    continue
  }
  set clock [$inst findITerm CLK]
  set net [$clock getNet]
  if {$net eq "NULL"} {
    continue
  }
  dict lappend leaves [$net getName] $inst
}
set usable {}
dict for {name registers} $leaves {
  set net [$block findNet $name]
  if {[clock_root $net] ne "clk_core" || [dict exists $keepout_leaves $name]} {
    continue
  }
  set ok 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && ([[$inst getMaster] isBlock] || [dict exists $boundary [$inst getName]] \
        || [dict exists $keepout [$inst getName]])} {
      set ok 0
      break
    }
  }
  if {$ok} {
    dict set usable $name $registers
  }
}
puts "spares: [dict size $leaves] register clock nets, [dict size $usable] ungated clk_core leaves with no port or boundary register"
if {[dict size $usable] == 0 && [llength $flops] > 0} {
  utl::error FLW 985 "spares: no clock leaf for the spare flops"
}

# Each spare flop's clock joins the leaf with the nearest register, SPARE_LEAF_FLOPS flops a leaf at most.
# A flop with no such leaf within SPARE_LEAF_REACH_UM is left out, rather than lay a long clock stub.
set touched {}
set left_out {}
set joined {}
set longest 0
foreach flop $flops {
  lassign [centre $flop] fx fy
  set best {}
  set best_distance 1e30
  dict for {name registers} $usable {
    if {[dict exists $joined $name] && [dict get $joined $name] >= $::env(SPARE_LEAF_FLOPS)} {
      continue
    }
    foreach register $registers {
      lassign [centre $register] x y
      set distance [expr {abs($x - $fx) + abs($y - $fy)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $name
      }
    }
  }
  if {$best eq {} || [um $best_distance] > $::env(SPARE_LEAF_REACH_UM)} {
    puts [format "spares: %s has no free leaf within %s um, left out" [$flop getName] $::env(SPARE_LEAF_REACH_UM)]
    lappend left_out $flop
    continue
  }
  dict incr joined $best
  set longest [expr {max($longest, $best_distance)}]
  set net [$block findNet $best]
  [$flop findITerm CLK] connect $net
  lappend touched $net
  puts [format "spares: %s on leaf %s, %.2f um from its nearest register" [$flop getName] $best [um $best_distance]]
}
foreach flop $left_out {
  set index [lsearch -exact $spares $flop]
  set spares [lreplace $spares $index $index]
  odb::dbInst_destroy $flop
}
puts [format "spares: %d flops on %d leaves, the farthest %.2f um from a register of its leaf, %d left out" \
  [expr {[llength $flops] - [llength $left_out]}] [dict size $joined] [um $longest] [llength $left_out]]
foreach tie $ties {
  lappend touched [[$tie findITerm L] getNet]
}

# Route the tie nets and the leaves again, every other wire kept
global_connect
foreach net [lsort -unique $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/spares_congestion.rpt
set_thread_count $::env(NUM_CORES)
detailed_route -output_drc $::env(REPORTS_DIR)/spares_route_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

# Put the fill back where no spare stands, then fill the gaps around the spares
set taken {}
foreach inst [concat $spares $ties] {
  set box [$inst getBBox]
  lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set restored 0
set removed 0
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
    incr removed
    continue
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr restored
}
puts "spares: $restored fill cells put back, $removed under spares"
filler_placement -prefix SPARE_FILLER_ $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Spares and their tie nets stay as they are in later repairs
foreach inst [concat $ties $spares] {
  $inst setDoNotTouch 1
}
foreach tie $ties {
  [[$tie findITerm L] getNet] setDoNotTouch 1
}

# Spare map: cluster, cell, master and place
set map [open $::env(REPORTS_DIR)/spare_map.csv w]
puts $map "cluster,instance,master,x_um,y_um"
foreach inst [concat $ties $spares] {
  regexp {^spare_(?:tie_)?(\d+)} [$inst getName] -> cluster
  lassign [$inst getLocation] x y
  puts $map [format "%d,%s,%s,%.3f,%.3f" $cluster [$inst getName] [[$inst getMaster] getName] [um $x] [um $y]]
}
close $map

write_db $::env(RESULTS_DIR)/6_1_fill.odb
puts "spares: $::env(RESULTS_DIR)/6_1_fill.odb"
