# Clock arrivals at a routed level's port and boundary registers

foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(CHECK_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(CHECK_TOP)
read_sdc $::env(CHECK_SDC)
read_spef $::env(CHECK_SPEF)
set_propagated_clock [all_clocks]

# Take the derates off, since a partition's timing view is written without them and the top adds its own
unset_timing_derate
report_wns > /dev/null

set out [open $::env(CHECK_OUT) w]
set clocks [lmap clock [all_clocks] {get_full_name $clock}]
puts $out "clocks $clocks"

# Map each register to its clock pin and clock. A partition's clock pin is no register of this
# level: its registers are counted from the pin's arrival and the view's stated insertion.
set clock_pin_of [dict create]
set clock_of [dict create]
set partitions [split $::env(CHECK_PARTITIONS)]
foreach clock $clocks {
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {$cell in $partitions} {
      continue
    }
    dict set clock_pin_of $cell $pin
    dict set clock_of $cell $clock
  }
}
puts "clock_arrivals: [dict size $clock_pin_of] registers on [llength $clocks] clocks"

# Slew at each clock port, where a partition's view looks up its insertion
foreach clock $clocks {
  foreach source [get_property [get_clocks $clock] sources] {
    set pin [sta::find_pin [get_full_name $source]]
    if {$pin ne "NULL" && $pin ne ""} {
      puts $out "clock_port [get_full_name $source] [get_property $pin slew_max_rise]"
    }
  }
}

proc register_line {out cell side} {
  global clock_pin_of clock_of
  set pin [dict get $clock_pin_of $cell]
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  puts $out "register [dict get $clock_of $cell] $side $late $early $cell"
}

# Collect the registers that the given pins reach, forward or backward
proc reached_registers {pins direction} {
  global clock_pin_of
  if {$direction eq "forward"} {
    set reached [get_fanout -from $pins -endpoints_only -flat]
  } else {
    set reached [get_fanin -to $pins -startpoints_only -flat]
  }
  set cells [dict create]
  foreach pin $reached {
    set owner [get_cells -quiet -of_objects $pin]
    if {$owner eq ""} {
      continue
    }
    set cell [get_full_name $owner]
    if {[dict exists $clock_pin_of $cell]} {
      dict set cells $cell 1
    }
  }
  return [dict keys $cells]
}

# Leave out the clocks and the ports that are named, such as scan ports and ties
proc skipped {name} {
  foreach pattern $::env(CHECK_SKIP_PORTS) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

set clock_ports [lmap clock $clocks {get_full_name [get_property [get_clocks $clock] sources]}]
set inputs {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name ni $clock_ports && ![skipped $name]} {
    lappend inputs $port
  }
}
set outputs {}
foreach port [all_outputs] {
  if {![skipped [get_full_name $port]]} {
    lappend outputs $port
  }
}

# Port registers of this level
set port_cells [lsort -unique [concat [reached_registers $inputs forward] [reached_registers $outputs backward]]]
foreach cell $port_cells {
  register_line $out $cell port
}
puts "clock_arrivals: [llength $port_cells] registers on port paths"

# Every register, for the level's own insertion delay
foreach cell [dict keys $clock_pin_of] {
  register_line $out $cell all
}

# Partitions: their clock pins, and the registers of this level on each boundary
foreach instance [split $::env(CHECK_PARTITIONS)] {
  set cell [get_cells -quiet $instance]
  if {$cell eq ""} {
    puts $out "missing $instance"
    continue
  }
  set into {}
  set from {}
  set clock_pins {}
  foreach pin [get_pins -of_objects $cell] {
    set name [get_property $pin lib_pin_name]
    if {[skipped $name]} {
      continue
    }
    set direction [get_property $pin direction]
    if {$name in $::env(CHECK_PARTITION_CLOCKS)} {
      lappend clock_pins $pin
    } elseif {$direction eq "input"} {
      lappend into $pin
    } elseif {$direction eq "output"} {
      lappend from $pin
    }
  }
  foreach pin $clock_pins {
    puts $out "partition $instance [get_property $pin lib_pin_name] [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise] [get_property $pin slew_max_rise]"
  }
  set boundary [lsort -unique [concat [reached_registers $into backward] [reached_registers $from forward]]]
  foreach register $boundary {
    register_line $out $register boundary:$instance
  }
  puts "clock_arrivals: $instance has [llength $boundary] registers of this level on its boundary paths"
}
close $out
puts "clock_arrivals: table in $::env(CHECK_OUT)"
