# The project's own checks of what the sign-off command does not measure, and their bad cases.
# The Makefile includes this after tools/tools.mk, flow/flow.mk and flow/top.mk.

CHECKS_BUILD = build/checks
CHECK_TIMEOUT = timeout 1800
ASAP7 ?= $(FLOW_HOME)/platforms/asap7

# the specification's limits
SLVT_LIMIT_PCT = 35
UTILIZATION_LIMIT_PCT = 53
CHANNEL_LIMIT_UM = 12
CHAIN_BALANCE_PCT = 2
LATENCY_LIMIT_PS = 590
SKEW_LIMIT_PS = 100

# Final netlists, chain listings, layouts and parasitics of each level. The placed design stands
# in where a level has no routed one yet; the flat timing has no stand-in.
final_view = $(firstword $(wildcard $(1)/6_final.$(3)) $(2).$(3))
CHANNEL_FINAL_NETLIST ?= $(call final_view,$(CHANNEL_RESULTS),$(CHANNEL_BUILD)/placed,v)
CHANNEL_FINAL_DEF ?= $(call final_view,$(CHANNEL_RESULTS),$(CHANNEL_BUILD)/placed,def)
CHANNEL_CHAIN_LISTING ?= $(CHANNEL_RESULTS)/scan_chains.txt
CHANNEL_FINAL_SPEF ?= $(CHANNEL_RESULTS)/6_final.spef
TOP_FINAL_NETLIST ?= $(call final_view,$(TOP_RESULTS),$(TOP_BUILD)/placed,v)
TOP_FINAL_DEF ?= $(call final_view,$(TOP_RESULTS),$(TOP_BUILD)/placed,def)
TOP_CHAIN_LISTING ?= $(TOP_RESULTS)/scan_stitch.txt
TOP_FINAL_SPEF ?= $(TOP_RESULTS)/6_final.spef
TOP_CHANNEL_LEF ?= $(TOP_CHANNEL_VIEW)/dwp_channel.lef
TOP_CHANNELS = $(foreach k,0 1 2 3 4 5 6 7,u_channel_$(k))

# The RTL is the design file's list, as for synthesis and sign-off.
CHECK_TOP_RTL = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
  designs/dwp_top.json)

# simulation models
CHECK_CELLS = $(CHECKS_BUILD)/cells/cells.v
KIT_CELL_MODELS = $(wildcard $(ASAP7)/verilog/stdcell/asap7sc7p5t_*.v) $(ASAP7)/verilog/stdcell/empty.v
SRAM_CELLS = fakeram_256x64 fakeregfile_32x46
SRAM_MODELS = $(SRAM_CELLS:%=tb/models/%.sv)
FAULTY_SRAM_MODELS = tests/cases/bist_run/fakeram_256x64.sv tb/models/fakeregfile_32x46.sv
RTL_CELL_MODELS = tb/models/icg_cell.sv

# layout views and timing libraries
CHECK_LEFS = $(ASAP7)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
SRAM_LEFS = $(SRAM_CELLS:%=$(ASAP7)/lef/%.lef)
SRAM_LIBERTY = $(SRAM_CELLS:%=$(ASAP7)/lib/NLDM/%.lib)
corner_liberty = $(foreach vt,RVT LVT SLVT,$(addprefix $(ASAP7)/lib/NLDM/asap7sc7p5t_,AO_$(vt)_$(1)_nldm_211120.lib.gz \
  INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  SEQ_$(vt)_$(1)_nldm_220123.lib)) $(SRAM_LIBERTY)

.PHONY: checks checks-bad check-cells scan-shift-channel scan-shift-top scan-shift-bad bist-channel bist-top \
  bist-channel-fault bist-top-fault bist-top-tap bist-top-tap-fault bist-channel-bad bist-top-bad \
  bist-channel-fault-bad bist-top-fault-bad bist-top-tap-bad bist-top-tap-start-bad reset-x-rtl reset-x-netlist \
  reset-x-bad layout-targets-channel layout-targets-top layout-targets-bad flat-timing flat-timing-placed \
  flat-timing-bad flat-timing-held-bad

checks: scan-shift-channel scan-shift-top bist-channel bist-top bist-channel-fault bist-top-fault bist-top-tap \
  bist-top-tap-fault reset-x-rtl reset-x-netlist layout-targets-channel layout-targets-top flat-timing

