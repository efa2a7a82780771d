Release 1.5 (rel-ch-7 and rel-top-7)
====================================

Release 1.5 lays both levels out again from ``rtl/``, which now holds ECO 1's rule and the
collar's CLEAR stage, with the top's tool-only steps behind ``tools/layout_hooks.tcl``, ``scan_en``
free in both shift modes and the top's spare radius at 14 um. ``make signoff`` builds the channel
and the top and signs off those two configurations; ECO 1's run at ``4fa8393``. A clean clone of
``5389335``, with empty build caches and the CI run ci-7 beside it for its first 27 minutes, ran
``make signoff SIGNOFF_FLAGS=--release`` from 21:24 to 00:18 (174 minutes) without an error. The build of both levels took
10 minutes, the channel's run and the own checks ran side by side, then the top's run alone.
The channel's figures equal those of the working run so-ch-10 (258,839.2 um of routed wire,
400,711 vias, 30,971 stock DRC markers), and so do the top's and so-top-6's (636,199.5 um,
166,738 vias, 324.3 mW, 1.11% drop, 841,409 stock markers), whose routed DEF the clone's equals,
but for the mutants: rel-top-7's draw left survivor 16 as well (27 of 30, so-top-6 28 of 30).

::

    signoff run signoff/dwp_channel.toml --release        (clone at 5389335)
    PASS  mutants      2 of 2 items passed, 1525 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS dwp_channel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    signoff run signoff/dwp_top.toml --release            (clone at 5389335)
    PASS  mutants      2 of 2 items passed, 1438 s
    PASS  drc          3 of 3 items passed, 3989 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS dwp_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The own checks in the same command (``make checks``), as printed:

.. code-block:: text

   scan shift dwp_channel: PASS 4 of 4 chains shift ([1793, 1793, 1793, 1794] flops, spread 0.06%)
   scan shift dwp_top: PASS 32 of 32 chains shift (1861 to 1863 flops, spread 0.11%)
   bist run dwp_top: PASS no failing macro through AHB and TAP alike, 5200 cycles from the AHB BIST_CTRL write to DONE (limit 10000)
   bist run dwp_top: PASS no failing macro through AHB and TAP alike, 5210 cycles from the TAP BIST_CTRL update to DONE (limit 10000)
   reset x dwp_top netlist: PASS 0 unknown or BIST samples over 400 cycles, BIST_STATUS[3:0] 0000
   layout targets dwp_channel: PASS SLVT 6.8% of 38160 cells, utilization 52.7% of a 23423 um2 core, 29 spare clusters
   layout targets dwp_top: PASS SLVT 3.7% of 16180 cells, 8 partitions, 6 channels of 9.480 to 9.528 um, 38 spare clusters
   flat timing func SS: PASS setup -0.0 ps, hold 20.9 ps, clk insertion 483.6 to 557.3 ps, skew 73.7 ps over 59378 clock pins
   flat timing func FF: PASS setup -0.0 ps, hold 9.4 ps, clk insertion 279.1 to 320.2 ps, skew 41.1 ps over 59378 clock pins
   flat timing: PASS in 4 modes at SS TT FF
   compare ports: 20 of 20 runs equal
   compare ports: 24 of 24 runs equal

========================  ==========  ==========  =========================================
figure                    rel-ch-7    rel-top-7   note
========================  ==========  ==========  =========================================
bench                     13 of 13    17 of 17    0.921 and 0.864 pixel/cycle
mutants, all              30 of 30    27 of 30    survivors in ``tb/README.rst``
mutants, control          18 of 20    18 of 20
setup at SS               +24.5 ps    0.0 ps      top: lockup latch; +113.2 on clk (so-top-6)
hold at FF                +6.7 ps     +7.5 ps
power in the workload     39.43 mW    324.3 mW    estimates
static IR drop            0.30%       1.11%       estimates
DRC beyond stock rules    0           0           the default draw of windows
========================  ==========  ==========  =========================================

