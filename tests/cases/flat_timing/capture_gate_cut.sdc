# Flat timing bad case on the routed top
# The capture mode, with the mesh SRAM gate of channel 3 held open on its enable and its clock arc
# cut. The other 87 SRAM pins stay constant and are set aside, while this one has no clock and no
# constant value, so the check must fail on it.
source constraints/dwp_top_capture.sdc
set_case_analysis 1 [get_pins u_channel_3/u_gate_mesh_sram.u_icg/ENA]
set_disable_timing -from CLK -to GCLK [get_cells u_channel_3/u_gate_mesh_sram.u_icg]
