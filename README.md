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

Release 1.0 stands on commit `cb13dce`; the top bench's two later runs (`a213c35`) change no
design file. Both levels are signed off: the whole sign-off runs give
SIGNOFF PASS for `dwp_channel` (run so-ch-5, `runs/channel_signoff.rst`) and for `dwp_top`
(run so-top-2, `runs/top_signoff.rst`), and the project's own checks pass on the final layouts
and netlists (flat timing, insertion delay and skew, utilization, partition gaps, SLVT share,
scan shift, BIST and the four-state start). `signoff/pending` is empty.

The release runs (`signoff run signoff/NAME.toml --release`) ran in a clean clone, on layouts
that `make signoff` rebuilt there from the committed files: the channel's at commit `527cb4c`
(SIGNOFF PASS, 29 checks), the top's at `cb13dce` (SIGNOFF PASS, 30 checks), each with the
same figures as its sign-off run (`runs/release.rst`). Those commits differ
from the one above only in documents and run records. The clean clone's DEFs and netlists of
both levels came out identical to those the sign-off runs judged.

RTL freeze: commit `b2097cc`. No RTL change has been made since.

## Targets and measured results

| target (the specification's) | limit | measured | run (commit of the figure) |
|---|---|---|---|
| sustained throughput, lowest channel, all eight running | at least 0.6 pixel/cycle | 0.864 | so-top-2 bench, `test=workload` (`fc0d8d2`) |
| sustained throughput, channel alone | at least 0.6 pixel/cycle | 0.921 | so-ch-5 bench, `test=workload` (`527cb4c`) |
| BIST of all 80 macros | at most 10,000 cycles | 5,220 (RTL), 5,200 (routed netlist) | so-top-2 `test=bist`; checks-2 |
| hit latency | at most 16 cycles | 15, no assertion failure | channel bench `test=hits` |
| setup at SS, channel | no negative slack | +28.5 ps | so-ch-5 (`527cb4c`) |
| hold at FF, channel | no negative slack | +9.2 ps | so-ch-5 |
| setup, top, all modes, SS/TT/FF | no negative slack | +82.3 ps SS (lockup latches borrow, 0.0 ps) | so-top-2 (`fc0d8d2`) |
| hold, top, all modes, SS/TT/FF | no negative slack | +9.6 ps FF | so-top-2 |
| flat setup and hold over both levels | no negative slack | pass in 4 modes at SS, TT, FF; hold +10.0 ps FF | flat-1 (`fc0d8d2`) |
| clock insertion delay, clk port to every flop and SRAM pin | at most 590 ps at SS | 451.4 to 490.1 ps | flat-1 |
| clock skew over all levels | at most 100 ps | 38.7 ps SS, 34.4 ps TT, 36.1 ps FF | flat-1 |
| partition outline | at most 24,100 um2 | 24,089 um2 (162.216 x 148.5 um) | so-ch-5 |
| partition utilization | 53% | 52.8% | so-ch-5; layout-targets-channel |
| top outline | at most 257,200 um2 | 252,505 um2 (710.64 x 355.32 um) | so-top-2 |
| channels between partitions | at most 12 um | 9.480 to 9.528 um | checks-2, layout-targets-top |
| spine global routing (design review R9) | no overflow | none | top-final-2 (`runs/top_congestion.rst`) |
| SLVT share | at most 35% of cells | 6.2% channel, 8.6% top | checks-2 |
| static IR drop, channel share | at most 0.4% | 0.28% (estimate) | so-ch-5 |
| static IR drop, top share | at most 2.0% | 1.97% at 385 mW (estimate) | so-top-2 |
| scan chains balanced | within 2% | 0.06% channel, 0.11% top | checks-2 |
| cells, channel | about 27,000 | 34,282 at synthesis | so-ch-5 |
| cells, top's own | about 15,000 | 7,713 at synthesis | so-top-2 |

The commit in brackets is the checkout of the run that gave the figure; the channel's figures
come from so-ch-5 and, equal, from its release run at `527cb4c`. Figures that rest on the
SRAMs' typical-only Liberty (power, IR drop, SRAM paths) are estimates. The top's IR drop counts each partition at the 47.0 mW of its own run, in which the
SRAMs draw their Liberty figures (2.81 and 5.49 mW, above the specification's 2.5 and 0.8 mW).

## Closed and open

Closed since the first pass: the channel's DRC faults at the register file's and the banks'
supply vias, the LVS shorts at its constant outputs, the channel at the 53% outline, the top's
rebuild and whole sign-off, the spine's congestion (R9), flat timing with insertion delay and
skew by partition, the simulations on the final netlists, and the hand-off views
(`make handoff`, `runs/handoff.rst`).

Still open or weak:

- The top's IR drop estimate (1.97%) leaves 0.03 points to its limit.
- The top's mutant score with the committed bench is 29 of 30 over all modules and 19 of 20 in
  control logic (run bench-2, `signoff run signoff/dwp_top.toml --only bench,coverage,mutants`,
  bars 26 and 14); so-top-2 and the release ran the earlier bench, at 27 of 30 and 16 of 20.
  Three survivors cannot show at the top's ports (`tb/README.rst`), and the LRU update after a
  lookahead hit is caught by no run. The two new runs passed the netlist runs (gatesim) but
  have not been through a whole run.
- The sign-off DRC samples windows (51 of 255 in the channel, 519 of 2,592 at the top). The
  places of the first pass's markers were also checked with the kit's deck on clips
  (`runs/channel_signoff.rst`); the rest of each die is covered by the samples alone.
- Hold at FF inside the channel is 9.2 ps, 1.8 ps below the first pass's 11.0 ps.

## Building and testing

    make test          # the CI suite: bench, coverage and mutants of both levels, the channel through placement
                       # with its checks and equivalence, the routed channel's views, the top placed, early sign-off
    make signoff       # every level from a clean checkout to GDS, the whole sign-off of each, the own checks
    make handoff       # GDS, LEF, Liberty, netlists, SPEF, SDC and SCANDEF of both levels, with a manifest
    make checks        # the project's own checks on the final layouts
    make checks-bad    # their bad cases, each of which must fail
    make model         # the two Murphi models (needs the Debian package rumur)

`make test` is what `.ci/run` calls. A run of `.ci/run` on a clean clone with an empty HOME
passed in 20 min 7 s (run ci-2, commit `e90b00a`), most of it the top's mutants beside the
layout part.
`make signoff SIGNOFF_FLAGS=--release` gives the release runs. The tools it needs are the
installed sign-off command `signoff`, the synthesis, place-and-route, simulation and
equivalence tools named in `tools/README.rst`, OpenROAD-flow-scripts with the ASAP7 platform
(`$FLOW_HOME`), OpenROAD, KLayout, Verilator and Python 3. Everything that names those four
tools lives in `tools/`.
