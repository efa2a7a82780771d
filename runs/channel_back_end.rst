Channel back end and its first whole sign-off
=============================================

The channel was taken from placement through the clock tree, global and detailed routing,
fill and GDS (``make channel-backend channel-views``), then given a whole sign-off run
(``signoff run signoff/dwp_channel.toml``). Figures are from the builds of 06:51 to 08:16 on
the RTL of that time (``WAYS = 2``, before the lookahead change).

Clock tree
----------

The clock estimate uses M5's resistance (the platform's default is about 51 ohm/um, M5 has
19). The tree is the port, one BUFx12f, the four stage gates, a BUFx12f, six branch buffers
and about 190 leaf buffers, five levels everywhere, to 7,118 flops.

The SRAM clock pins are taken off before the tree and hung on it after. The first run hung
each pin on the nearest leaf net of its own gate, and four banks landed on one leaf 55 um
away: the SRAMs were 45 to 100 ps late against the register mean and hold was -63 ps before
repair. Each SRAM pin now gets a leaf buffer of its own, driven from the branch net of the
nearest register leaf buffer. The SRAMs then sit 6 to 14 ps after the register mean, not
early as the plan suggests; hold is met.

Floorplan fault found at detailed route
---------------------------------------

The first route left four M4 spacing markers, one at the foot of each north bank. The bank
rows abutted, and a north bank's ``rd_out[0]`` pin lies 48 nm above its bottom edge, on the
south bank's obstruction. A 2.16 um gap between the bank rows took the router's violations
from 4 to 0.

IR drop
-------

The whole sign-off run failed ``ir``:

::

    FAIL  ir           0 of 2 items passed, 1431 s
            fail drop/VDD: 2.2303 % (at most 0.4), 15.6 mV at u_rob.u_sram.u_macro (111.118, 101.184)
            fail drop/VSS: 2.3111 % (at most 0.4), 16.2 mV at u_rob.u_sram.u_macro (111.118, 100.416)

The 32x46 register file is 6.08 um wide, and only one core M5 strap (5.4 um pitch) crossed it,
so its 7.8 mA (by its Liberty) went through one strap and single vias. Cells at row ends beside
the macros also dropped up to 0.6%. The core M5 and M6 straps are now on a 2.7 um pitch, and
the register file has a macro grid of wider M5 straps at 1.2 um.

==========  ======  =======
net         before  after
==========  ======  =======
VDD         2.23%   0.28%
VSS         2.31%   0.27%
==========  ======  =======

Whole sign-off (run so-ch-1) and rerun of the layout checks (run so-ch-2)
-------------------------------------------------------------------------

The whole run took 24 minutes and about 24 GB. 24 checks passed; ``structure`` (the four
constant low write address bits, now allowed with a reason), ``gatesim`` (the bench's reset
monitor counted time zero as after reset; fixed in the bench), ``mutants`` (83.3%, since
raised to 86.7% by the bench), ``ir`` (above) and ``record`` failed.

The rerun of the layout, deck, timing and logic checks on the final database passed 20 checks:

=====================  ===============================
figure                 value
=====================  ===============================
setup slack (SS)       +31.4 ps
hold slack (FF)        +11.2 ps
IR drop                0.28% (1.96 mV)
clock latency (SS)     201 ps mean
clock skew             32.5 ps
port skew              11 ps
clock slew (TT)        33 ps
router violations      0
DRC                    0 (30,553 stock markers not judged)
LVS                    clean
utilization            50.9%
placed cells           37,808
power                  46.5 mW (estimate: SRAMs by typical Liberty)
=====================  ===============================

Clock arrivals at all 7,129 sinks on the final parasitics: SS 191 to 226 ps, TT 137 to
164 ps, FF 107 to 130 ps.

By stage (ps):

=============  ===================  ===================  ================================
stage          SS setup / hold      FF setup / hold      other
=============  ===================  ===================  ================================
placement      +42.1 / +18.7        (ideal clocks)       39,742 cells
clock tree     +20.4 / +27.8        +198.8 / +15.0       1,096 hold buffers
global route   +15.5 / +35.8        +199.5 / +15.0       314 hold buffers, no overflow
final          +25.3 / +32.0        +211.8 / +11.1       37,808 cells, SLVT 5.2%
=============  ===================  ===================  ================================

Not run at that time: the function checks on the layout's RTL (they need no layout), and a
top run reading the channel's LEF and Liberty views back.
