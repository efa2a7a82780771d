# Hand-off views of both levels for chip integration, with a manifest.
# The Makefile includes tools/tools.mk, flow/flow.mk and flow/top.mk ahead of this file.

HANDOFF = build/handoff
HANDOFF_WORK = $(HANDOFF)_work
HANDOFF_CHANNEL = $(HANDOFF)/dwp_channel
HANDOFF_TOP = $(HANDOFF)/dwp_top
HANDOFF_CORNERS = ss tt ff
HANDOFF_MODES = func shift capture bist

# The kit has one set of extraction rules, which sign-off also takes at every corner.
HANDOFF_RC_RULES_ss = $(ASAP7)/rcx_patterns.rules
HANDOFF_RC_RULES_tt = $(HANDOFF_RC_RULES_ss)
HANDOFF_RC_RULES_ff = $(HANDOFF_RC_RULES_ss)

# Edges and layers of the pins as the floorplans fix them: the channel's on the spine (north)
# edge, the top's clock and reset on the north edge, AXI on the west and the rest on the east.
HANDOFF_CHANNEL_PINS = --pins '*=N:M5'
HANDOFF_TOP_PINS = --pins 'clk,rst_n=N:M7' --pins 'axi_*=W:M4,M6' --pins '*=E:M4,M6'

HANDOFF_TOP_DB = $(TOP_RESULTS)/6_final.odb

HANDOFF_CHANNEL_DB = $(CHANNEL_FINAL)
HANDOFF_CHANNEL_DEF = $(CHANNEL_BUILD)/final.def
HANDOFF_CHANNEL_GDS = $(CHANNEL_BUILD)/final.gds
HANDOFF_CHANNEL_NETLIST = $(CHANNEL_RESULTS)/6_final.v
HANDOFF_CHANNEL_VIEWS = $(CHANNEL_VIEWS)
HANDOFF_TOP_GDS = $(TOP_BUILD)/final.gds

handoff_files = $(addprefix $(1)/$(2),.gds .lef .v .scandef _scan_chains.txt $(HANDOFF_CORNERS:%=_%.lib) \
  $(HANDOFF_CORNERS:%=_%.spef) $(HANDOFF_MODES:%=_%.sdc))
HANDOFF_CHANNEL_FILES = $(call handoff_files,$(HANDOFF_CHANNEL),dwp_channel)
HANDOFF_TOP_FILES = $(call handoff_files,$(HANDOFF_TOP),dwp_top) $(HANDOFF_TOP)/dwp_top_hier.v
HANDOFF_CHECKS = $(HANDOFF_WORK)/dwp_channel_lib.txt $(HANDOFF_WORK)/dwp_top_lib.txt

.PHONY: handoff handoff-channel handoff-top handoff-checks-bad

# both levels from a clean checkout, then their hand-off
handoff: channel-backend channel-views top-final top-scan-view $(HANDOFF)/MANIFEST.txt

handoff-channel: $(HANDOFF_CHANNEL_FILES) $(HANDOFF_WORK)/dwp_channel_lib.txt

handoff-top: $(HANDOFF_TOP_FILES) $(HANDOFF_WORK)/dwp_top_lib.txt

$(HANDOFF)/MANIFEST.txt: $(HANDOFF_CHANNEL_FILES) $(HANDOFF_TOP_FILES) $(HANDOFF_CHECKS) \
  scripts/handoff_manifest.py
	python3 scripts/handoff_manifest.py --folder $(HANDOFF) --out $@ \
	  $(HANDOFF_CHANNEL_FILES) $(HANDOFF_TOP_FILES)

# Commands shared by both levels. Each session's log goes to the work folder, and a file
# that fails its check is removed, so that make builds it again.
handoff_log = $(HANDOFF_WORK)/$(notdir $@)$(1).log
handoff_fail = { rm -f $@; tail -5 $(call handoff_log,$(1)); exit 1; }

handoff_spef = mkdir -p $(@D) $(HANDOFF_WORK) && \
  LAYOUT_IN=$(1) HANDOFF_CORNER=$* HANDOFF_RC_RULES=$(HANDOFF_RC_RULES_$*) HANDOFF_SPEF=$@ \
  $(LAYOUT_RUN) flow/handoff_spef.tcl > $(call handoff_log,) 2>&1 || $(call handoff_fail,)

