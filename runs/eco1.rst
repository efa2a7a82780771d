ECO 1 (release 1.4)
===================

Release 1.4 changes one rule of the channel's registers after the masks: a START that BUSY refuses
now sets STATUS.CFG_IGNORED (the interface, section Where requests meet). The change was made as
an ECO on release 1.3's routed channel, on the metal and via layers alone, with three of the
spare cells that release 1.2 put in. The plan, with its gates, spare cells, distances and nets, is
in the specification (section Engineering change orders) and its review in the design review
(rows E1 to E6).

The stage
---------

``make eco1-layout`` runs ``flow/channel_eco1.tcl`` on release 1.3's routed database. It found
the structure that the plan describes and took cluster ``spare_00``, whose middle lies 3.3 um from
the middle of the four cells it joins. Its log:

.. code-block:: text

   eco: CFG_IGNORED u_regs.cfg_ignored$_SDFFE_PP0P_, next state _61132_ pin A2
   eco: ~start_write _33748_, ~busy net288, ~wdata[0] _00211_
   eco: cluster spare_00, 3.3 um from the middle of the joined cells
   eco: net spare_00_low is routed again
   ...
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

The whole stage, incremental global and detailed routing and extraction included, takes a few
seconds. The stage is repeatable: make gives the same DEF from the same release 1.3 database.

