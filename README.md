# Klondike-DWP

Klondike-DWP is an eight-channel lens-distortion correction (dewarp) engine for an automotive
surround-view SoC, built in ASAP7 for a 1.0 GHz engine clock. Each camera has a channel
partition that expands a sparse mesh of source positions into one position per output pixel,
reads the source plane through a 2D tile cache of 32 tiles, and filters a 4x4 window with a
programmable 16-phase bicubic kernel. The top level joins the eight channels to one 128-bit
AXI4 master, an AHB-Lite register port, a JTAG TAP and a March C- BIST controller for all
80 SRAMs. The channel `dwp_channel` is hardened once and placed eight times in `dwp_top`.

![Routed top level](runs/top_routed.png)

The design is described in `doc/` (specification, interface, integration notes, design review
and protocol models). Runs and their records are in `runs/`.

## Status

Release 1.5 is commit `5389335`. It lays both levels out again from RTL, with three changes:

- A BIST collar applies a CLEAR at its compare stage, one flop per collar, so that a CLEAR right
  after a failing READ also clears that READ's fail bit, as each collar applies its commands in
  the order received (the interface, section Channel protocols). The channel bench's `bist` run
  sends a CLEAR one, two and three cycles after a failing READ.
- The three steps of the top's layout that only the place-and-route tool performs (the clock
  trunk's layers, the partitions' noise setting, the routed repair) stand behind a hook file in
  `tools/`, which the flow calls through `flow/tool_steps.tcl`; the flow's scripts and
  constraints keep to OpenROAD's commands, which `make layout-commands` checks. The noise
  setting, no crosstalk buffering over the partitions, and the lack of any noise check are named
  in the integration notes (Hand-off views).
- `scan_en` is timed: the shift modes of both levels leave it free, so its path to every scan
  enable is timed to the next clock edge against the shift mode's 3 ns budget, and the constraint
  checks fail a shift mode that holds or cuts it. The integration notes (Port timing) give the
  settling time that the tester must allow, 2.2 ns before the capturing edge of `clk`, from run so-top-6.

ECO 1 of release 1.4 (a START that BUSY refuses sets STATUS.CFG_IGNORED) now stands in the RTL
and bench, so both levels are built from `rtl/` alone. ECO 1's stage, patches and sign-off
configurations (`flow/channel_eco1.tcl`, `flow/eco.mk`, `eco/`, `signoff/*_eco1.toml`) stay in
the tree outside the build and CI; they run at release 1.4's commit `4fa8393`.

A clean clone of `5389335`, on a machine with empty build caches, ran `make signoff
SIGNOFF_FLAGS=--release` from 21:24 to 00:18 (174 minutes), with the CI run ci-7 beside it
for its first 27 minutes,: it built both levels in 10 minutes and gave SIGNOFF PASS
in the channel's release run rel-ch-7 (29 checks) and in the top's rel-top-7 (30 checks), and the own checks passed.
Every figure of rel-ch-7 equals the working run so-ch-10's, and the top's routed DEF equals the
working build's (top-final-7, so-top-6). `make handoff` on the working build wrote the 31 hand-off
files (handoff-6). CI on a clean clone of `5389335` with an empty HOME passed (ci-7). The release
commit is `5389335`; `signoff/pending` is empty, and later commits change documents and run
records only.

Release 1.4 (`4fa8393`), release 1.3 (`f3bfd3d`), release 1.2 (`b026fea`), release 1.1
(`18fbfd2`), release 1.0 (`cb13dce`) and `512dfa0` stay buildable from their commits. RTL
freeze: commit `b2097cc`; the changes since are release 1.3's clock gating, ECO 1's rule and the
collar's CLEAR order.

## Targets and measured results

