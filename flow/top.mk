# Top level: channel views, synthesis, floorplan, power grid and placement, with their checks.
# The Makefile includes tools/tools.mk and flow/flow.mk ahead of this file.

TOP_BUILD = build/flow_top
TOP_SYNTH = $(TOP_BUILD)/synth
TOP_NETLIST = $(abspath $(TOP_SYNTH))/dwp_top.v
# The partition's routed views (LEF, SS/TT/FF Liberty), made by its own flow. Views of its
# placement can stand in for a trial (TOP_CHANNEL_VIEW=$(TOP_PLACED_VIEW)).
TOP_ROUTED_VIEW = $(abspath $(CHANNEL_BUILD))/views
TOP_PLACED_VIEW = $(abspath $(TOP_BUILD))/channel_view
TOP_CHANNEL_VIEW ?= $(TOP_ROUTED_VIEW)
TOP_CHANNEL_ROUTED_DB ?= $(CHANNEL_RESULTS)/6_final.odb
TOP_WORK = $(abspath $(TOP_BUILD))/orfs
TOP_RESULTS = $(TOP_WORK)/results/asap7/dwp_top/base
TOP_LOGS = $(TOP_WORK)/logs/asap7/dwp_top/base
TOP_THREADS ?= 8

TOP_UNITS = dwp_sync dwp_clock_gate dwp_reset_sync dwp_reg_bridge dwp_ahb_slave dwp_top_regs \
  dwp_tap dwp_bist_ctrl dwp_hub dwp_axi_master
TOP_RTL = rtl/dwp_pkg.sv $(TOP_UNITS:%=rtl/%.sv) rtl/dwp_top.sv

TOP_SDC = constraints/dwp_top_layout.sdc
TOP_SDC_PARTS = constraints/dwp_top_clocks.sdc constraints/dwp_top_ports.sdc \
  constraints/dwp_top_crossings.sdc
TOP_MODES = func shift capture bist

# The channel's views come from its latest layout database, which its placed DEF follows.
TOP_CHANNEL_SOURCE ?= $(CHANNEL_RESULTS)/3_5_place_dp.odb
TOP_CHANNEL_CORNERS = SS TT FF

# The kit's bars, and the flops without a scan twin but the asynchronous-reset one.
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_*

TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/dwp_top.mk) WORK_HOME=$(TOP_WORK) \
  OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(TOP_THREADS) TOP_NETLIST=$(TOP_NETLIST) \
  TOP_CHANNEL_VIEW=$(TOP_CHANNEL_VIEW) DONT_USE_CELLS='$(TOP_DONT_USE)'

TOP_STAGES = 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn \
  3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp 3_4_place_resized 3_5_place_dp

.PHONY: top-views top-synth top-place top-picture top-timing top-constraints top-constraints-bad \
  top-floorplan-check top-floorplan-check-bad top-cts top-grt top-route top-final top-ir early-top top-ci \
  top-congestion-picture top-routed-picture top-spare-picture top-scan-view top-clock-report top-ir-routed top-ir-map

# The routed channel's views come from its own flow (make channel-views). Views of its
# placement, one corner a session, from a copy of its database, serve a trial before routing.
top-views: $(TOP_CHANNEL_VIEW)/dwp_channel_ss.lib

$(TOP_ROUTED_VIEW)/dwp_channel_ss.lib: $(CHANNEL_VIEWS)/dwp_channel.lef $(CHANNEL_CORNERS:%=$(CHANNEL_VIEWS)/dwp_channel_%.lib)

