# Top level, scan shift mode (ps, fF)

# The tester drives clk, hclk and tap_tck in phase, so the three clocks are timed together
# here and the chains may pass from one domain to another through lockup latches.
set top_clk_period 10000
set top_hclk_period 10000
set top_tck_period 10000
source constraints/dwp_top_clocks.sdc

# Scan shift: test_mode blocks every SRAM enable and bypasses the reset synchronizer.
set_case_analysis 1 [get_ports test_mode]
# Scan shift: every flop takes SI and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

set top_axi_budget 3000
set top_ahb_budget 3000
set top_tap_budget 3000
set top_test_budget 3000
source constraints/dwp_top_ports.sdc