checks-bad: scan-shift-bad bist-channel-bad bist-top-bad bist-channel-fault-bad bist-top-fault-bad bist-top-tap-bad \
  bist-top-tap-start-bad reset-x-bad layout-targets-bad flat-timing-bad

# kit cell models in every Vt flavour, a run-time copy outside the repository
check-cells: $(CHECK_CELLS)

$(CHECK_CELLS): scripts/netlist_cells.py $(KIT_CELL_MODELS)
	mkdir -p $(dir $@)
	python3 scripts/netlist_cells.py $(KIT_CELL_MODELS) --output $@

# Scan shift through every chain of a level's netlist, against its chain listing:
# $(call scan_shift,RUN,NETLIST,LISTING,OPTIONS,OTHER NETLISTS)
scan_shift = mkdir -p $(CHECKS_BUILD)/$(1) && \
  python3 scripts/scan_shift.py prepare --out $(CHECKS_BUILD)/$(1) --netlist $(2) --chains $(3) \
    --balance $(CHAIN_BALANCE_PCT) $(4) && \
  { $(CHECK_TIMEOUT) $(call simulate_netlist,scan_shift_tb,$(CHECK_CELLS) $(SRAM_MODELS) $(5) $(2) \
      $(CHECKS_BUILD)/$(1)/dut.sv tb/scan_shift_tb.sv,+pattern=$(CHECKS_BUILD)/$(1)/pattern.mem +view=netlist) \
      > $(CHECKS_BUILD)/$(1)/simulation.log 2>&1; \
    status=$$?; grep -h '^scan shift setting' $(CHECKS_BUILD)/$(1)/simulation.log; \
    python3 scripts/scan_shift.py check --out $(CHECKS_BUILD)/$(1) --log $(CHECKS_BUILD)/$(1)/simulation.log \
      --status $$status; }

scan-shift-channel: $(CHECK_CELLS)
	$(call scan_shift,scan_shift_channel,$(CHANNEL_FINAL_NETLIST),$(CHANNEL_CHAIN_LISTING),--clock clk --hold rst_n=1,)

# The tester drives clk, hclk and tap_tck in phase; the TAP controller stays in reset.
scan-shift-top: $(CHECK_CELLS)
	$(call scan_shift,scan_shift_top,$(TOP_FINAL_NETLIST),$(TOP_CHAIN_LISTING),--clock clk --clock hclk \
	  --clock tap_tck --hold rst_n=1 --hold hresetn=1 \
	  --block dwp_channel:$(CHANNEL_CHAIN_LISTING):$(CHANNEL_FINAL_NETLIST),$(CHANNEL_FINAL_NETLIST))

scan-shift-bad: $(CHECK_CELLS)
	mkdir -p $(CHECKS_BUILD)/scan_shift_bad
	python3 tests/cases/scan_shift/case.py $(CHECKS_BUILD)/scan_shift_bad/netlist.v
	! ( $(call scan_shift,scan_shift_bad,$(CHECKS_BUILD)/scan_shift_bad/netlist.v,tests/cases/scan_shift/chains.txt,\
	  --clock clk,) ) > $(CHECKS_BUILD)/scan_shift_bad/check.log
	cat $(CHECKS_BUILD)/scan_shift_bad/check.log
	grep -q 'chain 1: expected after 3 cycles inverted, the pattern comes out after 2 cycles' \
	  $(CHECKS_BUILD)/scan_shift_bad/check.log

# March C- on every macro, and the verdict of the bench: $(call bist_run,RUN,SIMULATION). A run
# passes only with its bench's PASS line and a clean exit.
bist_run = mkdir -p $(CHECKS_BUILD)/$(1) && \
  { $(CHECK_TIMEOUT) $(2) > $(CHECKS_BUILD)/$(1)/simulation.log 2>&1; \
    status=$$?; grep -h '^bist run\|^faulty SRAM model' $(CHECKS_BUILD)/$(1)/simulation.log; \
    grep -q '^bist run [a-z_]*: [A-Z]' $(CHECKS_BUILD)/$(1)/simulation.log \
    || echo "bist run: FAIL cannot run, status $$status, see $(CHECKS_BUILD)/$(1)/simulation.log"; \
    [ $$status = 0 ] && grep -q '^bist run [a-z_]*: PASS' $(CHECKS_BUILD)/$(1)/simulation.log; }

