# Scan chains stitched by location

source [file join [file dirname [info script]] scan_cells.tcl]

set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)

# Gather the scan flops that are placed and not yet on a chain
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![is_scan_flop [$master getName]]} {
    continue
  }
  if {[[$inst findITerm SI] getNet] ne "NULL"} {
    utl::error FLW 911 "scan: [$inst getName] is already on a chain"
  }
  if {![$inst isPlaced]} {
    utl::error FLW 912 "scan: [$inst getName] is not placed"
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  lappend flops [list $inst $x $y]
}
set total [llength $flops]
if {$total < $chain_count} {
  utl::error FLW 913 "scan: $total scan flops for $chain_count chains"
}

# Cut the flops into columns of equal count, left to right
set flops [lsort -integer -index 1 $flops]
set columns {}
for {set k 0} {$k < $chain_count} {incr k} {
  set first [expr {$k * $total / $chain_count}]
  set last [expr {($k + 1) * $total / $chain_count - 1}]
  lappend columns [lrange $flops $first $last]
}

# Order each column up its left half and down its right half, so both ends lie at the port edge.
# Within a half the flops go row band by row band, serpentine, to keep each hop short.
proc band_order {flops band rising} {
  set bands {}
  foreach item $flops {
    dict lappend bands [expr {[lindex $item 2] / $band}] $item
  }
  set keys [lsort -integer [dict keys $bands]]
  if {!$rising} {
    set keys [lreverse $keys]
  }
  set order {}
  set leftward 0
  foreach key $keys {
    set row [lsort -integer -index 1 [dict get $bands $key]]
    if {$leftward} {
      set row [lreverse $row]
    }
    lappend order {*}$row
    set leftward [expr {!$leftward}]
  }
  return $order
}

proc column_order {column band} {
  set half [expr {[llength $column] / 2}]
  set left [lrange $column 0 [expr {$half - 1}]]
  set right [lrange $column $half end]
  return [concat [band_order $left $band 1] [band_order $right $band 0]]
}

# Bands of four rows
set band [expr {4 * [[[lindex [$block getRows] 0] getSite] getHeight]}]

# Connect scan_in, the flops and scan_out of each chain
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
for {set k 0} {$k < $chain_count} {incr k} {
  set in_term [$block findBTerm "scan_in\[$k\]"]
  set out_term [$block findBTerm "scan_out\[$k\]"]
  if {$in_term eq "NULL" || $out_term eq "NULL"} {
    utl::error FLW 914 "scan: ports scan_in\[$k\] and scan_out\[$k\] are needed"
  }
  set in_net [$in_term getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in\[$k\]"]
    $in_term connect $in_net
  }
  set previous $in_net
  set chain [column_order [lindex $columns $k] $band]
  puts $report "chain $k [llength $chain] scan_in\[$k\] scan_out\[$k\]"
  foreach item $chain {
    set inst [lindex $item 0]
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_q_[$inst getId]"]
      [$inst findITerm QN] connect $previous
    }
    puts $report "  [$inst getName]"
  }

  # Move scan_out from its tie to the last flop
  set old_net [$out_term getNet]
  $out_term disconnect
  $out_term connect $previous
  if {$old_net ne "NULL" && $old_net ne $previous && [llength [$old_net getBTerms]] == 0} {
    set loads 0
    set drivers {}
    foreach iterm [$old_net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads == 0} {
      odb::dbNet_destroy $old_net
      foreach driver $drivers {
        set free 1
        foreach iterm [$driver getITerms] {
          if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set free 0
          }
        }
        if {$free} {
          odb::dbInst_destroy $driver
        }
      }
    }
  }
  puts "scan: chain $k has [llength $chain] flops"
}
close $report
puts "scan: $total flops stitched into $chain_count chains"