Before the release: the channel's first whole run so-ch-9 passed every check but ``record``,
which compared its figures with release 1.4's (67,032 timed endpoints against 59,762, since the
shift mode now times ``scan_en``'s paths; 11 exceptions against 12; 2.4% more wire). so-ch-10
recorded the new figures and passed. The top's first build, top-final-6, failed the own layout
targets check (``u_hub_1.rdrsp_data_q[77]`` 21.0 um from its spare cluster, after the repair
behind the clock tree moved it 10.6 um off a sagging rail); top-final-7 at a 14 um radius passed
(14.3 um). Its run so-top-6 passed every check but ``levels``, which read so-ch-9, and recorded
the top's figures. The own checks first failed ``gating-ports`` on the registers and bist runs
(16 of 20 equal), since release 1.2's RTL and bench lack the two rule changes; with the reference
taking them as a patch and this bench on both, 20 of 20 and 24 of 24 runs are equal (checks-7).
The flat timing bad case ``func_leaf_buffer_cut`` named a leaf buffer of release 1.4's channel
and passed; it now names one of the new channel and fails with 32 clock pins.

Release 1.4 (rel-ch-6, rel-ch-eco1-1, rel-top-6 and rel-top-eco1-1)
====================================================================

Release 1.4 is ECO 1 on release 1.3's routed channel (run record "ECO 1"): release 1.3's RTL and
layout scripts are unchanged, and ``make signoff`` now builds release 1.3's levels, then the ECO's
stage on the routed channel database and the ECO's views and merged top GDS, and signs off all
four configurations. A clean clone of ``4fa8393`` on a machine with empty build caches ran ``make
signoff SIGNOFF_FLAGS=--release`` from 21:51 to 23:42 (111 minutes) without an error: the
build of every level took 6 minutes, release 1.3's channel run and its own checks ran side by
side, then the ECO channel's run and the ECO's own checks, then each top's run alone, with
nothing else on the machine beside them. Every figure of the two channel runs equals those of the
working runs so-ch-8 and so-ch-eco1-3 (routed wire 252,899.6 and 252,927.6 um, 399,042 and 399,070
vias), and so do those of the two top runs and so-top-5 (642,881.9 um of wire, 168,291 vias, 324.2 mW,
1.11% drop); the ECO's top draws 4 stock-rule markers fewer in its default draw, 869,990
against 869,994, as so-top-eco1-2 did.

::

    signoff run signoff/dwp_channel.toml --release        (clone at 4fa8393)
    PASS  mutants      2 of 2 items passed, 751 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS dwp_channel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    signoff run signoff/dwp_channel_eco1.toml --release   (clone at 4fa8393)
    PASS  frozen       7 of 7 items passed, 109 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS dwp_channel_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

    signoff run signoff/dwp_top.toml --release            (clone at 4fa8393)
    PASS  mutants      2 of 2 items passed, 983 s
    PASS  drc          3 of 3 items passed, 1750 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS dwp_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

    signoff run signoff/dwp_top_eco1.toml --release       (clone at 4fa8393)
    PASS  frozen       25 of 25 items passed, 87 s
    PASS  mutants      2 of 2 items passed, 1098 s
    PASS  drc          3 of 3 items passed, 1694 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS dwp_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults

========================  ==========  =============  ==========  ==============  ===========================
figure                    rel-ch-6    rel-ch-eco1-1  rel-top-6   rel-top-eco1-1  note
========================  ==========  =============  ==========  ==============  ===========================
bench                     13 of 13    13 of 13       17 of 17    17 of 17        0.921 and 0.864 pixel/cycle
mutants, all              30 of 30    30 of 30       28 of 30    27 of 30        survivors in ``tb/README.rst``
mutants, control          18 of 20    18 of 20       18 of 20    18 of 20
setup at SS               +24.8 ps    +24.8 ps       0.0 ps      0.0 ps          top: lockup latch; +73.0 on clk
hold at FF                +14.1 ps    +14.1 ps       +10.1 ps    +10.1 ps
power in the workload     39.47 mW    39.47 mW       324.2 mW    324.2 mW        estimates
static IR drop            0.24%       0.24%          1.11%       1.11%           estimates
cells added, removed,     n/a         0, 0, 0, 0     n/a         0, 0, 0, 0      the ECO's goals
moved, resized
nets rerouted             n/a         8 (at most 8)  n/a         0 (at most 0)
DRC beyond stock rules    0           0              0           0               the default draw of windows
========================  ==========  =============  ==========  ==============  ===========================

