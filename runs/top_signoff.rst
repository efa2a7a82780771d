Top whole sign-off: PASS (run so-top-2)
=======================================

``signoff run signoff/dwp_top.toml --record`` on the routed top of ``make top-final``
(top-final-2), built on the channel of so-ch-5 and merged with its GDS, from a checkout of
commit ``fc0d8d2``. The run took 1 h 49 min, most of it in DRC (519 of the die's 2,592
windows) and mutants. The last line:

::

    SIGNOFF PASS dwp_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The lock comparison was not applicable in that checkout; the release run below compares it.

From so-top-1 to so-top-2
-------------------------

so-top-1 failed 13 checks. Each is closed as follows.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - check
     - cause in so-top-1
     - fix
   * - rtl, structure, crossings, equiv, power, ir, gatesim, parasitics
     - a trunk tap cell and its net were both named ``clock_tap_0``, so the final netlist did not
       read
     - tap cells named ``clock_tap_buffer_N``
   * - rtl, equiv
     - the stitch joins the partitions' scan inputs, which the RTL ties low
     - ``[[inserted]]`` hold of ``u_channel_*/scan_in`` at 0
   * - sdc
     - no at-speed entry for the scan ports
     - entry added
   * - lvs
     - one tie cell drove the channel's four constant ``wr_addr[3:0]`` pins as one net
     - a tie cell for each constant output
   * - drc
     - M4.W.3 and M4.S.2 markers inside the channel's GDS
     - the channel's grid (so-ch-5)
   * - levels, record
     - the top was merged with an older channel, and had no record
     - rebuilt, and recorded by this run

Figures
-------

========================  ================================================================
figure                    so-top-2
========================  ================================================================
die                       710.64 x 355.32 um (252,505 um2, goal at most 257,200)
setup slack               +82.3 ps at SS (func, to the AXI outputs); the TCK lockup
                          latches borrow and show 0.0 ps in every mode and corner
hold slack                +9.6 ps FF, +14.8 ps TT, +22.2 ps SS, every mode
clock (top's registers)   latency 446 ps SS, skew 50.4 ps, port skew 42.7 ps, slew 45 ps
router violations, DRC    0, 0 (519 of 2,592 windows)
LVS                       clean; the partitions traced to their pins
IR drop (estimate)        1.97% (13.8 mV) of the 2.0% limit, at 385 mW
power (estimate)          385.0 mW: 376.0 mW in the eight partitions, 9.0 mW in the top
bench                     0.864 pixel/cycle lowest channel; BIST 5,220 cycles
mutants                   27 of 30 over all modules, 16 of 20 in control logic
cells                     7,713 at synthesis; 281,798 over both levels
========================  ================================================================

Power and IR come from the top's workload run on the final netlist with all eight channels
busy. Each partition counts with the 47.0 mW of its own run (so-ch-5), in which every SRAM draws
its Liberty figure: 2.81 mW for a 256x64 and 5.49 mW for the 32x46, above the specification's
2.5 and 0.8 mW. The larger figures are kept because they are what the views state, so the IR
figure is the more pessimistic one. It leaves 0.03 points of margin, which is the closest of
the top's results to its limit.

Timing here uses the channel's Liberty views; flat timing across both levels is in
``flat_timing.rst`` (insertion 451 to 490 ps at SS, skew 38.7 ps).
