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

Release 1.4 is commit `4fa8393`. It makes one change after the masks, as an ECO on release 1.3's
routed channel: a START that the channel refuses because BUSY is high now sets STATUS.CFG_IGNORED,
as an ignored configuration write already did, so a driver that writes START near the end of a
frame can tell a dropped START from one that ran (the interface, section Where requests meet;
release 1.3 left the bit unchanged). The change was made on the metal and via layers alone with
three spare cells of the channel's cluster `spare_00`, 3.3 um from the cells they join: two NOR2
and an inverter build `start_write & busy & wdata[0]` from nets already there and feed the
redundant hold input of CFG_IGNORED's next-state gate. No cell was added, moved, removed or
resized, eight nets were routed again, and all eight channels of the top take the changed block
(the specification, section Engineering change orders; design review rows E1 to E6; run record
"ECO 1"). Release 1.3's RTL and layout scripts are unchanged: the RTL and bench changes are
patches in `eco/` that make applies to a copy of the sources, and the layout change is one stage,
`flow/channel_eco1.tcl`, on release 1.3's routed database. Each level has an ECO sign-off
configuration of its own (`signoff/dwp_channel_eco1.toml`, `signoff/dwp_top_eco1.toml`) with the
locked limits, release 1.3's routed DEF as its frozen start and the ECO's targets as goals.

Release 1.3's netlist and the ECO's differ at CFG_IGNORED's next state alone and are proved equal
everywhere else (`make eco1-equiv`); the scan chains and SCANDEFs are the same, and the scan
shift, four-state reset and BIST runs (from AHB and from the TAP) pass on the ECO's netlists, as
does flat timing over the top with eight changed channels (`make eco1-checks`). The patched
benches pass on the patched RTL, fail only their `registers` runs on release 1.3's RTL, and the
unpatched benches still pass there. The new path has +331.7 ps of setup at SS and +71.8 ps of
hold at FF, and every figure of release 1.3 holds. Every DRC window that a rerouted wire crosses
was checked (four draws of the channel).

A clean clone of `4fa8393`, on a machine with empty build caches, ran `make signoff
SIGNOFF_FLAGS=--release` in 111 minutes without an error: it built every level of both releases
and gave SIGNOFF PASS in all four release runs, release 1.3's channel (rel-ch-6, 29 checks) and
top (rel-top-6, 30), and the ECO's channel (rel-ch-eco1-1, 30) and top (rel-top-eco1-1, 31), and
the own checks of both releases passed. The tops ran alone. Every figure of those runs equals the
working runs' (so-ch-8, so-top-5, so-ch-eco1-3, so-top-eco1-2) but the tops' mutant scores:
release 1.3's top scores 28 of 30 with the new `last_block` run (so-top-5: 26), and the ECO top's
draw 27 of 30 (so-top-eco1-2: 28; `runs/release.rst`). `make handoff` in the clone wrote release 1.4's 31 files, and
the channel's LEF is release 1.3's. CI on a clean clone of `4fa8393` with an empty HOME passed in
17 min 58 s (ci-5), the ECO configurations' benches on their patched copy included. The release
commit is `4fa8393`; `signoff/pending` is empty, and later commits change documents and run
records only.

Release 1.3 (`f3bfd3d`), release 1.2 (`b026fea`), release 1.1 (`18fbfd2`), release 1.0
(`cb13dce`) and `512dfa0` stay buildable from their commits. RTL freeze: commit `b2097cc`; the
changes since are release 1.3's clock gating and, as a patch on a copy, release 1.4's ECO.

## Targets and measured results