# $(call bist_netlist,BENCH,MODELS AND NETLISTS,PLUSARGS)
bist_netlist = $(call simulate_netlist,$(1),$(CHECK_CELLS) $(2) tb/$(1).sv,+view=netlist $(3))
BIST_CHANNEL_FILES = $(CHANNEL_FINAL_NETLIST)
BIST_TOP_FILES = $(CHANNEL_FINAL_NETLIST) $(TOP_FINAL_NETLIST)

bist-channel: $(CHECK_CELLS)
	$(call bist_run,bist_channel,$(call bist_netlist,bist_channel_tb,$(SRAM_MODELS) $(BIST_CHANNEL_FILES),))

bist-top: $(CHECK_CELLS)
	$(call bist_run,bist_top,$(call bist_netlist,bist_top_tb,$(SRAM_MODELS) $(BIST_TOP_FILES),))

# Bit 13 of word 77 stuck at 0 in bank 3 must show as macro 3 on bist_fail, and at the top, in
# channel 5, as macro 53 through both BIST_STATUS and the map, on AHB and on the TAP alike.
bist-channel-fault: $(CHECK_CELLS)
	$(call bist_run,bist_channel_fault,$(call bist_netlist,bist_channel_tb,$(FAULTY_SRAM_MODELS) \
	  $(BIST_CHANNEL_FILES),+expect_fail=3))

bist-top-fault: $(CHECK_CELLS)
	$(call bist_run,bist_top_fault,$(call bist_netlist,bist_top_tb,$(FAULTY_SRAM_MODELS) $(BIST_TOP_FILES),\
	  +stuck_scope=u_channel_5 +expect_fail=53))

# The same two runs requested by the TAP's BIST_CTRL. The verdict line must name that request,
# because a bench that misses +start falls back to AHB and would pass as well.
bist-top-tap: $(CHECK_CELLS)
	$(call bist_run,bist_top_tap,$(call bist_netlist,bist_top_tb,$(SRAM_MODELS) $(BIST_TOP_FILES),+start=tap))
	grep -q '^bist run dwp_top: PASS .* from the TAP BIST_CTRL update to DONE' \
	  $(CHECKS_BUILD)/bist_top_tap/simulation.log

bist-top-tap-fault: $(CHECK_CELLS)
	$(call bist_run,bist_top_tap_fault,$(call bist_netlist,bist_top_tb,$(FAULTY_SRAM_MODELS) $(BIST_TOP_FILES),\
	  +stuck_scope=u_channel_5 +expect_fail=53 +start=tap))
	grep -q '^bist run dwp_top: PASS macro 53 .* from the TAP BIST_CTRL update to DONE' \
	  $(CHECKS_BUILD)/bist_top_tap_fault/simulation.log

# The same faults must fail the clean runs, with the faulty macro named.
bist-channel-bad: $(CHECK_CELLS)
	! ( $(call bist_run,bist_channel_bad,$(call bist_netlist,bist_channel_tb,$(FAULTY_SRAM_MODELS) \
	  $(BIST_CHANNEL_FILES),)) )
	grep -q '^bist run dwp_channel: FAIL fail bits 0x008 (macro 3) where 0x000 (none) was expected' \
	  $(CHECKS_BUILD)/bist_channel_bad/simulation.log

bist-top-bad: $(CHECK_CELLS)
	! ( $(call bist_run,bist_top_bad,$(call bist_netlist,bist_top_tb,$(FAULTY_SRAM_MODELS) $(BIST_TOP_FILES),\
	  +stuck_scope=u_channel_5)) )
	grep -q '^bist run dwp_top AHB: .*count 1, first failing 53), map 0x0000_00200000_00000000$$' \
	  $(CHECKS_BUILD)/bist_top_bad/simulation.log
	grep -q '^bist run dwp_top TAP: .*count 1, first failing 53), map 0x0000_00200000_00000000,' \
	  $(CHECKS_BUILD)/bist_top_bad/simulation.log
	grep -q '^bist run dwp_top: FAIL AHB shows other than no failing macro; TAP shows other than no failing macro,' \
	  $(CHECKS_BUILD)/bist_top_bad/simulation.log

# A fault in bank 4, or at the top in channel 4 (macro 43), must fail the runs that expect macro 3
# and macro 53.
bist-channel-fault-bad: $(CHECK_CELLS)
	! ( $(call bist_run,bist_channel_fault_bad,$(call bist_netlist,bist_channel_tb,$(FAULTY_SRAM_MODELS) \
	  $(BIST_CHANNEL_FILES),'+stuck_macro=u_bank[4]' +expect_fail=3)) )
	grep -q '^bist run dwp_channel: FAIL fail bits 0x010 (macro 4) where 0x008 (macro 3) was expected' \
	  $(CHECKS_BUILD)/bist_channel_fault_bad/simulation.log

