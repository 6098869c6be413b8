# Constraints of the skewed partition

create_clock -name clk_core -period 1111 [get_ports clk_core]
set_input_delay -clock clk_core 667 [get_ports in_a]
set_output_delay -clock clk_core 667 [get_ports out_b]
