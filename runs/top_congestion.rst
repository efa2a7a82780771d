Spine congestion (design review R9)
===================================

The top's global route in run top-final of the first pass left 165 gcell edges over the
adjusted capacity (a 0.25 layer adjustment on M2 to M7) by 174 tracks, against the review's
"no overflow". The partitions then came down to 162.216 x 148.5 um, which made the top 699.84 x
349.92 um with the 48.6 um spine and shortened the spine's free ends from about 20 um to 11 um.
The trials below ran the top through global routing (``make top-grt`` in a build folder of
their own) on the placed channel's views; the figures are the global router's last report.

============  ===========================================================  ==============  ======
trial         floorplan and placement                                      edges over      tracks
============  ===========================================================  ==============  ======
top-final     first pass: 717.12 x 358.56 um die, spine 48.6 um, hubs in   165             174
              regions over 15-35% and 65-85% of the width
grt-1         new partitions, spine 48.6 um (699.84 x 349.92 um)           550             567
grt-2         spine 54 um (710.64 x 355.32 um)                             116             126
grt-3         no rows in the strips beside the outer partitions            47              48
grt-4         hub regions over the middle half of each served column       473             552
grt-5         hub regions over 15-42% and 58-85%                           96              96
grt-6         no hub regions                                               0               0
top-final-2   grt-6 on the routed channel's views                          0               0
============  ===========================================================  ==============  ======

Cause and fix
-------------

The congestion map of grt-1 showed the spine saturated along its length, with narrow bands
across its full height. The spine is the only place for the top's logic, and its horizontal
layers (M2, M4 and M6 at 21 to 31% average use against 1 to 5% on the upright layers) carry
all of it. A 54 um spine, which the outline goal allows, took the count to 116.

The remaining edges in grt-2 were upright ones at the spine's east corners. About 1,500 cells
had spilled from the dense ends of the spine into the 15 um strips between the outer
partitions and the die edge, and their wires came back through the corners. Those strips now
hold no rows (``flow/top_tapcell.tcl``), which left 47 edges.

The congestion report of grt-3 named the nets on the last edges: all lay at the west edge of
hub 1's region, between the hub's registers (the only cells a region takes) and the hub's logic
just outside it. A region that holds a unit's registers but not the logic between them packs
both at its edge. Moving the regions made it worse (grt-4, grt-5); with no region the placer
keeps each hub's registers and logic together, and the spine routes with no overflow (grt-6).
The AXI master, the BIST controller and the host units keep their regions, which are at the
ends and the centre, away from the hubs' traffic.

In the final top (top-final-2) the global router's last iteration reports no edge over the
adjusted capacity, and the tightest gcell is at 93% of what detailed routing can fill. Release
1.1 (top-final-3) replaces the M7 straps over the partitions only, where no signal routes, and
keeps the spine's: its global route again has no edge over, with the tightest gcell at 94%
(``build/flow_top/congestion.txt``).

``top_congestion.png`` is the global router's congestion map of top-final-3 (``make
top-congestion-picture``); ``top_routed.png`` and ``channel_routed.png`` show the routed levels.
