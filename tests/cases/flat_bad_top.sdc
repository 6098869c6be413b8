# Constraints of the top around the skewed partition

create_clock -name clk_core -period 1111 [get_ports clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]
set_input_delay -clock clk_core 500 [get_ports in_x]
set_output_delay -clock clk_core 500 [get_ports out_y]
