# Flat timing bad case on the routed top
# The functional mode with one leaf buffer of channel 3's clock tree cut, which leaves its 32
# registers without a clock. The buffer is named by the channel's routed layout, so a new clock
# tree needs a new name here.
source constraints/dwp_top_func.sdc
set_disable_timing -from A -to Y [get_cells u_channel_3/clkbuf_leaf_10__07797_]