# The mode's constraints are written in a session with the signed-off file and read back in
# another, and both must give the same slack at every endpoint and port.
handoff_sdc_session = LAYOUT_IN=$(1) HANDOFF_CORNERS='$(HANDOFF_CORNERS)' HANDOFF_SPEF=$(3) $(4) \
  $(LAYOUT_RUN) flow/handoff_sdc.tcl
handoff_sdc_summary = $(HANDOFF_WORK)/$(notdir $@).$(1).txt
handoff_sdc = mkdir -p $(@D) $(HANDOFF_WORK) && \
  LAYOUT_SDC=$(2) HANDOFF_SDC=$@ HANDOFF_SUMMARY=$(call handoff_sdc_summary,signed) \
  $(handoff_sdc_session) > $(call handoff_log,) 2>&1 || $(call handoff_fail,); \
  LAYOUT_SDC=$@ HANDOFF_SUMMARY=$(call handoff_sdc_summary,written) \
  $(handoff_sdc_session) > $(call handoff_log,.back) 2>&1 || $(call handoff_fail,.back); \
  diff $(call handoff_sdc_summary,signed) $(call handoff_sdc_summary,written) \
  > $(call handoff_log,.diff) || $(call handoff_fail,.diff)

handoff_lib_check = python3 scripts/handoff_lib_check.py --slow $(1)_ss.lib --typical $(1)_tt.lib \
  --fast $(1)_ff.lib > $@.new; status=$$?; cat $@.new; [ $$status = 0 ] && mv $@.new $@

# channel: layout, netlist and views from its own flow, the rest from its final database
$(HANDOFF_CHANNEL)/dwp_channel.gds: $(HANDOFF_CHANNEL_GDS)
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_CHANNEL)/dwp_channel.lef: $(HANDOFF_CHANNEL_VIEWS)/dwp_channel.lef $(HANDOFF_CHANNEL_DEF) \
  scripts/handoff_lef_check.py
	mkdir -p $(@D)
	python3 scripts/handoff_lef_check.py --lef $< --def $(HANDOFF_CHANNEL_DEF) $(HANDOFF_CHANNEL_PINS)
	cp $< $@

$(HANDOFF_CHANNEL)/dwp_channel_%.lib: $(HANDOFF_CHANNEL_VIEWS)/dwp_channel_%.lib
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_WORK)/dwp_channel_lib.txt: $(HANDOFF_CORNERS:%=$(HANDOFF_CHANNEL)/dwp_channel_%.lib) \
  scripts/handoff_lib_check.py
	mkdir -p $(@D)
	$(call handoff_lib_check,$(HANDOFF_CHANNEL)/dwp_channel)

$(HANDOFF_CHANNEL)/dwp_channel.v: $(HANDOFF_CHANNEL_DEF)
	mkdir -p $(@D)
	cp $(HANDOFF_CHANNEL_NETLIST) $@

$(HANDOFF_CHANNEL)/dwp_channel_%.spef: $(HANDOFF_CHANNEL_DEF) flow/handoff_spef.tcl
	$(call handoff_spef,$(HANDOFF_CHANNEL_DB))

$(HANDOFF_CHANNEL)/dwp_channel_%.sdc: constraints/dwp_channel_%.sdc $(CHANNEL_SDC_PARTS) \
  $(HANDOFF_CHANNEL_DEF) $(HANDOFF_CORNERS:%=$(HANDOFF_CHANNEL)/dwp_channel_%.spef) flow/handoff_sdc.tcl \
  flow/load_corner.tcl
	$(call handoff_sdc,$(HANDOFF_CHANNEL_DB),$<,$(HANDOFF_CHANNEL)/dwp_channel_%s.spef)

# chains traced on the final database against the stitch's listing
$(HANDOFF_CHANNEL)/dwp_channel.scandef $(HANDOFF_CHANNEL)/dwp_channel_scan_chains.txt &: \
  $(HANDOFF_CHANNEL_DEF) flow/handoff_scan_view.tcl
	mkdir -p $(@D) $(HANDOFF_WORK)
	LAYOUT_IN=$(HANDOFF_CHANNEL_DB) SCAN_CHAIN_LIST=$(CHANNEL_RESULTS)/scan_chains.txt \
	  SCAN_DEF=$(HANDOFF_CHANNEL)/dwp_channel.scandef \
	  SCAN_LIST=$(HANDOFF_CHANNEL)/dwp_channel_scan_chains.txt \
	  $(LAYOUT_RUN) flow/handoff_scan_view.tcl > $(HANDOFF_WORK)/dwp_channel_scan.log 2>&1 \
	  || { rm -f $(HANDOFF_CHANNEL)/dwp_channel.scandef; tail -3 $(HANDOFF_WORK)/dwp_channel_scan.log; exit 1; }
	tail -1 $(HANDOFF_WORK)/dwp_channel_scan.log

