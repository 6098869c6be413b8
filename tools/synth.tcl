# Bank synthesis

set top $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_OUT_DIR)

set_thread_count $::env(SYNTH_THREADS)

# Read the SS libraries, LVT first, macros last
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}

# Keep to flops that have a scan twin
set_dont_use $::env(SYNTH_DONT_USE)

# Keep registers by name and polarity for the equivalence check and the sign-off RTL check
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Keep synchronizers as modules, so that their stages can be found and left off the chains
set sources $::env(SYNTH_SOURCES)
read_rtl -top $top {*}$sources
set modules [lmap file $sources {file rootname [file tail $file]}]
foreach module $::env(SYNTH_SCAN_EXCLUDE_MODULES) {
  if {$module in $modules} {
    set_keep_hierarchy $module
  }
}
link_design $top

# Keep every instantiated clock gate, enabled or not
set gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
if {[llength $gates] > 0} {
  set_dont_touch $gates
}
puts "synth: [llength $gates] clock gates held"

# List the synchronizer instances, which stay off the scan chains
set excluded {}
foreach module $::env(SYNTH_SCAN_EXCLUDE_MODULES) {
  foreach cell [get_cells -hierarchical -quiet -filter "ref_name == $module"] {
    lappend excluded [get_full_name $cell]
  }
}
set handle [open $out_dir/scan_exclude.txt w]
puts $handle [join $excluded "\n"]
close $handle
puts "synth: [llength $excluded] instances kept off the scan chains"

read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

synthesize -stages $out_dir/stages -removed $out_dir/removed.txt

report_results
report_cell_usage
report_design_area
write_netlist $out_dir/$top.v
