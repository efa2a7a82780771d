# Flat timing bad case on the routed top
# The capture mode with the clock arc of channel 3's back-end gate cut. The gate's enable is not
# held, so the 1,958 registers behind it get neither a clock nor a constant value and the check
# must fail on them, although the clock no longer reaches them.
source constraints/dwp_top_capture.sdc
set_disable_timing -from CLK -to GCLK [get_cells u_channel_3/u_gate_back.u_icg]