# top: layout, netlist and chains from its flow, the rest written from its final database
$(HANDOFF_TOP)/dwp_top.gds: $(HANDOFF_TOP_GDS)
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_TOP)/dwp_top.lef: $(TOP_BUILD)/final.gds flow/handoff_view.tcl scripts/handoff_lef_check.py
	mkdir -p $(@D) $(HANDOFF_WORK)
	LAYOUT_IN=$(HANDOFF_TOP_DB) LAYOUT_VIEW=$(HANDOFF_WORK)/dwp_top.lef \
	  $(LAYOUT_RUN) flow/handoff_view.tcl > $(call handoff_log,) 2>&1 || $(call handoff_fail,)
	python3 scripts/handoff_lef_check.py --lef $(HANDOFF_WORK)/dwp_top.lef --def $(TOP_BUILD)/final.def \
	  $(HANDOFF_TOP_PINS)
	cp $(HANDOFF_WORK)/dwp_top.lef $@

# one corner a session, on that corner's parasitics and the partitions' view of it
$(HANDOFF_TOP)/dwp_top_%.lib: $(HANDOFF_TOP)/dwp_top_%.spef $(HANDOFF_CHANNEL)/dwp_channel_%.lib \
  constraints/dwp_top_view.sdc constraints/dwp_top_clocks.sdc flow/handoff_view.tcl flow/load_corner.tcl
	LAYOUT_IN=$(HANDOFF_TOP_DB) LAYOUT_SPEF=$< LAYOUT_VIEW=$@ LAYOUT_SDC=constraints/dwp_top_view.sdc \
	  HANDOFF_PARTITION_LIB=$(HANDOFF_CHANNEL)/dwp_channel_%s.lib \
	  $(LAYOUT_RUN) flow/handoff_view.tcl > $(call handoff_log,) 2>&1 || $(call handoff_fail,)

$(HANDOFF_WORK)/dwp_top_lib.txt: $(HANDOFF_CORNERS:%=$(HANDOFF_TOP)/dwp_top_%.lib) \
  scripts/handoff_lib_check.py
	mkdir -p $(@D)
	$(call handoff_lib_check,$(HANDOFF_TOP)/dwp_top)

$(HANDOFF_TOP)/dwp_top.v: $(TOP_BUILD)/final.gds
	mkdir -p $(@D)
	cp $(TOP_BUILD)/final.v $@

$(HANDOFF_TOP)/dwp_top_hier.v: $(HANDOFF_TOP)/dwp_top.v $(HANDOFF_CHANNEL)/dwp_channel.v \
  scripts/handoff_netlist.py
	python3 scripts/handoff_netlist.py --top $(HANDOFF_TOP)/dwp_top.v \
	  --partition $(HANDOFF_CHANNEL)/dwp_channel.v --top-name dwp_top --partition-name dwp_channel \
	  --instances 8 --out $@

$(HANDOFF_TOP)/dwp_top_%.spef: $(TOP_BUILD)/final.gds flow/handoff_spef.tcl
	$(call handoff_spef,$(HANDOFF_TOP_DB))

$(HANDOFF_TOP)/dwp_top_%.sdc: constraints/dwp_top_%.sdc $(TOP_SDC_PARTS) $(TOP_BUILD)/final.gds \
  $(HANDOFF_CORNERS:%=$(HANDOFF_TOP)/dwp_top_%.spef) \
  $(HANDOFF_CORNERS:%=$(HANDOFF_CHANNEL)/dwp_channel_%.lib) flow/handoff_sdc.tcl flow/load_corner.tcl
	$(call handoff_sdc,$(HANDOFF_TOP_DB),$<,$(HANDOFF_TOP)/dwp_top_%s.spef,\
	  HANDOFF_PARTITION_LIB=$(HANDOFF_CHANNEL)/dwp_channel_%s.lib)

$(HANDOFF_TOP)/dwp_top.scandef: $(TOP_BUILD)/dwp_top.scandef
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_TOP)/dwp_top_scan_chains.txt: $(TOP_BUILD)/dwp_top.scandef
	mkdir -p $(@D)
	cp $(TOP_BUILD)/scan_chains.txt $@

# The checks' own bad cases, made from the hand-off, each of which must fail.
HANDOFF_BAD = $(HANDOFF_WORK)/bad

