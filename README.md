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

Release 1.2 is commit `b026fea`. It adds spare cells to both levels for metal-only fixes, without
changing the RTL: 26 clusters of 12 cells in the channel and 36 clusters of 17 cells at the top,
inserted after global placement so that every register lies within 20 um of a cluster, with
their inputs tied low and their outputs open (`runs/spare_cells.rst`, the specification's section
Spare cells, and the integration notes for names and places). Both levels were rebuilt from
their netlists through GDS and signed off whole: so-ch-6 and so-top-4, SIGNOFF PASS, which wrote
the record. Release 1.2 also fixes the channel bench's `scatter` frame, whose mesh now has a random
stream of its own and whose refill bound is derived from the cache's sets and replacement
(`tb/README.rst`).

A clean clone of `b026fea` rebuilt both levels with `make signoff SIGNOFF_FLAGS=--release` in
113 minutes (DEFs and netlists byte-identical to the working build): the channel's release run
gives SIGNOFF PASS (29 checks, rel-ch-4) and the top's SIGNOFF PASS (30 checks, rel-top-4), each
compared with the recorded figures, and the project's own checks pass (`runs/release.rst`).
`make handoff` in that clone wrote the hand-off views with the spares in their netlists.
`signoff/pending` is empty. Later commits change documents and run records only.

Release 1.1 (`18fbfd2`), release 1.0 (`cb13dce`) and `512dfa0` stay buildable from their commits.
RTL freeze: commit `b2097cc`. No RTL change has been made since.

## Targets and measured results