bist-top-fault-bad: $(CHECK_CELLS)
	! ( $(call bist_run,bist_top_fault_bad,$(call bist_netlist,bist_top_tb,$(FAULTY_SRAM_MODELS) \
	  $(BIST_TOP_FILES),+stuck_scope=u_channel_4 +expect_fail=53)) )
	grep -q '^bist run dwp_top AHB: .*count 1, first failing 43), map 0x0000_00000800_00000000$$' \
	  $(CHECKS_BUILD)/bist_top_fault_bad/simulation.log
	grep -q '^bist run dwp_top: FAIL AHB shows other than macro 53 .*; TAP shows other than macro 53 ' \
	  $(CHECKS_BUILD)/bist_top_fault_bad/simulation.log

# A TAP that captures the fail map rotated by one bit must differ from AHB in the faulted run.
# Only the RTL can be changed this way, so the case runs on it.
bist-top-tap-bad:
	mkdir -p $(CHECKS_BUILD)/bist_top_tap_bad
	sed -f tests/cases/bist_run/dwp_tap.sed rtl/dwp_tap.sv > $(CHECKS_BUILD)/bist_top_tap_bad/dwp_tap.sv
	! ( $(call bist_run,bist_top_tap_bad,$(call simulate_rtl,bist_top_tb,$(filter-out rtl/dwp_tap.sv,$(CHECK_TOP_RTL)) \
	  $(CHECKS_BUILD)/bist_top_tap_bad/dwp_tap.sv $(FAULTY_SRAM_MODELS) $(RTL_CELL_MODELS) tb/bist_top_tb.sv,\
	  +view=rtl +stuck_scope=u_channel_5 +expect_fail=53)) )
	grep -q '^bist run dwp_top AHB: .*count 1, first failing 53), map 0x0000_00200000_00000000$$' \
	  $(CHECKS_BUILD)/bist_top_tap_bad/simulation.log
	grep -q '^bist run dwp_top: FAIL TAP shows other than macro 53 .*; TAP and AHB differ,' \
	  $(CHECKS_BUILD)/bist_top_tap_bad/simulation.log

# A top netlist whose TAP request flop has its D tied low must fail the run requested through the
# TAP for want of a run, while the AHB request would still pass.
bist-top-tap-start-bad: $(CHECK_CELLS)
	mkdir -p $(CHECKS_BUILD)/bist_top_tap_start_bad
	python3 tests/cases/bist_run/tap_request.py $(TOP_FINAL_NETLIST) $(CHECKS_BUILD)/bist_top_tap_start_bad/dwp_top.v
	! ( $(call bist_run,bist_top_tap_start_bad,$(call bist_netlist,bist_top_tb,$(SRAM_MODELS) \
	  $(CHANNEL_FINAL_NETLIST) $(CHECKS_BUILD)/bist_top_tap_start_bad/dwp_top.v,+start=tap)) )
	grep -q '^bist run dwp_top: FAIL no run within 64 cycles of the TAP BIST_CTRL update (status 0x3f800);' \
	  $(CHECKS_BUILD)/bist_top_tap_start_bad/simulation.log

# Four-state reset of the top with TCK stopped: $(call reset_x,RUN,SIMULATION)
reset_x = mkdir -p $(CHECKS_BUILD)/$(1) && \
  { $(CHECK_TIMEOUT) $(2) > $(CHECKS_BUILD)/$(1)/simulation.log 2>&1; \
    status=$$?; grep -h '^reset x' $(CHECKS_BUILD)/$(1)/simulation.log; \
    grep -q '^reset x dwp_top [a-z]*: [A-Z]' $(CHECKS_BUILD)/$(1)/simulation.log \
    || echo "reset x: FAIL cannot run, status $$status, see $(CHECKS_BUILD)/$(1)/simulation.log"; \
    [ $$status = 0 ] && grep -q '^reset x dwp_top [a-z]*: PASS' $(CHECKS_BUILD)/$(1)/simulation.log; }

