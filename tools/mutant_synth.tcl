# Flat synthesis of a mutant

set top $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_OUT_DIR)

set_thread_count $::env(SYNTH_THREADS)

# Read the SS libraries, macros last
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)

# Let the log macro's model, 256 words of 64 bits, become registers
set_memory_limit 16384

# Keep registers by name and polarity, so that the checker pairs most of them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Set the mutant's parameters where a unit stands alone
foreach parameter $::env(SYNTH_PARAMETERS) {
  read_rtl -parameter $parameter
}
read_rtl -top $top {*}$::env(SYNTH_SOURCES)
link_design $top

# Hold every instantiated clock gate, as the flow does
set gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
if {[llength $gates] > 0} {
  set_dont_touch $gates
}
puts "mutant synth: [llength $gates] clock gates held"

if {$::env(SYNTH_SDC) ne ""} {
  read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)
}

synthesize -stages $out_dir/stages

report_design_area
write_netlist $out_dir/$top.v