$(TOP_PLACED_VIEW)/dwp_channel_ss.lib: $(CHANNEL_BUILD)/placed.def flow/top_channel_view.tcl \
  constraints/dwp_top_channel_view.sdc constraints/dwp_channel_clock.sdc
	mkdir -p $(TOP_PLACED_VIEW)
	cp $(TOP_CHANNEL_SOURCE) $(TOP_PLACED_VIEW)/channel.odb
	for corner in $(TOP_CHANNEL_CORNERS); do \
	  CHANNEL_VIEW_CORNER=$$corner CHANNEL_DB=$(TOP_PLACED_VIEW)/channel.odb \
	  CHANNEL_VIEW_SDC=constraints/dwp_top_channel_view.sdc CHANNEL_VIEW_DIR=$(TOP_PLACED_VIEW) \
	  $(LAYOUT_RUN) flow/top_channel_view.tcl > $(TOP_PLACED_VIEW)/view_$$corner.log 2>&1 \
	  || { tail -5 $(TOP_PLACED_VIEW)/view_$$corner.log; exit 1; }; \
	done

# synthesis at SS, the channel a black box of its view
top-synth: $(TOP_NETLIST)

$(TOP_NETLIST): $(TOP_RTL) $(TOP_SDC) $(TOP_SDC_PARTS) tools/synth.tcl \
  $(TOP_CHANNEL_VIEW)/dwp_channel_ss.lib
	mkdir -p $(TOP_SYNTH)
	printf '%s\n' $(TOP_RTL) > $(TOP_SYNTH)/files.f
	$(SYNTHESIZE) dwp_top $(TOP_SYNTH)/files.f $(TOP_SDC) $(TOP_SYNTH) \
	  $(TOP_CHANNEL_VIEW)/dwp_channel_ss.lib > $(TOP_SYNTH)/synth.log 2>&1 \
	  || (tail -20 $(TOP_SYNTH)/synth.log; exit 1)
	grep -E 'FLOW-040|PROOF-001' $(TOP_SYNTH)/synth.log

# floorplan with the eight partitions, power grid, scan swap and placement; a DEF of every stage
top-place: $(TOP_BUILD)/placed.def

TOP_HOOKS = $(addprefix flow/top_,scan_swap.tcl scan_stitch.tcl partitions.tcl regions.tcl tapcell.tcl pdn.tcl \
  pins.tcl place_repair.tcl) flow/supply_check.tcl flow/spare_cells.tcl
# the tool's own layout steps, behind flow/tool_steps.tcl
TOP_TOOL_STEPS = flow/tool_steps.tcl $(LAYOUT_TOOL_HOOKS)

$(TOP_BUILD)/placed.def: $(TOP_NETLIST) flow/dwp_top.mk $(TOP_HOOKS) $(TOP_TOOL_STEPS) flow/write_def.tcl $(TOP_SDC) \
  $(TOP_SDC_PARTS)
	rm -rf $(TOP_WORK)
	$(TOP_ORFS) synth
	$(TOP_ORFS) -o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc place
	for stage in $(TOP_STAGES); do \
	  LAYOUT_IN=$(TOP_RESULTS)/$$stage.odb LAYOUT_DEF=$(TOP_RESULTS)/$$stage.def \
	  $(LAYOUT_RUN) flow/write_def.tcl > $(TOP_LOGS)/$$stage.def.log 2>&1 || exit 1; \
	done
	LAYOUT_IN=$(TOP_RESULTS)/3_5_place_dp.odb LAYOUT_DEF=$(TOP_BUILD)/placed.def \
	  LAYOUT_NETLIST=$(TOP_BUILD)/placed.v \
	  $(LAYOUT_RUN) flow/write_def.tcl > $(TOP_LOGS)/placed.log 2>&1

# layout picture of the placed top
top-picture: $(TOP_BUILD)/placed.png

$(TOP_BUILD)/placed.png: $(TOP_BUILD)/placed.def flow/top_picture.tcl
	LAYOUT_DEF=$(TOP_BUILD)/placed.def LAYOUT_IMAGE=$@ TOP_CHANNEL_VIEW=$(TOP_CHANNEL_VIEW) \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/top_picture.tcl \
	  > $(TOP_BUILD)/picture.log 2>&1

