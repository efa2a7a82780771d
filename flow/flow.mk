# Channel partition: synthesis, floorplan, scan and placement, with their checks.
# The Makefile includes tools/tools.mk ahead of this file.

CHANNEL_BUILD = build/flow_channel
CHANNEL_SYNTH = $(CHANNEL_BUILD)/synth
CHANNEL_NETLIST = $(abspath $(CHANNEL_SYNTH))/dwp_channel.v
CHANNEL_WORK = $(abspath $(CHANNEL_BUILD))/orfs
CHANNEL_RESULTS = $(CHANNEL_WORK)/results/asap7/dwp_channel/base
CHANNEL_LOGS = $(CHANNEL_WORK)/logs/asap7/dwp_channel/base
CHANNEL_PLACED = $(CHANNEL_RESULTS)/3_5_place_dp.odb

# The RTL is the design file's list, so that synthesis and signoff read the same sources.
CHANNEL_DESIGN = designs/dwp_channel.json
CHANNEL_RTL ?= $(if $(wildcard $(CHANNEL_DESIGN)),$(shell python3 -c \
  'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(CHANNEL_DESIGN)),\
  rtl/dwp_pkg.sv $(filter-out rtl/dwp_pkg.sv,$(wildcard rtl/*.sv)))

CHANNEL_SDC = constraints/dwp_channel_layout.sdc
CHANNEL_SDC_PARTS = constraints/dwp_channel_clock.sdc constraints/dwp_channel_ports.sdc
CHANNEL_MODES = func shift capture bist

ASAP7 = $(FLOW_HOME)/platforms/asap7
CHANNEL_LIBERTY = $(wildcard $(foreach vt,RVT LVT SLVT,$(ASAP7)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)) \
  $(ASAP7)/lib/NLDM/fakeram_256x64.lib $(ASAP7)/lib/NLDM/fakeregfile_32x46.lib
CHANNEL_LEFS = $(ASAP7)/lef/fakeram_256x64.lef $(ASAP7)/lef/fakeregfile_32x46.lef \
  $(foreach vt,R L SL,$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# The kit's bars, and the plain flops without a scan twin.
CHANNEL_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_*

# The flow with the settings of a stage: dwp_channel.mk through placement, dwp_channel_cts.mk
# for the clock tree, dwp_channel_route.mk from global routing on. Each includes the one before.
channel_orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/$(1)) WORK_HOME=$(CHANNEL_WORK) \
  OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=8 CHANNEL_NETLIST=$(CHANNEL_NETLIST) \
  DONT_USE_CELLS='$(CHANNEL_DONT_USE)'
CHANNEL_ORFS = $(call channel_orfs,dwp_channel.mk)
CHANNEL_ORFS_CTS = $(call channel_orfs,dwp_channel_cts.mk)
CHANNEL_ORFS_ROUTE = $(call channel_orfs,dwp_channel_route.mk)

CHANNEL_HOOKS = $(addprefix flow/,channel_macros.tcl macro_check.tcl tapcell.tcl channel_pdn.tcl \
  supply_check.tcl channel_pdn_check.tcl scan_swap.tcl scan_stitch.tcl port_ties.tcl channel_pins.tcl \
  channel_place_hooks.tcl spare_cells.tcl write_def.tcl)

CHANNEL_STAGES = 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn \
  3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp 3_4_place_resized 3_5_place_dp

.PHONY: channel-synth channel-place channel-picture channel-timing channel-constraints \
  channel-floorplan-check channel-floorplan-check-bad channel-checks-bad channel-equiv channel-equiv-placed \
  channel-early channel-ci

# synthesis at SS
channel-synth: $(CHANNEL_NETLIST)

$(CHANNEL_NETLIST): $(CHANNEL_RTL) $(CHANNEL_SDC) $(CHANNEL_SDC_PARTS) tools/synth.tcl
	mkdir -p $(CHANNEL_SYNTH)
	printf '%s\n' $(CHANNEL_RTL) > $(CHANNEL_SYNTH)/files.f
	$(SYNTHESIZE) dwp_channel $(CHANNEL_SYNTH)/files.f $(CHANNEL_SDC) $(CHANNEL_SYNTH) \
	  > $(CHANNEL_SYNTH)/synth.log 2>&1 || { tail -20 $(CHANNEL_SYNTH)/synth.log; exit 1; }
	cat $(CHANNEL_SYNTH)/results.txt

# floorplan, power grid, scan and placement, with a DEF of every stage
channel-place: $(CHANNEL_BUILD)/placed.def

$(CHANNEL_BUILD)/placed.def: $(CHANNEL_NETLIST) flow/dwp_channel.mk $(CHANNEL_HOOKS) \
  $(CHANNEL_SDC) $(CHANNEL_SDC_PARTS)
	rm -rf $(CHANNEL_WORK)
	$(CHANNEL_ORFS) synth
	$(CHANNEL_ORFS) -o $(CHANNEL_RESULTS)/1_2_yosys.v -o $(CHANNEL_RESULTS)/1_2_yosys.sdc place
	for stage in $(CHANNEL_STAGES); do \
	  LAYOUT_IN=$(CHANNEL_RESULTS)/$$stage.odb LAYOUT_DEF=$(CHANNEL_RESULTS)/$$stage.def \
	  $(LAYOUT_RUN) flow/write_def.tcl > $(CHANNEL_LOGS)/$$stage.def.log 2>&1 || exit 1; \
	done
	LAYOUT_IN=$(CHANNEL_PLACED) LAYOUT_DEF=$@ LAYOUT_NETLIST=$(CHANNEL_BUILD)/placed.v \
	  $(LAYOUT_RUN) flow/write_def.tcl > $(CHANNEL_LOGS)/placed.log 2>&1

# layout picture of the placed channel
channel-picture: $(CHANNEL_BUILD)/placed.png

$(CHANNEL_BUILD)/placed.png: $(CHANNEL_BUILD)/placed.def flow/picture.tcl
	LAYOUT_DEF=$< LAYOUT_IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/picture.tcl > $(CHANNEL_BUILD)/picture.log 2>&1

# placed timing at SS, with the worst paths by start and end point
channel-timing: $(CHANNEL_BUILD)/placed.def
	LAYOUT_IN=$(CHANNEL_PLACED) LAYOUT_SDC=$(CHANNEL_SDC) LAYOUT_REPORTS=$(CHANNEL_BUILD)/timing \
	  $(LAYOUT_RUN) flow/timing_report.tcl > $(CHANNEL_BUILD)/timing.log 2>&1
	cat $(CHANNEL_BUILD)/timing/summary.txt

# every mode's constraints on the placed channel: no name that matches nothing, no gap, and the
# test inputs that change within a test timed in the shift mode, to the scan enables
TIMED_TEST_INPUTS = scan_en
channel-constraints: $(CHANNEL_BUILD)/placed.def
	for mode in layout $(CHANNEL_MODES); do \
	  LAYOUT_IN=$(CHANNEL_PLACED) LAYOUT_SDC=constraints/dwp_channel_$$mode.sdc \
	  CONSTRAINT_TIMED_INPUTS="$$([ $$mode = shift ] && echo $(TIMED_TEST_INPUTS))" \
	  $(LAYOUT_RUN) flow/constraint_check.tcl > $(CHANNEL_BUILD)/constraints_$$mode.log 2>&1 \
	  || { tail -20 $(CHANNEL_BUILD)/constraints_$$mode.log; exit 1; }; \
	  grep -h 'constraint check: .* timed to' $(CHANNEL_BUILD)/constraints_$$mode.log || true; \
	  tail -1 $(CHANNEL_BUILD)/constraints_$$mode.log; \
	done

# The checks' own bad cases, each of which must fail.
channel-checks-bad: $(CHANNEL_BUILD)/placed.def
	for sdc in tests/cases/constraints_bad/*.sdc; do \
	  log=$(CHANNEL_BUILD)/bad_$$(basename $$sdc .sdc).log; \
	  ! LAYOUT_IN=$(CHANNEL_PLACED) LAYOUT_SDC=$$sdc $(LAYOUT_RUN) flow/constraint_check.tcl > $$log 2>&1 \
	  && grep 'constraint check: ' $$log || { echo "$$sdc was not refused by the check"; exit 1; }; \
	done
	# The cut gate's registers must be the gaps, and the SRAM pins that the mode holds must not.
	grep -q '^  u_out_pack\..*/CLK$$' $(CHANNEL_BUILD)/bad_capture_gate_cut.log
	! grep -q 'u_macro/clk' $(CHANNEL_BUILD)/bad_capture_gate_cut.log
	# the shift mode with scan_en held at its shift value must fail the timed-input check
	! LAYOUT_IN=$(CHANNEL_PLACED) LAYOUT_SDC=tests/cases/timed_inputs_bad/channel_shift_scan_en_held.sdc \
	  CONSTRAINT_TIMED_INPUTS=scan_en $(LAYOUT_RUN) flow/constraint_check.tcl > $(CHANNEL_BUILD)/bad_scan_en_held.log 2>&1
	grep 'constraint check: scan_en starts no setup-timed path' $(CHANNEL_BUILD)/bad_scan_en_held.log
	for script in tests/cases/layout_bad/*.tcl; do \
	  log=$(CHANNEL_BUILD)/bad_$$(basename $$script .tcl).log; \
	  ! LAYOUT_IN=$(CHANNEL_RESULTS)/2_4_floorplan_pdn.odb $(LAYOUT_RUN) $$script > $$log 2>&1 \
	  && grep -E '(macro|supply|pin edge) check: ' $$log || { echo "$$script was not refused by the check"; exit 1; }; \
	done

# floorplan and scan targets, and the check's own bad case, which must fail
channel-floorplan-check: $(CHANNEL_BUILD)/placed.def
	python3 scripts/check_floorplan.py --def $< --config flow/dwp_channel.mk \
	  $(addprefix --lef ,$(CHANNEL_LEFS))

channel-floorplan-check-bad:
	! python3 scripts/check_floorplan.py --def tests/cases/floorplan_bad/placed.def \
	  --config tests/cases/floorplan_bad/settings.mk $(addprefix --lef ,$(CHANNEL_LEFS))

# Equivalence with the RTL: channel_equiv_job is in tools/tools.mk.
channel-equiv: $(CHANNEL_NETLIST)
	$(call channel_equiv_job,synth,$(CHANNEL_NETLIST))

channel-equiv-placed: $(CHANNEL_BUILD)/placed.def
	$(call channel_equiv_job,placed,$(abspath $(CHANNEL_BUILD))/placed.v)

# constraints and taps on the placed DEF, by the sign-off command
channel-early: $(CHANNEL_BUILD)/placed.def
	signoff run signoff/dwp_channel.toml --early $<

# The layout scripts and constraints keep to OpenROAD's commands: a command that only the
# place-and-route tool has may stand in tools/ alone. The bad case reads the tools' own hook file
# as if it stood outside tools/, and must fail.
LAYOUT_COMMAND_FILES = $(wildcard flow/*.tcl scripts/*.tcl constraints/*.sdc tests/cases/*/*.tcl \
  tests/cases/*/*.sdc tools/*.tcl)
LAYOUT_COMMAND_LISTS = build/layout_commands

.PHONY: layout-commands layout-commands-bad
layout-commands: $(LAYOUT_COMMAND_FILES) scripts/layout_commands.py flow/command_list.tcl
	mkdir -p $(LAYOUT_COMMAND_LISTS)
	COMMAND_LIST=$(LAYOUT_COMMAND_LISTS)/openroad.txt openroad -no_init -no_splash -exit flow/command_list.tcl \
	  > $(LAYOUT_COMMAND_LISTS)/openroad.log 2>&1
	COMMAND_LIST=$(LAYOUT_COMMAND_LISTS)/tool.txt $(LAYOUT_RUN) flow/command_list.tcl \
	  > $(LAYOUT_COMMAND_LISTS)/tool.log 2>&1
	python3 scripts/layout_commands.py --openroad $(LAYOUT_COMMAND_LISTS)/openroad.txt \
	  --tool $(LAYOUT_COMMAND_LISTS)/tool.txt $(LAYOUT_COMMAND_FILES)

layout-commands-bad: layout-commands
	! python3 scripts/layout_commands.py --openroad $(LAYOUT_COMMAND_LISTS)/openroad.txt \
	  --tool $(LAYOUT_COMMAND_LISTS)/tool.txt --allowed-folder none $(LAYOUT_TOOL_HOOKS) \
	  > $(LAYOUT_COMMAND_LISTS)/bad.log
	grep 'layout commands: FAIL' $(LAYOUT_COMMAND_LISTS)/bad.log

channel-ci: layout-commands layout-commands-bad channel-place channel-constraints channel-floorplan-check channel-floorplan-check-bad \
  channel-checks-bad channel-equiv-placed

# Clock tree to GDS. Each stage starts from the database of the one before and leaves a DEF,
# so make redoes a stage only when that DEF or the stage's own settings and hooks change.
CHANNEL_FINAL = $(CHANNEL_RESULTS)/6_final.odb
CHANNEL_VIEWS = $(CHANNEL_BUILD)/views
CHANNEL_CORNERS = ss tt ff
CHANNEL_CTS_HOOKS = $(addprefix flow/,channel_cts_pre.tcl channel_cts_post.tcl clock_report.tcl)

channel_def = LAYOUT_IN=$(CHANNEL_RESULTS)/$(1).odb LAYOUT_DEF=$(2) \
  $(LAYOUT_RUN) flow/write_def.tcl > $(CHANNEL_LOGS)/$(1).def.log 2>&1

.PHONY: channel-cts channel-grt channel-route channel-final channel-final-timing channel-gds \
  channel-views channel-routed-picture channel-spare-picture channel-backend

# clock tree, then setup and hold repair at both corners
channel-cts: $(CHANNEL_BUILD)/cts.def

$(CHANNEL_BUILD)/cts.def: $(CHANNEL_BUILD)/placed.def flow/dwp_channel_cts.mk $(CHANNEL_CTS_HOOKS) \
  $(CHANNEL_SDC) $(CHANNEL_SDC_PARTS)
	$(CHANNEL_ORFS_CTS) do-cts
	$(call channel_def,4_cts,$@)

# global route, with repair on its wires
channel-grt: $(CHANNEL_BUILD)/grt.def

$(CHANNEL_BUILD)/grt.def: $(CHANNEL_BUILD)/cts.def flow/dwp_channel_route.mk flow/channel_grt_post.tcl
	$(CHANNEL_ORFS_ROUTE) do-5_1_grt
	$(call channel_def,5_1_grt,$@)

# detailed route on M2 to M6
channel-route: $(CHANNEL_BUILD)/routed.def

$(CHANNEL_BUILD)/routed.def: $(CHANNEL_BUILD)/grt.def
	$(CHANNEL_ORFS_ROUTE) do-5_2_route
	$(call channel_def,5_2_route,$@)

# fill cells, then the final database, DEF, netlist and parasitics
channel-final: $(CHANNEL_BUILD)/final.def

$(CHANNEL_BUILD)/final.def: $(CHANNEL_BUILD)/routed.def
	$(CHANNEL_ORFS_ROUTE) do-5_3_fillcell do-5_route do-5_route.sdc do-finish
	cp $(CHANNEL_FINAL) $(CHANNEL_BUILD)/final.odb
	cp $(CHANNEL_RESULTS)/6_final.def $@

# final timing at both corners on the extracted wires
channel-final-timing: $(CHANNEL_BUILD)/final_timing/summary.txt

$(CHANNEL_BUILD)/final_timing/summary.txt: $(CHANNEL_BUILD)/final.def flow/final_timing.tcl \
  flow/clock_report.tcl $(CHANNEL_SDC) $(CHANNEL_SDC_PARTS)
	LAYOUT_IN=$(CHANNEL_FINAL) LAYOUT_SPEF=$(CHANNEL_RESULTS)/6_final.spef LAYOUT_SDC=$(CHANNEL_SDC) \
	  LAYOUT_REPORTS=$(dir $@) $(LAYOUT_RUN) flow/final_timing.tcl > $(CHANNEL_BUILD)/final_timing.log 2>&1
	cat $@

# layout for the top: GDS with the SRAMs as empty cells
channel-gds: $(CHANNEL_BUILD)/final.gds

$(CHANNEL_BUILD)/final.gds: $(CHANNEL_BUILD)/final.def $(CHANNEL_GDS_SCRIPT)
	LAYOUT_IN=$(CHANNEL_FINAL) LAYOUT_GDS=$@ $(LAYOUT_RUN) $(CHANNEL_GDS_SCRIPT) \
	  > $(CHANNEL_BUILD)/gds.log 2>&1 || { tail -20 $(CHANNEL_BUILD)/gds.log; exit 1; }

# abstract and timing views for the top, one corner a session
channel-views: $(CHANNEL_VIEWS)/dwp_channel.lef $(CHANNEL_CORNERS:%=$(CHANNEL_VIEWS)/dwp_channel_%.lib)

CHANNEL_VIEW_INPUTS = $(CHANNEL_BUILD)/final.def flow/channel_view.tcl constraints/dwp_channel_view.sdc \
  constraints/dwp_channel_clock.sdc

channel_view = mkdir -p $(CHANNEL_VIEWS) && \
  LAYOUT_IN=$(CHANNEL_FINAL) LAYOUT_SPEF=$(CHANNEL_RESULTS)/6_final.spef LAYOUT_VIEW=$(1) \
  LAYOUT_SDC=constraints/dwp_channel_view.sdc \
  $(LAYOUT_RUN) flow/channel_view.tcl > $(basename $(1)).log 2>&1 || { tail -20 $(basename $(1)).log; exit 1; }

$(CHANNEL_VIEWS)/dwp_channel.lef: $(CHANNEL_VIEW_INPUTS)
	$(call channel_view,$@)

$(CHANNEL_VIEWS)/dwp_channel_%.lib: $(CHANNEL_VIEW_INPUTS)
	$(call channel_view,$@)

# picture of the routed channel
channel-routed-picture: $(CHANNEL_BUILD)/routed.png

$(CHANNEL_BUILD)/routed.png: $(CHANNEL_BUILD)/final.def flow/picture.tcl
	LAYOUT_DEF=$< LAYOUT_IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/picture.tcl > $(CHANNEL_BUILD)/routed_picture.log 2>&1

# picture of the channel's spare cells
channel-spare-picture: $(CHANNEL_BUILD)/spares.png

$(CHANNEL_BUILD)/spares.png: $(CHANNEL_BUILD)/final.def flow/spare_picture.tcl
	LAYOUT_DEF=$< LAYOUT_IMAGE=$@ LAYOUT_LEFS="$(ASAP7)/lef/asap7_tech_1x_201209.lef $(CHANNEL_LEFS)" \
	  SPARE_PREFIX=spare LAYOUT_WIDTH=1600 QT_QPA_PLATFORM=offscreen openroad -gui -no_init -no_splash -exit \
	  flow/spare_picture.tcl > $(CHANNEL_BUILD)/spare_picture.log 2>&1 \
	  || { tail -5 $(CHANNEL_BUILD)/spare_picture.log; exit 1; }

channel-backend: channel-final channel-final-timing channel-gds channel-views channel-routed-picture \
  channel-spare-picture
