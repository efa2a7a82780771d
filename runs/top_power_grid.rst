Top power grid (release 1.1)
============================

The whole sign-off run so-top-2 passed the top with a static drop of 1.97% (13.7 mV on VDD,
13.8 mV on VSS, estimate) against the top's 2.0% share, at 385 mW. The figure counts each
partition at the 47.0 mW of its own run (so-ch-5), in which the SRAMs draw their Liberty power.
This record finds where that drop lay, and gives the grid that release 1.1 builds in its place.

Where the drop lay
------------------

The sign-off IR step writes the drop at every instance's supply pin (``ir/VDD.voltage.csv``) and
the current in every segment of the grid (``ir/VDD.current.csv``). Each partition appears there
as one figure. The solver draws a partition's current where the partition's vertical centre line
crosses each of its 55 M6 supply straps, so all 67 mA of a partition leave it along that one
column. From there the current runs along the 0.288 um M6 pins to the nearest M7 strap of its
net, up to the M8 and M9 mesh, and across the mesh to the bumps.

.. list-table:: Drop by place in so-top-2 (VDD, mV)
   :header-rows: 1
   :widths: 30 14 56

   * - place
     - drop
     - centre line to the nearest VDD M7 strap
   * - partitions 0 and 4 (west end)
     - 13.7
     - 2.9 um
   * - partitions 1 and 5
     - 12.7
     - 1.8 um
   * - partitions 3 and 7 (east end)
     - 11.6 to 11.7
     - 0.4 um, but four VDD bumps over the partition where the west end has five
   * - partitions 2 and 6
     - 8.2
     - 0.7 um
   * - spine cells
     - 5.8 at most
     - (611.4, 153.1) um, at the spine's south edge, above partition 3

The die's corners lie inside the corner partitions, whose figure is taken at their centre line,
so nothing is judged at a corner itself. The spread between partitions follows the distance from
their centre line to the nearest M7 strap, which the 10.8 um strap pitch left different for
each column of partitions. In the map below (upper panel) each partition carries its own figure
and the spine's cells their own. The lower panel sums the current through the M6 to M7 cuts over
5.4 um squares on a logarithmic scale: the partitions' current rises through the few M7 straps
beside each centre line.

.. image:: top_ir_before.png

