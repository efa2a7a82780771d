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

Release 1.1 is commit `18fbfd2`. Its design is that of `512dfa0`: release 1.0's RTL, partition
and top netlist before placement, and a new power grid for the top with M7 straps of each net
on the partitions' own 2.7 um supply pitch over every partition, and 2.0 um M8/M9 mesh straps
(`runs/top_power_grid.rst`). The top's static drop on the sign-off basis fell from 1.97%
(13.8 mV, so-top-2) to 1.32% (9.2 mV, so-top-3), estimates, against the top's 2.0% share and
its own 1.6% target. The commits between `512dfa0` and `18fbfd2` add bench frames (the LRU
update after a lookahead hit and at an allocation), documents, run records and two reporting
scripts (the drop map, `make top-ir-map`, and the DRC window count). No design, constraint or
layout step changed, and later commits change documents and run records only.

A clean clone of `18fbfd2` rebuilt both levels with `make signoff SIGNOFF_FLAGS=--release`
(DEFs and netlists byte-identical to the working build): the channel's release run gives
SIGNOFF PASS (29 checks, rel-ch-3), and the top's SIGNOFF PASS (30 checks, rel-top-3), each
compared with the recorded figures, and the project's own checks pass
(`runs/release.rst`). The top's whole sign-off run so-top-3 (SIGNOFF PASS, 29 checks) wrote
the record of release 1.1. `signoff/pending` is empty. Release 1.0 (`cb13dce`) and `512dfa0`,
where 1.1's design first passed its release runs (rel-ch-2, rel-top-2), stay buildable from
their commits.

RTL freeze: commit `b2097cc`. No RTL change has been made since.

## Targets and measured results

