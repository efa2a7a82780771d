Spare cells (release 1.2)
=========================

Release 1.1 had no spare cells at either level. We now insert clusters of tied gates and flops
after global placement, at both levels, so that a logic fix after tape-out can be made on the
metal layers alone. The set is derived in the Klondike-DWP specification (section Spare cells),
and the integration notes list every cluster by name and place. The RTL is unchanged.

``flow/spare_cells.tcl`` runs as the hook after global placement (in the channel after the port
ties). It finds the registers by query, covers them with cluster centres until every register is
within 16 um of one, creates each cluster's cells on a tie-low net of its own, marks the gates
and ties do-not-touch and leaves the flops free. Both levels were then rebuilt from their
netlists through GDS and signed off whole with ``--record``: the channel in so-ch-6 and the top
in so-top-4, the top on the new channel's views.

Before and after
----------------

Before is release 1.1 (so-ch-5 and so-top-3, equal in rel-ch-3 and rel-top-3), after is so-ch-6
and so-top-4. Power and IR rest on the SRAMs' typical-only Liberty and are estimates.

==========================  ==============  ==============  ==============  ==============
figure                      channel before  channel after   top before      top after
==========================  ==============  ==============  ==============  ==============
placed cells                38,320          38,625          15,325          16,077
spare cells (clusters)      0               312 (26)        0               612 (36)
cell area (um2)             5,841.7         5,867.2         1,930.8         2,021.6
spare area (um2)            0               32.2            0               66.7
utilization                 52.8%           52.9%           n/a             n/a
setup at SS (ps)            +28.5           +30.9           0.0 / +120.0    0.0 / +101.8
hold at FF (ps)             +9.2            +12.2           +9.0            +9.5
static IR drop              0.28%           0.35%           1.32%           1.32%
power (mW)                  47.00           46.99           385.0           384.9
SLVT share                  6.2%            5.4%            11.4%           8.0%
==========================  ==============  ==============  ==============  ==============

The top's setup figure is the TCK lockup latch, which borrows and shows 0.0 ps, and then the
worst path on ``clk`` (``runs/worst_paths.rst``). The top has no utilization limit; its rows lie
in the spine, which global routing left without overflow, tightest gcell 90% (94% before). The
channel's utilization is 52.89% (signoff's figure) against the 53% limit: the spares took 32.2
um2 and repair 6.7 um2 less than before, so 25.5 um2 net of the 51 um2 that were left.

The channel's static drop rose from 0.28% to 0.35% (2.48 mV), within its 0.4%. The power did
not change. The worst point is now a branch buffer of the clock tree under ``u_gate_back``
(``clkbuf_2_4__f__07781_``, a BUFx12f) at (79.65, 47.25) um, in the channel between banks 4 and
5. Before, it was a logic cell (``_56048_``) at (79.33, 41.85) um, 5.4 um away at the same x in
the channel between banks 0 and 1. The new placement put the tree's buffer there, and no spare
lies near it.

What the checks said
--------------------

The project's layout-targets check now counts the spares of each kind at each level, checks that
every cluster holds each kind with its inputs on a tie-low net and its outputs open, and gives
the largest distance from a register to a cluster's middle, against 20 um. It failed three
times before it passed, each time on a real fault:

- On release 1.1's final DEFs (no spares), at both levels: ``no spare cells named spare_*``.
  The check's own bad case (``make layout-targets-bad``) fails the same way.
- On the first channel build: ``spare_00_dffhqnx1_0/CLK is open`` and 25 more. The script
  connected only pins of use SIGNAL, and a flop's clock pin has use CLOCK in the LEF. It now
  ties both.
- On the first top build: ``register u_reset_sync.held$_DFF_PN0_ is 32.0 um from the nearest
  spare cluster, over 20 um``. The cluster for the BIST controller had its centre inside the
  ``bist_centre`` placement region, and legalization moved its cells out of the region to x =
  398 um. A cluster whose centre lies in a region now joins that region (8 of the top's 36).

The final layouts give::

    layout targets dwp_channel: PASS SLVT 5.4% of 38625 cells, utilization 52.9% of a 23423 um2 core,
      26 spare clusters (AO22x1 26, AOI21x1 26, BUFx2 26, DFFHQNx1 26, INVx2 52, NAND2x1 52,
      NOR2x1 52, OAI21x1 26, TIELOx1 26), 7158 registers within 14.7 um of one
    layout targets dwp_top: PASS SLVT 8.0% of 16077 cells, 8 partitions, 6 channels of 9.480 to
      9.528 um, 36 spare clusters (AO22x1 72, AOI21x1 36, BUFx2 72, DFFHQNx1 72, INVx2 144,
      NAND2x1 72, NOR2x1 72, OAI21x1 36, TIELOx1 36), 2258 registers within 16.0 um of one

The project's constraint check listed the spare flops' clock pins as unclocked registers (26 in
the channel, 72 at the top). Those pins are tied low on purpose, so the check now leaves out an
unclocked pin whose net is driven by a tie cell, counts it, and keeps every other unclocked pin
as a gap. A new bad case with no clock at all (``tests/cases/constraints_bad/no_clock.sdc``)
fails on the 7,167 other register pins. The channel's floorplan check would have failed the
spare flops as flops without scan. It now counts them apart (``26 spare flops, off the chains``)
by their name prefix, so a flop named ``spare_*`` that is not a spare would escape it.

Sign-off's own checks passed at both levels with the spares: structure, equivalence of the final
netlist to the synthesized one and to the RTL, LVS, crossings, gate-level simulation, power and
DRC on the default draw of windows. None of them named a spare cell. The project's own checks
(run checks-4, ``make checks`` on the same layouts) passed: scan shift through every chain
(0.06% channel, 0.11% top), the four-state reset run on RTL and netlist, BIST on the final
netlists from AHB and TAP, and flat timing in four modes at SS, TT and FF with hold +10.3 ps at
FF, insertion 449.0 to 487.3 ps at SS and skew 38.2, 32.7 and 34.5 ps. ``make checks-bad`` failed
every bad case, the layout-targets case on the spare line among them.

Not checked
-----------

No fix has been made with the spares, so no metal-only change has yet been routed on these
databases. The spare flops take no part in scan, so a fix that uses one leaves that register
unobserved by the chains. The spares' input pins on the tie nets make no difference to
equivalence or simulation, which see constants.

Pictures: ``channel_spares.png`` (the channel, spares highlighted over the placed cells) and
``top_spares.png`` (the spine, with the partitions' edges above and below).
