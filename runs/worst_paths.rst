Worst paths of both levels
==========================

The sign-off runs give slack figures by mode and corner. This record names the path behind each
level's worst setup figure at SS and worst hold figure at FF, read from the runs' own path
reports (``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``): the channel from so-ch-6, the top
from so-top-4, both with the spare cells of release 1.2. Setup binds in the functional, capture
and BIST modes alike (shift runs at 100 MHz), and hold gives the same paths in every mode, so the
functional mode stands for all four. Times are in ps; "clock" is the clock's arrival at the
register.

Channel, setup at SS: +30.9 ps
------------------------------

From ``u_bicubic.tap_x_s3[2][2]`` to ``u_bicubic.product_h_s4[2][27]``, both on ``clk``: one
tap of the horizontal bicubic filter times its coefficient, the product's bit 27. In so-ch-5 the
same start point led the report, into bit 22, with +28.5 ps.

=============================================  ======  ======
step                                           delay   time
=============================================  ======  ======
launch clock (gate ``u_gate_back``, 4 levels,           220.8
leaf ``clkbuf_leaf_3``)
clock to QN (SDFHx1)                             82.5   303.3
coefficient select (INV, AO32, OR2 at fanout     93.8   397.1
16)
partial product (OA332)                          62.7   459.8
carry-save adder tree, 14 cells (FAx1, MAJx2,   482.3   942.1
INV, OR2)
final carry and sum (AOI22, OA21, MAJx2 x3,     191.3  1133.4
AND2)
required (capture clock 1180.2 at                      1164.3
``clkbuf_leaf_1``, uncertainty -30.0,
pessimism removed +30.6, setup -16.5)
=============================================  ======  ======

The path is still the adder tree of one tap's product, which the filter's pipeline gives one cycle:
913 ps from clock to data, 830 ps of it logic behind the register. Its capture clock reads 40.6 ps
earlier than its launch clock, as it did in so-ch-5 (41.6 ps), but most of that is not a real
difference. Both registers hang on the same branch of the ``u_gate_back`` tree, down to
``clkbuf_2_0__f__07781_``, and the timer takes that shared part late for the launch and early for
the capture, which the pessimism removal gives back (30.6 ps). What is left, 10.0 ps, lies between
the two leaf buffers under that branch: ``clkbuf_leaf_3`` drives 56 sinks and 30.9 fF, 43.3 ps
late, and ``clkbuf_leaf_1`` drives 56 sinks and 23.7 fF, 33.6 ps early. The path therefore loses
about 10 ps to the tree, not 42 ps as the so-ch-5 figures read before pessimism removal, and the 30
ps uncertainty costs it more.

Two changes would recover most of the 10 ps, and neither is needed for a target: clustering the
tap and product registers of one filter lane on one leaf, so that the whole tree is common to the
path, or delaying the ``product_h_s4`` leaf by a buffer after the tree (useful skew) as far as the
next stage's paths allow. A larger gain needs a shorter adder tree, which is an RTL change. Of the
next four paths in the report, three run from the same tap into bits 26, 22 and 25 of the same
product and one through the vertical filter's column sum, 1.5 to 2.6 ps behind.

Channel, hold at FF: +12.2 ps
-----------------------------

From input port ``rdrsp_err`` to ``beat_err``, the refill beat's error flag. The port's input
delay is counted from the clock's arrival at the port registers (103.7 ps), as the
specification's port budget takes it.

=============================================  ======  ======
step                                           delay   time
=============================================  ======  ======
port budget, from the port registers' clock             113.5
input buffer (BUFx2)                            18.2   131.7
hold buffer (BUFx4)                             17.1   148.9
required (capture clock 120.4, uncertainty             136.6
+10.0, hold +6.3)
=============================================  ======  ======