.. list-table:: Nets of the ECO
   :header-rows: 1
   :widths: 30 70

   * - net
     - change
   * - ``eco1_start_busy``, ``eco1_start_busy_n``, ``eco1_start_ignored``
     - new, between the three spares and pin A2 of CFG_IGNORED's ``OA331x1``
   * - ``_33748_`` (START decode without BUSY), ``net288`` (BUSY's ``QN``), ``_00211_`` (the
       ``wdata[0]`` port register's ``QN``)
     - one load added each
   * - ``_34475_`` (CFG_IGNORED's hold)
     - pin A2 removed; pin A3 keeps it
   * - ``spare_00_low``
     - the five inputs of the three spares cut from the cluster's tie

What changed, and only that
---------------------------

``make eco1-equiv`` compares release 1.3's final channel netlist with the ECO's, register by
register with scan held off. The whole netlists differ at CFG_IGNORED's next state alone; with that
register's data pin cut to the same new input in both, the two are proved equal:

.. code-block:: text

   eco equivalence: the whole netlists differ at u_regs.cfg_ignored$_SDFFE_PP0P_:data alone (of 29783 points)
   eco equivalence: with u_regs.cfg_ignored's data cut in both, equal: 247 outputs, 7206 registers, 781 macro inputs
   eco equivalence: PASS

Its bad case cuts BUSY's register instead, and fails on CFG_IGNORED. The sign-off's own
equivalence proves the ECO's routed netlist equal to the patched RTL synthesized afresh (7,174
registers' next states, 781 macro inputs), and its rtl check to the patched RTL. ``make
eco1-scandef`` traces the four chains on both databases and finds the SCANDEFs equal, and the
sign-off's frozen check finds no change in the base layers, the placement, the ports and pins,
the outline or the clock tree.

Timing
------

The new path has a wide margin, and the paths that already ran on the three source nets lose
about 20 ps of setup each, none of them near the channel's worst. ``make eco1-path`` reports the
path through ``eco1_start_ignored`` one corner a run (functional mode, on the ECO's extracted
wires):

.. code-block:: text

   SS setup through eco1_start_ignored: +331.7 ps, from cfg_addr_q[4]$_DFF_P_/QN to u_regs.cfg_ignored$_SDFFE_PP0P_/D
   SS hold through eco1_start_ignored: +166.1 ps, from u_regs.busy$_SDFFE_PP0P_/QN to u_regs.cfg_ignored$_SDFFE_PP0P_/D
   FF setup through eco1_start_ignored: +663.8 ps, from cfg_addr_q[4]$_DFF_P_/QN to u_regs.cfg_ignored$_SDFFE_PP0P_/D
   FF hold through eco1_start_ignored: +71.8 ps, from u_regs.busy$_SDFFE_PP0P_/QN to u_regs.cfg_ignored$_SDFFE_PP0P_/D

The channel's final timing on the ECO's database (``make eco1-timing``) gives the same worst
figures as release 1.3's: +15.6 ps setup at SS and +14.3 ps hold at FF on the layout constraints.

DRC on the rerouted wires
-------------------------

The sign-off DRC checks a sample of the channel's 255 windows of 10 um in each run, and the sample
depends on the seed alone: the ECO's default draw took the same 51 windows as release 1.3's so-ch-8.
``scripts/eco_drc_windows.py`` lists the windows that the eight nets' wires cross and the runs
that checked each. Release 1.3's draws (drc-ch-r13) showed which seeds reach those windows, and
three further draws of the ECO's channel (seeds 24, 13 and 17, runs drc-ch-eco1-24, -13 and -17)
cover every one:

.. code-block:: text

   eco drc windows: window x 50-60, y 100-110 um checked in drc-ch-eco1-24, drc-ch-eco1-17 (nets _34475_, eco1_start_ignored)
   eco drc windows: window x 50-60, y 110-120 um checked in so-ch-eco1-1, drc-ch-eco1-13, drc-ch-eco1-17 (nets _00211_, _33748_, eco1_start_ignored)
   eco drc windows: window x 50-60, y 120-130 um checked in drc-ch-eco1-24, drc-ch-eco1-13 (nets _00211_)
   eco drc windows: window x 60-70, y 110-120 um checked in drc-ch-eco1-24, drc-ch-eco1-13, drc-ch-eco1-17 (nets _00211_, _33748_, eco1_start_busy, eco1_start_busy_n, eco1_start_ignored, net288, spare_00_low)
   eco drc windows: 4 of 4 windows that the nets' wires cross were checked in 4 runs

Together the four draws checked 116 of the 255 windows (45.5%), with no marker beyond the kit's
stock rules. In the same windows as release 1.3's draws of the same seeds, the ECO's layout has
four stock-rule markers fewer (two of M4.S.5 and two of M5.S.5 at x 57.85, y 111.2 um, near the
rerouted nets) and none more.

Sign-off
--------

Both ECO configurations start from release 1.3's routed DEFs (``[frozen]``) and hold the ECO's
own targets as goals. The channel's run so-ch-eco1-3 gives SIGNOFF PASS with 29 checks; its
frozen check finds no change in the base layers, placement, ports, pins, pin order, outline or
clock tree, and 8 nets rerouted against the plan's ceiling of 8. The top's run so-top-eco1-2 passed
29 checks, found the top's whole database unchanged (0 of every figure, every layer from M1 to M9
the same), and failed only its levels check, which had read the report of an earlier channel run
(so-ch-eco1-1, below); run again on so-ch-eco1-3 it passes (so-top-eco1-2-levels).

The release command on a clean clone of ``4fa8393`` ran both again with ``--release``:
rel-ch-eco1-1 (SIGNOFF PASS, 30 checks) and rel-top-eco1-1 (SIGNOFF PASS, 31 checks, the levels
check on rel-ch-eco1-1's report), with the same figures but for the top's mutant draw, 27 of 30
(run record "Release 1.4" in ``release.rst``).

``eco1_routed.png`` shows the ECO's routed channel and ``eco1_area.png`` the corner around
cluster ``spare_00`` (x 48 to 70 um, y 100 to 126 um), with the spare cells in green; both were
drawn by ``make eco1-pictures`` from the DEF that rel-ch-eco1-1 judged.

.. list-table:: Before and after (release 1.3's runs so-ch-8 and so-top-5, the ECO's so-ch-eco1-3 and so-top-eco1-2)
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - figure
     - channel 1.3
     - channel ECO
     - top 1.3
     - top ECO
   * - setup at SS
     - +24.8 ps
     - +24.8 ps
     - 0.0 ps (lockup latch)
     - 0.0 ps (lockup latch)
   * - hold at FF
     - +14.1 ps
     - +14.1 ps
     - +10.1 ps
     - +10.1 ps
   * - workload power (estimate)
     - 39.47 mW
     - 39.47 mW
     - 324.2 mW
     - 324.2 mW
   * - static IR drop (estimate)
     - 0.24%
     - 0.24%
     - 1.11%
     - 1.11%
   * - routed wire, vias
     - 252,899.6 um, 399,042
     - 252,927.6 um, 399,070
     - 642,881.9 um, 168,291
     - the same
   * - utilization, placed cells
     - 52.80%, 38,092
     - the same
     - n/a
     - n/a
   * - cells added, removed, moved, resized; nets rerouted
     - n/a
     - 0, 0, 0, 0; 8
     - n/a
     - 0, 0, 0, 0; 0
   * - free spare cells
     - 312
     - 309
     - 629
     - 629
   * - DRC markers beyond the stock rules, default draw
     - 0
     - 0
     - 0
     - 0
   * - stock-rule markers in the default draw
     - 30,907
     - 30,907
     - 869,994
     - 869,990
   * - mutants, all and control
     - 30/30, 18/20
     - 30/30, 18/20
     - 26/30, 18/20
     - 28/30, 18/20

The ECO's top mutant score is higher because the top bench gained the ``last_block`` run in this
release, which catches survivor 12 of the usual draw, and because one more mutant was set aside
as touching only a RAM's idle pins and redrawn. The same draw on release 1.3's RTL with the new
bench (run mut-top-14, on a loaded machine, where sign-off's set-aside analysis did not finish)
scored 26 of 30 and 18 of 20, with survivor 12 caught by ``last_block``.

The project's own checks on the ECO's netlists (``make eco1-checks``) pass: scan shift through
all four chains of the channel and all 32 of the top, BIST from AHB and from the TAP, clean and
with macro 53 failing, the four-state reset run, the layout targets with the three spares listed
as taken, and flat timing over the top with eight copies of the ECO's channel in four modes at SS,
TT and FF (the same insertion, 466.3 to 507.1 ps at SS, and skew, 40.8 ps, as release 1.3).

What failed on the way
----------------------

- The first channel run (so-ch-eco1-1) used the sources patched with the RTL change alone, and its
  bench failed where release 1.3's channel bench checks the old rule (``START while busy leaves
  CFG_IGNORED clear: register 0x001 reads 0x00000011, expected 0x00000001``). The bench patch
  changes that check; everything else in that run passed.
- The first top run (so-top-eco1-1) failed its frozen check at once: its DEF was release 1.3's
  file itself, which the sign-off refuses as a start. The ECO's top DEF is now written again from
  release 1.3's top database. The same run was later ended by the kernel for want of memory, with
  the channel's run, the own checks and a mutant run beside it. Later runs of a top ran with
  nothing heavier than DRC draws beside them, and two extra top DRC draws were stopped to make
  room for a top run.
- The own layout target check first failed the ECO's layout because every spare had to be tied;
  it now takes the list of spares an ECO took and checks that they are joined.

What was not checked
--------------------

- The power and drop figures rest on the SRAMs' typical-only Liberty, as in release 1.3, and are
  estimates. The new path touches no SRAM.
- No bench run reads CFG_IGNORED after a START that the top answered with ERROR (design review
  E1); the ERROR response itself is checked.
- The DRC of the ECO's channel covered every window that a rerouted wire crosses, but 139 of the
  channel's 255 windows were not drawn on the ECO's layout. Seven draws of the top with the ECO's
  channels checked 1,759 of its 2,592 windows (67.9%, ``drc_samples.rst``).
