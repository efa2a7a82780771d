# Top level: clocks, uncertainty and derates (ps, fF)

# The mode file sets top_clk_period, top_hclk_period and top_tck_period before sourcing this.
# Setup uncertainty is 3% of each period, hold uncertainty 10 ps.

# engine clock
create_clock -name clk -period $top_clk_period [get_ports clk]
set_clock_uncertainty -setup [expr {0.03 * $top_clk_period}] [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# AHB clock
create_clock -name hclk -period $top_hclk_period [get_ports hclk]
set_clock_uncertainty -setup [expr {0.03 * $top_hclk_period}] [get_clocks hclk]
set_clock_uncertainty -hold 10 [get_clocks hclk]

# TAP clock
create_clock -name tck -period $top_tck_period [get_ports tap_tck]
set_clock_uncertainty -setup [expr {0.03 * $top_tck_period}] [get_clocks tck]
set_clock_uncertainty -hold 10 [get_clocks tck]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