reset-x-rtl:
	$(call reset_x,reset_x_rtl,$(call simulate_rtl,reset_x_tb,$(CHECK_TOP_RTL) $(SRAM_MODELS) $(RTL_CELL_MODELS) \
	  tb/reset_x_tb.sv,+view=rtl))

reset-x-netlist: $(CHECK_CELLS)
	$(call reset_x,reset_x_netlist,$(call simulate_netlist,reset_x_tb,$(CHECK_CELLS) $(SRAM_MODELS) \
	  $(CHANNEL_FINAL_NETLIST) $(TOP_FINAL_NETLIST) tb/reset_x_tb.sv,+view=netlist))

# The TAP controller without its asynchronous reset must leave tap_tdo_en unknown.
reset-x-bad:
	mkdir -p $(CHECKS_BUILD)/reset_x_bad
	sed -f tests/cases/reset_x/dwp_tap.sed rtl/dwp_tap.sv > $(CHECKS_BUILD)/reset_x_bad/dwp_tap.sv
	! ( $(call reset_x,reset_x_bad,$(call simulate_rtl,reset_x_tb,$(filter-out rtl/dwp_tap.sv,$(CHECK_TOP_RTL)) \
	  $(CHECKS_BUILD)/reset_x_bad/dwp_tap.sv $(SRAM_MODELS) $(RTL_CELL_MODELS) tb/reset_x_tb.sv,+view=rtl)) )
	grep -q '^reset x dwp_top rtl: FAIL' $(CHECKS_BUILD)/reset_x_bad/simulation.log

# SLVT share, utilization and channels between partitions: $(call layout_targets,RUN,DEF,LEFS,SETTINGS)
layout_targets = mkdir -p $(CHECKS_BUILD) && \
  { LAYOUT_DEF=$(2) LAYOUT_LEFS="$(3)" LEVEL=$(1) SLVT_LIMIT_PCT=$(SLVT_LIMIT_PCT) $(4) \
      $(CHECK_TIMEOUT) $(CHECK_LAYOUT_RUN) scripts/layout_targets.tcl > $(CHECKS_BUILD)/layout_targets_$(1).log 2>&1; \
    status=$$?; grep -h '^layout targets' $(CHECKS_BUILD)/layout_targets_$(1).log \
    || echo "layout targets: FAIL cannot run, status $$status, see $(CHECKS_BUILD)/layout_targets_$(1).log"; \
    [ $$status = 0 ]; }

# Spare cells: the kinds every cluster holds, and the farthest a register may lie from a cluster
SPARE_USED ?=
SPARE_SETTINGS = SPARE_PREFIX=spare SPARE_DISTANCE_UM=20 SPARE_USED="$(SPARE_USED)" \
  SPARE_KINDS="TIELOx1 INVx2 BUFx2 NAND2x1 NOR2x1 AOI21x1 OAI21x1 AO22x1 DFFHQNx1"

layout-targets-channel:
	$(call layout_targets,dwp_channel,$(CHANNEL_FINAL_DEF),$(CHECK_LEFS) $(SRAM_LEFS),\
	  UTILIZATION_LIMIT_PCT=$(UTILIZATION_LIMIT_PCT) $(SPARE_SETTINGS))

layout-targets-top:
	$(call layout_targets,dwp_top,$(TOP_FINAL_DEF),$(CHECK_LEFS) $(TOP_CHANNEL_LEF),\
	  PARTITION_MASTER=dwp_channel CHANNEL_LIMIT_UM=$(CHANNEL_LIMIT_UM) $(SPARE_SETTINGS))

layout-targets-bad:
	! ( $(call layout_targets,case,tests/cases/layout_targets/layout.def,$(CHECK_LEFS) \
	  tests/cases/layout_targets/partition.lef,UTILIZATION_LIMIT_PCT=$(UTILIZATION_LIMIT_PCT) \
	  PARTITION_MASTER=case_partition CHANNEL_LIMIT_UM=$(CHANNEL_LIMIT_UM) $(SPARE_SETTINGS)) )
	grep -q 'SLVT cells are 60.0%' $(CHECKS_BUILD)/layout_targets_case.log
	grep -q 'utilization .* is over' $(CHECKS_BUILD)/layout_targets_case.log
	grep -q 'channel of 15.000 um between part_west and part_east' $(CHECKS_BUILD)/layout_targets_case.log
	grep -q 'no spare cells named spare_' $(CHECKS_BUILD)/layout_targets_case.log

