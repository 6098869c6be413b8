# Stage netlist without taps

read_db $::env(RESULTS_DIR)/$::env(STAGE).odb
write_verilog -remove_cells {TAPCELL*} $::env(RESULTS_DIR)/$::env(STAGE).v
