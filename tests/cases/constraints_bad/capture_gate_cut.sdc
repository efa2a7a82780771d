# Bad constraints for the constraint check: the capture mode with the back-end clock gate cut. The
# mode does not hold that gate's enable, so the registers behind it lose their clock without being
# constant, while the SRAM pins stay held as in the capture mode.
source constraints/dwp_channel_capture.sdc
set_disable_timing -from CLK -to GCLK [get_cells u_gate_back.u_icg]