The top bench has 17 runs since release 1.4 (``last_block`` was added), against 16 in release 1.3.
The two top runs draw their mutants from different sources, release 1.3's RTL and the ECO's patched
copy, and the draws differ: both have survivors 0 and 21 (all) and 92 and 93 (control), and the
ECO's draw has survivor 16 (all) as well, the mesh FIFO's last flag read from the other half of the
FIFO, which cannot show because every mesh burst has four beats (``tb/README.rst``, Not checked).
In the ECO's working run so-top-eco1-2 the draw scored 28 of 30. Both are above the bar of 26.

The own checks of release 1.3 (``make checks``) printed the same lines as in release 1.3's
release: scan shift through all chains (0.06% and 0.11% apart), BIST from AHB and the TAP on the
final netlists (5,200 and 5,210 cycles, clean and with macro 53 failing), the four-state reset
run, the layout targets, flat timing in four modes at SS, TT and FF (hold +10.6 ps at FF,
insertion 466.3 to 507.1 ps at SS, skew 40.8 ps), and the gating checks: port traces equal to
release 1.2's in 20 channel and 24 top runs (the top bench's new ``last_block`` run included), and
every signal equal with the gates held open in 10 channel and 12 top runs. The ECO's own checks
(``make eco1-checks``) printed:

.. code-block:: text

   eco equivalence: the whole netlists differ at u_regs.cfg_ignored$_SDFFE_PP0P_:data alone (of 29783 points)
   eco equivalence: with u_regs.cfg_ignored's data cut in both, equal: 247 outputs, 7206 registers, 781 macro inputs
   eco equivalence: PASS
   eco: the SCANDEFs of release 1.3's channel and the ECO's are equal (4 chains)
   scan shift dwp_channel: PASS 4 of 4 chains shift ([1790, 1791, 1791, 1791] flops, spread 0.06%)
   scan shift dwp_top: PASS 32 of 32 chains shift
   bist run dwp_top: PASS no failing macro through AHB and TAP alike, 5200 cycles from the AHB BIST_CTRL write to DONE (limit 10000)
   bist run dwp_top: PASS macro 53 (channel 5, macro 3) failing alone through AHB and TAP alike, 5210 cycles from the TAP BIST_CTRL update to DONE (limit 10000)
   reset x dwp_top netlist: PASS 0 unknown or BIST samples over 400 cycles, BIST_STATUS[3:0] 0000
   layout targets dwp_channel: PASS ... 7163 registers within 15.3 um of one, 3 taken by ECOs
   flat timing func FF: PASS setup -0.0 ps, hold 10.6 ps, clk insertion 268.7 to 304.1 ps, skew 35.4 ps over 59298 clock pins (88 SRAM, 282 held constant)
   flat timing: PASS in 4 modes at SS TT FF

``make handoff`` in the same clone then wrote the 31 hand-off files (516.8 MB) in 55 seconds, and
every view check passed. They are release 1.4's: the channel's GDS is the ECO's (the same SHA-256
as ``build/eco1/final.gds``), its netlist and SPEF hold the ECO's nets, its Liberty views were
written from the ECO's database, the top's GDS is the merge with the ECO's channel, and the make
step printed "handoff: the channel's LEF is release 1.3's", after comparing the two LEFs byte for
byte.

Release 1.3 (rel-ch-5 and rel-top-5)
====================================

Release 1.3 changes the RTL after freeze: each stage-level clock gate of the channel follows its
own part's work, and the configuration storage, the mesh FIFO and every SRAM clock pin have
gates of their own (run record "Clock gating"). A clean clone of ``ccf657f`` ran ``make signoff
SIGNOFF_FLAGS=--release`` in 127 minutes. Its channel run passed and so did the own checks, but
the top's run was killed by the kernel for want of memory 16 minutes in, while a CI run and
further DRC draws of both levels ran beside it (the CI run's mutant proofs took 9 GB each), so the
command ended with an error. The top's release run was then made again in the same clone with
the same command line, beside lighter work, in 47 minutes. The clone's channel and top DEFs
are identical, byte for byte, to the working build that so-ch-8 and so-top-5 judged. The release
commit is ``f3bfd3d``: the commits after ``ccf657f`` change the CI's constraint check (which
``make signoff`` does not run), a sign-off configuration for the drop on the requirements' basis,
run records and documents, so every file that ``make signoff`` reads is the same.