The capture register's leaf under ``u_gate_regs`` arrives 17 ps after the port registers' leaf
under ``u_gate_front``, and one hold buffer leaves 12.2 ps. In so-ch-5 the worst hold path was
the refill data input ``rdrsp_data[112]`` with +9.2 ps. The next four paths in the report
(``cfg_addr[6]``, a scan input and two register-to-register paths) lie within 1.0 ps of this one.

Top, setup at SS: 0.0 ps, and +101.8 ps on ``clk``
---------------------------------------------------

The top's worst setup figure, 0.0 ps, is again the TCK scan segment's lockup latch
``scan_lockup_15_23`` (a negative-level latch on ``tck``) fed from ``u_tap.tdo_q``: the latch
borrows 711 ps of a 9,942 ps window, and a borrowing latch shows 0.0 ps. No register of any
clock misses.

On the engine clock the worst path now runs inside hub 1, from ``u_hub_1.channel_enable_q[1]``
to ``u_hub_1.write_data_q[94]``, +101.8 ps (so-top-3: the lockup latch ``scan_lockup_16_24`` into
``u_channel_4/scan_in[0]``, +120.0 ps, now beyond the report's five paths a group):

=============================================  ======  ======
step                                           delay   time
=============================================  ======  ======
launch clock (east trunk, column tap 2, four            472.5
delay buffers, register tree)
clock to QN (SDFHx1)                             95.1   567.6
enable and burst decode (NAND2, AO33, AND5,     317.0   884.6
AO331, NOR2, AND3, AO32; 11 cells)
write select (NOR2, AND2, BUFx3 at fanout 39)    99.9   984.5
data mux (AO32, AO221)                           97.7  1082.2
two slew buffers on the wire (BUFx2)            125.9  1208.1
data mux (AO32)                                  54.0  1262.1
required (capture clock 1409.4 on the west             1363.9
trunk, uncertainty -30.0, pessimism +12.6,
setup -28.1)
=============================================  ======  ======

Hub 1 serves channels 4 to 7 and lies across the spine's middle, so its registers hang on two
column taps of the trunk. The launch register is on the east trunk's tap 2, the capture register
on the west trunk's tap 1, and only the clock port and the trunk's root are common to both, which
leaves 12.6 ps of pessimism to remove against 63.1 ps between the two arrivals. The data also
crosses from one tap's area to the other's: the two slew buffers drive 7.6 and 15.4 fF of wire.
The next four ``clk`` paths in the report run in hub 0 from ``busy_q[0]`` into its read address
registers, 1.6 to 3.0 ps behind. The path moved with the placement and the new tree, not because
of a spare: no spare cell lies on it.

Top, hold at FF: +9.5 ps
------------------------

From input port ``ahb_hwdata[31]`` to ``u_reg_bridge.held_wdata_q[31]``, on ``hclk``, in the
shift, capture and BIST modes (+12.0 ps in the functional mode, where a scan path of the AXI
master, ``w_data_q[111]`` into the SI pin of ``w_data_q[102]``, is the worst).

=============================================  ======  ======
step                                           delay   time
=============================================  ======  ======
port budget, from the port registers' clock             215.2
(``u_ahb_slave.hrdata_q[21]``, 205.9)
input buffer (HB2xp67)                           26.0   241.2
write data capture mux (AO32)                    17.6   258.8
required (capture clock 236.6, uncertainty              249.3
+10.0, hold +2.7)
=============================================  ======  ======

The ``hclk`` tree starts with 14 delay buffers, as before, and the capture register's leaf
arrives 31 ps after the leaf of the register that the port budget is counted from. Repair chose a
delay cell (HB2xp67) as the input buffer and no hold buffer, the choice of so-top-2. The next four
AHB inputs in the report (``ahb_hwdata[12]``, ``ahb_haddr[13]``, ``ahb_haddr[0]``,
``ahb_hwdata[16]``) follow within 1.0 ps. In so-top-3 the worst hold path was ``ahb_hsize[2]``
into ``u_ahb_slave.size_q[2]``, +9.0 ps.