Both maps in this record are drawn by ``scripts/ir_map.py`` from a run's ``ir/VDD.voltage.csv``
and ``ir/VDD.current.csv`` (``make top-ir-map`` draws the latest whole run's); this one from
so-top-2's.

By segment. The solve was repeated outside sign-off, with OpenROAD's static solver as the IR
step uses it: the same layer and cut resistances, the same bump feed points, each partition at
47.0 mW and the top's own cells (9 mW) left out. On the routed layout of release 1.0 it gives
13.65 mV on partition 0, against so-top-2's 13.70 mV. It was then run once for each layer with
that layer's resistance set almost to zero. The maps of
that solve by layer, on 5 um squares, give the voltage at each level under partition 0's centre
column.

.. list-table:: Partition 0, VDD, so-top-2 layout
   :header-rows: 1
   :widths: 44 18 38

   * - change to the solve
     - drop (mV)
     - read
   * - none
     - 13.65
     - reference
   * - M6 ideal
     - 1.41
     - the M6 pin pieces carry the whole current from the centre line
   * - M8 ideal
     - 5.23
     - the mesh spreads one column's current to the bumps
   * - M9 ideal
     - 7.76
     -
   * - M7 ideal
     - 9.35
     -
   * - V6, V7 or V8 ideal
     - 13.59, 13.37, 13.15
     - cuts add little
   * - M6, V6, M7 and V7 ideal
     - 0.40
     - a partition's current spread over its area: the mesh alone drops 0.4 mV
   * - M8, V8 and M9 ideal
     - 4.72
     - what the partition's own pins and M7 take

Under the centre column the M9 mesh stood 10.3 mV below the bumps, M8 10.7 mV, the M7 straps
beside it 11.7 mV and the M6 pins at the centre line 13.7 mV. Most of the drop therefore lies in
the mesh near the centre column, and it is large because the whole partition current reaches
the mesh there. The M6 pieces and the few M7 straps near the centre line decide how narrow that
column is.

Grid redesign
-------------

The cause lies in the top's grid over the partitions, not in the partitions' pins, so the
channel is unchanged. Three changes were tried, alone and together, by building each grid on the
floorplanned top and solving it as above (runs grid-1 to grid-7 in the table's order; VDD):

.. list-table:: Trial grids (worst partition, VDD)
   :header-rows: 1
   :widths: 56 14 30

   * - grid
     - drop (mV)
     - share of 0.70 V
   * - release 1.0
     - 13.68
     - 1.95%
   * - M8 and M9 straps 2.0 um (the kit's widest) in place of 1.6 um
     - 12.05
     - 1.72%
   * - M7 over the partitions, each net every 5.4 um
     - 12.15
     - 1.74%
   * - M7 over the partitions, each net every 2.7 um
     - 10.69
     - 1.53%
   * - both: M7 every 2.7 um, M8 and M9 2.0 um (release 1.1)
     - 9.20
     - 1.31%
   * - as above, a VDD/VSS pair centred on each partition's centre line
     - 9.05
     - 1.29%
   * - as release 1.1, with M8 and M9 1.5 um each net every 5 um
     - 7.08
     - 1.01%

Release 1.1 takes the fifth row. The top routes no signal over the partitions, so M7 there
repeats every net on the partition's own 2.7 um supply strap pitch, in a grid placed from each
partition's origin; it replaces the 10.8 um straps over the partitions and ends at the pins. In
the spine M7 keeps its 10.8 um pitch, so the spine's routing resources are those of release 1.0.
M8 and M9 go to 2.0 um, the layers' maximum width, at the same pitch and centre lines, so the
bump pads still land on two straps of their net. A pair centred on the centre line gained only
0.15 mV more, and the finer mesh of the last row doubles the V8 arrays for 2.1 mV; neither was
needed for the target. The grid script is ``flow/top_pdn.tcl``.

With the partitions' current spread over their pins, as the place-and-route tool's own solver
takes it, the same routed layouts drop 6.1 mV (release 1.0) and 3.9 mV (release 1.1) on VDD. The
sign-off solve, which draws the current at the centre line, stays the figure of record.

Result
------

The top was rebuilt from placement with the new grid (run top-final-3, about 4 minutes) and
signed off as a whole (so-top-3, with ``--record``). The partitions, their views and the top's
netlist before placement are those of release 1.0.

.. list-table:: Static drop, before and after (estimates)
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - so-top-2 (release 1.0)
     - so-top-3 (release 1.1)
   * - VDD, at the workload (385 mW)
     - 13.7 mV, 1.96%
     - 9.2 mV, 1.32%
   * - VSS, at the workload
     - 13.8 mV, 1.97%
     - 8.2 mV, 1.17%
   * - worst partition, VDD (west end)
     - 13.7 mV
     - 9.2 mV
   * - middle partitions 2 and 6, VDD
     - 8.2 mV
     - 5.6 mV
   * - the stated 2.5 and 0.8 mW per SRAM (39.5 mW a partition), trial solve of each routed
       top, worse rail
     - 11.6 mV, 1.65%
     - 7.7 mV, 1.10%
   * - top at 1.25 times the workload, worse rail, against its 2.5% (17.5 mV)
     - 17.2 mV, 2.46%
     - 11.5 mV, 1.65%
   * - both levels at 1.25 times the workload (channel 1.98 mV at the workload, so-ch-5),
       against the 3% limit
     - 19.7 mV, 2.81%
     - 14.0 mV, 2.00%

The top now meets its 1.6% target (80% of its 2.0% share) with 2.0 mV to spare. The spec-power
row solves each routed top again with the partitions at 39.5 mW; the rows at 1.25 times scale
the sign-off figures, since the static drop is linear in the current. The map of so-top-3 shows the current
rising through many more M7 straps around each centre line:

.. image:: top_ir_after.png

The whole run so-top-3 gives SIGNOFF PASS with 29 checks and wrote the record; the release run
rel-top-2 on a clean clone's identical layout gives the same figures (``runs/release.rst``).

::

    PASS  ir           2 of 2 items passed, 1489 s
            note: static, with ideal supplies: VDD at the 784 points of power.sources; VSS at the 784 points of power.sources
    PASS  drc          3 of 3 items passed, 10498 s
            note: the deck ran on 519 of the die's 2592 windows; --seed draws others
            note: 861353 markers lie in 15 rules that stock blocks break too, and are not judged
    SIGNOFF PASS dwp_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table:: The rest of the top, so-top-2 against so-top-3
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - so-top-2
     - so-top-3
   * - setup at SS (worst on ``clk``; the TCK lockup latch borrows, 0.0)
     - +82.3 ps
     - +120.0 ps
   * - hold at FF
     - +9.6 ps
     - +9.0 ps
   * - global route (design review R9)
     - no edge over, tightest 93%
     - no edge over, tightest 94%
   * - router violations, DRC markers beyond stock rules, LVS
     - 0, 0, clean
     - 0, 0, clean
   * - markers in stock rules (not judged)
     - 396,432
     - 861,353
   * - wire length, cell area
     - 637,731 um, 1,930.7 um2
     - 637,144 um, 1,930.8 um2
   * - flat insertion at SS, skew at SS/TT/FF
     - 451.4 to 490.1 ps; 38.7, 34.4, 36.1 ps (flat-1)
     - 448.8 to 492.1 ps; 43.3, 37.5, 35.5 ps (checks-3)

The top's placement, tree and repair were redone, since the grid is built before placement. The
worst ``clk`` path of so-top-2 (a hub's enable into its read request registers) lies beyond
the paths the report keeps, and the worst is now a lockup latch into a partition's scan input
(``runs/worst_paths.rst``). Hold at FF lost 0.6 ps on the same AHB input path, where the
rebuild's repair put a hold buffer in place of a delay cell (``runs/worst_paths.rst``). The extra stock markers are
the via arrays under the new M7 straps (V6.M7.AUX.2 and V7.M8.AUX.2), a rule that every grid in
the platform breaks. Skew grew by 4.6 ps at SS and stays under half of its 100 ps limit.

Not done: no dynamic (vectored) drop was run, and the current density of the new straps and
cuts was not judged (the kit gives no limits). All power and drop figures rest on the SRAMs'
typical-only Liberty and are estimates.
