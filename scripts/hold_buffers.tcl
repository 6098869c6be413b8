# Hold buffers of a routed level by the endpoint that they protect

foreach lib $::env(HOLD_LIBS) {
  read_liberty $lib
}
read_verilog $::env(HOLD_NETLIST)
link_design $::env(HOLD_TOP)
read_spef $::env(HOLD_SPEF)
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_sdc $::env(HOLD_SDC)
set_propagated_clock [all_clocks]

set level $::env(HOLD_TOP)
set prefix $::env(HOLD_PREFIX)
set report $::env(HOLD_REPORT)
close [open $report w]

proc say {message} {
  puts "hold_buffers: $::level: $message"
}

proc picoseconds {value} {
  format %.1f $value
}

# Earliest arrival at a pin over both edges, in ps
proc early {pin} {
  set rise [get_property $pin arrival_min_rise]
  set fall [get_property $pin arrival_min_fall]
  return [expr {min($rise, $fall)}]
}

proc is_hold {cell} {
  string match $::prefix* [get_full_name $cell]
}

proc driver_of {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return ""
  }
  set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
  if {[llength $drivers] == 0} {
    set drivers [get_ports -quiet -of_objects $net -filter "direction==input"]
  }
  return [lindex $drivers 0]
}

proc loads_of {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return {}
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction==input"]
  lappend loads {*}[get_ports -quiet -of_objects $net -filter "direction==output"]
  return $loads
}

proc is_port {object} {
  expr {[get_ports -quiet [get_full_name $object]] ne "" && [string first / [get_full_name $object]] < 0}
}

# Clock pin of the register, SRAM or partition that captures at a pin, or nothing at a port
proc capture_clock {pin} {
  if {[is_port $pin]} {
    return ""
  }
  set cell [get_cells -of_objects $pin]
  set clocks [get_pins -quiet -of_objects $cell -filter "is_clock==1"]
  if {[llength $clocks] <= 1} {
    return $clocks
  }
  set wanted [expr {[string index [get_property $pin lib_pin_name] 0] eq "w" ? "wclk" : "rclk"}]
  foreach clock $clocks {
    if {[get_property $clock lib_pin_name] eq $wanted} {
      return $clock
    }
  }
  return [lindex $clocks 0]
}

# Leaf net of the clock tree at a clock pin
proc leaf_of {clock} {
  get_full_name [get_nets -of_objects $clock]
}

# Kind of an endpoint, and for a register its unit
proc endpoint_kind {pin} {
  if {[is_port $pin]} {
    return [list port {}]
  }
  set cell [get_cells -of_objects $pin]
  set reference [get_property $cell ref_name]
  set name [get_property $pin lib_pin_name]
  if {$reference eq "wcb_bank"} {
    return [list {partition pin} {}]
  }
  if {[string match fake* $reference]} {
    regsub {\[[0-9]+\]$} $name {} bus
    return [list {SRAM pin} $bus]
  }
  if {[get_pins -quiet -of_objects $cell -filter "is_clock==1"] eq ""} {
    return [list logic {}]
  }
  if {$name eq "SI"} {
    return [list {scan hop} {}]
  }
  if {[string match ICG* $reference]} {
    return [list {clock gate} {}]
  }
  set unit [lindex [split [get_full_name $cell] .] 0]
  regsub {\[[0-9]+\]$} $unit {} unit
  if {$unit eq [get_full_name $cell]} {
    set unit "$::level's own"
  }
  return [list register $unit]
}

# Collect every pin that a hold buffer's output reaches outside the buffers
set buffers [get_cells -quiet $prefix*]
if {[llength $buffers] == 0} {
  say "FAIL no cell named $prefix*"
  exit 1
}
set endpoints [dict create]
foreach buffer $buffers {
  if {![get_property [get_lib_cells -of_objects $buffer] is_buffer]} {
    say "FAIL [get_full_name $buffer] ([get_property $buffer ref_name]) is no buffer"
    exit 1
  }
  foreach load [loads_of [get_pins -of_objects $buffer -filter "direction==output"]] {
    if {![is_port $load] && [is_hold [get_cells -of_objects $load]]} {
      continue
    }
    dict set endpoints [get_full_name $load] $load
  }
}
say "[llength $buffers] buffers named $prefix*, reaching [dict size $endpoints] pins"