# placed timing at SS, worst paths by start and end point
top-timing: $(TOP_BUILD)/placed.def
	LAYOUT_IN=$(TOP_RESULTS)/3_5_place_dp.odb LAYOUT_SDC=$(TOP_SDC) \
	  CHANNEL_LIB=$(TOP_CHANNEL_VIEW)/dwp_channel_ss.lib LAYOUT_REPORTS=$(TOP_BUILD)/timing \
	  $(LAYOUT_RUN) flow/top_timing_report.tcl > $(TOP_BUILD)/timing.log 2>&1
	cat $(TOP_BUILD)/timing/summary.txt

# every mode's constraints on the placed top: no name that matches nothing, no unconstrained
# endpoint
top-constraints: $(TOP_BUILD)/placed.def
	for mode in layout $(TOP_MODES); do \
	  LAYOUT_IN=$(TOP_RESULTS)/3_5_place_dp.odb LAYOUT_SDC=constraints/dwp_top_$$mode.sdc \
	  CHANNEL_LIB=$(TOP_CHANNEL_VIEW)/dwp_channel_ss.lib \
	  CONSTRAINT_TIMED_INPUTS="$$([ $$mode = shift ] && echo $(TIMED_TEST_INPUTS))" \
	  $(LAYOUT_RUN) flow/top_constraint_check.tcl > $(TOP_BUILD)/constraints_$$mode.log 2>&1 \
	  || { tail -5 $(TOP_BUILD)/constraints_$$mode.log; exit 1; }; \
	  grep -h 'constraint check: .* timed to' $(TOP_BUILD)/constraints_$$mode.log || true; \
	  tail -1 $(TOP_BUILD)/constraints_$$mode.log; \
	done

# the shift mode with setup from scan_en cut must fail the timed-input check
top-constraints-bad: $(TOP_BUILD)/placed.def
	! LAYOUT_IN=$(TOP_RESULTS)/3_5_place_dp.odb LAYOUT_SDC=tests/cases/timed_inputs_bad/top_shift_scan_en_cut.sdc \
	  CHANNEL_LIB=$(TOP_CHANNEL_VIEW)/dwp_channel_ss.lib CONSTRAINT_TIMED_INPUTS=scan_en \
	  $(LAYOUT_RUN) flow/top_constraint_check.tcl > $(TOP_BUILD)/bad_scan_en_cut.log 2>&1
	grep 'constraint check: scan_en starts no setup-timed path' $(TOP_BUILD)/bad_scan_en_cut.log

# constraints and taps before routing, on the placed top
early-top: $(TOP_BUILD)/placed.def
	$(SIGNOFF) run signoff/dwp_top.toml --early $(TOP_BUILD)/placed.def

top-ci: top-place top-constraints top-constraints-bad top-floorplan-check top-floorplan-check-bad early-top

# early static IR drop of the placed top at TT, with estimated power
TOP_ACTIVITY ?= 0.1
TOP_CHANNEL_DB = $(if $(filter $(TOP_ROUTED_VIEW),$(TOP_CHANNEL_VIEW)),$(TOP_CHANNEL_ROUTED_DB),$(TOP_PLACED_VIEW)/channel.odb)

top-ir: $(TOP_BUILD)/ir/summary.txt

$(TOP_BUILD)/ir/summary.txt: $(TOP_BUILD)/placed.def $(TOP_CHANNEL_VIEW)/dwp_channel_ss.lib \
  flow/top_channel_power.tcl flow/top_ir.tcl
	mkdir -p $(TOP_BUILD)/ir
	CHANNEL_DB=$(TOP_CHANNEL_DB) CHANNEL_VIEW_SDC=constraints/dwp_top_channel_view.sdc \
	  TOP_ACTIVITY=$(TOP_ACTIVITY) CHANNEL_POWER_FILE=$(TOP_BUILD)/ir/channel_cells.txt \
	  $(LAYOUT_RUN) flow/top_channel_power.tcl > $(TOP_BUILD)/ir/channel_power.log 2>&1
	LAYOUT_IN=$(TOP_RESULTS)/3_5_place_dp.odb LAYOUT_SDC=$(TOP_SDC) \
	  CHANNEL_LIB=$(TOP_CHANNEL_VIEW)/dwp_channel_tt.lib TOP_ACTIVITY=$(TOP_ACTIVITY) \
	  CHANNEL_POWER_FILE=$(TOP_BUILD)/ir/channel_cells.txt LAYOUT_REPORTS=$(TOP_BUILD)/ir \
	  $(LAYOUT_RUN) flow/top_ir.tcl > $(TOP_BUILD)/ir/ir.log 2>&1
	grep -hE 'channel cells:|each partition|bumps:|^Total|PSM-0|drop' $(TOP_BUILD)/ir/channel_power.log \
	  $(TOP_BUILD)/ir/ir.log > $@
	cat $@

