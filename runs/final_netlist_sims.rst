Simulations on the final netlists (runs checks-2 and tap-bist-1)
================================================================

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

In checks-2 the run is requested over AHB. Run tap-bist-1 below requests it through the TAP.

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
input. Not simulated in checks-2: timing in these runs (the flat timing stands for it), the
TAP's BIST request on a netlist (added by tap-bist-1), and faults in the mesh buffer or the
reorder buffer.

BIST requested through the TAP (run tap-bist-1)
-----------------------------------------------

The top's BIST bench now takes ``+start=tap``, which requests the run by Update-DR of the TAP's
BIST_CTRL with 1 in place of the AHB write. The count starts at the TCK edge that leaves
Update-DR, and the status, count, first failing macro and map are checked through AHB and the
TAP as before. Run tap-bist-1 used the routed netlists of the release 1.0 layout (the two
``6_final.v`` files above) in a checkout of commit ``99fb52f`` with the new bench and targets::

    make bist-top-tap bist-top-tap-fault bist-top-tap-start-bad
    make bist-top bist-top-fault bist-top-bad bist-top-fault-bad bist-top-tap-bad

Both new runs passed:

::

    bist run dwp_top TAP: status 0x3f803 (DONE 1, PASS 1, REFUSED 0, RUNNING 0, count 0, first failing 127), map 0x0000_00000000_00000000, read 1 of at most 4
    bist run dwp_top: PASS no failing macro through AHB and TAP alike, 5210 cycles from the TAP BIST_CTRL update to DONE (limit 10000)
    faulty SRAM model: bist_top_tb.dut.u_channel_5.u_bank_array.u_bank[3].u_sram.u_macro has bit 13 of word 77 stuck at 0
    bist run dwp_top TAP: status 0x1a811 (DONE 1, PASS 0, REFUSED 0, RUNNING 0, count 1, first failing 53), map 0x0000_00200000_00000000, read 1 of at most 4
    bist run dwp_top: PASS macro 53 (channel 5, macro 3) failing alone through AHB and TAP alike, 5210 cycles from the TAP BIST_CTRL update to DONE (limit 10000)

.. list-table::
   :header-rows: 1
   :widths: 26 14 16 44

   * - target
     - request
     - cycles to DONE
     - verdict
   * - ``bist-top``
     - AHB
     - 5,200
     - PASS, no failing macro
   * - ``bist-top-fault``
     - AHB
     - 5,200
     - PASS, macro 53 alone
   * - ``bist-top-tap``
     - TAP
     - 5,210
     - PASS, no failing macro
   * - ``bist-top-tap-fault``
     - TAP
     - 5,210
     - PASS, macro 53 alone

The two counts start at different points (the TCK edge that sets the TAP's request flop, and
the end of the AHB write's data phase), so the 10 cycles between them are not a cost of the TAP
path alone. The AHB runs give the same status words, maps and cycle counts as in checks-2. Only
the tail of their verdict line has changed, which now names the request ("from the AHB
BIST_CTRL write to DONE").

The new bad case ties D of ``u_tap.request_q`` low in a copy of the routed top netlist and must
fail the TAP-requested run:

::

    bist run dwp_top: FAIL no run within 64 cycles of the TAP BIST_CTRL update (status 0x3f800); AHB shows other than no failing macro; TAP shows other than no failing macro; TAP shows no DONE in 4 reads, 70 cycles from the TAP BIST_CTRL update to the last status read (limit 10000)

The same broken netlist passes with the AHB request (5,200 cycles, one trial run outside the
make targets), so only the TAP-requested runs cover the TAP's request path. The four older bad
cases failed as before on their unchanged grep strings. Not covered: a TAP request during frames
or during a run on the netlist, which the top bench checks on the RTL alone.

Release 1.1 (runs checks-3 in the working build and the own checks of the clean clone of
``512dfa0``) repeated every simulation above on the rebuilt top netlist with the same verdict
lines and cycle counts: scan shift 4 of 4 and 32 of 32 chains, BIST 5,145 cycles in the channel
and 5,200 (AHB) and 5,210 (TAP) at the top, clean and with macro 53 faulted, and the four-state
start with no unknown control output.
