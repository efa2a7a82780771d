Worst paths of both levels
==========================

The sign-off runs give slack figures by mode and corner. This record names the path behind each
level's worst setup figure at SS and worst hold figure at FF, read from the runs' own path
reports (``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``): the channel from so-ch-5, the top
from so-top-3. Setup binds in the functional, capture and BIST modes alike (shift runs at 100 MHz),
and hold gives the same paths in every mode, so the functional mode stands for all four. Times
are in ps; "clock" is the clock's arrival at the register.

Channel, setup at SS: +28.5 ps
------------------------------

From ``u_bicubic.tap_x_s3[2][2]`` to ``u_bicubic.product_h_s4[2][22]``, both on ``clk``: one
tap of the horizontal bicubic filter times its coefficient, the product's bit 22.

=============================================  ======  ======
step                                           delay   time
=============================================  ======  ======
launch clock (gate ``u_gate_back``, 4 levels)           225.0
clock to QN (SDFHx1)                            82.7   307.7
coefficient select (INV, AO32, OR2 at fanout    79.1   401.6
16)
partial product (OA332)                         62.4   464.0
carry-save adder tree, 21 stages (FAx1, MAJx2,  628.8  1092.9
INV), 15 to 50 each
final sum (AO21, AO21, XNOR2)                   32.8   1125.7
required (capture clock 1183.4, uncertainty            1154.2
-30.0, pessimism removed +30.4, setup -29.6)
=============================================  ======  ======

The path is the adder tree of one tap's product, which the filter's pipeline gives one cycle:
900 ps of logic from clock to data, of which the adder stages take 70%. The capture clock arrives
42 ps before the launch clock (two leaves of the same gated tree), which costs the path more than
its slack. The next three paths in the report lie 3.8 to 4.9 ps behind.

Channel, hold at FF: +9.2 ps
----------------------------

From input port ``rdrsp_data[112]`` to ``beat_data[112]``, the refill data register. The port's
input delay is counted from the clock's arrival at the port registers (105.1 ps), as the
specification's port budget takes it.

=============================================  ======  ======
step                                           delay   time
=============================================  ======  ======
port budget, from the port registers' clock             110.5
input buffer (BUFx2)                            16.3   126.8
hold buffer (BUFx4)                             18.2   145.0
required (capture clock 119.3, uncertainty             135.8
+10.0, hold +6.5)
=============================================  ======  ======

The capture register's leaf arrives 14 ps after the port registers' leaf, so one buffer of hold
repair (aimed at a 5 ps margin) leaves 9.2 ps. The next paths in the report (``rdrsp_data[80]``,
``cfg_addr[0]``, ``rdrsp_tag[3]``) lie within 2.3 ps of it.

Top, setup at SS: 0.0 ps, and +120.0 ps on ``clk``
---------------------------------------------------

The top's worst setup figure, 0.0 ps, is the TCK scan segment's lockup latch ``scan_lockup_15_23``
(a negative-level latch on ``tck``) fed from ``u_tap.tdo_q``: the latch borrows 720 ps of a
9,939 ps window, and a borrowing latch shows 0.0 ps. No register of any clock misses.

On the engine clock the worst path runs from the lockup latch ``scan_lockup_16_24`` (negative-level
on ``clk``) into ``u_channel_4/scan_in[0]``, the partition's scan input, +120.0 ps:

=============================================  ======  ======
step                                           delay   time
=============================================  ======  ======
launch: falling edge, trunk, column tap, four           985.3
delay buffers, register tree
latch D to Q (DLLx1)                            97.0   1082.3
wire to the partition pin                        0.4   1082.7
required (partition clock pin 1241.1,                  1202.7
uncertainty -30.0, pessimism +26.4, the view's
setup -34.7)
=============================================  ======  ======

The latch opens on the falling edge, so the path has half a period, less the register tree's
extra delay over the partition's clock pin. In use it carries data only in shift, at 100 MHz,
since the partition's scan flops take SI only with ``scan_en`` high, but it is timed in every mode.
The worst flop-to-flop path of ``clk`` lies beyond the five paths a group that the report keeps.
In so-top-2 the clock group's worst path was a hub's ``channel_enable_q`` into its read request
registers, +82.3 ps. The rebuild moved those cells, and they are no longer among the group's worst.

Top, hold at FF: +9.0 ps
------------------------

From input port ``ahb_hsize[2]`` to ``u_ahb_slave.size_q[2]``, on ``hclk``.

=============================================  ======  ======
step                                           delay   time
=============================================  ======  ======
port budget, from the port registers' clock             217.9
(``u_reg_bridge.held_addr_q[6]``, 209.0)
input buffer (BUFx2)                            16.1   234.1
address phase mux (AO32)                        14.8   248.8
hold buffer (BUFx2)                             13.7   262.6
required (capture clock 238.6, uncertainty             253.6
+10.0, hold +5.0)
=============================================  ======  ======

The ``hclk`` tree starts with 14 delay buffers, which put it at the engine registers' mean
arrival for the shift mode, and the capture register's leaf arrives 30 ps after the leaf of the
register that the port budget is counted from. The next four AHB inputs in the report follow
within 2.4 ps. In so-top-2 the same path
had +9.6 ps, with a delay cell (HB2xp67) as its input buffer and no hold buffer. The rebuild's
repair chose a plain input buffer and one hold buffer: the path grew 1.1 ps, but the sharper slew
at D (5 ps against 14 ps) raised the register's hold time from 2.9 to 5.0 ps, which took 0.6 ps.
