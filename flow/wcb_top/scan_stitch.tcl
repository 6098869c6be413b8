# Top scan chains stitched by location

source $::env(WCB_FLOW)/common/scan_cells.tcl

set block [ord::get_db_block]

# Name the clock port behind a clock pin, through clock gates, buffers and inverters
proc clock_port_of {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Gather the placed scan flops of each clock domain
set domains [dict create clk_core {} clk_cfg {}]
foreach inst [$block getInsts] {
  if {![is_scan_flop [[$inst getMaster] getName]]} {
    continue
  }
  if {[[$inst findITerm SI] getNet] ne "NULL"} {
    utl::error FLW 921 "scan: [$inst getName] is already on a chain"
  }
  if {![$inst isPlaced]} {
    utl::error FLW 922 "scan: [$inst getName] is not placed"
  }
  set clock [clock_port_of [$inst findITerm CLK]]
  if {![dict exists $domains $clock]} {
    utl::error FLW 923 "scan: [$inst getName] is clocked from '$clock', not from clk_core or clk_cfg"
  }
  set box [$inst getBBox]
  dict lappend domains $clock [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order flops band by band, serpentine within each band of rows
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

# Cut a domain's flops into columns of equal count, left to right, and run each
# column up its left half and down its right half, so that both of its ends lie
# at the spine's lower edge, nearest the scan ports
proc column_chains {flops count band} {
  set flops [lsort -integer -index 1 $flops]
  set total [llength $flops]
  set chains {}
  for {set k 0} {$k < $count} {incr k} {
    set column [lrange $flops [expr {$k * $total / $count}] [expr {($k + 1) * $total / $count - 1}]]
    set half [expr {[llength $column] / 2}]
    lappend chains [concat [band_order [lrange $column 0 [expr {$half - 1}]] $band 1] \
      [band_order [lrange $column $half end] $band 0]]
  }
  return $chains
}

# Connect scan_in, the flops and scan_out of one chain, and free the tie that held scan_out low
proc stitch_chain {bit chain report} {
  set block [ord::get_db_block]
  set in_term [$block findBTerm "scan_in\[$bit\]"]
  set out_term [$block findBTerm "scan_out\[$bit\]"]
  if {$in_term eq "NULL" || $out_term eq "NULL"} {
    utl::error FLW 924 "scan: ports scan_in\[$bit\] and scan_out\[$bit\] are needed"
  }
  set in_net [$in_term getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in\[$bit\]"]
    $in_term connect $in_net
  }
  set previous $in_net
  puts $report "chain $bit [llength $chain] scan_in\[$bit\] scan_out\[$bit\]"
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
  puts "scan: chain $bit has [llength $chain] flops"
}

# Stitch four clk_core chains and one clk_cfg chain, in bands of four rows
set band [expr {4 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set core_bits $::env(SCAN_CORE_CHAINS)
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
foreach bit $core_bits chain [column_chains [dict get $domains clk_core] [llength $core_bits] $band] {
  stitch_chain $bit $chain $report
}
stitch_chain $::env(SCAN_CFG_CHAIN) [lindex [column_chains [dict get $domains clk_cfg] 1 $band] 0] $report
close $report
puts "scan: [llength [dict get $domains clk_core]] clk_core and [llength [dict get $domains clk_cfg]] clk_cfg flops stitched"