| target (the specification's) | limit | measured | run (commit of the figure) |
|---|---|---|---|
| sustained throughput, lowest channel, all eight running | at least 0.6 pixel/cycle | 0.864 | so-top-3 bench, `test=workload` (`512dfa0`) |
| sustained throughput, channel alone | at least 0.6 pixel/cycle | 0.921 | so-ch-5 bench, `test=workload` (`527cb4c`) |
| BIST of all 80 macros | at most 10,000 cycles | 5,220 (RTL), 5,200 (routed netlist, from AHB), 5,210 (from the TAP) | so-top-3 `test=bist`; checks-3 |
| hit latency | at most 16 cycles | 15, no assertion failure | channel bench `test=hits` |
| setup at SS, channel | no negative slack | +28.5 ps | so-ch-5 (`527cb4c`) |
| hold at FF, channel | no negative slack | +9.2 ps | so-ch-5 |
| setup, top, all modes, SS/TT/FF | no negative slack | +120.0 ps SS (lockup latches borrow, 0.0 ps) | so-top-3 (`512dfa0`) |
| hold, top, all modes, SS/TT/FF | no negative slack | +9.0 ps FF | so-top-3 |
| flat setup and hold over both levels | no negative slack | pass in 4 modes at SS, TT, FF; hold +9.7 ps FF | checks-3 (`512dfa0`) |
| clock insertion delay, clk port to every flop and SRAM pin | at most 590 ps at SS | 448.8 to 492.1 ps | checks-3 |
| clock skew over all levels | at most 100 ps | 43.3 ps SS, 37.5 ps TT, 35.5 ps FF | checks-3 |
| partition outline | at most 24,100 um2 | 24,089 um2 (162.216 x 148.5 um) | so-ch-5 |
| partition utilization | 53% | 52.8% | so-ch-5; layout-targets-channel |
| top outline | at most 257,200 um2 | 252,505 um2 (710.64 x 355.32 um) | so-top-3 |
| channels between partitions | at most 12 um | 9.480 to 9.528 um | checks-3, layout-targets-top |
| spine global routing (design review R9) | no overflow | none, tightest gcell 94% | top-final-3 (`runs/top_congestion.rst`) |
| SLVT share | at most 35% of cells | 6.2% channel, 11.4% top | checks-3 |
| static IR drop, channel share | at most 0.4% | 0.28% (estimate) | so-ch-5 |
| static IR drop, top share | at most 2.0% (held to 1.6%) | 1.32% at 385 mW (estimate; 1.97% in so-top-2) | so-top-3 |
| static IR drop, both levels at 1.25 times the workload | at most 3% per rail | 2.0% (estimate) | so-ch-5 and so-top-3, scaled |
| scan chains balanced | within 2% | 0.06% channel, 0.11% top | checks-3 |
| cells, channel | about 27,000 | 34,282 at synthesis | so-ch-5 |
| cells, top's own | about 15,000 | 7,713 at synthesis | so-top-3 |

The commit in brackets is the checkout of the run that gave the figure; the channel's figures
come from so-ch-5 and, equal, from its release runs at `527cb4c`, `512dfa0` and `18fbfd2`, and
the top's from so-top-3 and, equal, from its release runs at `512dfa0` and `18fbfd2`. Figures that rest on the SRAMs'
typical-only Liberty (power, IR drop, SRAM paths) are estimates. The top's IR drop counts each
partition at the 47.0 mW of its own run, in which the SRAMs draw their Liberty figures (2.81 and
5.49 mW, above the specification's 2.5 and 0.8 mW); with the stated figures it is 1.10%. The
row for both levels at 1.25 times the workload scales the two sign-off figures, since static
drop is linear in the current.

## Closed and open

Closed in release 1.1: the top's IR drop margin (1.32% against 2.0%, target 1.6%), the worst
setup and hold paths of both levels (`runs/worst_paths.rst`), the LRU update after a lookahead
hit (caught by the channel's `cache` run and the top's `lookahead` run, `tb/README.rst`) and
at an allocation (the `cache` run's `alloc_wait` frames), and
BIST requested through the TAP on the final top netlist (`make bist-top-tap`,
`runs/final_netlist_sims.rst`). Closed before: the channel's DRC faults at its supply vias, the
LVS shorts at its constant outputs, the 53% outline, the top's rebuild and whole sign-off, the
spine's congestion (R9), flat timing by partition, the simulations on the final netlists and
the hand-off views (`make handoff`).

Still open or weak:

- The sign-off DRC samples windows. Ten draws of the channel checked 58.8% of it and five
  draws of the top 56.2%, both short of two thirds: the draws overlap, more so at the channel,
  where the last three draws added 15 windows, and a draw of the top takes about 45 minutes of
  the whole machine (`runs/drc_samples.rst`). No draw found a marker beyond the kit's stock rules.
- Mutants: the release runs score 29 of 30 over all modules and 19 of 20 in control logic at
  the channel (rel-ch-3) and 28 of 30 and 19 of 20 at the top (rel-top-3); a second draw with
  `--seed 7` scores 29/30 and 19/20 at the channel (alloc-ch) and 27/30 and 17/20 at the
  top (mut-seed7, and again in mut-top-7b with every proof run to the end). All are above the bars
  of 26 and 14. The faults left are listed in `tb/README.rst`. One of them, the grid
  interpolator's early load of a block's first pixel, shows at the ports in timing only, and no
  run judges cycle-exact timing.
- The bench's `findings` run draws its `scatter` mesh from a random stream shared with the
  memory model, so that frame depends on the simulator's process order; it passes in Verilator,
  as sign-off runs it, and fails in the simulator named in `tools/README.rst`.
- The top's hold at FF is 9.0 ps, 0.6 ps below release 1.0, after the rebuild's hold repair on
  the AHB inputs (`runs/worst_paths.rst`); the channel's is 9.2 ps.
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
passed in 20 min 7 s (run ci-2, commit `e90b00a`), most of it the top's mutants beside the
layout part.
`make signoff SIGNOFF_FLAGS=--release` gives the release runs. The tools it needs are the
installed sign-off command `signoff`, the synthesis, place-and-route, simulation and
equivalence tools named in `tools/README.rst`, OpenROAD-flow-scripts with the ASAP7 platform
(`$FLOW_HOME`), OpenROAD, KLayout, Verilator and Python 3. Everything that names those four
tools lives in `tools/`.
