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

# With seventeen gates the builder left to itself split the stage trees into leaves of 24 to 32
# registers, against 33 to 58 for the four gates of release 1.2, which took 124 more buffers and
# put the partition over its 53% (run so-ch-7). Leaves of up to 50 registers hold the tree to
# release 1.2's size; the slew at a register was 45 ps then, well inside the kit's limit.
export CTS_CLUSTER_SIZE = 50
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

# Each SRAM pin's chain is delayed with these cells to within the tolerance (ps) of its aim, the
# registers' mean arrival at the slow corner less the lead. The lead is the derate's 5% on each
# of the two 190 ps paths from the root to an SRAM pin and to the registers that drive it, which
# share nothing below the root. At the balance the first build used (no lead) hold repair put
# about 190 more buffers ahead of the SRAM inputs than in release 1.2 (run so-ch-7).
export CLOCK_DELAY_CELL = BUFx2_ASAP7_75t_R
export CLOCK_BALANCE_TOLERANCE = 8
export CLOCK_SRAM_LEAD = 20
