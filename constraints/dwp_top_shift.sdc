# Top level, scan shift mode (ps, fF)

# The tester drives clk, hclk and tap_tck in phase, so the three clocks are timed together
# here and the chains may pass from one domain to another through lockup latches.
set top_clk_period 10000
set top_hclk_period 10000
set top_tck_period 10000
source constraints/dwp_top_clocks.sdc

# Scan shift: test_mode blocks every SRAM enable and bypasses the reset synchronizer.
set_case_analysis 1 [get_ports test_mode]
# scan_en is left free: it is high while the chains shift and falls ahead of the capture edge, so
# its path across the spine to every scan enable, the partitions' scan_en pins among them, is
# timed here, to the next edge of this mode's clocks, against the test budget below. The
# functional paths that it then opens are timed at this mode's period too.

set top_axi_budget 3000
set top_ahb_budget 3000
set top_tap_budget 3000
set top_test_budget 3000
source constraints/dwp_top_ports.sdc
