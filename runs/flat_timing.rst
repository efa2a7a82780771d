Flat timing, insertion delay and skew (run flat-1)
==================================================

``make flat-timing`` times the routed top with all eight partitions flat, one session a mode
and corner: both final netlists, the top's SPEF and the channel's SPEF read once for each copy
by its instance path, the mode's sign-off SDC, and the kit's Liberty of that corner (the SRAMs'
typical view at every corner, so their paths are estimates). Insertion delay is taken from the
``clk`` port to every register clock pin and every SRAM clock pin of both levels, late derate
included; skew is the spread of those arrivals. The limits are 590 ps of insertion at SS and
100 ps of skew.

::

    flat timing func SS: PASS setup -0.0 ps, hold 24.4 ps, clk insertion 451.4 to 490.1 ps, skew 38.7 ps over 59258 clock pins (88 SRAM)
    flat timing func TT: PASS setup -0.0 ps, hold 15.6 ps, clk insertion 328.5 to 362.9 ps, skew 34.4 ps over 59258 clock pins (88 SRAM)
    flat timing func FF: PASS setup -0.0 ps, hold 10.0 ps, clk insertion 257.8 to 293.9 ps, skew 36.1 ps over 59258 clock pins (88 SRAM)
    flat timing: PASS in 4 modes at SS TT FF

The shift, capture and BIST modes give the same figures. The worst setup slack of 0.0 ps is at
the TCK lockup latches of the scan chains, which borrow time by design; no endpoint fails. The
worst hold (10.0 ps at FF) is inside a partition, 0.8 ps over the channel's own run (9.2 ps).

Insertion delay by partition (SS, func)
---------------------------------------

=============  =========  ==========  ==========  ==========  ==========  ==========
level          pins       min (ps)    max (ps)    mean (ps)   spread      SRAM mean
=============  =========  ==========  ==========  ==========  ==========  ==========
top            1,906      451.4       483.1       467.0       31.7        n/a
u_channel_0    7,169      458.9       488.4       468.7       29.5        475.3
u_channel_1    7,169      460.6       490.1       470.4       29.5        477.0
u_channel_2    7,169      456.3       485.8       466.1       29.5        472.7
u_channel_3    7,169      458.5       488.0       468.3       29.5        474.9
u_channel_4    7,169      458.9       488.4       468.7       29.5        475.3
u_channel_5    7,169      459.4       488.9       469.2       29.5        475.8
u_channel_6    7,169      459.9       489.4       469.7       29.5        476.3
u_channel_7    7,169      458.6       488.1       468.4       29.5        475.0
=============  =========  ==========  ==========  ==========  ==========  ==========

Each partition has 7,158 registers and 11 SRAM clock pins (the reorder buffer's two).

Where the spread comes from
---------------------------

The partition means lie within 4.3 ps of each other: the trunk's root at the spine's centre
drives two branch buffers, each at the midpoint of its pair of columns, and each of those two
column taps, so every tap sees the same buffer depth and nearly the same wire. Each tap drives
the clock gates of its south and north partition, which stand at the partition's clock pin, so
the two rows match by construction. The remaining 29.5 ps inside each partition is its own tree
(the channel's run gives 25.6 ps at its registers), and the SRAM pins sit 6.6 ps later than the
partition's mean. The top's registers hang on register trees from the same taps, delayed to the
partitions' mean arrival, so they fall within the partitions' range.

The first pass read 391 to 487 ps and 95.6 ps of skew at SS from the channel's Liberty view,
which folds the partition's insertion into one arc with the clock port's driving cell; flat
timing replaces that estimate.
