# Time that the top's side of each partition boundary takes, by interface, at one corner.
#
# The routed top is read with its sign-off parasitics and the partition's timing view. For a partition
# input, the top's side is the latest arrival at the partition pin, counted from the mean clock arrival
# at the top's registers. For an output, it is the time from the partition pin to the top's capture
# register: the period plus that mean, less the setup uncertainty and the latest required time at the
# pin. Both are the budgets that the partition's own constraints give its outside, on the assumption
# that the partition's port registers are clocked at the top's mean, which the clock insertion check
# holds within its bound.
#
# Environment: BUDGET_LIBS, BUDGET_NETLIST, BUDGET_TOP, BUDGET_SPEF, BUDGET_SDC, BUDGET_COPIES (partition
# instances), BUDGET_INTERFACES (a file of name, direction and port patterns, one interface a line), BUDGET_OUT (table).

foreach lib $::env(BUDGET_LIBS) {
  read_liberty $lib
}
read_verilog $::env(BUDGET_NETLIST)
link_design $::env(BUDGET_TOP)
read_spef $::env(BUDGET_SPEF)

set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_sdc $::env(BUDGET_SDC)
set_propagated_clock [all_clocks]

set clock [lindex [get_clocks clk_core] 0]
# Point arrivals and the mean come in the SDC's unit (ps); periods and slacks in seconds
set period [expr {[$clock period] * 1e12}]
set uncertainty_setup 30.0
set mean [mean_clock_arrival clk_core]
set out [open $::env(BUDGET_OUT) w]
puts $out [join [list interface direction pins worst_pin top_side_ps pin_slack_ps] \t]
puts "boundary_budgets: period [format %.1f $period] ps, mean clock arrival [format %.1f $mean] ps"

proc ps {seconds} {
  format %.1f [expr {$seconds * 1e12}]
}

proc one_decimal {value} {
  format %.1f $value
}

set interfaces [open $::env(BUDGET_INTERFACES)]
set lines [split [read $interfaces] "\n"]
close $interfaces
foreach line $lines {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  set name [lindex $line 0]
  set direction [lindex $line 1]
  set patterns [lrange $line 2 end]
  set pins {}
  foreach copy $::env(BUDGET_COPIES) {
    foreach pattern $patterns {
      set found [get_pins -quiet $copy/$pattern]
      if {[llength $found] == 0} {
        puts "boundary_budgets: FAIL $name: no pin matches $copy/$pattern"
        exit 1
      }
      lappend pins {*}$found
    }
  }
  set worst -1e9
  set worst_pin ""
  set worst_slack 0
  if {$direction eq "in"} {
    # Each pin is an endpoint of the view's setup arc: its worst path's last point is the pin
    foreach end [find_timing_paths -path_delay max -to $pins -group_path_count [llength $pins] -endpoint_path_count 1] {
      set points [get_property $end points]
      set arrival [get_property [lindex $points end] arrival]
      set side [expr {$arrival - $mean}]
      if {$side > $worst} {
        set worst $side
        set worst_pin [get_full_name [$end pin]]
        set worst_slack [$end slack]
      }
    }
  } else {
    # The view's clock-to-output arc starts each path; the point at the pin gives its arrival there
    foreach pin $pins {
      set end [lindex [find_timing_paths -path_delay max -through $pin -group_path_count 1 -endpoint_path_count 1] 0]
      if {$end eq ""} continue
      foreach point [get_property $end points] {
        if {[get_full_name [get_property $point pin]] eq [get_full_name $pin]} {
          set required [expr {[get_property $point arrival] + [$end slack] * 1e12}]
          set side [expr {$period + $mean - $uncertainty_setup - $required}]
          if {$side > $worst} {
            set worst $side
            set worst_pin [get_full_name $pin]
            set worst_slack [$end slack]
          }
          break
        }
      }
    }
  }
  if {$worst_pin eq ""} {
    puts "boundary_budgets: FAIL $name: no timed path through its [llength $pins] pins"
    exit 1
  }
  puts $out [join [list $name $direction [llength $pins] $worst_pin [one_decimal $worst] [ps $worst_slack]] \t]
  puts "boundary_budgets: $name ($direction, [llength $pins] pins): top's side [one_decimal $worst] ps at $worst_pin, slack [ps $worst_slack] ps"
}
close $out
