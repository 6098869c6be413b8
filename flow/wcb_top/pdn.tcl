# Top-level power grid

# Supply connections
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# Spine rows and straps, with the M8 and M9 mesh over the whole die
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(TOP_M5_PITCH) -offset 1.5
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch $::env(TOP_M6_PITCH) -offset 1.504

# M7 straps every 5.4 um, one VSS and VDD pair straddling each partition's
# centre line. The partition's supply current reaches the top at the middle of
# each of its M6 supply pins, so the pair takes it up within 0.9 um, and the
# 1.2 um gap keeps the tracks to the clock pin at the middle of the port edge.
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "wcb_bank"} {
    set box [$inst getBBox]
    break
  }
}
set centre [expr {([$box xMin] + [$box xMax]) / 2.0 / $microns}]
set core_left [expr {[[$block getCoreArea] xMin] / double($microns)}]
set m7_width 0.544
set m7_gap 1.2
set m7_pitch 5.4
set m7_first [expr {$centre - ($m7_width + $m7_gap) / 2.0 - $core_left}]
set m7_offset [expr {$m7_first - $m7_pitch * floor($m7_first / $m7_pitch)}]
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing $m7_gap -pitch $m7_pitch -offset $m7_offset

# M8 and M9 at their widest, with the wide-metal spacing
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.5
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.5

# Connect the layers, with cut pitches that keep the upper vias apart
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Reach the partitions' M6 supply pins from the M7 straps
define_pdn_grid -name partitions -macro -cells wcb_bank -voltage_domains CORE -grid_over_pg_pins
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

# Cross the log SRAMs' M4 supply pins with M5 straps
define_pdn_grid -name log_srams -macro -cells fakeram_256x64 -voltage_domains CORE -halo {2 2 2 2}
add_pdn_stripe -grid log_srams -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_connect -grid log_srams -layers {M4 M5}
add_pdn_connect -grid log_srams -layers {M5 M6}