| target (the specification's) | limit | measured | run (commit of the figure) |
|---|---|---|---|
| sustained throughput, lowest channel, all eight running | at least 0.6 pixel/cycle | 0.864 | rel-top-eco1-1 bench, `test=workload` (`4fa8393`) |
| sustained throughput, channel alone | at least 0.6 pixel/cycle | 0.921 | rel-ch-eco1-1 bench, `test=workload` (`4fa8393`) |
| BIST of all 80 macros | at most 10,000 cycles | 5,220 (RTL), 5,200 (routed netlist, from AHB), 5,210 (from the TAP) | rel-top-eco1-1 `test=bist`; eco1-checks in the release |
| hit latency | at most 16 cycles | 15, no assertion failure; port traces equal to release 1.2's | channel bench `test=hits`; gating-ports in the release |
| channel workload power, 10% below release 1.2 | at most 42.3 mW | 39.47 mW (estimate) | rel-ch-eco1-1 |
| setup at SS, channel | no negative slack | +24.8 ps | rel-ch-eco1-1 (`4fa8393`) |
| hold at FF, channel | no negative slack | +14.1 ps | rel-ch-eco1-1 |
| setup, top, all modes, SS/TT/FF | no negative slack | +73.0 ps SS on `clk` (lockup latches borrow, 0.0 ps) | rel-top-eco1-1 (`4fa8393`) |
| hold, top, all modes, SS/TT/FF | no negative slack | +10.1 ps FF | rel-top-eco1-1 |
| flat setup and hold over both levels, eight ECO channels | no negative slack | pass in 4 modes at SS, TT, FF; hold +10.6 ps FF | eco1-checks in the release (`4fa8393`) |
| clock insertion delay, clk port to every flop and SRAM pin | at most 590 ps at SS | 466.3 to 507.1 ps | eco1-checks in the release |
| clock skew over all levels | at most 100 ps | 40.8 ps SS, 34.7 ps TT, 35.4 ps FF | eco1-checks in the release |
| partition outline | at most 24,100 um2 | 24,089 um2 (162.216 x 148.5 um), release 1.3's | rel-ch-eco1-1 |
| partition utilization | 53% | 52.8% (52.80%) | rel-ch-eco1-1; layout targets in the release |
| spare cells, every register within 20 um of a cluster | about 20 um | 15.3 um channel (26 clusters, 309 free cells), 19.6 um top (37 clusters, 629 cells) | eco1-checks and checks in the release |
| top outline | at most 257,200 um2 | 252,505 um2 (710.64 x 355.32 um) | rel-top-eco1-1 |
| channels between partitions | at most 12 um | 9.480 to 9.528 um | layout targets in the release |
| spine global routing (design review R9) | no overflow | none, tightest gcell 93% | top-final-5 (`ccf657f`); the top's database is unchanged since |
| SLVT share | at most 35% of cells | 4.8% channel, 5.8% top | layout targets in the release |
| static IR drop, channel share | at most 0.4% | 0.24% (estimate); 0.24% (upper bound) on the requirements' basis | rel-ch-eco1-1; ir-ch-13-basis (release 1.3; the ECO changes no SRAM) |
| static IR drop, top share | at most 2.0% (held to 1.6%) | 1.11% at 324 mW (estimate); 1.17% at 343 mW on the requirements' basis | rel-top-eco1-1; ir-top-13-basis (release 1.3) |
| static IR drop, both levels at 1.25 times the workload | at most 3% per rail | 1.7%, and 1.8% on the requirements' basis (estimate) | rel-ch-eco1-1 and rel-top-eco1-1, scaled |
| scan chains balanced | within 2% | 0.06% channel, 0.11% top; SCANDEFs equal to release 1.3's | eco1-checks in the release |
| cells, channel | about 27,000 | 33,843 at synthesis of release 1.3 (38,092 placed, 312 of them spares, 3 taken by the ECO) | rel-ch-6, rel-ch-eco1-1 |
| cells, top's own | about 15,000 | 7,773 at synthesis (16,029 placed, 629 of them spares) | rel-top-eco1-1 |
| ECO: cells added, removed, moved or resized at the channel | none | 0, 0, 0, 0 | rel-ch-eco1-1 goals |
| ECO: nets rerouted at the channel | at most 8 (the plan) | 8 | rel-ch-eco1-1 goals |
| ECO: the top's database | unchanged | 0 changes in 25 frozen items, 0 nets rerouted | rel-top-eco1-1 |
| ECO: what changed | CFG_IGNORED's next state alone | 1 of 29,783 points differs; 247 outputs, 7,206 registers, 781 macro inputs equal | eco1-checks in the release |
| ECO: the new path | no negative slack | setup +331.7 ps SS, hold +71.8 ps FF | eco1-path in the release |

The commit in brackets is the checkout of the run that gave the figure. "In the release" names a
step of the release command on the clean clone of `4fa8393`, printed in its log; the own checks'
lines are quoted in `runs/release.rst`. Release 1.3's runs rel-ch-6 and rel-top-6 in the same
command give the same figures, but for the cells and the ECO rows. Figures that rest on the SRAMs'
typical-only Liberty (power, IR drop, SRAM paths) are estimates. On the requirements' basis every
SRAM draws at least its stated power (2.5 mW for a 256x64, 0.8 mW for the 32x46); gated, only the
mesh SRAM falls short (0.18 mW), and the basis runs add the 2.32 mW (at the channel to all nine
256x64 macros, an upper bound). The row for both levels at 1.25 times the workload scales the two
sign-off figures, since static drop is linear in the current.

## Closed and open

Closed in release 1.4: ECO 1, a START refused while BUSY sets CFG_IGNORED in all eight channels,
made on the metal and via layers with three spare cells, with its plan reviewed (E1 to E6), the
netlists proved to differ at CFG_IGNORED's next state alone, the SCANDEFs equal, and every limit
and target of release 1.3 kept (run record "ECO 1"). The bench's gap at a frame's last block: the
top bench's `last_block` run lets the pixel stream run dry before the last block is staged, and
catches top survivor 12 (mut-top-14). The set-aside clock pins: the flat timing check and the
constraint check each have a bad case in which a register behind a cut clock gate, held constant
by no mode, must fail, and each fails (flat-held). The top's DRC: seven draws with the ECO's
channels checked two thirds of its windows (67.9%), where release 1.3's top had two. Closed before: stage-level clock gating that
gates, spare cells at both levels, the `scatter` frame's order dependence, the top's IR drop
margin, the LRU update after a lookahead hit and at an allocation, BIST through the TAP on the
final netlist, the channel's DRC faults at its supply vias, the LVS shorts at its constant
outputs, the 53% outline, the spine's congestion (R9), flat timing by partition, the simulations
on the final netlists and the hand-off views (`make handoff`).

Still open or weak:

- The sign-off DRC samples windows. Every window of the ECO's channel that a rerouted wire crosses
  was checked, in four draws that together cover 116 of its 255 windows (45.5%); release 1.3's
  channel had twenty draws, 170 windows, and the ECO's other 139 windows were not drawn on its
  layout. The top with the ECO's channels was drawn seven times (rel-top-eco1-1 and
  drc-top-eco1-11 to -16), 1,759 of its 2,592 windows (67.9%); 833 were checked by no deck
  (`runs/drc_samples.rst`). No draw found a marker beyond the kit's stock rules.
