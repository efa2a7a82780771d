Channel whole sign-off: PASS (run so-ch-5)
==========================================

``signoff run signoff/dwp_channel.toml --record`` on the channel rebuilt at the outline of the
specification's 53% (``make channel-backend channel-views``). The last line:

::

    SIGNOFF PASS dwp_channel: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

What changed since so-ch-3
--------------------------

The first pass's top run found two DRC faults inside the channel's GDS that the channel's own
sampled windows had missed, and eight LVS shorts at its constant outputs. The fixes, in
``flow/channel_pdn.tcl`` and ``flow/port_ties.tcl``:

- M4.W.3 (216 markers at the top) sat on the reorder buffer's M4-M5 supply vias. Its 0.216 um
  M5 straps matched the kit's wide via rule, whose M4 plate takes the pin's 96 nm height, an
  even multiple of the minimum width. The straps are now 0.12 um, as the core's, and take the
  plain via arrays.
- M4.S.2 (48 markers) sat where a core M5 strap crossed banks 3 and 7 64 nm inside their pin
  edge, so its via came within 39 nm of the signal wires ending at the pins. The core's M5
  offset is now 1.89 um, which keeps every strap at least 0.35 um from a bank's or the mesh
  buffer's pin edge. ``flow/channel_pdn_check.tcl`` refuses a supply via within 0.3 um of any
  macro's pin edge (bad case ``tests/cases/layout_bad/via_at_pin_edge.tcl``).
- Placement had removed the buffers between one tie cell and the four constant ``wr_addr[3:0]``
  outputs, which then shared one net. Each constant output now gets a tie cell and a net of its
  own, named after the port.

Run so-ch-4, the first on the new outline, failed three checks:

::

    FAIL  structure    fail drivers: 1 nets with drivers that can fight ... wr_addr[0]
    FAIL  ir           fail drop/VDD: 0.42029 % (at most 0.4), 2.94 mV at u_rob.u_sram.u_macro
    FAIL  record       fail die_area_um2: 24089, recorded as 24790 (within 496)

The first port tie script left the shared net, still named ``wr_addr[0]``, on port
``wr_addr[3]``; the script now renames the shared net and gives each port a net of its name.
The narrower straps over the reorder buffer raised its drop from 0.32% to 0.42%; they now stand
at a 0.6 um pitch, which gave 0.28%. The record holds the new outline after ``--record``.

Places looked at
----------------

The whole run checks 51 of the die's 255 windows. The places of the first pass's markers were
also clipped from ``build/flow_channel/final.gds`` and run through the kit's own deck
(``$FLOW_HOME/platforms/asap7/drc/asap7.lydrc``): the reorder buffer (106-116 by 90-112 um) and
the pin edges of all four bank columns (each 5 to 7 um wide over the two bank rows). None has an
M4.W.3 or M4.S.2 marker. Other rules were not read in these clips, whose cut edges make false
width and spacing markers, and the rest of the die is covered only by the whole run's sample.

Figures
-------

========================  ===============================  ===============================
figure                    so-ch-3 (first pass)             so-ch-5
========================  ===============================  ===============================
die                       162.216 x 152.82 um (24,790)     162.216 x 148.5 um (24,089 um2)
utilization               51.4%                            52.8%
setup slack (SS)          +23.2 ps                         +28.5 ps; +321 ps FF, +275 ps TT
hold slack (FF)           +11.0 ps                         +9.2 ps; +20.5 ps TT, +37.1 ps SS
clock latency (SS)        204 ps mean, skew 33.7 ps        201 ps, skew 25.6 ps
IR drop (estimate)        0.32%                            0.28% (1.98 mV)
power (estimate)          47.1 mW                          47.0 mW, 30.8 mW in the SRAMs
router violations, DRC    0, 0                             0, 0 (51 of 255 windows)
mutants                   28/30, 19/20                     28/30, 19/20
========================  ===============================  ===============================

Hold at FF is 1.8 ps below so-ch-3's. The flow repairs hold to 15 ps over the uncertainty at
both corners in one session, and its own final report gave 9.0 ps on the same paths; the
shorter core moved the tightest path but left it above the 0 ps bar, and flat timing across
both levels reads 10.0 ps at FF (runs/flat_timing.rst). Power and IR rest on the SRAMs'
typical-only Liberty and are estimates.