| target (the specification's) | limit | measured | run (commit of the figure) |
|---|---|---|---|
| sustained throughput, lowest channel, all eight running | at least 0.6 pixel/cycle | 0.864 | so-top-4 bench, `test=workload` (`6c093f2`) |
| sustained throughput, channel alone | at least 0.6 pixel/cycle | 0.921 | so-ch-6 bench, `test=workload` (`6c093f2`) |
| BIST of all 80 macros | at most 10,000 cycles | 5,220 (RTL), 5,200 (routed netlist, from AHB), 5,210 (from the TAP) | so-top-4 `test=bist`; checks-4 |
| hit latency | at most 16 cycles | 15, no assertion failure | channel bench `test=hits` |
| setup at SS, channel | no negative slack | +30.9 ps | so-ch-6 (`6c093f2`) |
| hold at FF, channel | no negative slack | +12.2 ps | so-ch-6 |
| setup, top, all modes, SS/TT/FF | no negative slack | +101.8 ps SS on `clk` (lockup latches borrow, 0.0 ps) | so-top-4 (`6c093f2`) |
| hold, top, all modes, SS/TT/FF | no negative slack | +9.5 ps FF | so-top-4 |
| flat setup and hold over both levels | no negative slack | pass in 4 modes at SS, TT, FF; hold +10.3 ps FF | checks-4 (`6c093f2`) |
| clock insertion delay, clk port to every flop and SRAM pin | at most 590 ps at SS | 449.0 to 487.3 ps | checks-4 |
| clock skew over all levels | at most 100 ps | 38.2 ps SS, 32.7 ps TT, 34.5 ps FF | checks-4 |
| partition outline | at most 24,100 um2 | 24,089 um2 (162.216 x 148.5 um) | so-ch-6 |
| partition utilization | 53% | 52.9% (52.89%) | so-ch-6; layout-targets-channel |
| spare cells, every register within 20 um of a cluster | about 20 um | 14.7 um channel (26 clusters, 312 cells), 16.0 um top (36 clusters, 612 cells) | checks-4, layout-targets |
| top outline | at most 257,200 um2 | 252,505 um2 (710.64 x 355.32 um) | so-top-4 |
| channels between partitions | at most 12 um | 9.480 to 9.528 um | checks-4, layout-targets-top |
| spine global routing (design review R9) | no overflow | none, tightest gcell 90% | top-final-4 (`6c093f2`) |
| SLVT share | at most 35% of cells | 5.4% channel, 8.0% top | checks-4 |
| static IR drop, channel share | at most 0.4% | 0.35% (estimate) | so-ch-6 |
| static IR drop, top share | at most 2.0% (held to 1.6%) | 1.32% at 385 mW (estimate) | so-top-4 |
| static IR drop, both levels at 1.25 times the workload | at most 3% per rail | 2.1% (estimate) | so-ch-6 and so-top-4, scaled |
| scan chains balanced | within 2% | 0.06% channel, 0.11% top | checks-4 |
| cells, channel | about 27,000 | 34,282 at synthesis (38,625 placed, 312 of them spares) | so-ch-6 |
| cells, top's own | about 15,000 | 7,713 at synthesis (16,077 placed, 612 of them spares) | so-top-4 |

The commit in brackets is the checkout of the run that gave the figure. The layouts of so-ch-6,
so-top-4 and checks-4 are those of `6c093f2`; the later commits up to the release change the
channel bench, the record and documents only. Both sign-off runs ran while the channel bench's
`scatter` frame was being changed (the top bench shares only its package, in which the change
touches a function the top does not call). The release runs rel-ch-4 and rel-top-4 gave the same figures. Figures that rest on the SRAMs'
typical-only Liberty (power, IR drop, SRAM paths) are estimates. The top's IR drop counts each
partition at the 47.0 mW of its own run, in which the SRAMs draw their Liberty figures (2.81 and
5.49 mW, above the specification's 2.5 and 0.8 mW). The row for both levels at 1.25 times the
workload scales the two sign-off figures, since static drop is linear in the current.

## Closed and open

Closed in release 1.2: spare cells at both levels, with their check in the layout targets
(seen to fail on release 1.1's layouts, on open spare clock pins and on a register 32 um from
the nearest cluster, `runs/spare_cells.rst`), the `scatter` frame's order dependence and measured
bound, and the worst paths of both levels after the rebuild (`runs/worst_paths.rst`: the
channel's early capture leaf costs its worst path about 10 ps after pessimism removal, not the 42
ps that the clock arrivals read). Closed before: the top's IR drop margin, the LRU update after a
lookahead hit and at an allocation, BIST through the TAP on the final netlist, the channel's DRC
faults at its supply vias, the LVS shorts at its constant outputs, the 53% outline, the spine's
congestion (R9), flat timing by partition, the simulations on the final netlists and the hand-off
views (`make handoff`).

Still open or weak:

- The sign-off DRC samples windows. On release 1.2's layouts four draws of the channel checked
  44.7% of it and the top's default draw 20.0% (on release 1.1's, ten channel draws 58.8% and five
  top draws 56.2%), all short of two thirds (`runs/drc_samples.rst`). No draw found a marker
  beyond the kit's stock rules.
- Mutants: the sign-off runs score 29 of 30 over all modules and 19 of 20 in control logic at the
  channel (so-ch-6) and 28 of 30 and 19 of 20 at the top (so-top-4); a draw with `--seed 7` scored
  29/30 and 19/20 at the channel and 27/30 and 17/20 at the top on release 1.1. All are above the
  bars of 26 and 14, and the faults left are listed in `tb/README.rst`. The grid interpolator's
  early load of a block's first pixel shows at the ports in timing only, and no run judges
  cycle-exact timing.
- The `scatter` frame's refill bound is derived, not measured, but it is about three times what
  the design needs (8,088 against 2,680 bursts at seed 1), so it catches only gross cache faults.
- The channel's static drop rose from 0.28% to 0.35% with the rebuild's new clock-tree placement,
  within its 0.4%.
- The spare flops are not on the scan chains, and no metal-only fix has yet been routed with the
  spares.
- All power, IR and SRAM-path figures rest on the SRAMs' typical-only Liberty and are estimates,
  and no dynamic drop was run.

## Building and testing

    make test          # the CI suite: bench, coverage and mutants of both levels, the channel through placement
                       # with its checks and equivalence, the routed channel's views, the top placed, early sign-off
    make signoff       # every level from a clean checkout to GDS, the whole sign-off of each, the own checks
    make handoff       # GDS, LEF, Liberty, netlists, SPEF, SDC and SCANDEF of both levels, with a manifest
    make checks        # the project's own checks on the final layouts
    make checks-bad    # their bad cases, each of which must fail
    make model         # the two Murphi models (needs the Debian package rumur)

`make test` is what `.ci/run` calls. A run of `.ci/run` on a clean clone with an empty HOME
passed in 20 min 15 s (run ci-3, commit `1bae763`), most of it the top's mutants beside the
layout part.
`make signoff SIGNOFF_FLAGS=--release` gives the release runs. The tools it needs are the
installed sign-off command `signoff`, the synthesis, place-and-route, simulation and
equivalence tools named in `tools/README.rst`, OpenROAD-flow-scripts with the ASAP7 platform
(`$FLOW_HOME`), OpenROAD, KLayout, Verilator and Python 3. Everything that names those four
tools lives in `tools/`.