::

    signoff run signoff/dwp_channel.toml --release      (clone at ccf657f)
    PASS  mutants      2 of 2 items passed
    PASS  record       15 of 15 items passed
    SIGNOFF PASS dwp_channel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    signoff run signoff/dwp_top.toml --release          (clone at ccf657f, second run)
    PASS  drc          3 of 3 items passed, 2824 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS dwp_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

========================  ============  ============  =========================================
figure                    rel-ch-5      rel-top-5     note
========================  ============  ============  =========================================
bench                     13 of 13      16 of 16      0.921 and 0.864 pixel/cycle
mutants, all              30 of 30      26 of 30      survivors as listed in ``tb/README.rst``
mutants, control          18 of 20      18 of 20
setup at SS               +24.8 ps      0.0 ps        the top's TCK lockup latch borrows
hold at FF                +14.1 ps      +10.1 ps      equal to so-ch-8 and so-top-5
power in the workload     39.47 mW      324.2 mW      estimates
static IR drop            0.24%         1.11%         7.75 mV at the top (estimates)
DRC beyond stock rules    0             0             the default draw of windows
========================  ============  ============  =========================================

The own checks that ``make signoff`` ran afterwards printed the same lines as checks-5: scan shift
through all chains (0.06% and 0.11% apart), BIST from AHB and the TAP on the final netlists (5,200
and 5,210 cycles), the four-state reset run, the layout targets, flat timing in four modes at SS,
TT and FF (hold +10.6 ps at FF, insertion 466.3 to 507.1 ps at SS, skew 40.8 ps, the 88 SRAM clock
pins of the capture mode held constant and set aside), and the gating checks: port traces equal
to release 1.2's in 20 channel and 22 top runs, every signal equal with the gates held open in 10
channel and 11 top runs, the gate activity, and March C- failing bank 3 behind a stuck gate.
``make handoff`` in the same clone then wrote the 31 hand-off files (516.8 MB) in two minutes, and
every view check passed; the SCANDEFs name no spare cell.

Release 1.2 (rel-ch-4 and rel-top-4)
====================================

Release 1.2 adds spare cells at both levels (run record "Spare cells") and the ``scatter``
frame's own mesh stream and derived bound in the channel bench. A clean clone of ``b026fea`` ran
``make signoff SIGNOFF_FLAGS=--release`` in 113 minutes without an error. The clone's channel
DEF and netlist and its top DEF and netlist are identical, byte for byte, to the working build
that so-ch-6 and so-top-4 judged.

::

    signoff run signoff/dwp_channel.toml --release      (clone at b026fea)
    PASS  mutants      2 of 2 items passed
    PASS  record       15 of 15 items passed
    SIGNOFF PASS dwp_channel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    signoff run signoff/dwp_top.toml --release          (clone at b026fea)
    PASS  drc          3 of 3 items passed, 4701 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS dwp_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

========================  ============  ============  =========================================
figure                    rel-ch-4      rel-top-4     note
========================  ============  ============  =========================================
bench                     13 of 13      16 of 16      0.921 and 0.864 pixel/cycle
mutants, all              29 of 30      28 of 30      survivors as listed in ``tb/README.rst``
mutants, control          19 of 20      19 of 20
setup at SS               +30.9 ps      0.0 ps        the top's TCK lockup latch borrows
hold at FF                +12.2 ps      +9.5 ps       equal to so-ch-6 and so-top-4
static IR drop            0.35%         1.32%         9.22 mV at the top (estimates)
DRC beyond stock rules    0             0             the default draw of windows
spare clusters            26            36            registers within 14.7 and 16.0 um
========================  ============  ============  =========================================