- Mutants: the ECO's release runs score 30 of 30 and 18 of 20 at the channel (rel-ch-eco1-1) and
  27 of 30 and 18 of 20 at the top (rel-top-eco1-1), against the bars of 26 and 14; release 1.3's
  top with the new bench scores 28 of 30 (rel-top-6). Of the survivors, three open a clock gate on
  more edges than needed (channel 93, top 21 and 92), which costs power only; three are faults that
  cannot show at the top's ports (top 0, 16 and 93); and one (channel 96) delays a pixel by a
  cycle, which no run judges. They are listed with the others in `tb/README.rst`.
- No bench run reads CFG_IGNORED after a START that the top answers with ERROR (a channel whose
  CHAN_EN is 0, or one during a BIST run; design review E1). The ERROR response itself is checked;
  such a START does not reach the channel, and the interface says that it leaves the bit as it was.
- Release 1.4's RTL exists only as `eco/eco1_rtl.patch` applied to a copy of release 1.3's
  sources under `build/`; `rtl/` holds release 1.3's rule. A later change to the RTL must start
  from the patched copy.
- The channel's setup slack fell from +30.9 to +24.8 ps in release 1.3 and the top's on `clk`
  from +101.8 to +73.0 ps. Each SRAM pin is clocked 20 ps before the registers' mean, which takes
  those 20 ps from the setup of the SRAM inputs, to save hold repair.
- The gating checks run the benches at RTL; the final netlists run the sign-off's workload, BIST
  and reset simulations, not the register comparison. `make gating-ports` needs the repository's
  history, since it takes release 1.2's RTL from `b026fea`.
- The `scatter` frame's refill bound is derived, not measured, but it is about three times what
  the design needs (8,088 against 2,680 bursts at seed 1), so it catches only gross cache faults.
- The spare flops are not on the scan chains. The ECO took three spares of the channel's cluster
  `spare_00` (309 of 312 are left in each channel, 629 at the top); the top's spare cover is
  19.6 um of its 20 um.
- All power, IR and SRAM-path figures rest on the SRAMs' typical-only Liberty and are estimates,
  and the SRAM gates' saving rests on its putting a macro's whole energy on the clock pin. No
  dynamic drop was run.

## Building and testing

    make test          # the CI suite: bench, coverage and mutants of both levels, the channel through placement
                       # with its checks and equivalence, the routed channel's views, the top placed, early
                       # sign-off, and the ECO configurations' benches on their patched copy (bench-eco1)
    make signoff       # every level from a clean checkout to GDS, release 1.3's and the ECO's, the whole
                       # sign-off of each of the four configurations, the own checks of both releases
    make handoff       # release 1.4's GDS, LEF, Liberty, netlists, SPEF, SDC and SCANDEF, with a manifest
    make checks        # the project's own checks on release 1.3's final layouts, and the clock gating checks
    make eco1-checks   # the ECO's own checks: netlist equivalence against release 1.3's, SCANDEFs, scan
                       # shift, reset and BIST on the ECO's netlists, layout targets, flat timing
    make eco1-layout   # the ECO stage alone, on release 1.3's routed channel database
    make checks-bad    # the bad cases of both sets of checks, each of which must fail (among them the
                       # patched bench on release 1.3's RTL, eco1-bench-on-release-1-3)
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