# Flat timing of the top with every channel copy, one session a mode and corner. Each target
# sets the design, its parasitics and the clock treatment. $(call flat_timing,MODE,CORNER)
FLAT_MODES = $(TOP_MODES)
FLAT_CORNERS = SS TT FF
FLAT_TOP = dwp_top
FLAT_SDC = constraints/dwp_top_$(1).sdc
FLAT_BLOCKS = $(TOP_CHANNELS)
FLAT_SRAM_CELLS = $(SRAM_CELLS)
FLAT_CLOCKS = propagated

flat_timing = FLAT_TOP=$(FLAT_TOP) FLAT_NETLISTS="$(FLAT_NETLISTS)" FLAT_LEFS="$(CHECK_LEFS) $(SRAM_LEFS)" \
  FLAT_LIBERTY="$(call corner_liberty,$(2))" \
  FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_SDC=$(call FLAT_SDC,$(1)) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
  FLAT_BLOCK_SPEFS="$(foreach copy,$(FLAT_BLOCKS),$(copy)=$(FLAT_BLOCK_SPEF))" FLAT_TYPICAL_CELLS="$(FLAT_SRAM_CELLS)" \
  FLAT_CLOCK=clk SKEW_LIMIT_PS=$(SKEW_LIMIT_PS) LATENCY_LIMIT_PS=$(if $(filter SS,$(2)),$(LATENCY_LIMIT_PS)) \
  FLAT_REPORTS=$(FLAT_REPORTS) FLAT_CLOCKS=$(FLAT_CLOCKS) \
  $(CHECK_TIMEOUT) $(CHECK_LAYOUT_RUN) scripts/flat_timing.tcl > $(FLAT_REPORTS)/$(1)_$(2).log 2>&1 || status=1; \
  grep -h '^flat timing' $(FLAT_REPORTS)/$(1)_$(2).log \
  || { echo "flat timing $(1) $(2): FAIL cannot run, see $(FLAT_REPORTS)/$(1)_$(2).log"; status=1; };

flat_timing_all = mkdir -p $(FLAT_REPORTS) && status=0; \
  $(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),$(call flat_timing,$(mode),$(corner)))) \
  echo "flat timing: $$([ $$status = 0 ] && echo PASS || echo FAIL) in $(words $(FLAT_MODES)) modes at $(FLAT_CORNERS)"; \
  [ $$status = 0 ]

flat-timing: FLAT_NETLISTS = $(CHANNEL_FINAL_NETLIST) $(TOP_FINAL_NETLIST)
flat-timing: FLAT_TOP_SPEF = $(TOP_FINAL_SPEF)
flat-timing: FLAT_BLOCK_SPEF = $(CHANNEL_FINAL_SPEF)
flat-timing: FLAT_REPORTS = $(CHECKS_BUILD)/flat_timing
flat-timing:
	$(flat_timing_all)

# A trial on the placed levels, with placement estimates for parasitics and ideal clocks: it
# times the paths across the partition edges, judges no clock and never passes.
ESTIMATED_SPEF = $(CHECKS_BUILD)/parasitics

flat-timing-placed: FLAT_NETLISTS = $(CHANNEL_BUILD)/placed.v $(TOP_BUILD)/placed.v
flat-timing-placed: FLAT_TOP_SPEF = $(ESTIMATED_SPEF)/dwp_top.spef
flat-timing-placed: FLAT_BLOCK_SPEF = $(ESTIMATED_SPEF)/dwp_channel.spef
flat-timing-placed: FLAT_REPORTS = $(CHECKS_BUILD)/flat_timing_placed
flat-timing-placed: FLAT_CLOCKS = ideal
flat-timing-placed:
	mkdir -p $(ESTIMATED_SPEF)
	LAYOUT_DEF=$(CHANNEL_BUILD)/placed.def LAYOUT_LEFS="$(CHECK_LEFS) $(SRAM_LEFS)" \
	  LAYOUT_LIBERTY="$(call corner_liberty,SS)" LAYOUT_RC=$(ASAP7)/setRC.tcl SPEF_OUT=$(FLAT_BLOCK_SPEF) \
	  $(CHECK_LAYOUT_RUN) scripts/estimated_spef.tcl > $(ESTIMATED_SPEF)/dwp_channel.log 2>&1
	LAYOUT_DEF=$(TOP_BUILD)/placed.def LAYOUT_LEFS="$(CHECK_LEFS) $(TOP_CHANNEL_LEF)" \
	  LAYOUT_LIBERTY="$(call corner_liberty,SS) $(TOP_CHANNEL_VIEW)/dwp_channel_ss.lib" LAYOUT_RC=$(ASAP7)/setRC.tcl \
	  SPEF_OUT=$(FLAT_TOP_SPEF) $(CHECK_LAYOUT_RUN) scripts/estimated_spef.tcl > $(ESTIMATED_SPEF)/dwp_top.log 2>&1
	$(flat_timing_all)

