# Worst path of each group at one mode and corner

foreach lib $::env(PATHS_LIBS) {
  read_liberty $lib
}
read_verilog $::env(PATHS_NETLIST)
link_design $::env(PATHS_TOP)
read_spef $::env(PATHS_SPEF)

# Count the port budgets from the built tree's mean arrival, as after the layout's clock tree
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_sdc $::env(PATHS_SDC)
set_propagated_clock [all_clocks]

set level $::env(PATHS_TOP)
set mode $::env(PATHS_MODE)
set delay $::env(PATHS_DELAY)
set check [expr {$delay eq "max" ? "setup" : "hold"}]
set out [open $::env(PATHS_OUT) w]
close [open $::env(PATHS_REPORT) w]

proc emit {args} {
  puts $::out [join $args \t]
  flush $::out
}

# Write the full path of a search into the report, under a heading
proc report_path {heading arguments} {
  set channel [open $::env(PATHS_REPORT) a]
  puts $channel "# $heading, $::mode, $::check"
  close $channel
  report_checks -path_delay $::delay {*}$arguments -fields {slew cap input_pins} -digits 1 >> $::env(PATHS_REPORT)
}

proc picoseconds {seconds} {
  format %.2f [expr {$seconds * 1e12}]
}

# Find the worst path end of a search, or nothing
proc worst_end {arguments} {
  set ends [find_timing_paths -path_delay $::delay -group_path_count 1 -endpoint_path_count 1 -sort_by_slack {*}$arguments]
  return [lindex $ends 0]
}

proc emit_end {kind name end} {
  set start [get_full_name [get_property $end startpoint]]
  set finish [get_full_name [$end pin]]
  emit $kind $name [picoseconds [$end slack]] $start $finish
}

proc resolve {pattern} {
  if {[regexp {^clock:(.*)$} $pattern -> name]} {
    return [get_clocks -quiet $name]
  }
  if {[regexp {^port:(.*)$} $pattern -> name]} {
    return [get_ports -quiet $name]
  }
  return [get_pins -quiet $pattern]
}

proc absent {group_level name reason} {
  if {$group_level eq $::level} {
    emit absent $name $reason
  }
}

proc group {group_level name args} {
  if {$group_level ne $::level} {
    return
  }
  set options [dict merge {-modes func -checks {setup hold} -reason {}} $args]
  set sides {}
  foreach side {-from -through -to} {
    if {[dict exists $options $side]} {
      lappend sides $side
    }
  }
  foreach key [dict keys $options] {
    if {$key ni {-modes -checks -reason -from -through -to}} {
      emit badgroup $name "unknown option $key"
      return
    }
  }
  if {[llength $sides] == 0} {
    emit badgroup $name "no -from, -through or -to"
    return
  }
  if {$::mode ni [dict get $options -modes]} {
    emit skipped $name
    return
  }
  if {$::check ni [dict get $options -checks]} {
    emit unchecked $name [dict get $options -reason]
    return
  }

  # Resolve every pattern, and fail on one that matches nothing
  set arguments {}
  set matched 1
  foreach side $sides {
    set objects {}
    foreach pattern [dict get $options $side] {
      set found [resolve $pattern]
      if {[llength $found] == 0} {
        emit nomatch $name [string range $side 1 end] $pattern
        set matched 0
      }
      lappend objects {*}$found
    }
    lappend arguments $side $objects
  }
  if {!$matched} {
    return
  }

  set end [worst_end $arguments]
  if {$end eq ""} {
    emit nopath $name
    return
  }
  emit_end path $name $end
  report_path $name $arguments
}

# Time the whole level first, then each group
set end [worst_end {}]
if {$end eq ""} {
  emit nopath {all paths}
} else {
  emit_end overall {all paths} $end
  report_path {all paths} {}
}
source $::env(PATHS_GROUPS)
emit end
close $out
puts "worst_paths: $level $mode $check, table lines in $::env(PATHS_OUT)"
