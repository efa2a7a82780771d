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

Release 1.3 is commit `f3bfd3d`. It changes the RTL after freeze, for a review finding and for
power. In release 1.2 the channel's front, cache and back gates took the channel's `busy`, the
same term as the channel-level gate at the top, so the stage level gated nothing while a channel
ran, and every SRAM and the 640-flop coefficient table were clocked on every cycle. Now each unit
states its own gate term, and seventeen gates, among them one for the configuration storage, one
for the mesh FIFO and one for each SRAM clock pin, open only on edges on which their part has work
(the specification's sections Clocking and Power, design review rows G1 to G9). Every bench run of
both levels writes the same port traces and FIGURE lines as on release 1.2's RTL, and every
signal of the design is the same with the gates held open (`make gating-ports`,
`make gating-registers`). The channel draws 39.47 mW in the workload against 46.99 mW, 16.0% less,
and the top 324.2 mW against 384.9 (`runs/clock_gating.rst`). Both levels were rebuilt from RTL
through GDS and signed off whole with `--record`: so-ch-8 and so-top-5, SIGNOFF PASS.

A clean clone of `ccf657f` ran `make signoff SIGNOFF_FLAGS=--release` in 127 minutes: its DEFs
are byte-identical to the working build, the channel's release run gives SIGNOFF PASS (29 checks,
rel-ch-5) and the project's own checks pass, gating checks included. The top's release run in that
command was ended by the machine's memory, with CI and further DRC draws running beside it, and
was run again in the same clone: SIGNOFF PASS (30 checks, rel-top-5). `make handoff` in the
clone wrote the 31 hand-off files (`runs/release.rst`). The release commit is `f3bfd3d`, which
differs from `ccf657f` only in the CI's constraint check, a sign-off configuration for the drop on
the requirements' basis, run records and documents, none of which `make signoff` reads. CI on a
clean clone of `f3bfd3d` with an empty HOME passed in 21 min 56 s (ci-4). `signoff/pending` is
empty. Later commits change documents and run records only.

Release 1.2 (`b026fea`), release 1.1 (`18fbfd2`), release 1.0 (`cb13dce`) and `512dfa0` stay
buildable from their commits. RTL freeze: commit `b2097cc`; the one change since is release 1.3's
clock gating.

## Targets and measured results

| target (the specification's) | limit | measured | run (commit of the figure) |
|---|---|---|---|
| sustained throughput, lowest channel, all eight running | at least 0.6 pixel/cycle | 0.864 | so-top-5 bench, `test=workload` (`ccf657f`) |
| sustained throughput, channel alone | at least 0.6 pixel/cycle | 0.921 | so-ch-8 bench, `test=workload` (`ccf657f`) |
| BIST of all 80 macros | at most 10,000 cycles | 5,220 (RTL), 5,200 (routed netlist, from AHB), 5,210 (from the TAP) | so-top-5 `test=bist`; checks-5 |
| hit latency | at most 16 cycles | 15, no assertion failure; port traces equal to release 1.2's | channel bench `test=hits`; gating-ports |
| channel workload power, 10% below release 1.2 | at most 42.3 mW | 39.47 mW (estimate) | so-ch-8 |
| setup at SS, channel | no negative slack | +24.8 ps | so-ch-8 (`ccf657f`) |
| hold at FF, channel | no negative slack | +14.1 ps | so-ch-8 |
| setup, top, all modes, SS/TT/FF | no negative slack | +73.0 ps SS on `clk` (lockup latches borrow, 0.0 ps) | so-top-5 (`ccf657f`) |
| hold, top, all modes, SS/TT/FF | no negative slack | +10.1 ps FF | so-top-5 |
| flat setup and hold over both levels | no negative slack | pass in 4 modes at SS, TT, FF; hold +10.6 ps FF | checks-5 (`ccf657f`) |
| clock insertion delay, clk port to every flop and SRAM pin | at most 590 ps at SS | 466.3 to 507.1 ps | checks-5 |
| clock skew over all levels | at most 100 ps | 40.8 ps SS, 34.7 ps TT, 35.4 ps FF | checks-5 |
| partition outline | at most 24,100 um2 | 24,089 um2 (162.216 x 148.5 um) | so-ch-8 |
| partition utilization | 53% | 52.8% (52.80%) | so-ch-8; layout-targets-channel |
| spare cells, every register within 20 um of a cluster | about 20 um | 15.3 um channel (26 clusters, 312 cells), 19.6 um top (37 clusters, 629 cells) | checks-5, layout-targets |
| top outline | at most 257,200 um2 | 252,505 um2 (710.64 x 355.32 um) | so-top-5 |
| channels between partitions | at most 12 um | 9.480 to 9.528 um | checks-5, layout-targets-top |
| spine global routing (design review R9) | no overflow | none, tightest gcell 93% | top-final-5 (`ccf657f`) |
| SLVT share | at most 35% of cells | 4.8% channel, 5.8% top | checks-5 |
| static IR drop, channel share | at most 0.4% | 0.24% (estimate); 0.24% (upper bound) on the requirements' basis | so-ch-8; ir-ch-13-basis |
| static IR drop, top share | at most 2.0% (held to 1.6%) | 1.11% at 324 mW (estimate); 1.17% at 343 mW on the requirements' basis | so-top-5; ir-top-13-basis |
| static IR drop, both levels at 1.25 times the workload | at most 3% per rail | 1.7%, and 1.8% on the requirements' basis (estimate) | so-ch-8 and so-top-5, scaled |
| scan chains balanced | within 2% | 0.06% channel, 0.11% top | checks-5 |
| cells, channel | about 27,000 | 33,843 at synthesis (38,092 placed, 312 of them spares) | so-ch-8 |
| cells, top's own | about 15,000 | 7,773 at synthesis (16,029 placed, 629 of them spares) | so-top-5 |

The commit in brackets is the checkout of the run that gave the figure; the layouts of so-ch-8,
so-top-5 and checks-5 are those of `aeb538a`, and the commits up to `ccf657f` change the checks'
scripts, the record and documents. Figures that rest on the SRAMs' typical-only Liberty (power,
IR drop, SRAM paths) are estimates. On the requirements' basis every SRAM draws at least its
stated power (2.5 mW for a 256x64, 0.8 mW for the 32x46); gated, only the mesh SRAM falls short
(0.18 mW), and the basis runs add the 2.32 mW (at the channel to all nine 256x64 macros, an upper
bound). The row for both levels at 1.25 times the workload scales the two sign-off figures, since
static drop is linear in the current.