The own checks that ``make signoff`` runs afterwards printed the same lines as checks-4: scan
shift through all chains (0.06% and 0.11% apart), BIST from AHB and the TAP on the final
netlists (5,200 and 5,210 cycles), the four-state reset run, the layout targets with the spares,
and flat timing in four modes at SS, TT and FF (hold +10.3 ps at FF, insertion 449.0 to 487.3 ps
at SS, skew 38.2 ps). ``make handoff`` in the same clone then wrote the 31 hand-off files
(515.2 MB) in under three minutes, and every view check passed. The hand-off netlists hold the
spares, 312 cells in ``dwp_channel.v``, 612 in ``dwp_top.v`` and 924 in ``dwp_top_hier.v``
(the partition's module once), and the SCANDEFs name none of them.

Release 1.1, final runs (rel-ch-3 and rel-top-3)
=================================================

Release 1.1's bench changed after ``512dfa0``: the channel's ``cache`` run (the LRU update
after a lookahead hit and at an allocation) and the top's LRU rounds were added. The release
was therefore run again on a clean clone of ``18fbfd2`` with ``make signoff
SIGNOFF_FLAGS=--release``. The design files are those of ``512dfa0``: the
clone's channel DEF and netlists and its top DEF and netlist are identical, byte for byte, to
the working build that so-ch-5 and so-top-3 judged.

::

    signoff run signoff/dwp_channel.toml --release      (clone at 18fbfd2)
    PASS  mutants      2 of 2 items passed
    PASS  record       15 of 15 items passed
    SIGNOFF PASS dwp_channel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    signoff run signoff/dwp_top.toml --release          (clone at 18fbfd2)
    PASS  drc          3 of 3 items passed, 5996 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS dwp_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

========================  ============  ============  =========================================
figure                    rel-ch-3      rel-top-3     note
========================  ============  ============  =========================================
bench                     13 of 13      16 of 16      0.921 and 0.864 pixel/cycle
mutants, all              29 of 30      28 of 30      top: 1 proved equivalent, 1 set aside
mutants, control          19 of 20      19 of 20      channel: 2 proved equivalent
hold at FF                +9.2 ps       +9.0 ps       equal to so-ch-5 and so-top-3
static IR drop            0.28%         1.32%         9.22 mV at the top (estimates)
DRC beyond stock rules    0             0             the default draw of windows
========================  ============  ============  =========================================

Both record checks compared every recorded figure with ``runs/signoff.csv`` and found them
equal. The top's mutant proofs ran to the end this time (rel-top-2's were killed for memory);
its survivors are the three of the usual draw that ``tb/README.rst`` explains. The channel's
survivors are the clock gate's test enable and the grid interpolator's timing-only fault, also
listed there.

The make took 158 minutes: 12 for both levels from synthesis to GDS, 33 for the
channel's release run, 101 for the top's (its DRC beside a further DRC draw of the top, seed 14)
and 12 for the own checks, which printed the same lines as checks-3. Release 1.1 is
commit ``18fbfd2``; the commits after it change documents and run records only.

Release 1.1 (runs rel-ch-2 and rel-top-2)
=========================================

A clean clone of commit ``512dfa0`` ran ``make signoff SIGNOFF_FLAGS=--release``: both levels
from synthesis to GDS, the whole release run of each level, then the own checks. Its channel
DEF and netlist and its top DEF and netlist are identical, byte for byte, to those that so-ch-5
and so-top-3 judged; the top's GDS differs in its header only.

::

    signoff run signoff/dwp_channel.toml --release      (clone at 512dfa0)
    SIGNOFF PASS dwp_channel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    signoff run signoff/dwp_top.toml --release          (clone at 512dfa0)
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS dwp_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top's release run compared its figures with release 1.0's record, which the clone held; they
lay within 2% (hold 9.05 against 9.55 ps, wire length 637,144 against 637,731 um). It printed the
same figures as so-top-3, which ran beside it in the working build and wrote release 1.1's
record (commit after ``512dfa0``). The two whole runs of the top shared the machine: the release
run took 107 minutes, 72 of them in DRC, and so-top-3 175 minutes. In the release run the
mutants scored 27 of 30 and 19 of 20 (so-top-3: 28 and 19), and its survivors were not tried for
equivalence, because the proof was killed (``yosys exited with -9``), most likely for want of
memory beside the other run; the bars of 26 and
14 held all the same.

The channel's figures equal so-ch-5's (record check 15 of 15). The channel's release run took
34 minutes beside the top's whole run so-top-3.

The own checks at the end of the clone's make (scan shift of every chain, BIST from AHB and from
the TAP, clean and with macro 53 faulted, the four-state start, layout targets, flat timing in
four modes at SS, TT and FF) printed the same lines as checks-3 in the working build, and the
make ended without an error after 157 minutes.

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
