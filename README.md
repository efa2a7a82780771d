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

The design as a whole is **not signed off**. The channel partition `dwp_channel` is: its whole
sign-off run gives SIGNOFF PASS (run so-ch-3, `runs/channel_signoff.rst`), though the top's
DRC later found M4 markers inside the channel's GDS in places the channel's sampled windows
missed, so that pass is qualified until they are fixed. The top is routed to
a merged GDS with all 80 macros and has had one whole sign-off run, which is not clean. What is
still open stands in `signoff/pending`, a row per item with its figure, and in the list below.

RTL freeze: commit `b2097cc`. After it, an RTL change needs a reason from a report, a review
or a failing test, named in its commit.

## Targets and measured results

| target (the specification's) | limit | measured | run |
|---|---|---|---|
| sustained throughput, lowest channel, all eight running | at least 0.6 pixel/cycle | 0.864 | top bench `test=workload` (sign-off bench check) |
| sustained throughput, channel alone | at least 0.6 pixel/cycle | 0.921 | channel bench `test=workload` |
| BIST of all 80 macros | at most 10,000 cycles | 5,220 | top bench `test=bist` |
| hit latency | at most 16 cycles | 15 (planned path), no assertion failure | channel bench `test=hits`, assertion `hit_latency` |
| setup at SS, channel (routed) | no negative slack | +23.2 ps | so-ch-3 (runs/channel_signoff.rst) |
| hold at FF, channel (routed) | no negative slack | +11.0 ps | so-ch-3 |
| setup and hold, top (routed), all modes, SS/TT/FF | no negative slack | +88.1 ps setup, +5.9 ps hold (FF) | top-final, sign-off slack check (runs/top_back_end.rst) |
| clock insertion delay, clk port to every flop and SRAM pin | at most 590 ps at SS | 391 to 487 ps (from the channel's Liberty view, not flat) | top-clock-report |
| clock skew over all levels | at most 100 ps | 95.6 ps SS, 67.5 ps FF (from the views) | top-clock-report |
| partition utilization | 53% | 51.4% | so-ch-3 |
| channels between partitions | at most 12 um | 9.5 um | layout-targets-top |
| SLVT share | at most 35% of cells | 5.2% channel, 3.6% top | channel final, layout-targets-top |
| static IR drop, channel share | at most 0.4% | 0.32% (estimate) | so-ch-3 |
| static IR drop, top share | at most 2.0% | 0.73% VDD, 0.78% VSS (estimate, activity 0.1) | top-ir-routed |
| scan chains balanced | within 2% | 0.06% channel, 0.11% top | scan-shift-channel, scan-shift-top |
| cells, channel | about 27,000 | 33,331 at the first synthesis (WAYS = 2), 34,292 after the lookahead change | runs/first_synthesis.rst |
| cells, top's own | about 15,000 | 7,723 | top-synth |

Figures that rest on the SRAMs' typical-only Liberty (power, IR drop) are estimates.

Open items beyond `signoff/pending`:

- Flat timing across both levels and the insertion and skew it gives have not been run on the
  routed design; the figures above come from the channel's Liberty view.
- Design review R9: the top's global route leaves 165 gcell edges over the adjusted capacity
  (none over the full capacity; detailed route clean).
- The scan shift, BIST and four-state simulations have run on the routed channel and the
  placed top, not yet on the routed top's netlist.
- The top's mutant score sits at the bar (26 of 30, and 16 of 20 in control logic, in a
  clean-clone run of the CI). Two survivors need write back-pressure or full mesh FIFOs at the
  top, which the top bench does not apply yet; one more survivor would fail the check.

## Building and testing

    make test          # the CI suite: bench, coverage and mutants of both levels, the channel through placement
                       # with its checks and equivalence, the routed channel's views, the top placed, early sign-off
    make model         # the two Murphi models (needs the Debian package rumur)
    make channel-route channel-views   # the channel to GDS and its abstract views
    make checks        # the project's own checks on the final layouts

`make test` is what `.ci/run` calls. The tools it needs are the installed sign-off command
`signoff`, the synthesis, place-and-route, simulation and equivalence tools named in
`tools/README.rst`, OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), OpenROAD,
Verilator and Python 3. Everything that names those four tools lives in `tools/`.
