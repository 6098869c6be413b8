# Top static drop at the bump feed points

source $::env(SCRIPTS_DIR)/load.tcl
set stage [expr {[info exists ::env(IR_STAGE)] ? $::env(IR_STAGE) : "6_final"}]
load_design $stage.odb $stage.sdc
source $::env(WCB_FLOW)/wcb_top/final.tcl
if {$stage eq "6_final"} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
  }
}

# Give each partition the power of its own sign-off run and each log SRAM the
# specification's estimate. The top's own cells take the timer's default
# activity, so their share is an estimate.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "wcb_bank"} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$::env(BANK_POWER_MW) * 1e-3}] -corner slow
  } elseif {$master eq "fakeram_256x64"} {
    set_pdnsim_inst_power -inst [$inst getName] -power 2.5e-3 -corner slow
  }
}
report_power -corner slow > $::env(REPORTS_DIR)/ir_power.rpt

# Feed each rail at its bumps and report its worst drop
foreach {net volts} [list VDD $::env(IR_VOLTS) VSS 0] {
  analyze_power_grid -net $net -corner slow -vsrc $::env(IR_DIR)/$net.vsrc \
    -voltage_file $::env(IR_DIR)/$net.voltage.csv -error_file $::env(IR_DIR)/$net.errors.txt
}
