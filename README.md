# Klondike-DWP

Klondike-DWP is an eight-channel lens-distortion correction (dewarp) engine for an automotive
surround-view SoC, built in ASAP7 for a 1.0 GHz engine clock. Each camera has a channel
partition that expands a sparse mesh of source positions into one position per output pixel,
reads the source plane through a 2D tile cache of 32 tiles, and filters a 4x4 window with a
programmable 16-phase bicubic kernel. The top level joins the eight channels to one 128-bit
AXI4 master, an AHB-Lite register port, a JTAG TAP and a March C- BIST controller for all
80 SRAMs. The channel `dwp_channel` is hardened once and placed eight times in `dwp_top`.

![Placed top level](runs/top_placed.png)

The design is described in `doc/` (specification, interface, integration notes, design review
and protocol models). Runs and their records are in `runs/`.

## Status

It is **not signed off**. Both levels are placed at full size with all 80 macros; the channel
is also routed to GDS and has had a whole sign-off run. What is still open stands in
`signoff/pending`, a row per item with its figure.

## Targets and measured results

| target (the specification's) | limit | measured | run |
|---|---|---|---|
| sustained throughput, lowest channel, all eight running | at least 0.6 pixel/cycle | 0.704 | top bench `test=workload` (signoff bench, top) |
| sustained throughput, channel alone | at least 0.6 pixel/cycle | 0.791 | channel bench `test=workload` |
| BIST of all 80 macros | at most 10,000 cycles | 5,220 | top bench `test=bist` |
| hit latency | at most 16 cycles | 15 | channel bench `test=hits`, assertion `hit_latency` |
| setup at SS, channel (routed) | no negative slack | +35 ps | channel whole sign-off |
| hold at FF, channel (routed) | no negative slack | +11.6 ps | channel whole sign-off |
| setup at SS, top (placed, ideal clocks) | no negative slack | +79 ps | top-place |
| clock insertion delay, all levels | at most 590 ps at SS | not measured yet | |
| clock skew, all levels | at most 100 ps | not measured yet | |
| partition utilization | 53% | 50.8% (routed channel) | layout-targets-channel |
| channels between partitions | at most 12 um | 9.5 um | layout-targets-top |
| SLVT share | at most 35% of cells | 4.5% channel, 3.6% top | layout-targets |
| static IR drop, channel share | at most 0.4% | 2.2% (VDD), 2.3% (VSS) | channel whole sign-off |
| static IR drop, top share | at most 2.0% | 0.82% (estimate, placed) | top-ir |
| scan chains balanced | within 2% | 0.06% channel, 0.11% top | scan-shift |
| cells, channel | about 27,000 | 33,331 (WAYS = 2) | first synthesis |
| cells, top's own | about 15,000 | 7,723 | top-synth |

Figures that rest on the SRAMs' typical-only Liberty (power, IR drop) are estimates.

## Building and testing

    make test          # the CI suite: function checks, channel flow through placement, equivalence, early sign-off of both levels
    make model         # the two Murphi models (needs the Debian package rumur)
    make channel-route channel-views   # the channel to GDS and its abstract views
    make checks        # the project's own checks on the final layouts

`make test` is what `.ci/run` calls. The tools it needs are the installed sign-off command
`signoff`, the synthesis, place-and-route, simulation and equivalence tools named in
`tools/README.rst`, OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), OpenROAD,
Verilator and Python 3. Everything that names those four tools lives in `tools/`.
