Top back end
============

The top was taken from placement through scan stitching, the clock tree, global and detailed
routing and a GDS merged with the channel's (``make top-final``), on the routed channel's
views. Figures are from the build of 08:17 to 08:21.

Scan
----

There are 32 chains. Each is a segment of 68 or 69 of the top's own flops, a DLLx1 lockup
latch at the partition edge and one channel chain of 1,779 or 1,780 bits, 1,847 to 1,849 bits
in all (0.11% apart). Twelve more lockups sit where a segment changes clock (clk, hclk, tck);
none stands ahead of the two falling-edge tck flops, which already have half a shift cycle.
The chain definitions are written as SCANDEF (``make top-scan-view``).

Clock tree
----------

The trunk runs 179 um on M7 from the north-edge pin down the channel between partitions 5 and
6, then 172 um each way on M6 along the spine, at double width and spacing. The channel gates
are ICGx4, since ICGx1 gave the partition pins a 143 ps edge. The top's own registers are
delayed to within 7.3 ps of the partitions' mean internal latency (205.9 ps with the derate).
The hclk and tck roots are delayed to the engine registers' mean, because shift runs all
three clocks in phase; before that, shift hold failed by 284 ps on 51 paths from tck and hclk
flops to clk flops.

Insertion delay from the ``clk`` port, with each partition's internal latency from its Liberty
view and the 5% derates: 391 to 487 ps at SS (skew 95.6 ps), 222 to 290 ps at FF (skew
67.5 ps). These come from the views, not from flat timing across both levels.

Routing (design review R9)
--------------------------

Global route with a 0.25 adjustment left 165 gcell edges over the adjusted capacity by 174
tracks in all, each with free tracks; the tightest is 109% at the east end. Nothing exceeds the
full capacity, and detailed routing went from 1,023 violations to 0. The review's "no
overflow" is therefore not met against the adjusted capacity. Widening the hub regions from 8%
to 20% of the width took the count from about 300 to 165; at 34% the glue logic left the spine
and the route failed.

Timing
------

``signoff run signoff/dwp_top.toml --only slack,electrical,clocks`` passed in all four modes
at SS, TT and FF: worst setup +88.1 ps (func, SS), hold +24.7 ps at SS and +5.9 ps at FF,
clock latency 446 ps, skew 55 ps over the top's own registers, port skew 49 ps, clock slew
40 ps. Two hclk-to-tck lockup latches borrow time and show zero slack, which is not a failure.

The path from ``rst_n`` to the AXI valid outputs first failed by 957 ps, because its port
delay took the mean clock arrival's reference pin while the crossing bound drops the latency.
``rst_n`` and ``tap_trst_n`` now take a plain clock delay, bounded by one engine period.

IR drop (estimate)
------------------

At TT, with the bumps as 16 um pads (49 VDD and 49 VSS) and 0.361 W at 1.25 times an estimated
workload (cells at an activity of 0.1, SRAMs at their stated power): VDD 0.73%, VSS 0.78%,
against the top's 2.0%.

Open: R9's overflow against the adjusted capacity; flat timing across both levels; the whole
sign-off of the top.
