# Release 1.4, ECO 1: a START refused by BUSY sets CFG_IGNORED, made on release 1.3's routed
# channel with its spare cells. The RTL and the layout scripts of release 1.3 stay as they are:
# the RTL and bench changes are patches in eco/ on a copy, and the layout change is one stage
# on the routed database. The Makefile includes this after flow/flow.mk and flow/top.mk.

ECO1_BUILD = build/eco1
ECO1_SOURCE = $(ECO1_BUILD)/source
ECO1_PATCHES = eco/eco1_rtl.patch eco/eco1_bench.patch
ECO1_LAYOUT = $(ECO1_BUILD)/layout
ECO1_DB = $(ECO1_LAYOUT)/final.odb
ECO1_SPEF = $(ECO1_LAYOUT)/final.spef
ECO1_VIEWS = $(ECO1_BUILD)/views
ECO1_TOP = $(ECO1_BUILD)/top
ECO1_SOURCES = $(wildcard rtl/*.sv tb/*.sv tb/models/*.sv designs/*.json)

.PHONY: eco1-source eco1-synth eco1-layout eco1-timing eco1-path eco1-views eco1-gds eco1-top-synth \
  eco1-top-gds eco1-pictures eco1-backend eco1-bench-on-release-1-3 function-channel-eco1 function-top-eco1

# the patched copy of the sources, with design files that name it
eco1-source: $(ECO1_SOURCE)/designs/dwp_channel.json

$(ECO1_SOURCE)/designs/dwp_channel.json: $(ECO1_PATCHES) scripts/eco_source.py $(ECO1_SOURCES)
	python3 scripts/eco_source.py --out $(ECO1_SOURCE) $(addprefix --patch ,$(ECO1_PATCHES))

# The patched bench on release 1.3's RTL, which must fail.
eco1-bench-on-release-1-3: $(ECO1_PATCHES) scripts/eco_source.py
	python3 scripts/eco_source.py --out $(ECO1_BUILD)/bench_on_1_3 --patch eco/eco1_bench.patch
	! $(SIGNOFF) run signoff/dwp_channel_eco1.toml -D source=$(ECO1_BUILD)/bench_on_1_3 --only design,bench \
	  --out $(SIGNOFF_OUT)/eco1_bench_on_1_3 > $(ECO1_BUILD)/bench_on_1_3.log 2>&1
	grep -E '^(FAIL|PASS) +(design|bench)' $(ECO1_BUILD)/bench_on_1_3.log

# the patched RTL synthesized afresh, for the equivalence check of the ECO's sign-off
eco1-synth: $(ECO1_BUILD)/synth/dwp_channel.v

$(ECO1_BUILD)/synth/dwp_channel.v: $(ECO1_SOURCE)/designs/dwp_channel.json $(CHANNEL_SDC) $(CHANNEL_SDC_PARTS) \
  tools/synth.tcl
	mkdir -p $(@D)
	printf '%s\n' $(call rtl_files,$<) > $(@D)/files.f
	$(SYNTHESIZE) dwp_channel $(@D)/files.f $(CHANNEL_SDC) $(@D) > $(@D)/synth.log 2>&1 \
	  || { tail -20 $(@D)/synth.log; exit 1; }

# the ECO stage on release 1.3's routed channel, then its DEF and netlist
eco1-layout: $(ECO1_BUILD)/final.def

$(ECO1_BUILD)/final.def: $(CHANNEL_BUILD)/final.def flow/channel_eco1.tcl flow/load_corner.tcl $(CHANNEL_SDC) \
  $(CHANNEL_SDC_PARTS)
	mkdir -p $(ECO1_LAYOUT)
	LAYOUT_IN=$(CHANNEL_BUILD)/final.odb LAYOUT_OUT=$(ECO1_DB) LAYOUT_SPEF=$(ECO1_SPEF) \
	  LAYOUT_NETLIST=$(ECO1_BUILD)/final.v LAYOUT_SDC=$(CHANNEL_SDC) LAYOUT_REPORTS=$(ECO1_LAYOUT)/reports SPARE_PREFIX=spare \
	  RCX_RULES=$(ASAP7)/rcx_patterns.rules \
	  $(LAYOUT_RUN) flow/channel_eco1.tcl > $(ECO1_LAYOUT)/eco.log 2>&1 \
	  || { tail -20 $(ECO1_LAYOUT)/eco.log; exit 1; }
	grep '^eco: ' $(ECO1_LAYOUT)/eco.log
	LAYOUT_IN=$(ECO1_DB) LAYOUT_DEF=$@ $(LAYOUT_RUN) flow/write_def.tcl > $(ECO1_LAYOUT)/def.log 2>&1

# final timing at both corners, and the new path alone at each corner in a session of its own
eco1-timing: $(ECO1_BUILD)/final_timing/summary.txt

$(ECO1_BUILD)/final_timing/summary.txt: $(ECO1_BUILD)/final.def flow/final_timing.tcl flow/clock_report.tcl \
  $(CHANNEL_SDC) $(CHANNEL_SDC_PARTS)
	LAYOUT_IN=$(ECO1_DB) LAYOUT_SPEF=$(ECO1_SPEF) LAYOUT_SDC=$(CHANNEL_SDC) LAYOUT_REPORTS=$(dir $@) \
	  $(LAYOUT_RUN) flow/final_timing.tcl > $(ECO1_BUILD)/final_timing.log 2>&1
	cat $@

eco1-path: $(ECO1_BUILD)/final.def flow/eco_path_report.tcl
	for corner in SS FF; do \
	  LAYOUT_IN=$(ECO1_DB) LAYOUT_SPEF=$(ECO1_SPEF) LAYOUT_SDC=constraints/dwp_channel_func.sdc \
	  LAYOUT_CORNER=$$corner LAYOUT_THROUGH=eco1_start_ignored LAYOUT_REPORTS=$(ECO1_BUILD)/path \
	  $(LAYOUT_RUN) flow/eco_path_report.tcl > $(ECO1_BUILD)/path_$$corner.log 2>&1 \
	  || { tail -20 $(ECO1_BUILD)/path_$$corner.log; exit 1; }; \
	done
	cat $(ECO1_BUILD)/path/summary_*.txt

# the channel's views for the top, one corner a session
eco1-views: $(ECO1_VIEWS)/dwp_channel.lef $(CHANNEL_CORNERS:%=$(ECO1_VIEWS)/dwp_channel_%.lib)

ECO1_VIEW_INPUTS = $(ECO1_BUILD)/final.def flow/channel_view.tcl constraints/dwp_channel_view.sdc \
  constraints/dwp_channel_clock.sdc

eco1_view = mkdir -p $(ECO1_VIEWS) && \
  LAYOUT_IN=$(ECO1_DB) LAYOUT_SPEF=$(ECO1_SPEF) LAYOUT_VIEW=$(1) LAYOUT_SDC=constraints/dwp_channel_view.sdc \
  $(LAYOUT_RUN) flow/channel_view.tcl > $(basename $(1)).log 2>&1 || { tail -20 $(basename $(1)).log; exit 1; }

$(ECO1_VIEWS)/dwp_channel.lef: $(ECO1_VIEW_INPUTS)
	$(call eco1_view,$@)
	cmp $@ $(CHANNEL_VIEWS)/dwp_channel.lef && echo "eco: the channel's LEF equals release 1.3's"

$(ECO1_VIEWS)/dwp_channel_%.lib: $(ECO1_VIEW_INPUTS)
	$(call eco1_view,$@)

# the channel's GDS
eco1-gds: $(ECO1_BUILD)/final.gds

$(ECO1_BUILD)/final.gds: $(ECO1_BUILD)/final.def $(CHANNEL_GDS_SCRIPT)
	LAYOUT_IN=$(ECO1_DB) LAYOUT_GDS=$@ $(LAYOUT_RUN) $(CHANNEL_GDS_SCRIPT) > $(ECO1_LAYOUT)/gds.log 2>&1 \
	  || { tail -20 $(ECO1_LAYOUT)/gds.log; exit 1; }

# The top's RTL synthesized afresh from the copy against the ECO's channel view; the patch does
# not touch the top's own RTL.
eco1-top-synth: $(ECO1_BUILD)/top_synth/dwp_top.v

$(ECO1_BUILD)/top_synth/dwp_top.v: $(ECO1_SOURCE)/designs/dwp_channel.json $(TOP_SDC) $(TOP_SDC_PARTS) \
  tools/synth.tcl $(ECO1_VIEWS)/dwp_channel_ss.lib
	mkdir -p $(@D)
	printf '%s\n' $(addprefix $(ECO1_SOURCE)/,$(TOP_RTL)) > $(@D)/files.f
	$(SYNTHESIZE) dwp_top $(@D)/files.f $(TOP_SDC) $(@D) $(ECO1_VIEWS)/dwp_channel_ss.lib \
	  > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }

# Release 1.3's routed top merged with the ECO's channel GDS. The merge writes into folders of
# its own, so the release's results stay as they are. The top's DEF is written again from
# release 1.3's database: the sign-off compares it with release 1.3's DEF as its frozen start, and
# refuses a start that is the very file it judges.
eco1-top-gds: $(ECO1_TOP)/final.gds

$(ECO1_TOP)/final.gds: $(TOP_BUILD)/final.gds $(ECO1_BUILD)/final.gds
	mkdir -p $(ECO1_TOP)/logs
	LAYOUT_IN=$(TOP_RESULTS)/6_final.odb LAYOUT_DEF=$(ECO1_TOP)/final.def \
	  $(LAYOUT_RUN) flow/write_def.tcl > $(ECO1_TOP)/def.log 2>&1
	$(TOP_ORFS) TOP_CHANNEL_GDS=$(abspath $(ECO1_BUILD))/final.gds GDS_MERGED_FILE=$(abspath $@) \
	  LOG_DIR=$(abspath $(ECO1_TOP))/logs do-gds-merged > $(ECO1_TOP)/merge.log 2>&1 \
	  || { tail -20 $(ECO1_TOP)/merge.log; exit 1; }

# pictures of the routed ECO channel and of the changed corner
eco1-pictures: $(ECO1_BUILD)/routed.png $(ECO1_BUILD)/eco_area.png

$(ECO1_BUILD)/routed.png: $(ECO1_BUILD)/final.def flow/picture.tcl
	LAYOUT_DEF=$< LAYOUT_IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/picture.tcl > $(ECO1_BUILD)/routed_picture.log 2>&1

$(ECO1_BUILD)/eco_area.png: $(ECO1_BUILD)/final.def flow/spare_picture.tcl
	LAYOUT_DEF=$< LAYOUT_IMAGE=$@ LAYOUT_LEFS="$(ASAP7)/lef/asap7_tech_1x_201209.lef $(CHANNEL_LEFS)" \
	  SPARE_PREFIX=spare LAYOUT_AREA="48 100 70 126" LAYOUT_WIDTH=1600 QT_QPA_PLATFORM=offscreen \
	  openroad -gui -no_init -no_splash -exit flow/spare_picture.tcl > $(ECO1_BUILD)/eco_picture.log 2>&1 \
	  || { tail -5 $(ECO1_BUILD)/eco_picture.log; exit 1; }

eco1-backend: eco1-source eco1-synth eco1-layout eco1-timing eco1-path eco1-views eco1-gds eco1-top-synth \
  eco1-top-gds eco1-pictures

# the ECO configurations' function checks, on the patched copy
function-channel-eco1: eco1-source
	$(SIGNOFF) run signoff/dwp_channel_eco1.toml --only $(FUNCTION_CHECKS) --out $(SIGNOFF_OUT)/dwp_channel_eco1.function

function-top-eco1: eco1-source
	$(SIGNOFF) run signoff/dwp_top_eco1.toml --only $(FUNCTION_CHECKS) --out $(SIGNOFF_OUT)/dwp_top_eco1.function

# Release 1.3's final netlist against the ECO's: they must differ at CFG_IGNORED's next state
# alone, and be equal with that register's data pin cut in both (netlist_equiv in tools/tools.mk).
ECO1_EQUIV = $(ECO1_BUILD)/equiv
ECO1_REGISTER = u_regs.cfg_ignored

.PHONY: eco1-equiv eco1-equiv-bad

# $(call eco1_equiv,REGISTER,FOLDER)
eco1_equiv = mkdir -p $(2) && \
  python3 scripts/cut_register_input.py $(CHANNEL_RESULTS)/6_final.v $(2)/release_cut.v --register $(1) && \
  python3 scripts/cut_register_input.py $(ECO1_BUILD)/final.v $(2)/eco_cut.v --register $(1) && \
  $(call netlist_equiv,$(CHANNEL_RESULTS)/6_final.v,$(ECO1_BUILD)/final.v,$(2)/whole,dwp_channel,$(CHANNEL_LIBERTY)) && \
  $(call netlist_equiv,$(2)/release_cut.v,$(2)/eco_cut.v,$(2)/cut,dwp_channel,$(CHANNEL_LIBERTY)) && \
  python3 tools/eco_equiv_verdict.py --whole $(2)/whole --cut $(2)/cut --register $(1)

eco1-equiv: $(ECO1_BUILD)/final.def
	$(call eco1_equiv,$(ECO1_REGISTER),$(ECO1_EQUIV))

# the check's bad case: another register cut, so CFG_IGNORED's change shows in the cut run
eco1-equiv-bad: $(ECO1_BUILD)/final.def
	! { $(call eco1_equiv,u_regs.busy,$(ECO1_BUILD)/equiv_bad); } > $(ECO1_BUILD)/equiv_bad.log 2>&1
	grep 'eco equivalence: FAIL with u_regs.busy' $(ECO1_BUILD)/equiv_bad.log

# The scan chains of both netlists, traced on each final database against the stitch's listing:
# the two SCANDEFs must be equal.
eco1-scandef: $(ECO1_BUILD)/final.def flow/handoff_scan_view.tcl
	mkdir -p $(ECO1_BUILD)/scan
	for level in release_1_3:$(CHANNEL_FINAL) eco1:$(ECO1_DB); do \
	  LAYOUT_IN=$${level#*:} SCAN_CHAIN_LIST=$(CHANNEL_RESULTS)/scan_chains.txt \
	  SCAN_DEF=$(ECO1_BUILD)/scan/$${level%%:*}.scandef SCAN_LIST=$(ECO1_BUILD)/scan/$${level%%:*}_chains.txt \
	  $(LAYOUT_RUN) flow/handoff_scan_view.tcl > $(ECO1_BUILD)/scan/$${level%%:*}.log 2>&1 \
	  || { tail -3 $(ECO1_BUILD)/scan/$${level%%:*}.log; exit 1; }; \
	done
	diff $(ECO1_BUILD)/scan/release_1_3.scandef $(ECO1_BUILD)/scan/eco1.scandef
	echo "eco: the SCANDEFs of release 1.3's channel and the ECO's are equal ($$(grep -c '^ *- ' $(ECO1_BUILD)/scan/eco1.scandef) chains)"

# The project's own netlist checks on the ECO's channel netlist, eight copies at the top: scan
# shift, BIST from AHB and from the TAP, four-state reset and flat timing over both levels.
ECO1_SPARES = spare_00_nor2x1_0 spare_00_invx2_0 spare_00_nor2x1_1
ECO1_CHECK_VARS = CHECKS_BUILD=$(ECO1_BUILD)/checks CHANNEL_FINAL_NETLIST=$(ECO1_BUILD)/final.v \
  CHANNEL_FINAL_DEF=$(ECO1_BUILD)/final.def CHANNEL_FINAL_SPEF=$(ECO1_SPEF) SPARE_USED="$(ECO1_SPARES)"
ECO1_NETLIST_CHECKS = scan-shift-channel scan-shift-top bist-channel bist-top bist-channel-fault bist-top-fault \
  bist-top-tap bist-top-tap-fault reset-x-netlist layout-targets-channel flat-timing

.PHONY: eco1-scandef eco1-checks eco1-checks-bad eco1-layout-targets-bad

eco1-checks: eco1-equiv eco1-scandef
	status=0; for check in $(ECO1_NETLIST_CHECKS); do \
	  $(MAKE) --no-print-directory $(ECO1_CHECK_VARS) $$check || status=1; \
	done; exit $$status

# The ECO's layout with its spares not listed, or a free spare listed as taken, must fail.
eco1-layout-targets-bad: $(ECO1_BUILD)/final.def
	! $(MAKE) --no-print-directory $(ECO1_CHECK_VARS) CHECKS_BUILD=$(ECO1_BUILD)/checks_bad SPARE_USED= \
	  layout-targets-channel > $(ECO1_BUILD)/layout_targets_bad.log 2>&1
	grep 'spare_00_nor2x1_1/B is on _00211_, not on a tie-low net' $(ECO1_BUILD)/layout_targets_bad.log
	! $(MAKE) --no-print-directory $(ECO1_CHECK_VARS) CHECKS_BUILD=$(ECO1_BUILD)/checks_bad \
	  SPARE_USED="$(ECO1_SPARES) spare_00_nand2x1_0" layout-targets-channel > $(ECO1_BUILD)/layout_targets_bad.log 2>&1
	grep 'spare_00_nand2x1_0 is listed as taken by an ECO, but its pin A is still tied' \
	  $(ECO1_BUILD)/layout_targets_bad.log

eco1-checks-bad: eco1-equiv-bad eco1-bench-on-release-1-3 eco1-layout-targets-bad

checks-bad: eco1-checks-bad
