# Stage figures

# Rising-edge clock pins of the registers, without clock gates, and of the macros
proc clock_sinks {clock} {
  set registers {}
  set macros {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[[[ord::get_db] findMaster $master] isBlock]} {
      lappend macros $pin
    } elseif {![string match ICG* $master]} {
      lappend registers $pin
    }
  }
  return [list $registers $macros]
}

# Rising clock arrival at each pin at one corner, midway between early and late
proc clock_arrivals {clock corner pins} {
  set times {}
  foreach pin $pins {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      lappend times [expr {($early + $late) / 2.0}]
    }
  }
  return $times
}

# Write setup and hold slack, the clock's insertion delay and skew at each corner, cell area and
# the SLVT share of the cells to REPORTS_DIR/STAGE_figures.rpt, and print them
proc report_stage {stage clock} {
  set lines {}
  lappend lines [format "setup WNS %.1f ps, TNS %.1f ps" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  lappend lines [format "hold WNS %.1f ps, TNS %.1f ps" \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
  foreach corner $::env(CORNERS) {
    lassign [clock_sinks $clock] register_pins macro_pins
    set registers [clock_arrivals $clock $corner $register_pins]
    set macros [clock_arrivals $clock $corner $macro_pins]
    set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
    lappend lines [format "clock %s at %s: insertion delay %.1f ps mean, %.1f to %.1f ps, skew %.1f ps over %d registers" \
      $clock $corner $mean [tcl::mathfunc::min {*}$registers] [tcl::mathfunc::max {*}$registers] \
      [expr {[tcl::mathfunc::max {*}$registers] - [tcl::mathfunc::min {*}$registers]}] [llength $registers]]
    if {[llength $macros] > 0} {
      lappend lines [format "clock %s at %s: SRAM clock pins %.1f to %.1f ps" \
        $clock $corner [tcl::mathfunc::min {*}$macros] [tcl::mathfunc::max {*}$macros]]
    }
  }

  # Count cells by threshold voltage, leaving out taps, fill, decaps and macros
  set block [ord::get_db_block]
  set cells 0
  set slvt 0
  set area 0.0
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [string match DECAP* [$master getName]]} {
      continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  }
  lappend lines [format "cells %d, cell area %.1f um2, SLVT %d (%.1f%%)" $cells $area $slvt [expr {100.0 * $slvt / $cells}]]

  set handle [open $::env(REPORTS_DIR)/${stage}_figures.rpt w]
  foreach line $lines {
    puts "$stage: $line"
    puts $handle $line
  }
  report_clock_skew > $::env(REPORTS_DIR)/${stage}_skew.rpt
  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end > $::env(REPORTS_DIR)/${stage}_setup.rpt
  report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end > $::env(REPORTS_DIR)/${stage}_hold.rpt
  report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $::env(REPORTS_DIR)/${stage}_setup.rpt
  report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $::env(REPORTS_DIR)/${stage}_hold.rpt
  close $handle
}