handoff-checks-bad: $(HANDOFF)/MANIFEST.txt
	rm -rf $(HANDOFF_BAD) && mkdir -p $(HANDOFF_BAD)

	# clock pin on another layer
	awk '$$1 == "PIN" && $$2 == "clk" {pin = 1} pin && $$1 == "LAYER" {$$2 = "M1"; pin = 0} 1' \
	  $(HANDOFF_CHANNEL)/dwp_channel.lef > $(HANDOFF_BAD)/clock_layer.lef
	! python3 scripts/handoff_lef_check.py --lef $(HANDOFF_BAD)/clock_layer.lef \
	  --def $(HANDOFF_CHANNEL_DEF) $(HANDOFF_CHANNEL_PINS) > $(HANDOFF_BAD)/lef.log
	grep 'lef check: FAIL pin clk on M1' $(HANDOFF_BAD)/lef.log

	# the slow model as the fast one
	! python3 scripts/handoff_lib_check.py --slow $(HANDOFF_TOP)/dwp_top_ss.lib \
	  --typical $(HANDOFF_TOP)/dwp_top_tt.lib --fast $(HANDOFF_TOP)/dwp_top_ss.lib > $(HANDOFF_BAD)/lib.log
	grep 'lib check: FAIL .* faults' $(HANDOFF_BAD)/lib.log

	# two flops of a chain swapped in the listing
	awk '/^  / && !swapped {if (held) {print; print held; swapped = 1; next} held = $$0; next} 1' \
	  $(CHANNEL_RESULTS)/scan_chains.txt > $(HANDOFF_BAD)/scan_chains.txt
	! LAYOUT_IN=$(HANDOFF_CHANNEL_DB) SCAN_CHAIN_LIST=$(HANDOFF_BAD)/scan_chains.txt \
	  SCAN_DEF=$(HANDOFF_BAD)/dwp_channel.scandef SCAN_LIST=$(HANDOFF_BAD)/dwp_channel_scan_chains.txt \
	  $(LAYOUT_RUN) flow/handoff_scan_view.tcl > $(HANDOFF_BAD)/scan.log 2>&1
	grep 'scan view: chain' $(HANDOFF_BAD)/scan.log

	# a partition instance of another cell
	sed '0,/^ *dwp_channel /s//  dwp_channel_copy /' $(HANDOFF_TOP)/dwp_top.v > $(HANDOFF_BAD)/dwp_top.v
	! python3 scripts/handoff_netlist.py --top $(HANDOFF_BAD)/dwp_top.v \
	  --partition $(HANDOFF_CHANNEL)/dwp_channel.v --top-name dwp_top --partition-name dwp_channel \
	  --instances 8 --out $(HANDOFF_BAD)/dwp_top_hier.v > $(HANDOFF_BAD)/netlist.log
	grep 'netlist: FAIL dwp_top holds 7 instances' $(HANDOFF_BAD)/netlist.log

	# one input budget changed in the written constraints
	sed '0,/^set_input_delay \([0-9.]*\) \(.*-max\)/s//set_input_delay 1\1 \2/' \
	  $(HANDOFF_CHANNEL)/dwp_channel_func.sdc > $(HANDOFF_BAD)/dwp_channel_func.sdc
	LAYOUT_IN=$(HANDOFF_CHANNEL_DB) LAYOUT_SDC=$(HANDOFF_BAD)/dwp_channel_func.sdc \
	  HANDOFF_SUMMARY=$(HANDOFF_BAD)/sdc.txt HANDOFF_CORNERS='$(HANDOFF_CORNERS)' \
	  HANDOFF_SPEF=$(HANDOFF_CHANNEL)/dwp_channel_%s.spef \
	  $(LAYOUT_RUN) flow/handoff_sdc.tcl > $(HANDOFF_BAD)/sdc.log 2>&1
	! diff -q $(HANDOFF_WORK)/dwp_channel_func.sdc.signed.txt $(HANDOFF_BAD)/sdc.txt

	# a file of the folder left out of the list
	! python3 scripts/handoff_manifest.py --folder $(HANDOFF) --out $(HANDOFF_BAD)/MANIFEST.txt \
	  $(filter-out %.gds,$(HANDOFF_CHANNEL_FILES) $(HANDOFF_TOP_FILES)) > $(HANDOFF_BAD)/manifest.log
	grep 'manifest: FAIL dwp_top/dwp_top.gds is in the folder but not named' $(HANDOFF_BAD)/manifest.log
