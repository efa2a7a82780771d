Worst paths of both levels
==========================

The sign-off runs give slack figures by mode and corner. This record names the path behind each
level's worst setup figure at SS and worst hold figure at FF, read from the runs' own path
reports (``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``), for release 1.3: the channel from
so-ch-8 and the top from so-top-5. The clock gate enable paths come from a timing session of our
own on the same netlist, parasitics and constraints (``report_checks -to`` every gate's ``ENA``).
Setup binds in the functional, capture and BIST modes alike (shift runs at 100 MHz), and hold
gives the same paths in every mode, so the functional mode stands for all four. Times are in ps;
"clock" is the clock's arrival at the register.

Channel, setup at SS: +24.8 ps
------------------------------

From ``u_bicubic.column_s3[3][3]`` to ``u_bicubic.product_h_s4[3][22]``, both under
``u_gate_back``: one rounded column sum of the bicubic filter times its horizontal tap, bit 22 of
the product. In so-ch-6 the worst path was the same product from the tap's side
(``tap_x_s3[2][2]`` into bit 27, +30.9 ps).

=============================================  ======  ======
step                                           delay   time
=============================================  ======  ======
launch clock (gate ``u_gate_back``, 5 levels)           246.3
clock to QN (SDFHx1, fanout 12)                 137.7   384.0
operand select (INV, OA222)                     110.0   494.0
carry-save adder tree (FAx1, MAJx2, OR2,        497.4   991.4
OAI21, INV; 14 cells)
final carry and sum (AOI21, FAx1, AO21, AO32,   157.3  1148.7
XOR2)
required (capture clock 1202.7, uncertainty            1173.5
-30.0, pessimism removed +34.5, setup -33.7)
=============================================  ======  ======

As in release 1.2, the capture register's leaf reads 43.6 ps earlier than the launch register's,
and pessimism removal gives back 34.5 ps of it, since both hang on one branch of the
``u_gate_back`` tree: 9.1 ps are real. What changed is the launch: the column sum's flop drives
12 loads in this placement and takes 137.7 ps to its output, against 82.5 ps for the tap flop
that started the worst path before. The next paths in the report run into bits 22, 26 and 27 of
the same products and through the vertical column sums, within 4.5 ps. None of them touches a
clock gate or an SRAM.

Channel, hold at FF: +14.1 ps
-----------------------------

From ``u_block_seq.look_diff[0][14]`` to the scan input of ``u_block_seq.corner[0][10]``, a
neighbour in chain 0. The launch register's clock is at 113.4 ps and the capture register's at
133.9 ps, both under ``u_gate_front`` but on different leaves; pessimism removal gives back 13.9
ps, and the path's 38.5 ps from clock to scan input leave 14.1 ps over the hold time and the 10 ps
uncertainty. The next seven paths are scan inputs too, within 0.3 ps. In so-ch-6 the worst hold
path was the port input ``rdrsp_err`` (+12.2 ps).

Channel, clock gate enables
---------------------------

The enables are timed against each gate's own clock pin, which sits about 170 ps ahead of the
leaves behind it at SS. Their worst setup slack at SS is +129.8 ps, at ``u_gate_bank[4]`` (the
bank's collar enable from the window read register, through the collar's mode multiplexer), then
+152.9 ps at ``u_gate_bank[5]`` and +159.3 ps at ``u_gate_cache``. Their worst hold slack at FF is
+126.0 ps, at ``u_gate_bank[6]``. No gate enable comes near the worst paths above.

Top, setup at SS: 0.0 ps, and +73.0 ps on ``clk``
--------------------------------------------------

The top's worst setup figure, 0.0 ps, is again a TCK scan segment's lockup latch, which borrows
and shows 0.0 ps. No register of any clock misses.

On the engine clock the worst path runs inside hub 1, from ``u_hub_1.busy_q[0]`` to
``u_hub_1.write_data_q[54]``, +73.0 ps (so-top-4: ``channel_enable_q[1]`` to
``write_data_q[94]`` of the same hub, +101.8 ps).

=============================================  ======  ======
step                                           delay   time
=============================================  ======  ======
launch clock (east trunk, column tap 2, five            506.1
delay buffers, register tree)
clock to QN (SDFHx1)                            112.2   618.3
busy and burst decode (NAND2, AO33, OAI22,      330.5   948.8
INV, AND5, AO331, NOR2, AND3, AO32; 12 cells)
write select buffer (BUFx5 at fanout 64)         72.1  1020.9
data mux (AO32, AO221)                          116.1  1137.0
slew buffer on the wire (BUFx2, 21.7 fF)         78.4  1215.5
data mux (AO32)                                  90.0  1305.5
required (capture clock 1421.6 on the west             1378.5
trunk, uncertainty -30.0, pessimism +12.6,
setup -25.8)
=============================================  ======  ======

It is the kind of path that led in release 1.2: hub 1 lies across the spine's middle, so the
launch register is on the east trunk's column tap 2 and the capture register on the west trunk's
tap 1, with only the port and the trunk's root in common, and the data crosses from one tap's
area to the other's. It lost 28.8 ps against so-top-4 in the new placement, mostly in the write
select, whose buffer now drives 64 loads and 38.4 fF. The channel's new clock gating does not
reach the top's registers.

Top, hold at FF: +10.1 ps
-------------------------

From input port ``ahb_haddr[12]`` to ``u_ahb_slave.address_q[12]``, on ``hclk``: the port's
input delay counts from the ``hclk`` tree's mean arrival (207 ps, after the 14 delay buffers that
put it at the engine registers' arrival), and the port's wire, one input buffer and the address
mux (52.6 ps) leave 10.1 ps. The next paths are the other AHB address bits, within 0.5 ps. In so-top-4 the
worst hold path was ``ahb_hwdata[31]`` (+9.5 ps) on the same kind of port input.
