Top whole sign-off (run so-top-1)
=================================

``signoff run signoff/dwp_top.toml`` on the routed top of 08:17 (``make top-final``), with the
channel as a hardened block by its routed views. The run went on for over two hours on a loaded
machine (the mutant check alone took 67 minutes), and its DRC of the merged GDS had not
reported when this record was written. The verdict is SIGNOFF FAIL. Each miss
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
  parasitics; not yet traced.
- ``sdc``: the scan ports had no port entry for the at-speed modes; one is added since.
- ``lvs``: eight shorts in the merged GDS, each joining four nets of the top; not yet traced.
- ``levels`` and ``record``: the top was merged with a channel GDS older than the one whose
  whole run passes, and no figures are recorded for the top yet.

The insertion delay and skew from the ``clk`` port (391 to 487 ps and 95.6 ps at SS, from the
channel's Liberty view) and the early IR estimate are in ``top_back_end.rst``.
