# Channel partition, clock tree stage, on top of the floorplan and placement settings

include $(dir $(lastword $(MAKEFILE_LIST)))dwp_channel.mk

# Both corners from the clock tree on: setup at SS, hold at SS and FF. The SRAMs have a
# typical view only, which serves both.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# One tree under the seventeen gates, in LVT buffers, which keep the insertion well under
# the 300 ps that the partition is given.
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
export PRE_CTS_TCL = $(flow_dir)/channel_cts_pre.tcl
export POST_CTS_TCL = $(flow_dir)/channel_cts_post.tcl

# The hook repairs after reading the constraints again, since the port budgets follow the
# tree's mean arrival and the flow's own repair would run on the old ones. The flow drops
# SDC_FILE after the floorplan, so the hook gets the path under a name of its own.
export SKIP_CTS_REPAIR_TIMING = 1
export CHANNEL_SDC_FILE = $(SDC_FILE)

# Hold is repaired to 15 ps over the 10 ps uncertainty at both corners, so that the
# extracted wires and the SRAM inputs' 50 ps hold keep their slack after routing.
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 0

# Each SRAM pin's chain is delayed to the registers' mean arrival at the slow corner with these
# cells, to within the tolerance (ps).
export CLOCK_DELAY_CELL = BUFx2_ASAP7_75t_R
export CLOCK_BALANCE_TOLERANCE = 8