# clock tree: trunk, register trees, balance to the partitions, SDC again, repair at both corners
top-cts: $(TOP_RESULTS)/4_cts.def

$(TOP_RESULTS)/4_cts.def: $(TOP_BUILD)/placed.def flow/top_clock_trunk.tcl flow/top_clock_balance.tcl $(TOP_TOOL_STEPS)
	rm -f $(TOP_RESULTS)/4_*
	$(TOP_ORFS) -o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc cts
	LAYOUT_IN=$(TOP_RESULTS)/4_cts.odb LAYOUT_DEF=$@ \
	  $(LAYOUT_RUN) flow/write_def.tcl > $(TOP_LOGS)/4_cts.def.log 2>&1

# global route with repair at both corners, and its segments for the congestion map
top-grt: $(TOP_RESULTS)/5_1_grt.def

$(TOP_RESULTS)/5_1_grt.def: $(TOP_RESULTS)/4_cts.def flow/top_global_route.tcl flow/top_route_segments.tcl \
  $(TOP_TOOL_STEPS)
	rm -f $(TOP_RESULTS)/5_* $(TOP_RESULTS)/route.guide
	$(TOP_ORFS) -o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc grt
	LAYOUT_IN=$(TOP_RESULTS)/5_1_grt.odb LAYOUT_DEF=$@ LAYOUT_SEGMENTS=$(TOP_RESULTS)/5_1_grt.segments \
	  $(LAYOUT_RUN) flow/top_route_segments.tcl > $(TOP_LOGS)/5_1_grt.def.log 2>&1

# floorplan and scan targets of the top (the placed DEF, or TOP_CHECK_DEF), and the check's own
# bad case, which must fail
TOP_CHECK_DEF ?= $(TOP_BUILD)/placed.def

top-floorplan-check: $(TOP_CHECK_DEF)
	python3 scripts/check_top_floorplan.py --def $(TOP_CHECK_DEF) --config flow/dwp_top.mk \
	  --lef $(TOP_CHANNEL_VIEW)/dwp_channel.lef

top-floorplan-check-bad:
	! python3 scripts/check_top_floorplan.py --def tests/cases/top_floorplan_bad/layout.def \
	  --config tests/cases/top_floorplan_bad/settings.mk --lef tests/cases/top_floorplan_bad/partition.lef \
	  --chains 2

# congestion map of the global route
top-congestion-picture: $(TOP_BUILD)/congestion.png

$(TOP_BUILD)/congestion.png: $(TOP_RESULTS)/5_1_grt.def flow/top_congestion_picture.tcl
	LAYOUT_DEF=$< LAYOUT_IMAGE=$@ TOP_CHANNEL_VIEW=$(TOP_CHANNEL_VIEW) TOP_LAYER_ADJUSTMENT=0.25 \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads $(TOP_THREADS) -exit \
	  flow/top_congestion_picture.tcl > $(TOP_BUILD)/congestion_picture.log 2>&1
	grep -A12 'Final congestion report' $(TOP_RESULTS)/../../../../logs/asap7/dwp_top/base/5_1_grt.log \
	  > $(TOP_BUILD)/congestion.txt
	grep 'GRT-9010\|GRT-9011' $(TOP_LOGS)/5_1_grt.log >> $(TOP_BUILD)/congestion.txt || true
	cat $(TOP_BUILD)/congestion.txt

