# Top level, functional mode (ps, fF)

set top_clk_period 1000
set top_hclk_period 2500
set top_tck_period 20000
source constraints/dwp_top_clocks.sdc

# Functional mode: no scan; the SRAMs belong to the datapath and the reset synchronizer is in use.
set_case_analysis 0 [get_ports test_mode]
# Functional mode: the flops take D and every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]

set top_axi_budget 400
set top_ahb_budget 1000
set top_tap_budget 8000
set top_test_budget 300
source constraints/dwp_top_ports.sdc
set top_hold_across_clocks 0
source constraints/dwp_top_crossings.sdc