## Closed and open

Closed in release 1.3: stage-level clock gating that gates (the review finding), with its plan
reviewed (G1 to G9), the port traces and FIGURE lines equal to release 1.2's in every bench run,
every signal equal with the gates held open, March C- failing a bank whose gate enable is stuck
at 0, and the channel's power 16.0% lower. The worst paths of both levels are updated
(`runs/worst_paths.rst`). Closed before: spare cells at both levels, the `scatter` frame's order
dependence, the top's IR drop margin, the LRU update after a lookahead hit and at an allocation,
BIST through the TAP on the final netlist, the channel's DRC faults at its supply vias, the LVS
shorts at its constant outputs, the 53% outline, the spine's congestion (R9), flat timing by
partition, the simulations on the final netlists and the hand-off views (`make handoff`).

Still open or weak:

- The sign-off DRC samples windows. On release 1.3's layouts twenty draws of the channel checked
  170 of its 255 windows (two thirds), but the top had two draws, 32.1% of its windows: a third
  and fourth were stopped part way after the machine ran out of memory (`runs/drc_samples.rst`).
  No draw found a marker beyond the kit's stock rules.
- Mutants: the sign-off runs score 30 of 30 over all modules and 18 of 20 in control logic at the
  channel (so-ch-8) and 26 of 30 and 18 of 20 at the top (so-top-5), against the bars of 26 and
  14; the top's 26 is at its bar. Four of the survivors are in the new gate terms: three open a
  gate on more edges than needed, which costs power only and which no port or register can show,
  and one (the grid interpolator's term without its block terms, top survivor 12) would stop a
  frame whose last block arrives after the pixel stream has run dry, which no bench run arranges.
  They are listed with the others in `tb/README.rst`.
- The channel's setup slack fell from +30.9 to +24.8 ps and the top's on `clk` from +101.8 to
  +73.0 ps. Each SRAM pin is clocked 20 ps before the registers' mean, which takes those 20 ps from
  the setup of the SRAM inputs, to save hold repair.
- The flat timing check now sets aside clock pins that a mode holds constant (the 88 SRAM pins in
  the capture mode); its bad case shows skew, and no bad case shows that it still fails a pin
  without a clock that is not constant.
- The gating checks run the benches at RTL; the final netlists run the sign-off's workload, BIST
  and reset simulations, not the register comparison. `make gating-ports` needs the repository's
  history, since it takes release 1.2's RTL from `b026fea`.
- The `scatter` frame's refill bound is derived, not measured, but it is about three times what
  the design needs (8,088 against 2,680 bursts at seed 1), so it catches only gross cache faults.
- The spare flops are not on the scan chains, and no metal-only fix has yet been routed with the
  spares. The top's spare cover reached 19.6 um of its 20 um after the rebuild.
- All power, IR and SRAM-path figures rest on the SRAMs' typical-only Liberty and are estimates,
  and the SRAM gates' saving rests on its putting a macro's whole energy on the clock pin. No
  dynamic drop was run.

## Building and testing

    make test          # the CI suite: bench, coverage and mutants of both levels, the channel through placement
                       # with its checks and equivalence, the routed channel's views, the top placed, early sign-off
    make signoff       # every level from a clean checkout to GDS, the whole sign-off of each, the own checks
    make handoff       # GDS, LEF, Liberty, netlists, SPEF, SDC and SCANDEF of both levels, with a manifest
    make checks        # the project's own checks on the final layouts, and the clock gating checks
    make checks-bad    # their bad cases, each of which must fail
    make gating-ports  # every bench run on release 1.2's RTL and on this one, port traces compared
    make model         # the two Murphi models (needs the Debian package rumur)

`make test` is what `.ci/run` calls. A run of `.ci/run` on a clean clone with an empty HOME
passed in 21 min 56 s (run ci-4, commit `f3bfd3d`), most of it the top's mutants beside the
layout part.
`make signoff SIGNOFF_FLAGS=--release` gives the release runs. The tools it needs are the
installed sign-off command `signoff`, the synthesis, place-and-route, simulation and
equivalence tools named in `tools/README.rst`, OpenROAD-flow-scripts with the ASAP7 platform
(`$FLOW_HOME`), OpenROAD, KLayout, Verilator and Python 3. Everything that names those four
tools lives in `tools/`.