# detailed route, fill cells, and repair on extracted wires
top-route: $(TOP_RESULTS)/5_route.def

$(TOP_RESULTS)/5_route.def: $(TOP_RESULTS)/5_1_grt.def flow/top_route_repair.tcl $(TOP_TOOL_STEPS)
	rm -f $(TOP_RESULTS)/5_2* $(TOP_RESULTS)/5_3* $(TOP_RESULTS)/5_route.*
	$(TOP_ORFS) -o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc route
	LAYOUT_IN=$(TOP_RESULTS)/5_route.odb LAYOUT_DEF=$@ \
	  $(LAYOUT_RUN) flow/write_def.tcl > $(TOP_LOGS)/5_route.def.log 2>&1

# final report and the GDS merged with the partition's, copied to the build folder
TOP_CHANNEL_GDS = $(abspath $(CHANNEL_BUILD))/final.gds

top-final: $(TOP_BUILD)/final.gds

$(TOP_BUILD)/final.gds: $(TOP_RESULTS)/5_route.def flow/top_final_report.tcl $(TOP_CHANNEL_GDS)
	rm -f $(TOP_RESULTS)/6_*
	$(TOP_ORFS) -o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc \
	  TOP_CHANNEL_GDS=$(TOP_CHANNEL_GDS) finish
	cp $(TOP_RESULTS)/6_final.def $(TOP_BUILD)/final.def
	cp $(TOP_RESULTS)/6_final.v $(TOP_BUILD)/final.v
	cp $(TOP_RESULTS)/6_final.sdc $(TOP_BUILD)/final.sdc
	cp $(TOP_RESULTS)/6_final.gds $@

# layout picture of the routed top
top-routed-picture: $(TOP_BUILD)/routed.png

$(TOP_BUILD)/routed.png: $(TOP_BUILD)/final.gds flow/top_picture.tcl
	LAYOUT_DEF=$(TOP_BUILD)/final.def LAYOUT_IMAGE=$@ TOP_CHANNEL_VIEW=$(TOP_CHANNEL_VIEW) \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/top_picture.tcl \
	  > $(TOP_BUILD)/routed_picture.log 2>&1

# picture of the top's spare cells, the spine and the partitions' edges
top-spare-picture: $(TOP_BUILD)/spares.png

$(TOP_BUILD)/spares.png: $(TOP_BUILD)/final.gds flow/spare_picture.tcl
	LAYOUT_DEF=$(TOP_BUILD)/final.def LAYOUT_IMAGE=$@ SPARE_PREFIX=spare \
	  LAYOUT_AREA="0 148 710.64 207" LAYOUT_WIDTH=3200 \
	  LAYOUT_LEFS="$(ASAP7)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(TOP_CHANNEL_VIEW)/dwp_channel.lef" \
	  QT_QPA_PLATFORM=offscreen openroad -gui -no_init -no_splash -exit flow/spare_picture.tcl \
	  > $(TOP_BUILD)/spare_picture.log 2>&1 || { tail -5 $(TOP_BUILD)/spare_picture.log; exit 1; }

# scan chain hand-off view of the routed top: SCANDEF and a plain listing
TOP_CHANNEL_CHAINS ?= $(CHANNEL_RESULTS)/scan_chains.txt

top-scan-view: $(TOP_BUILD)/dwp_top.scandef

$(TOP_BUILD)/dwp_top.scandef: $(TOP_BUILD)/final.gds flow/top_scan_view.tcl
	LAYOUT_IN=$(TOP_RESULTS)/6_final.odb CHANNEL_SCAN_LIST=$(TOP_CHANNEL_CHAINS) SCAN_DEF=$@ \
	  SCAN_LIST=$(TOP_BUILD)/scan_chains.txt $(LAYOUT_RUN) flow/top_scan_view.tcl > $(TOP_BUILD)/scan_view.log 2>&1 \
	  || { tail -3 $(TOP_BUILD)/scan_view.log; exit 1; }
	tail -1 $(TOP_BUILD)/scan_view.log

