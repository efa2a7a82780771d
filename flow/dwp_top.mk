# Top level dwp_top on OpenROAD-flow-scripts, asap7

flow_dir := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
project_dir := $(abspath $(flow_dir)/..)

export DESIGN_NAME = dwp_top
export DESIGN_NICKNAME = dwp_top
export PLATFORM = asap7

# The netlist comes from our own synthesis run (TOP_NETLIST, set by flow/top.mk), with the
# channel partition as a black box of its timing view (TOP_CHANNEL_VIEW).
export SYNTH_NETLIST_FILES = $(TOP_NETLIST)
export SDC_FILE = $(project_dir)/constraints/dwp_top_layout.sdc

# Slow corner through placement; every Vt for repair, RVT first for taps, ties and fillers.
export CORNER = WC
export ASAP7_USE_VT = RVT LVT SLVT

export ADDITIONAL_LEFS = $(TOP_CHANNEL_VIEW)/dwp_channel.lef
export ADDITIONAL_LIBS = $(TOP_CHANNEL_VIEW)/dwp_channel_ss.lib

# Both corners in every step, each with the partition's own view: setup at SS, hold at SS and FF.
export CORNERS = WC BC
export WC_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TOP_CHANNEL_VIEW)/dwp_channel_ss.lib
export BC_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TOP_CHANNEL_VIEW)/dwp_channel_ff.lib

# Floorplan. The outline follows the partition's abstract: two rows of four partitions with
# PARTITION_CHANNEL between neighbours, PARTITION_EDGE_MARGIN to the north and south edges and
# a spine of SPINE_HEIGHT between the rows give the height, in whole rows; the width is twice
# that. The partitions are centred across it, which leaves the spine's west and east ends
# wider for the AXI master and for the AHB and TAP logic. The core keeps 1.08 um (4 rows) from
# the die edge. A 48.6 um spine left 550 gcell edges over the adjusted capacity in global
# routing with the partitions of 162.216 x 148.5 um; at 54 um the top is 710.64 x 355.32 um.
export PARTITION_EDGE_MARGIN = 2.16
export PARTITION_CHANNEL = 9.504
export SPINE_HEIGHT = 54
partition_size := $(shell awk '$$1 == "SIZE" {print $$2, $$4; exit}' $(TOP_CHANNEL_VIEW)/dwp_channel.lef)
die_size := $(shell echo $(partition_size) | awk -v margin=$(PARTITION_EDGE_MARGIN) -v spine=$(SPINE_HEIGHT) \
  '{rows = int((2 * margin + 2 * $$2 + spine) / 0.27 + 0.999); printf "%.3f %.3f", 2 * rows * 0.27, rows * 0.27}')
export DIE_AREA := 0 0 $(die_size)
export CORE_AREA := $(shell echo $(die_size) | awk '{printf "1.08 1.08 %.3f %.3f", $$1 - 1.08, $$2 - 1.08}')

# Rows stop 1.08 um short of every partition, and row pieces under 14 um (the channels between
# partitions) are dropped, because they could not get a tap.
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08

export MACRO_PLACEMENT_TCL = $(flow_dir)/top_partitions.tcl
# The macro placer that runs after it leaves the placed partitions as they are; without this
# it puts 10 um soft blockages round them, over the clock gates' places in the spine.
export MACRO_PLACE_HALO = 0 0
export POST_MACRO_PLACE_TCL = $(flow_dir)/top_regions.tcl
export TAPCELL_TCL = $(flow_dir)/top_tapcell.tcl
export PDN_TCL = $(flow_dir)/top_pdn.tcl
export POST_PDN_TCL = $(flow_dir)/supply_check.tcl

# Routing: M1 to M7; M8 and M9 carry only the supply mesh.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5 M7

# Scan: swap after the floorplan, stitch by location after the first global placement.
export POST_FLOORPLAN_TCL = $(flow_dir)/top_scan_swap.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(flow_dir)/top_scan_stitch.tcl

