# Checks of the channel's clock gating. The Makefile includes this after scripts/checks.mk.
#
# gating-ports runs every bench run of both levels on release 1.2's RTL and on this RTL and
# compares the port traces and FIGURE lines. The copy of release 1.2's RTL takes the functional
# changes made since (tests/gating/functional_since_1_2.patch), and both RTLs run this bench, so
# that the two differ in their clock gating alone. gating-registers runs every bench run twice on this
# RTL, once with every channel gate held open, and compares every signal at every time step, so
# that a gate closed on an edge that changes a register fails. gating-activity gives each gate's
# share of the workload's edges.

GATING_BUILD = $(CHECKS_BUILD)/gating
GATING_REFERENCE_COMMIT = b026fea
GATING_REFERENCE = $(GATING_BUILD)/release_1_2
GATING_SEEDS = 1,2
GATING_JOBS = 8
GATING_MODELS = $(SRAM_MODELS) $(RTL_CELL_MODELS)
GATING_CLOCKS = --clock clk --clock 'clk_*' --clock '*_clk' --clock hclk --clock wclk --clock rclk \
  --clock CLK --clock GCLK --gate 'u_gate*'

design_files = $(shell python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
  print(" ".join(d["files"] + d["bench"]["files"]))' $(1))
rtl_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
bench_runs = $(shell python3 -c 'import json, sys; \
  print(" ".join(a.split("=")[1] for a in json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(1))

.PHONY: gating-reference gating-ports gating-registers gating-registers-channel gating-registers-top \
  gating-activity gating-bist-stuck gating-ports-bad gating-registers-bad

checks: gating-ports gating-registers gating-activity gating-bist-stuck
checks-bad: gating-ports-bad gating-registers-bad

gating-reference: $(GATING_REFERENCE)/rtl/dwp_channel.sv

GATING_REFERENCE_PATCH = tests/gating/functional_since_1_2.patch

$(GATING_REFERENCE)/rtl/dwp_channel.sv: $(GATING_REFERENCE_PATCH) $(wildcard tb/*.sv tb/models/*.sv)
	rm -rf $(GATING_REFERENCE) && mkdir -p $(GATING_REFERENCE)
	git archive $(GATING_REFERENCE_COMMIT) rtl | tar -x -C $(GATING_REFERENCE)
	patch -d $(GATING_REFERENCE) -p1 --no-backup-if-mismatch < $(GATING_REFERENCE_PATCH)
	cp -r tb $(GATING_REFERENCE)/tb

# $(call compare_ports,LEVEL,CANDIDATE ROOT,OUT)
compare_ports = python3 scripts/compare_ports.py --simulate "$(SIMULATE_SERIAL)" \
  --reference $(GATING_REFERENCE) --candidate $(2) --design designs/dwp_$(1).json \
  --trace tests/gating/$(1)_port_trace.sv --seeds $(GATING_SEEDS) --jobs $(GATING_JOBS) --out $(3)

gating-ports: gating-reference
	$(call compare_ports,channel,.,$(GATING_BUILD)/ports_channel)
	$(call compare_ports,top,.,$(GATING_BUILD)/ports_top)

# One run with the channel's gates held open and one as designed, then the comparison. The dumps
# are large, so each goes once it is compared.
# $(call register_run,BENCH TOP,DESIGN,RUN,SCOPE,OUT,RTL ROOT)
register_run = mkdir -p $(5) && \
  $(call simulate_dump,$(1),$(addprefix $(6)/,$(call design_files,$(2))) $(GATING_MODELS) \
    tests/gating/gates_open.sv,+test=$(3) +seed=1,$(5)/$(3).open.vcd) > $(5)/$(3).open.log 2>&1 && \
  $(call simulate_dump,$(1),$(addprefix $(6)/,$(call design_files,$(2))) $(GATING_MODELS),\
    +test=$(3) +seed=1,$(5)/$(3).gated.vcd) > $(5)/$(3).gated.log 2>&1 && \
  grep -q '^BENCH PASS' $(5)/$(3).open.log && grep -q '^BENCH PASS' $(5)/$(3).gated.log && \
  python3 scripts/compare_registers.py $(5)/$(3).open.vcd $(5)/$(3).gated.vcd --scope $(4) \
    $(GATING_CLOCKS) > $(5)/$(3).compare 2>&1; status=$$?; rm -f $(5)/$(3).*.vcd; \
  echo "$(3): $$(cat $(5)/$(3).compare 2>/dev/null || echo no comparison)"; exit $$status

GATING_CHANNEL_RUNS = $(call bench_runs,designs/dwp_channel.json)
GATING_TOP_RUNS = $(call bench_runs,designs/dwp_top.json)

gating-registers: gating-registers-channel gating-registers-top

gating-registers-channel: $(GATING_CHANNEL_RUNS:%=gating-registers-channel-%)
gating-registers-top: $(GATING_TOP_RUNS:%=gating-registers-top-%)

gating-registers-channel-%:
	@$(call register_run,channel_tb,designs/dwp_channel.json,$*,channel_tb.dut,$(GATING_BUILD)/registers_channel,.)

gating-registers-top-%:
	@$(call register_run,top_tb,designs/dwp_top.json,$*,top_tb.dut,$(GATING_BUILD)/registers_top,.)

# each gate's share of the free clock's edges in the channel's workload run
gating-activity:
	mkdir -p $(GATING_BUILD)
	$(call simulate_rtl,channel_tb,$(call design_files,designs/dwp_channel.json) $(GATING_MODELS) \
	  tests/gating/gate_activity.sv,+test=workload +seed=1) > $(GATING_BUILD)/activity.log 2>&1
	grep -q '^BENCH PASS' $(GATING_BUILD)/activity.log
	awk '/^GATE /{split($$2, name, "."); n = name[3]; if (name[4] ~ /^u_gate$$/) n = n "." name[4]; \
	  printf "%-22s %6d of %6d edges  %5.1f%%\n", n, $$3, $$5, 100 * $$3 / $$5; found++} \
	  END {if (found != 17) {print "gating activity: " found + 0 " gates, not 17"; exit 1}}' \
	  $(GATING_BUILD)/activity.log | tee $(GATING_BUILD)/activity.txt

# A stuck-at-0 enable on one bank's gate must fail March C- on that bank. A never clocked macro's
# output stays unknown in four states, which the collar's compare cannot flag, so this run starts
# from zero.
gating-bist-stuck:
	$(call bist_run,gating_bist_stuck,$(call simulate_rtl_zero,bist_channel_tb,\
	  $(call rtl_files,designs/dwp_channel.json) $(GATING_MODELS) tests/gating/bank_gate_stuck.sv \
	  tb/bist_channel_tb.sv,+view=rtl +expect_fail=3))

# Bad cases: a copy of this RTL with one enable term dropped must fail.
# $(call gating_bad_copy,PATCH,DIR)
gating_bad_copy = rm -rf $(2) && mkdir -p $(2) && cp -r rtl tb $(2)/ && patch -s -d $(2) -p1 < $(1)

gating-ports-bad: gating-reference
	$(call gating_bad_copy,tests/cases/gating/xbar_gate_late.patch,$(GATING_BUILD)/bad_ports/copy)
	! ( $(call compare_ports,channel,$(GATING_BUILD)/bad_ports/copy,$(GATING_BUILD)/bad_ports/out) )

gating-registers-bad:
	$(call gating_bad_copy,tests/cases/gating/back_ready_after_reset.patch,$(GATING_BUILD)/bad_registers/copy)
	! ( $(call register_run,channel_tb,designs/dwp_channel.json,registers,channel_tb.dut,\
	  $(GATING_BUILD)/bad_registers/out,$(GATING_BUILD)/bad_registers/copy) )