# Walk back from each endpoint through its buffer chain to the cell that drives it
set rows {}
set owner [dict create]
foreach {name pin} $endpoints {
  set chain {}
  set last [driver_of $pin]
  set driver $last
  while {$driver ne "" && ![is_port $driver] && [is_hold [get_cells -of_objects $driver]]} {
    set cell [get_cells -of_objects $driver]
    lappend chain [get_full_name $cell]
    set first [get_pins -of_objects $cell -filter "direction==input"]
    set driver [driver_of $first]
  }

  set added [expr {[early $last] - [early $first]}]

  # Find the worst hold path to the endpoint, or through a gate to the endpoint behind it
  lassign [endpoint_kind $pin] kind unit
  if {$kind eq "logic"} {
    set end [lindex [find_timing_paths -path_delay min -through $pin -group_path_count 1] 0]
  } else {
    set end [lindex [find_timing_paths -path_delay min -to $pin -group_path_count 1] 0]
  }
  if {$end eq ""} {
    say "FAIL no hold path to $name"
    exit 1
  }
  set reached [$end pin]
  set start [get_property $end startpoint]
  set behind [expr {$kind eq "logic"}]
  if {$behind} {
    lassign [endpoint_kind $reached] kind unit
  }
  if {$kind eq "register" && [is_port $start]} {
    set kind "register from a port"
  }
  if {$behind} {
    set kind "$kind behind logic"
  }
  set slack [expr {[$end slack] * 1e12}]

  # Take the skew between the launching and the capturing clock pin, and whether they share a leaf net
  set skew ""
  set leaf ""
  set capture [capture_clock $reached]
  if {![is_port $start] && [llength $capture] == 1} {
    set launch [get_pins -quiet -of_objects [get_cells -of_objects $start] -filter "is_clock==1"]
    if {[llength $launch] == 1} {
      set skew [expr {[get_property $capture arrival_max_rise] - [get_property $launch arrival_min_rise]}]
      set leaf [expr {[leaf_of $launch] eq [leaf_of $capture] ? "same leaf" : "other leaf"}]
    }
  }
  lappend rows [list $name $kind $unit [llength $chain] $slack $added $skew $leaf [get_full_name $start] \
    [expr {[string match "* behind logic" $kind] ? "-through" : "-to"}]]

  # Give a buffer that feeds several endpoints to the one with the least slack
  foreach cell $chain {
    if {![dict exists $owner $cell] || $slack < [lindex [dict get $owner $cell] 1]} {
      dict set owner $cell [list $kind $slack $unit]
    }
  }
}

# Write the endpoint table for the reader
set table [open $::env(HOLD_OUT) w]
puts $table [join {endpoint kind unit buffers slack_ps added_ps slack_without_ps skew_ps leaf startpoint} \t]
foreach row $rows {
  lassign $row name kind unit count slack added skew leaf start
  puts $table [join [list $name $kind $unit $count [picoseconds $slack] [picoseconds $added] \
    [picoseconds [expr {$slack - $added}]] [expr {$skew eq "" ? "" : [picoseconds $skew]}] $leaf $start] \t]
}
close $table

# Count buffers by kind, and registers by unit. The kinds that can need hold buffers are listed even
# when no buffer protects them.
set counts [dict create {scan hop} 0 {SRAM pin} 0 {partition pin} 0 port 0 register 0 {register from a port} 0 {clock gate} 0]
set units [dict create]
foreach {cell entry} $owner {
  lassign $entry kind slack unit
  dict incr counts $kind
  if {$unit ne ""} {
    dict incr units "$kind: $unit"
  }
}
set counted [tcl::mathop::+ 0 {*}[dict values $counts]]
if {$counted != [llength $buffers]} {
  say "FAIL [expr {[llength $buffers] - $counted}] buffers reach no endpoint"
  exit 1
}

