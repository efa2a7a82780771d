Simulations on the final netlists (run checks-2)
================================================

The project's own simulations ran on the routed netlists of both levels
(``build/flow_channel/orfs/results/asap7/dwp_channel/base/6_final.v`` and the top's
``6_final.v``, the channel netlist linked into each of the eight partitions), with::

    make scan-shift-channel scan-shift-top bist-channel bist-top bist-channel-fault \
      bist-top-fault reset-x-rtl reset-x-netlist layout-targets-channel layout-targets-top

Every netlist run uses the kit's cell models in four states from X, with specify blocks off and
no SDF: zero delay at no corner, apart from 10 ps from clock to output on every flop and latch.
The SRAMs are the project's own models (``tb/models``). Each check passed; the lines below are
from the simulation logs.

Scan shift
----------

::

    scan shift dwp_channel: PASS 4 of 4 chains shift ([1789, 1790, 1789, 1790] flops, spread 0.06%)
    scan shift dwp_top: PASS 32 of 32 chains shift ([1857, 1859, 1858, 1859, ...] flops, spread 0.11%)

A random pattern goes through every chain in shift mode at 10 ns (3,644 cycles in the channel,
3,782 at the top) and must come out after the lag and with the inversion that the stitch
listing gives. The top's chains each pass through one of the 32 partition chains.

BIST
----

::

    bist run dwp_channel: PASS fail bits 0x000 (none) as expected, 5145 cycles (limit 10000)
    bist run dwp_top AHB: status 0x3f803 (DONE 1, PASS 1, REFUSED 0, RUNNING 0, count 0, first failing 127), map 0x0000_00000000_00000000
    bist run dwp_top TAP: status 0x3f803 (DONE 1, PASS 1, REFUSED 0, RUNNING 0, count 0, first failing 127), map 0x0000_00000000_00000000, read 1 of at most 4
    bist run dwp_top: PASS no failing macro through AHB and TAP alike, 5200 cycles from request to DONE (limit 10000)

With bit 13 of word 77 stuck at 0 in bank 3 (at the top in channel 5 only), the same runs
report that macro, through ``bist_fail`` in the channel and through both the AHB registers and
the TAP at the top:

::

    bist run dwp_channel: PASS fail bits 0x008 (macro 3) as expected, 5145 cycles (limit 10000)
    bist run dwp_top AHB: status 0x1a811 (DONE 1, PASS 0, REFUSED 0, RUNNING 0, count 1, first failing 53), map 0x0000_00200000_00000000
    bist run dwp_top TAP: status 0x1a811 (DONE 1, PASS 0, REFUSED 0, RUNNING 0, count 1, first failing 53), map 0x0000_00200000_00000000, read 1 of at most 4
    bist run dwp_top: PASS macro 53 (channel 5, macro 3) failing alone through AHB and TAP alike, 5200 cycles from request to DONE (limit 10000)

The run is requested over AHB; the TAP's own request is simulated on the RTL only (top bench).

Power-up with TCK stopped
-------------------------

::

    reset x dwp_top rtl: PASS 0 unknown or BIST samples over 400 cycles, BIST_STATUS[3:0] 0000
    reset x dwp_top netlist: PASS 0 unknown or BIST samples over 400 cycles, BIST_STATUS[3:0] 0000

Both resets pulse with TCK stopped and ``tap_trst_n`` low from time zero. Every control output
is known and no channel enters BIST at any edge of ``clk`` or ``hclk`` over 400 cycles.

Layout targets
--------------

::

    layout targets dwp_channel: PASS SLVT 6.2% of 38320 cells, utilization 52.8% of a 23423 um2 core
    layout targets dwp_top: PASS SLVT 8.6% of 15609 cells, 8 partitions, 6 channels of 9.480 to 9.528 um

Each check's bad case (``make checks-bad``) was seen to fail in the same session on its broken
input. Not simulated: timing in these runs (the flat timing stands for it), the TAP's BIST
request on a netlist, and faults in the mesh buffer or the reorder buffer.
