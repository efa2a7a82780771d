# Top level, at-speed memory BIST mode (ps, fF)

set top_clk_period 1000
set top_hclk_period 2500
set top_tck_period 20000
source constraints/dwp_top_clocks.sdc

# BIST: test_mode is low so the collars can enable the SRAMs.
set_case_analysis 0 [get_ports test_mode]
# BIST: the flops take D. bist_mode is a register of the BIST controller, not a port, and the
# channel's timing view has the same arcs with it high or low, so this mode times the paths of
# the functional one; the broadcast commands and fail bits are among them.
set_case_analysis 0 [get_ports scan_en]

set top_axi_budget 400
set top_ahb_budget 1000
set top_tap_budget 8000
set top_test_budget 300
source constraints/dwp_top_ports.sdc
set top_hold_across_clocks 0
source constraints/dwp_top_crossings.sdc