# Spare cells for metal-only fixes, derived in the specification (Spare cells): a cluster at
# each hub, the AXI master, the AHB slave, the TAP and the BIST controller, and more until
# every register of the spine is within 14 um of one at global placement. The repair after the
# clock tree moves a few cells off the supply rails that sag most, a register by up to 10.6 um
# in run top-final-6, which with 16 um here left one 21.0 um from its cluster at the end, over
# the 20 um that a metal-only fix reaches.
export POST_GLOBAL_PLACE_TCL = $(flow_dir)/spare_cells.tcl
export SPARE_PREFIX = spare
export SPARE_TIE = TIELOx1_ASAP7_75t_R
export SPARE_CLUSTER = INVx2_ASAP7_75t_R:4 BUFx2_ASAP7_75t_R:2 NAND2x1_ASAP7_75t_R:2 \
  NOR2x1_ASAP7_75t_R:2 AOI21x1_ASAP7_75t_R:1 OAI21x1_ASAP7_75t_R:1 AO22x1_ASAP7_75t_R:2 \
  DFFHQNx1_ASAP7_75t_R:2
export SPARE_ANCHORS = u_hub_0* u_hub_1* u_axi_master* u_ahb_slave* u_tap* u_bist_ctrl*
export SPARE_RADIUS = 14

# Pins: AXI on the west edge, AHB, TAP and test on the east edge, all within the spine;
# clk and rst_n at the middle of the north edge.
export PRE_IO_PLACEMENT_TCL = $(flow_dir)/top_pins.tcl
export SPINE_PIN_INSET = 2.16

# Placement, with setup repair ahead of legalisation
export PLACE_DENSITY = 0.35
export POST_RESIZE_TCL = $(flow_dir)/top_place_repair.tcl
export SKIP_REPORT_METRICS = 1

# Clock tree: our own trunk to four column taps, the tree builder for the register trees of
# clk (one per tap) and for hclk and tck, then the register trees delayed to the partitions'
# mean internal arrival. Timing repair follows in the same hook, once the SDC has been read
# again with the built tree.
export PRE_CTS_TCL = $(flow_dir)/top_clock_trunk.tcl
export CLOCK_TRUNK_ROOT_CELL = BUFx16f_ASAP7_75t_L
export CLOCK_TRUNK_CELL = BUFx12f_ASAP7_75t_L
export CLOCK_REGISTER_ROOT_CELL = BUFx8_ASAP7_75t_L
export CLOCK_GATE_CELL = ICGx4_ASAP7_75t_R
export CTS_ARGS = -clk_nets {clock_registers_0 clock_registers_1 clock_registers_2 clock_registers_3 hclk tap_tck} \
  -apply_ndr none -max_slew 70
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(flow_dir)/top_clock_balance.tcl
export CLOCK_DELAY_CELL = BUFx2_ASAP7_75t_R
export CLOCK_BALANCE_TOLERANCE = 10
export TOP_LAYOUT_SDC = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 5
export TOP_HOLD_MARGIN = $(HOLD_SLACK_MARGIN)

# Global route, with repair at both corners; the spine must route without overflow.
export PRE_GLOBAL_ROUTE_TCL = $(flow_dir)/top_global_route.tcl
export TOP_STAGE_REPORT = $(flow_dir)/top_stage_report.tcl
export POST_GLOBAL_ROUTE_TCL = $(TOP_STAGE_REPORT)
export TOP_LAYER_ADJUSTMENT = 0.25

# Detailed route, then timing on extracted wires with repair at both corners.
export POST_DETAIL_ROUTE_TCL = $(flow_dir)/top_route_repair.tcl

# Final report and GDS: the partitions' layout comes from the partition's own GDS.
export PRE_FINAL_REPORT_TCL = $(flow_dir)/top_final_report.tcl
export ADDITIONAL_GDS = $(TOP_CHANNEL_GDS)
export GDS_ALLOW_EMPTY = fake.*
