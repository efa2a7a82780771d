# Top level, for its timing views (ps, fF)

# No port drivers: the timing model would count a driver's delay into every arc that the chip
# reads. test_mode and scan_en stay free, so that the views keep an arc or check on every pin
# and each mode of the chip chooses by its own case analysis.
set top_clk_period 1000
set top_hclk_period 2500
set top_tck_period 20000
source constraints/dwp_top_clocks.sdc