proc median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# Report endpoints by kind: slack without the buffers, clock skew and leaves
say [format "%-28s %8s %9s %12s %12s %8s %12s" kind buffers endpoints "without min" "without med" "below 0" "skew median"]
foreach kind [lsort [dict keys $counts]] {
  set without {}
  set skews {}
  set leaves [dict create]
  foreach row $rows {
    lassign $row name row_kind unit count slack added skew leaf
    if {$row_kind ne $kind} {
      continue
    }
    lappend without [expr {$slack - $added}]
    if {$skew ne ""} {
      lappend skews $skew
    }
    if {$leaf ne ""} {
      dict incr leaves $leaf
    }
  }
  if {[llength $without] == 0} {
    say [format "%-28s %8d %9d" $kind [dict get $counts $kind] 0]
    continue
  }
  set below [llength [lsearch -all [lmap value $without {expr {$value < 0}}] 1]]
  set skew_median [expr {[llength $skews] ? [picoseconds [median $skews]] : "none"}]
  say [format "%-28s %8d %9d %12s %12s %8d %12s" $kind [dict get $counts $kind] [llength $without] \
    [picoseconds [tcl::mathfunc::min {*}$without]] [picoseconds [median $without]] $below $skew_median]
  foreach leaf {"same leaf" "other leaf"} {
    if {[dict exists $leaves $leaf]} {
      say [format "  %-26s %18d" "launched from the $leaf" [dict get $leaves $leaf]]
    }
  }
}
foreach key [lsort [dict keys $units]] {
  say [format "  %-40s %6d" $key [dict get $units $key]]
}

# Count every scan hop of the level, with and without hold buffers, by leaf
proc is_buffer_cell {cell} {
  get_property [get_lib_cells -of_objects $cell] is_buffer
}

set hops [dict create]
foreach pin [get_pins -quiet */SI] {
  set driver [driver_of $pin]
  set buffered 0
  while {$driver ne "" && ![is_port $driver] && [is_buffer_cell [get_cells -of_objects $driver]]} {
    if {[is_hold [get_cells -of_objects $driver]]} {
      set buffered 1
    }
    set driver [driver_of [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction==input"]]
  }
  set launch ""
  if {$driver ne "" && ![is_port $driver]} {
    set launch [get_pins -quiet -of_objects [get_cells -of_objects $driver] -filter "is_clock==1"]
  }
  if {[llength $launch] != 1} {
    dict incr hops "from a port or a partition"
    continue
  }
  set capture [get_pins -of_objects [get_cells -of_objects $pin] -filter "is_clock==1"]
  set leaf [expr {[leaf_of $launch] eq [leaf_of $capture] ? "same leaf" : "other leaf"}]
  dict incr hops "$leaf [expr {$buffered ? "with buffers" : "bare"}]"
}
say "scan hops of the level: [join [lmap {key value} [lsort -stride 2 $hops] {string cat "$value $key"}] {, }]"

# Report one hold path of each kind, at the endpoint that needed the most delay
foreach kind [lsort [dict keys $counts]] {
  set worst ""
  foreach row $rows {
    lassign $row name row_kind unit count slack added skew leaf start side
    if {$row_kind eq $kind && ($worst eq "" || $slack - $added < $worst_without)} {
      set worst $name
      set worst_side $side
      set worst_without [expr {$slack - $added}]
    }
  }
  if {$worst eq ""} {
    continue
  }
  set channel [open $report a]
  puts $channel "# $kind: [picoseconds $worst_without] ps without the buffers"
  close $channel
  report_checks -path_delay min $worst_side [dict get $endpoints $worst] -fields {slew cap input_pins} -digits 1 >> $report
}
say "endpoints in $::env(HOLD_OUT), one path of each kind in $report"
say "PASS [llength $buffers] buffers grouped"
