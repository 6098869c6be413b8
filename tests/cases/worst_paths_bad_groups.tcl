# Path groups of the skewed partition, one naming a register that it lacks and one without a path

group clock_skew_bad {input port} -from {port:in_a}
group clock_skew_bad {output port} -to {port:out_b}
group clock_skew_bad {drain} -to {drain_register/D}
group clock_skew_bad {port to port} -from {port:in_a} -to {port:out_b}
