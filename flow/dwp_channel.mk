# Channel partition dwp_channel on OpenROAD-flow-scripts, asap7

flow_dir := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
project_dir := $(abspath $(flow_dir)/..)

export DESIGN_NAME = dwp_channel
export DESIGN_NICKNAME = dwp_channel
export PLATFORM = asap7

# The netlist comes from our own synthesis run (CHANNEL_NETLIST, set by flow/flow.mk).
export SYNTH_NETLIST_FILES = $(CHANNEL_NETLIST)
export SDC_FILE = $(project_dir)/constraints/dwp_channel_layout.sdc

# Slow corner through placement. Every Vt is available to repair; RVT comes first, so it
# gives the taps, ties and fillers.
export CORNER = WC
export ASAP7_USE_VT = RVT LVT SLVT

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib
export GDS_ALLOW_EMPTY = fake.*

# Floorplan. The bank block (four 16.72 um banks and two 16.58 um channels, 100.04 um, by two
# 42 um bank rows) sits in the south-east corner of the core. Run so-ch-3 placed 12,395 um2 of
# cells, taps and macros; at the specification's 53% that asks for a core of 23,390 um2. The
# width stays at 160.056 um (2964 sites), which leaves a 60 um column west of the bank block for
# the mesh buffer and the front units, and the height comes down to 146.34 um (542 rows), a
# core of 23,423 um2 with a 62.4 um strip along the spine (north) edge. A 1.08 um margin (4
# rows) all round gives a die of 162.216 x 148.5 um (24,089 um2) and 550 rows, an even number,
# so that the mirrored copies of the north row keep the rail order. The top, two partitions and
# the spine high and twice that wide, stays at 2:1.
export DIE_AREA = 0 0 162.216 148.5
export CORE_AREA = 1.08 1.08 161.136 147.42

# Rows stop 1.08 um short of every macro. A bank channel holds 14.26 um of rows between two
# 1.08 um keep-outs: 14 um for cells and a tap at either end. Narrower rows beside macros
# are dropped by the tap step rather than left without taps.
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export BANK_CHANNEL_ROWS = 14.26
# The two bank rows stand two keep-outs (eight rows) apart: a channel for wires, without rows.
export BANK_ROW_GAP = 2.16

export MACRO_PLACEMENT_TCL = $(flow_dir)/channel_macros.tcl
export POST_MACRO_PLACE_TCL = $(flow_dir)/macro_check.tcl
export TAPCELL_TCL = $(flow_dir)/tapcell.tcl
export PDN_TCL = $(flow_dir)/channel_pdn.tcl
export POST_PDN_TCL = $(flow_dir)/channel_pdn_check.tcl

# Routing: M1 to M6, nothing above, so the top can cross the partition on M7.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# Scan: swap after the floorplan, stitch by location after the first global placement.
export POST_FLOORPLAN_TCL = $(flow_dir)/scan_swap.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(flow_dir)/scan_stitch.tcl
# After global placement, each constant output gets a tie cell of its own (placement has
# removed its buffer), and the spare cells go in.
export POST_GLOBAL_PLACE_TCL = $(flow_dir)/channel_place_hooks.tcl
export CHANNEL_FLOW_DIR = $(flow_dir)

# Spare cells for metal-only fixes, derived in the specification (Spare cells): clusters
# of eleven gates and a flop on a tie cell, every register within 16 um of a cluster at
# global placement.
export SPARE_PREFIX = spare
export SPARE_TIE = TIELOx1_ASAP7_75t_R
export SPARE_CLUSTER = INVx2_ASAP7_75t_R:2 BUFx2_ASAP7_75t_R:1 NAND2x1_ASAP7_75t_R:2 \
  NOR2x1_ASAP7_75t_R:2 AOI21x1_ASAP7_75t_R:1 OAI21x1_ASAP7_75t_R:1 AO22x1_ASAP7_75t_R:1 \
  DFFHQNx1_ASAP7_75t_R:1
export SPARE_RADIUS = 16
export SCAN_CHAINS = 4

# Pins: every port in the middle half of the spine (north) edge, the clock at its middle.
export PRE_IO_PLACEMENT_TCL = $(flow_dir)/channel_pins.tcl

# Placement. The supply check runs again once repair has added its buffers.
export PLACE_DENSITY = 0.60
export POST_DETAIL_PLACE_TCL = $(flow_dir)/supply_check.tcl
export SKIP_REPORT_METRICS = 1
