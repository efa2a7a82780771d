# Top level, for synthesis and layout (ps, fF)

set top_clk_period 1000
set top_hclk_period 2500
set top_tck_period 20000
source constraints/dwp_top_clocks.sdc

# test_mode and scan_en are left free here, so that one run times the functional and capture
# paths at speed and repairs hold on the shift paths too; each signoff mode holds them by case
# analysis.

set top_axi_budget 400
set top_ahb_budget 1000
set top_tap_budget 8000
set top_test_budget 300
source constraints/dwp_top_ports.sdc
# Hold between the clocks stays timed here, as if they ran in phase: the shift mode clocks all
# three together, and the D paths between their domains get their hold repair from this file.
set top_hold_across_clocks 1
source constraints/dwp_top_crossings.sdc

# test_mode and scan_en are held constant in every at-speed mode. scan_en changes only in the
# 10 ns shift mode, whose constraints time its setup against the test budget of that mode;
# test_mode is set before a test and held through it, and no mode times it. Setup from them is
# therefore left out here so that repair spends nothing on it at the engine period; hold stays,
# for the shift paths.
set_false_path -setup -from [get_ports {test_mode scan_en}]
