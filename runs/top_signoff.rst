Top whole sign-off (run so-top-1)
=================================

``signoff run signoff/dwp_top.toml`` on the routed top of 08:17 (``make top-final``), with the
channel as a hardened block by its routed views. The run took 2 h 14 min on a loaded machine, most of it
in DRC (519 of 2,592 windows checked). The verdict is SIGNOFF FAIL: 17 checks passed, 13
failed. Each miss
stands in ``signoff/pending``.

Passed: lock, design, size, placement, grid, electrical, bench, slack (84 items: every mode at
SS, TT and FF), corners, macros, coverage, clocks, constrained, routing, exceptions, mutants.

What failed and why:

- ``rtl``, ``structure``, ``crossings``, ``equiv``, ``power`` and ``ir`` could not read the
  final netlist:

  ::

      ERROR: Cannot add cell `\clock_tap_0' because a signal with the same name was already created

  The trunk script named each tap buffer after the net it drives. The buffers are now named
  ``clock_tap_buffer_N``; the top has not been rebuilt and rerun since.
- ``gatesim``: the same read failure on the final netlist, and on the synthesized netlist the
  channel RTL's assertions fired in the first cycles from random starts. The assertions are now
  armed after four cycles of reset, and the channel's own gate-level runs pass (so-ch-3).
- ``parasitics``: the four trunk tap nets ``clock_tap_0`` to ``clock_tap_3`` had no or partial
  parasitics, from the same shared names.
- ``sdc``: the scan ports had no port entry for the at-speed modes; one is added since.
- ``equiv`` and ``rtl`` on a copy of the netlist with the tap cells renamed: 32 of 1,640
  partition inputs (``u_channel_*/scan_in``) differ until they are held at 0 under
  ``[[inserted]]``; with that hold, structure, crossings, equiv, rtl and gatesim pass on the copy.
- ``lvs``: eight shorts in the merged GDS, one a partition. Inside the channel one tie cell
  drives all four constant ``wr_addr[3:0]`` pins as one net, while the top has four nets; each
  constant output pin needs its own tie cell.
- ``drc``: 264 markers in two rules, inside the channel's GDS. M4.W.3 (216) at the register
  file's M4-M5 vias of the channel's macro grid, whose M4 enclosure is 96 nm; M4.S.2 (48) where
  an M4 signal wire ends 39 nm from an M4-M5 supply via at the pin edge of banks 3 and 7. The
  channel's own run checks sampled windows that missed both places, so its PASS does not cover
  them.
- ``levels`` and ``record``: the top was merged with a channel GDS older than the one whose
  whole run passes, and no figures are recorded for the top yet.

The insertion delay and skew from the ``clk`` port (391 to 487 ps and 95.6 ps at SS, from the
channel's Liberty view) and the early IR estimate are in ``top_back_end.rst``.
