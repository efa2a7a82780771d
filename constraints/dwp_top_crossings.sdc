# Top level: crossings between the asynchronous clocks of the functional and at-speed modes (ps)

# The mode file sets top_hold_across_clocks: 0 in the modes, 1 in the layout constraints.

# register bridge request, held access and host reset state
# Request and host state enter two-flop synchronizers on clk; the held address and data are
# stable from before the request rises until the acknowledge returns, and are loaded only once
# the synchronized request is seen. Only the data path's own delay is bounded, to one engine
# period.
set_max_delay -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk] 1000
# Hold has no meaning between unrelated clocks.
if {!$top_hold_across_clocks} {
  set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
}

# register bridge acknowledge, engine state, read data and interrupt
# Acknowledge, link state and the interrupt enter two-flop synchronizers on hclk; read data and
# error are held on the engine side until the request falls, and hclk loads them only after the
# synchronized acknowledge. Bounded to one engine period.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk] 1000
# Hold has no meaning between unrelated clocks.
if {!$top_hold_across_clocks} {
  set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
}

# TAP BIST request and status acknowledge
# Both are levels into two-flop synchronizers on clk, held until acknowledged. Bounded to one
# engine period.
set_max_delay -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk] 1000
# Hold has no meaning between unrelated clocks.
if {!$top_hold_across_clocks} {
  set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
}

# TAP BIST status copy, its toggle and the request acknowledge
# Toggle and acknowledge enter two-flop synchronizers on tck; the 98-bit status copy is held
# until the tck side has taken it after the synchronized toggle changed. Bounded to one engine
# period.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck] 1000
# Hold has no meaning between unrelated clocks.
if {!$top_hold_across_clocks} {
  set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
}

# scan chains from hclk into tck flops
# Some chains pass from hclk flops into tck flops, through a lockup latch or straight into a
# falling-edge flop; no functional path joins the two clocks. In the at-speed modes scan_en is
# low and these paths carry nothing, so they are only bounded, to one engine period.
set_max_delay -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks tck] 1000
# Hold has no meaning between unrelated clocks.
if {!$top_hold_across_clocks} {
  set_false_path -hold -from [get_clocks hclk] -to [get_clocks tck]
}