# Two copies of a block whose clocks arrive about 300 ps apart must fail on skew alone.
FLAT_CASE = $(CHECKS_BUILD)/flat_timing_bad

flat-timing-bad: FLAT_TOP = case_top
flat-timing-bad: FLAT_NETLISTS = $(FLAT_CASE)/case_block.v $(FLAT_CASE)/case_top.v
flat-timing-bad: FLAT_SDC = tests/cases/flat_timing/case.sdc
flat-timing-bad: FLAT_TOP_SPEF = $(FLAT_CASE)/case_top.spef
flat-timing-bad: FLAT_BLOCKS = u_block_0 u_block_1
flat-timing-bad: FLAT_BLOCK_SPEF = $(FLAT_CASE)/case_block.spef
flat-timing-bad: FLAT_SRAM_CELLS =
flat-timing-bad: FLAT_REPORTS = $(FLAT_CASE)
flat-timing-bad: FLAT_MODES = case
flat-timing-bad: FLAT_CORNERS = SS
flat-timing-bad:
	mkdir -p $(FLAT_CASE)
	python3 tests/cases/flat_timing/case.py $(FLAT_CASE)
	! ( $(flat_timing_all) )
	grep -q '^flat timing case SS: skew .* over $(SKEW_LIMIT_PS) ps' $(FLAT_CASE)/case_SS.log
	! grep -q 'misses\|no parasitics\|no clock' $(FLAT_CASE)/case_SS.log

# The routed top in three bad modes must fail on the clock pins behind a cut clock path: one SRAM
# pin in the capture mode (while the SRAM pins the mode holds and the tied spare flops are set
# aside), the registers behind channel 3's back-end gate in the capture mode, and those behind one
# of its leaf buffers in the functional mode. The case sets every variable of the run, since it
# would otherwise take the small case's from flat-timing-bad.
FLAT_HELD_CASE = $(CHECKS_BUILD)/flat_timing_held_bad

flat-timing-bad: flat-timing-held-bad

flat-timing-held-bad: FLAT_TOP = dwp_top
flat-timing-held-bad: FLAT_NETLISTS = $(CHANNEL_FINAL_NETLIST) $(TOP_FINAL_NETLIST)
flat-timing-held-bad: FLAT_SDC = tests/cases/flat_timing/$(1).sdc
flat-timing-held-bad: FLAT_TOP_SPEF = $(TOP_FINAL_SPEF)
flat-timing-held-bad: FLAT_BLOCKS = $(TOP_CHANNELS)
flat-timing-held-bad: FLAT_BLOCK_SPEF = $(CHANNEL_FINAL_SPEF)
flat-timing-held-bad: FLAT_SRAM_CELLS = $(SRAM_CELLS)
flat-timing-held-bad: FLAT_REPORTS = $(FLAT_HELD_CASE)
flat-timing-held-bad: FLAT_MODES = capture_gate_cut capture_back_gate_cut func_leaf_buffer_cut
flat-timing-held-bad: FLAT_CORNERS = SS
flat-timing-held-bad:
	! ( $(flat_timing_all) )
	grep -q '^flat timing capture_gate_cut SS: 1 clock pins get no clock, such as u_channel_3/u_mesh_buffer.u_sram.u_macro/clk$$' \
	  $(FLAT_HELD_CASE)/capture_gate_cut_SS.log
	grep -q '^flat timing capture_gate_cut SS: 395 clock pins held constant in this mode' \
	  $(FLAT_HELD_CASE)/capture_gate_cut_SS.log
	grep -q '^flat timing capture_back_gate_cut SS: 1958 clock pins get no clock, such as u_channel_3/' \
	  $(FLAT_HELD_CASE)/capture_back_gate_cut_SS.log
	grep -q '^flat timing func_leaf_buffer_cut SS: 32 clock pins get no clock, such as u_channel_3/' \
	  $(FLAT_HELD_CASE)/func_leaf_buffer_cut_SS.log
