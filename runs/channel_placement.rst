Channel placement
=================

The channel was taken through floorplan, macro placement, taps, power grid, scan swap, global
placement, scan stitch and detailed placement (``make channel-ci channel-timing
channel-picture``), at SS with ideal clocks, 5% OCV and 30 ps of setup uncertainty.

Bank channels without rows
--------------------------

The first run on a stand-in netlist left the channels between facing banks empty. The tap
step keeps a row piece only when it is wider than 14 um less one end cap, and a 16.2 um
channel gave 14.04 um of rows. The channel is now 14.26 um of rows plus two 1.08 um keep-outs
and two sites for the site grid, 16.58 um in all. Rows went from 547 to 1,179.

Outline too small for the real count
------------------------------------

The plan's 149 x 128.5 um core reached 63.6% at placement with the real RTL (34,217 cells),
over the 53% target for the final layout. We sized the core for 53% after the clock tree and
repair, with about 10% growth: 160.056 x 150.66 um (558 rows), die 162.216 x 152.82 um
(566 rows, an even number, so the mirrored copies keep the rail order). It is about 9 um wider
than tall, so the top stays 2:1.

Pins crowding the corners
-------------------------

Pin placement had put 283 ports within 40 um of the west corner. The hubs sit in the gaps
between partitions, so we held the ports to the middle half of the spine edge.

=====================  ===========  ===========
figure                 before       after
=====================  ===========  ===========
worst setup slack      +23.0 ps     +41.9 ps
HPWL                   225,202 um   224,434 um
=====================  ===========  ===========

Result (run place-final)
------------------------

- 36,186 standard cells, 3,459 taps and end caps, 10 macros; utilization 50.3% of a
  24,114 um2 core; SLVT 5.3% of the cells.
- Scan: 7,183 scan flops in four chains of 1,795 to 1,796; no lockup latch, since the
  channel has one clock root; ``scan_en`` on a buffer tree to 7,187 pins.
- Worst setup slack +41.9 ps, TNS 0, hold +18.6 ps (ideal clocks). The worst paths are logic
  depth in the bicubic's horizontal multiply (``tap_x_s3`` to ``product_h_s4``), then the
  vertical multiplies (+49 to +60 ps) and the block sequencer's lookahead adders (+60 ps).
- A trial global route used 16.4% of M2 to M6 with no overflow.
- The placed netlist is proved equal to the RTL (scan held off, ``scan_out`` removed).

Not run: clock tree, hold repair, the fast corner, routing. This run was made before ``WAYS``
was set to 2.
