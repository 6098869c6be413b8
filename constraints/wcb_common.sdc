# Drive, load and derates of both levels

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Widen the margin on the SRAMs to 10%, because their views are typical only.
# A level without one of them has no instance of it, so an absent view is skipped.
foreach sram {fakeregfile_64x64 fakeram_256x64} {
  set sram_cells [get_lib_cells -quiet */$sram]
  if {[llength $sram_cells]} {
    set_timing_derate -early 0.90 -cell_delay $sram_cells
    set_timing_derate -late 1.10 -cell_delay $sram_cells
  }
}
