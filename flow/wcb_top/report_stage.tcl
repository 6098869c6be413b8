# Top stage figures

# Write setup and hold slack, the clock's mean arrival at the top's registers
# and at each partition and log SRAM clock pin at each corner, cell area and
# the SLVT share to REPORTS_DIR/STAGE_figures.rpt, and print them
proc report_top_stage {stage clock} {
  set lines {}
  lappend lines [format "setup WNS %.1f ps, TNS %.1f ps" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  lappend lines [format "hold WNS %.1f ps, TNS %.1f ps" \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]

  # Arrivals at the macros' clock pins, midway between early and late
  set block [ord::get_db_block]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      dict set macros [$inst getName] [dict get {wcb_bank clk_core fakeram_256x64 clk} [[$inst getMaster] getName]]
    }
  }
  foreach corner $::env(CORNERS) {
    set line [format "%s: registers %.1f ps" $corner [mean_clock_arrival $clock $corner]]
    foreach name [lsort [dict keys $macros]] {
      with_output_to_variable text [list report_arrival -scene $corner [get_pins $name/[dict get $macros $name]]]
      if {[regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        append line [format ", %s %.1f" $name [expr {($early + $late) / 2}]]
      } else {
        append line ", $name unclocked"
      }
    }
    lappend lines "clock $clock arrival at $line"
  }

  # Count cells by threshold voltage, leaving out taps, fill, decaps and macros
  set cells 0
  set slvt 0
  set area 0.0
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [regexp {^(DECAP|FILLER|TAPCELL)} [$master getName]]} {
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
  close $handle
  report_clock_skew > $::env(REPORTS_DIR)/${stage}_skew.rpt
  report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -format end > $::env(REPORTS_DIR)/${stage}_setup.rpt
  report_checks -path_delay min -group_path_count 30 -endpoint_path_count 1 -format end > $::env(REPORTS_DIR)/${stage}_hold.rpt
  report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $::env(REPORTS_DIR)/${stage}_setup.rpt
  report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $::env(REPORTS_DIR)/${stage}_hold.rpt
}
