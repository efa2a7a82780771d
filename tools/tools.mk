# Command lines of the team's tools. flow/flow.mk and the Makefile call these variables only.

# synthesis: gatesyn
SYNTHESIZE = gatesyn tools/synth.tcl
SYNTH_REFERENCE = gatesyn ref --threads 8

# place and route: laypnr, under OpenROAD-flow-scripts or on a script of its own
LAYOUT_EXE = /usr/local/bin/laypnr
LAYOUT_THREADS ?= 8
LAYOUT_RUN = laypnr -exit -no_init -no_splash -threads $(LAYOUT_THREADS)
CHANNEL_GDS_SCRIPT = tools/channel_gds.tcl
# the layout steps that only this tool performs, called by the flow through flow/tool_steps.tcl
export LAYOUT_TOOL_HOOKS = $(abspath tools/layout_hooks.tcl)

# equivalence: eqcheck, on a job file made from tools/eqcheck_channel.yaml
EQUIV_JOB_TEMPLATE = tools/eqcheck_channel.yaml
EQUIV_CHECK = eqcheck --config

# simulation: Poppy
SIMULATE = poppy sim

# Equivalence with the RTL, scan held off and scan_out taken off both sides. The checker
# refuses linked paths, so the job runs in the build folder's real place.
channel_equiv_job = mkdir -p $(CHANNEL_BUILD) && job=$$(cd $(CHANNEL_BUILD) && pwd -P)/equiv/$(1) && \
  rm -rf $$job && mkdir -p $$job/in && \
  $(SYNTH_REFERENCE) --top dwp_channel $(addprefix --lib ,$(CHANNEL_LIBERTY)) --remove-port scan_out \
    --findings $$job/in/ref.findings -o $$job/in/ref.v $(CHANNEL_RTL) > $$job/reference.log 2>&1 && \
  python3 tools/equiv_netlist.py $(2) scan_out $$job/in/net.v && \
  cp -r $(CHANNEL_SYNTH)/stages $$job/in/stages && \
  sed -e "s|@LIBERTY@|$(foreach lib,$(CHANNEL_LIBERTY),'$(lib)',)|; s|,]|]|" \
      -e "s|@HINTS@|'in/stages'|" $(EQUIV_JOB_TEMPLATE) > $$job/job.yaml && \
  cd $$job && $(EQUIV_CHECK) job.yaml > run.log 2>&1; status=$$?; \
  grep -h 'Verdict' $$job/eqcheck.log | tail -1; exit $$status

# The project's own check runs, four threads each. $(call simulate_rtl,TOP,FILES,ARGS) runs RTL
# in four states and $(call simulate_netlist,TOP,FILES,ARGS) a netlist on the kit's cell models.
CHECK_THREADS = 4
simulate_rtl = $(SIMULATE) --threads $(CHECK_THREADS) $(2) --top $(1) $(3)
simulate_netlist = $(SIMULATE) --threads $(CHECK_THREADS) -nospecify $(2) --top $(1) $(3)
CHECK_LAYOUT_RUN = laypnr -exit -no_init -no_splash -threads $(CHECK_THREADS)

# $(call simulate_dump,TOP,FILES,ARGS,DUMP) runs RTL like simulate_rtl and dumps every signal,
# memories included, to DUMP. $(call simulate_serial,...) runs it on one thread, for runs that
# go side by side.
simulate_dump = $(SIMULATE) --threads 2 $(2) --top $(1) -vcd $(4) +vcd_arrays $(3)
SIMULATE_SERIAL = $(SIMULATE) --threads 1
# the same from registers and memories at zero instead of unknown
simulate_rtl_zero = $(SIMULATE) --threads $(CHECK_THREADS) --x-initial 0 $(2) --top $(1) $(3)

# $(call netlist_equiv,GOLDEN,CANDIDATE,FOLDER,TOP,LIBERTY) compares two gate netlists register by
# register, scan held off, and leaves report.json, eqcheck.log and the exit status in FOLDER. The
# checker refuses linked paths and inputs in its working folder, hence the real path and in/.
netlist_equiv = mkdir -p $(3) && job=$$(cd $(3) && pwd -P) && rm -rf $$job/in && mkdir -p $$job/in && \
  cp $(1) $$job/in/golden.v && cp $(2) $$job/in/candidate.v && \
  (cd $$job && eqcheck in/golden.v in/candidate.v --top $(4) $(addprefix --lib ,$(5)) --paired --clock clk \
    --const scan_en=0 --report report.json --log eqcheck.log --threads 8 --wall 1800 > run.log 2>&1; \
   echo $$? > status); tail -3 $$job/run.log | grep -E 'EQUIVALENT|NOT-EQUIVALENT|refused|could not' || true
