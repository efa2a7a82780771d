Top placement
=============

The top was synthesized with the channel as a black box of its SS view (from the placed
channel), floorplanned with the eight partitions, and placed (``make top-place top-timing
top-route top-ir``).

Floorplan
---------

The outline follows from the channel's LEF (162.216 x 152.82 um). The height is two
partitions, a 48.6 um spine and 2.16 um of edge on each side, 358.56 um, and the width is
twice that, 717.12 um. The four partitions of a row are centred with 9.5 um between them,
which leaves 19.9 um more at the west and east ends of the spine for the AXI master and the
AHB and TAP logic. The north row is mirrored, so every partition's pins face the spine.

Results (run top-place-9)
-------------------------

- 7,723 cells of the top's own at synthesis; 13,691 after placement, 6,021 of them repair
  buffers, and 7,372 taps and end caps. Utilization 78.7% of the core, partitions included.
- Worst setup slack +79.4 ps at SS with ideal clocks; hold +33.8 ps before repair. The
  tightest path is ``rst_n`` to the AXI valid outputs (about 330 um of wire from the
  synchronizer at the spine centre).
- Global route on M2 to M7 with a 0.3 adjustment: 55 gcell edges one track over the adjusted
  capacity, all with free tracks, at the west edge of hub 1's region; M2 21%, M4 28%, M6 24%
  used. About 1,070 nets cross the west half of the spine, against about 3,120 tracks.
- Early IR estimate at TT: 0.82% on VDD and 0.90% on VSS at 1.25 times an estimated
  workload power of 346 mW (activity 0.1 on every net, before the clock tree; the SRAMs at
  their stated power), against the top's 2.0% share. This is an estimate.

An earlier run failed on the BIST fail-count popcount (-53 ps) and on ``axi_arready`` feeding
a counter directly (-20 ps). Both were fixed in the RTL by pipelining.

Not run: scan stitch at the top, clock tree, detailed route.
