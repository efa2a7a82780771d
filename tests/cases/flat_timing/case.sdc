# Flat timing bad case (ps, fF)
# The input delay covers the late clock of the block that takes d, so skew is the only fault.
create_clock -name clk -period 1000 [get_ports clk]
set_input_delay -clock clk -max 400 [get_ports d]
set_input_delay -clock clk -min 400 [get_ports d]
set_output_delay -clock clk -max 100 [get_ports q]
set_output_delay -clock clk -min 0 [get_ports q]
set_load 2 [get_ports q]