# engine clock insertion delay and skew of the routed top at SS and FF, the partitions' internal
# latency included
top-clock-report: $(TOP_BUILD)/final.gds flow/top_clock_report.tcl
	for corner in SS FF; do \
	  CLOCK_CORNER=$$corner LAYOUT_IN=$(TOP_RESULTS)/6_final.odb LAYOUT_SDC=$(TOP_SDC) \
	  LAYOUT_SPEF=$(TOP_RESULTS)/6_final.spef TOP_CHANNEL_VIEW=$(TOP_CHANNEL_VIEW) \
	  CLOCK_REPORT=$(TOP_BUILD)/clock_$$corner.txt \
	  $(LAYOUT_RUN) flow/top_clock_report.tcl > $(TOP_BUILD)/clock_$$corner.log 2>&1 \
	  || { tail -5 $(TOP_BUILD)/clock_$$corner.log; exit 1; }; \
	done
	cat $(TOP_BUILD)/clock_SS.txt $(TOP_BUILD)/clock_FF.txt

# static IR drop of the routed top at TT from the bumps' pads: each partition at its cells'
# estimate from its routed database and the stated SRAM power, all at 1.25 times

top-ir-routed: $(TOP_BUILD)/ir_routed/summary.txt

$(TOP_BUILD)/ir_routed/summary.txt: $(TOP_BUILD)/final.gds flow/top_channel_power.tcl flow/top_ir.tcl
	mkdir -p $(TOP_BUILD)/ir_routed
	CHANNEL_DB=$(TOP_CHANNEL_ROUTED_DB) CHANNEL_VIEW_SDC=constraints/dwp_top_channel_view.sdc \
	  TOP_ACTIVITY=$(TOP_ACTIVITY) CHANNEL_POWER_FILE=$(TOP_BUILD)/ir_routed/channel_cells.txt \
	  $(LAYOUT_RUN) flow/top_channel_power.tcl > $(TOP_BUILD)/ir_routed/channel_power.log 2>&1
	LAYOUT_IN=$(TOP_RESULTS)/6_final.odb LAYOUT_SDC=$(TOP_SDC) \
	  CHANNEL_LIB=$(TOP_CHANNEL_VIEW)/dwp_channel_tt.lib TOP_ACTIVITY=$(TOP_ACTIVITY) \
	  CHANNEL_POWER_FILE=$(TOP_BUILD)/ir_routed/channel_cells.txt LAYOUT_REPORTS=$(TOP_BUILD)/ir_routed \
	  $(LAYOUT_RUN) flow/top_ir.tcl > $(TOP_BUILD)/ir_routed/ir.log 2>&1
	grep -hE 'channel cells:|each partition|bumps:|^Total|PSM-0|drop' $(TOP_BUILD)/ir_routed/channel_power.log \
	  $(TOP_BUILD)/ir_routed/ir.log > $@
	cat $@

# map of the static drop and of the partitions' current into the grid, from the whole sign-off
# run's own VDD result files
TOP_IR_RESULTS ?= $(SIGNOFF_OUT)/dwp_top/ir

top-ir-map: $(TOP_BUILD)/ir_map.png

$(TOP_BUILD)/ir_map.png: $(TOP_IR_RESULTS)/VDD.voltage.csv $(TOP_IR_RESULTS)/VDD.current.csv scripts/ir_map.py
	python3 scripts/ir_map.py --def $(TOP_BUILD)/final.def --lef $(TOP_CHANNEL_VIEW)/dwp_channel.lef \
	  --voltage $(TOP_IR_RESULTS)/VDD.voltage.csv --current $(TOP_IR_RESULTS)/VDD.current.csv --output $@
