Hand-off views of release 1.1 (run handoff-2)
=============================================

``make handoff`` in the clean clone of ``512dfa0``, after its ``make signoff``, built every view
of both levels in 2 min 17 s (31 files, 517.3 MB in ``MANIFEST.txt``). The channel's views equal
release 1.0's, since the channel is unchanged. The top's differ by the new grid in its GDS and
by the rebuilt placement and tree, which moved the mean of its Liberty arcs from 603.8 to 607.5 ps
at SS. The checks of the run:

::

    lef check: dwp_channel 162.216 x 148.500 um, 452 signal pins as laid out (452 on M5 at N)
    lef check: dwp_top 710.640 x 355.320 um, 580 signal pins as laid out (96 on M4 at E, 76 on M6 at E, 2 on M7 at N, 230 on M4 at W, 176 on M6 at W)
    lib check: 2768 arcs; 978 delays and period limits, mean 336.8 ps at SS, 238.1 at TT, 182.9 at FF, none at the slow value, 0 not shorter from SS to TT to FF; 0.63, 0.70, 0.77 V
    lib check: 3222 arcs; 1130 delays and period limits, mean 607.5 ps at SS, 437.6 at TT, 340.8 at FF, none at the slow value, 0 not shorter from SS to TT to FF; 0.63, 0.70, 0.77 V
    scan view: 4 chains of 1789, 1790, 1789, 1790 flops, 0 lockup latches, as listed
    netlist: dwp_top with 8 instances of dwp_channel (35 ports, 0 of them left open in all), modules dwp_channel, dwp_top

The bad cases (``make handoff-checks-bad``) were not run again for release 1.1; their checks are
unchanged since handoff-1.

Hand-off views (run handoff-1)
==============================

``make handoff`` on the routed channel of so-ch-5 and the routed top of top-final-2 built every
view in 2 min 29 s at four threads, into ``build/handoff`` (not committed), and wrote
``MANIFEST.txt`` with each file's size and SHA-256 (31 files, 516.4 MB). Each view is checked as
it is written; the check lines of the run:

::

    lef check: dwp_channel 162.216 x 148.500 um, 452 signal pins as laid out (452 on M5 at N)
    lef check: dwp_top 710.640 x 355.320 um, 580 signal pins as laid out (96 on M4 at E, 76 on M6 at E, 2 on M7 at N, 230 on M4 at W, 176 on M6 at W)
    lib check: 2768 arcs; 978 delays and period limits, mean 336.8 ps at SS, 238.1 at TT, 182.9 at FF, none at the slow value, 0 not shorter from SS to TT to FF; 0.63, 0.70, 0.77 V
    lib check: 3222 arcs; 1130 delays and period limits, mean 603.8 ps at SS, 435.0 at TT, 338.8 at FF, none at the slow value, 0 not shorter from SS to TT to FF; 0.63, 0.70, 0.77 V
    scan view: 4 chains of 1789, 1790, 1789, 1790 flops, 0 lockup latches, as listed
    netlist: dwp_top with 8 instances of dwp_channel (35 ports, 0 of them left open in all), modules dwp_channel, dwp_top

=======================  ==================================================================
view                     per level (``dwp_channel`` and ``dwp_top``)
=======================  ==================================================================
layout                   ``NAME.gds``; the top's holds the eight partitions' layout
abstract                 ``NAME.lef``, pins on the floorplan's edges and layers
timing models            ``NAME_ss.lib``, ``NAME_tt.lib``, ``NAME_ff.lib``, one corner a session
netlists                 ``NAME.v`` with scan; ``dwp_top_hier.v`` with the channel module
parasitics               ``NAME_ss.spef``, ``NAME_tt.spef``, ``NAME_ff.spef``
constraints              ``NAME_func.sdc``, ``NAME_shift.sdc``, ``NAME_capture.sdc``, ``NAME_bist.sdc``
scan                     ``NAME.scandef`` and ``NAME_scan_chains.txt``
=======================  ==================================================================

The kit has one set of extraction rules, which sign-off also takes at every corner, so the three
SPEF files of a level are equal. Each written SDC was read back in a second session and gave the
same slack at every endpoint and port as the constraint it was written from. ``make
handoff-checks-bad`` feeds each check a broken view (a pin moved to M1, the SS model given as
the FF one, two chain elements swapped, a partition instance renamed, a changed input budget, a
file left out of the manifest); on these views each was refused (run handoff-bad-1). Neither
target is part of the CI, which builds no routed top.
