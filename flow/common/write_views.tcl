# Partition timing view and abstract

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL

# Load one corner alone. With several loaded, every view takes the slow corner's clock to output.
if {[llength $::env(CORNERS)] != 1} {
  utl::error FLW 951 "views: give one corner a session, not $::env(CORNERS)"
}
set view_corner $::env(CORNERS)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VIEW_ODB)
read_sdc $::env(VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(VIEW_SPEF)
set_propagated_clock [all_clocks]

# Keep the source latency out, since the model carries the partition's own tree
set_clock_latency -source 0 [all_clocks]

set name $::env(DESIGN_NAME)
write_timing_model -scene $view_corner -library_name ${name}_$view_corner $::env(VIEW_DIR)/${name}_$view_corner.lib
puts "views: $::env(VIEW_DIR)/${name}_$view_corner.lib"
if {$::env(VIEW_LEF)} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$name.lef
  puts "views: $::env(VIEW_DIR)/$name.lef"
}