| target (the specification's) | limit | measured | run (commit of the figure) |
|---|---|---|---|
| sustained throughput, lowest channel, all eight running | at least 0.6 pixel/cycle | 0.864 | rel-top-7 bench, `test=workload` |
| sustained throughput, channel alone | at least 0.6 pixel/cycle | 0.921 | rel-ch-7 bench, `test=workload` |
| BIST of all 80 macros | at most 10,000 cycles | 5,220 (RTL), 5,200 (routed netlist, from AHB), 5,210 (from the TAP) | rel-top-7 `test=bist`; checks in the release |
| hit latency | at most 16 cycles | 15, no assertion failure; port traces equal to release 1.2's with the functional changes since | channel bench `test=hits`; gating-ports (checks-7) |
| channel workload power, 10% below release 1.2 | at most 42.3 mW | 39.43 mW (estimate) | rel-ch-7 |
| setup at SS, channel | no negative slack | +24.5 ps | rel-ch-7 |
| hold at FF, channel | no negative slack | +6.7 ps | rel-ch-7 |
| setup, top, all modes, SS/TT/FF | no negative slack | +113.2 ps SS (lockup latches borrow, 0.0 ps) | rel-top-7 |
| hold, top, all modes, SS/TT/FF | no negative slack | +7.5 ps FF | rel-top-7 |
| `scan_en` in the shift mode, both levels | no negative slack at the 3 ns budget | +4.80 ns to the partitions' pins, +0.86 ns to the two falling-edge TAP flops (top); +6.27 ns (channel) | rel-top-7, rel-ch-7 |
| flat setup and hold over both levels | no negative slack | pass in 4 modes at SS, TT, FF; hold +9.4 ps FF | checks in the release |
| clock insertion delay, clk port to every flop and SRAM pin | at most 590 ps at SS | 483.6 to 557.3 ps | checks in the release |
| clock skew over all levels | at most 100 ps | 73.7 ps SS, 50.9 ps TT, 41.1 ps FF | checks in the release |
| partition outline | at most 24,100 um2 | 24,089 um2 (162.216 x 148.5 um) | rel-ch-7 |
| partition utilization | 53% | 52.74% | rel-ch-7; layout targets in the release |
| spare cells, every register within 20 um of a cluster | about 20 um | 14.2 um channel (29 clusters, 348 cells), 14.3 um top (38 clusters, 646 cells) | layout targets in the release |
| top outline | at most 257,200 um2 | 252,505 um2 (710.64 x 355.32 um) | rel-top-7 |
| channels between partitions | at most 12 um | 9.480 to 9.528 um | layout targets in the release |
| spine global routing (design review R9) | no overflow | none, tightest gcell 96% | top-final-7 |
| SLVT share | at most 35% of cells | 6.8% channel, 3.7% top | layout targets in the release |
| static IR drop, channel share | at most 0.4% | 0.30% (estimate); 0.30% (upper bound) on the requirements' basis | rel-ch-7; ir-ch-15-basis |
| static IR drop, top share | at most 2.0% (held to 1.6%) | 1.11% at 324.3 mW (estimate); 1.17% at 342.8 mW on the requirements' basis | rel-top-7; ir-top-15-basis |
| static IR drop, both levels at 1.25 times the workload | at most 3% per rail | 1.8% (estimate), 1.8% on the requirements' basis | rel-ch-7 and rel-top-7, scaled |
| scan chains balanced | within 2% | 0.06% channel, 0.11% top | checks in the release |
| cells, channel | about 27,000 | 33,784 at synthesis (38,160 placed, 348 of them spares) | rel-ch-7 |
| cells, top's own | about 15,000 | 7,746 at synthesis (16,180 placed, 646 of them spares) | rel-top-7 |

Every figure is of release 1.5's commit `5389335`. "In the release" names a step of the release
command on a clean clone of it, printed in its log; the own checks' lines are quoted in
`runs/release.rst`. Figures that rest on the SRAMs' typical-only Liberty (power, IR drop, SRAM
paths) are estimates. On the requirements' basis every SRAM draws at least its stated power
(2.5 mW for a 256x64, 0.8 mW for the 32x46); gated, only the mesh SRAM falls short (0.18 mW),
and the basis runs add the 2.32 mW (at the channel to all nine 256x64 macros, an upper bound).
The row for both levels at 1.25 times the workload scales the two sign-off figures, since
static drop is linear in the current.

## Closed and open

Closed in release 1.5: the BIST collar's CLEAR order (the channel bench's `bist` run fails on the
old collar and passes now); the top's layout scripts keep to OpenROAD's commands, with the
tool's own steps behind `tools/layout_hooks.tcl` and the check `make layout-commands`, which
fails on the scripts of release 1.4 (and on its bad case); `scan_en` timed in the shift mode of
both levels, with the constraint checks failing a shift mode that holds or cuts it; ECO 1's rule
in the RTL and bench; the six statements of the interface and specification that said something
else than the design does or left a case open (`bist_fail` at a reset's fourth edge, the TAP's
BIST_STATUS during `rst_n`, `cfg_rdata` after a dropped read, an access in flight at `rst_n`,
when a write is judged against BUSY, and when RD_ERR and WR_ERR meet a STATUS access). Closed
before: ECO 1 on release 1.3's layout (release 1.4), stage-level clock gating, spare cells at both
levels, the top's IR drop margin, BIST through the TAP on the final netlist, flat timing by
partition, the simulations on the final netlists and the hand-off views.

Still open or weak:

- The sign-off DRC samples windows. On release 1.5's layouts the channel was drawn five times
  (so-ch-9's default and seeds 11 to 14), 120 of its 255 windows (47.1%), and the top once, by the
  default draw of its sign-off runs, 519 of 2,592 windows (20.0%); the rest was checked by no deck
  (`runs/drc_samples.rst`). No draw found a marker beyond the kit's stock rules. Release 1.4's top
  had seven draws (67.9%) on its layout.
- Mutants: the release runs score 30 of 30 and 18 of 20 at the channel (rel-ch-7) and 27
  of 30 and 18 of 20 at the top (rel-top-7; so-top-6 scored 28 of 30), against the bars of 26
  and 14. Of the survivors, three open a clock gate on more edges than needed (channel 93, top 21
  and 92), which costs power only; three are faults that cannot show at the top's ports (top 0,
  the miss queue's order pointer without its reset; 16, the mesh FIFO's last flag read from the
  other half; 93, the tag stage's park entry loaded in more cycles); and one (channel 96) delays a pixel by a
  cycle, which no run judges. They are explained in `tb/README.rst`.
- No bench run reads CFG_IGNORED after a START that the top answers with ERROR (a channel whose
  CHAN_EN is 0, or one during a BIST run; design review E1). The ERROR response itself is checked;
  such a START does not reach the channel, and the interface says that it leaves the bit as it was.
- `scan_en` crosses the top as a chain of repair buffers and inverters, 1.45 ns from its pin to
  partition 0's `scan_en` pin at SS (an own report on the routed top of top-final-7): the layout
  times its setup at no mode, and its settling time, though inside the shift budget, is longer
  than a buffer tree would give. `test_mode` is timed by no mode; the integration notes ask that
  it be set before the first shift and held.
- Margins are smaller on release 1.5's layouts: the channel's hold at FF is +6.7 ps (release
  1.4: +14.1 ps), and over all levels the clock insertion reaches 557.3 ps of the 590 ps and the
  skew 73.7 ps at SS (release 1.4: 507.1 and 40.8 ps), where the channel's bank write-data
  registers sit on a late leaf (checks in the release).
- No crosstalk (noise) analysis was run at either level, and the router's crosstalk buffering was
  off over the partitions; the integration notes (Hand-off views) say so.
- With OpenROAD in place of the place-and-route tool the flow leaves out the three steps of
  `tools/layout_hooks.tcl` (the trunk's layers, the routed repair); no layout was run so.
- The requirements' basis for IR drop (every SRAM at its stated power) was run on release 1.3's
  layout (ir-ch-13-basis, ir-top-13-basis), not on release 1.5's.
- The gating checks run the benches at RTL, and `make gating-ports` compares this RTL with
  release 1.2's plus the two functional changes since (`tests/gating/functional_since_1_2.patch`),
  with this bench on both; it needs the repository's history for release 1.2's RTL.
- The `scatter` frame's refill bound is derived, not measured, but it is about three times what
  the design needs (8,088 against 2,680 bursts at seed 1), so it catches only gross cache faults.
- The spare flops are not on the scan chains.
- Each SRAM pin is clocked 20 ps before the registers' mean, which takes those 20 ps from the
  setup of the SRAM inputs, to save hold repair.
- All power, IR and SRAM-path figures rest on the SRAMs' typical-only Liberty and are estimates,
  and the SRAM gates' saving rests on its putting a macro's whole energy on the clock pin. No
  dynamic drop was run.

## Building and testing

    make test          # the CI suite: bench, coverage and mutants of both levels, the layout commands
                       # check, the channel through placement with its checks and equivalence, the top
                       # placed, and the early sign-off of both levels
    make signoff       # both levels from a clean checkout to GDS, the whole sign-off of each, and the
                       # project's own checks
    make handoff       # GDS, LEF, Liberty, netlists, SPEF, SDC and SCANDEF of both levels, with a manifest
    make checks        # the project's own checks on the final layouts, and the clock gating checks
    make checks-bad    # the bad cases of the own checks, each of which must fail
    make layout-commands  # the layout scripts and constraints against OpenROAD's command list
    make gating-ports  # every bench run on release 1.2's RTL (with the functional changes since) and on
                       # this one, port traces compared
    make model         # the two Murphi models (needs the Debian package rumur)

`make test` is what `.ci/run` calls. A run of `.ci/run` on a clean clone of `5389335` with an empty HOME
passed in 26 min 47 s (run ci-7), beside the release run on the same machine.
`make signoff SIGNOFF_FLAGS=--release` gives the release runs. The tools it needs are the
installed sign-off command `signoff`, the synthesis, place-and-route, simulation and
equivalence tools named in `tools/README.rst`, OpenROAD-flow-scripts with the ASAP7 platform
(`$FLOW_HOME`), OpenROAD, KLayout, Verilator and Python 3. Everything that names those four
tools or holds their own commands lives in `tools/`; the layout's scripts call the
place-and-route tool's own steps through `tools/layout_hooks.tcl`. ECO 1's targets (`make
eco1-layout`, `eco1-checks`, `bench-eco1`) run at release 1.4's commit `4fa8393`.
