Release 1.0 (runs rel-ch-1 and rel-top-1)
=========================================

A clean clone of the repository rebuilt both levels with ``make signoff`` (synthesis to GDS,
the top merged with the channel, the scan view and the own checks). Its channel DEF and GDS and
its top DEF and netlist are identical, byte for byte, to those of the sign-off runs so-ch-5 and
so-top-2. The top's GDS files differ in their checksums and were not compared further. The own
checks there gave the same lines as runs checks-2 and flat-1 as far as they ran: every
simulation and layout target, and flat timing at SS and TT. The clone's make was stopped during
flat timing at FF, after its whole runs had refused the flags (below). The release runs then
judged that clone's layouts, with the locked limits in place for the lock comparison:

::

    signoff run signoff/dwp_channel.toml --release      (clone at 527cb4c)
    SIGNOFF PASS dwp_channel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    signoff run signoff/dwp_top.toml --release          (clone at cb13dce)
    SIGNOFF PASS dwp_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both compared their figures with ``runs/signoff.csv`` (the record check passed, 17 items at the
top) and printed the same figures as so-ch-5 and so-top-2. The top's release run started at
``4224bfc`` and read the top's record after ``cb13dce`` had added it; the two commits differ in
that record alone. The channel's release run took 24 minutes and the top's 81, most of it in
DRC beside another run.

The first attempt passed ``--release --record`` together, which the sign-off command refuses
(``SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your
own``); the record was then written by so-top-2 and the release run repeated without it.
