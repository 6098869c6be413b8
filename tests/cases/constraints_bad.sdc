# Bank constraints with faults the flow checks must catch

create_clock -name clk_core -period 1111 [get_ports clk_core]

# Name a port and an instance that the bank does not have
set_input_delay -clock clk_core 667 [get_ports st_address]
set_false_path -to [get_cells u_store.no_such_register]

# Leave every other input and every output without a delay
set_input_delay -clock clk_core 667 [get_ports st_valid]
