# Input port buffers

# Put a buffer back on each input port that placement or a repair has left
# driving logic directly, since sign-off wants a buffer between every port and
# the logic. Timing-driven placement dropped the one on l2_wr1_ready.
proc restore_port_buffers {} {
  set block [ord::get_db_block]
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set restored 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || [$bterm getName] in $clock_ports} {
      continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set bare 0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {![$master isBlock] && ![string match BUF* [$master getName]] && ![string match HB* [$master getName]]} {
        set bare 1
      }
    }
    if {!$bare} {
      continue
    }
    insert_buffer -net [$net getName] -buffer_cell BUFx3_ASAP7_75t_SL -buffer_name port_input \
      -net_name port_input_net
    puts "port buffers: [$bterm getName] buffered again"
    incr restored
  }
  puts "port buffers: $restored input ports buffered again"
}
