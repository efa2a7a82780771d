Klondike-DWP integration notes
==============================

Klondike-DWP is handed to chip integration as one hardened block, ``dwp_top``, with its eight
channel partitions inside. It has no pads and no boundary-scan register. It needs an engine clock,
an AHB-Lite fabric port, one AXI4 master port into the memory interconnect, a JTAG connection to
the chip's TAP chain, scan and BIST access, and power from bumps over the whole die. The ports,
registers and protocols are specified in the interface document, and the design in the
specification.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 12 14 14 60

   * - clock
     - port
     - frequency
     - relation and use
   * - ``clk``
     - ``clk``
     - 1.0 GHz
     - engine clock; also the AXI clock
   * - ``hclk``
     - ``hclk``
     - 400 MHz
     - AHB-Lite fabric clock, asynchronous to ``clk``
   * - ``tck``
     - ``tap_tck``
     - 50 MHz
     - TCK, asynchronous to both

Every crossing between the three clocks goes through the block's own synchronizers, so no phase
relation is needed between them. If the chip derives ``hclk`` by division, it gives the block that
divided clock at the ``hclk`` port, so the AHB port is timed against the clock its registers use.
In scan shift the tester drives all three clocks in phase at 100 MHz, and the scan chains pass
from one clock to the next. The block delays its ``hclk`` and ``tck`` trees to the mean arrival of
its engine registers, so the three clock ports need no skew between them beyond the tester's
own. In capture and BIST the clocks run at their functional frequencies.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - reset
     - kind
     - needs
   * - ``rst_n``
     - asynchronous assertion, released inside through a synchronizer; the AXI link's ARESETn
     - low for at least 32 ``clk`` cycles with ``clk`` running; the interconnect resets its side of
       the AXI link with the same signal
   * - ``hresetn``
     - AHB-Lite reset; may fall asynchronously, must rise in step with ``hclk``
     - low for at least three ``hclk`` rising edges
   * - ``tap_trst_n``
     - asynchronous, also with TCK stopped
     - released while TCK is low or stopped

The three resets may be asserted and released in any order, and each may be used alone. At power-up
we expect all three asserted together. ``tap_trst_n`` must be asserted at power-up (tie it to the
chip's TRST or power-on reset), so that the TAP starts in Test-Logic-Reset even if TCK never runs.
After ``rst_n`` has been released, AHB accesses may get ERROR for a short time (the interface
document gives the bound), and channel registers answer ERROR until the channels' own reset has
run out. Boot software therefore reads ID until it answers OKAY with 0x4457_0100, and then a
channel's STATUS until that answers OKAY too.

Port timing
-----------

.. list-table::
   :header-rows: 1
   :widths: 16 44 20 20

   * - interface
     - ports
     - input and output delay
     - clock
   * - AXI4
     - ``axi_*``
     - 400 ps
     - ``clk``
   * - AHB-Lite
     - ``ahb_*``, ``irq``
     - 1.0 ns
     - ``hclk``
   * - TAP
     - ``tap_*``
     - 8 ns
     - ``tck``
   * - scan shift
     - every port
     - 30% of 10 ns
     - the shift clocks

The budgets are measured from the mean arrival of the clock at the block's registers, which the
chip balances to its own registers. For an input, the logic outside may take up to the budget from
its clock edge to the block's pin; for an output, it may need up to the budget from the block's pin
to the setup of its capturing register. The minimum delay outside is taken as 0 for hold. Every
input is assumed driven by a ``BUFx4_ASAP7_75t_R`` and every output loaded with 5 fF. ``tap_tdo``
changes on the falling edge of TCK and is captured outside on the rising edge.

Clock insertion delay and skew
------------------------------

The engine clock reaches every flop and SRAM clock pin of the block within 590 ps of the ``clk``
port at SS with the 5% late derate, with at most 100 ps of skew between them at every corner.
The clock port sits at the middle of the north edge, over the channel between partitions 5 and
6, and the trunk runs from there on M7 and M6 to the eight partitions and the top's own
registers, which are delayed to the partitions' mean internal arrival. The chip balances its
neighbour on the network on chip to the block's mean insertion delay, which the Liberty views of
the hand-off carry, so that the AXI budget of 400 ps holds on both sides. The ``hclk`` and
``tck`` trees are small, delayed to the engine registers' mean arrival for scan shift, and their
latencies are in the same views.

Hand-off views
--------------

``make`` builds the views from a clean checkout. The table names the target of each, and the
views of the top that have no target yet are marked planned.

.. list-table::
   :header-rows: 1
   :widths: 20 56 24

   * - view
     - content
     - target
   * - GDS
     - the top with the eight partitions merged in
     - ``top-final``
   * - LEF
     - abstract of the top: outline 717.12 x 358.56 um, pins, and obstructions on M1 to M9
     - planned
   * - Liberty
     - one timing view per corner: SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C);
       each written in a session with that corner alone and without the port driving cell in its
       arcs; arcs through the SRAMs are estimates, since the SRAMs have typical views only
     - planned for the top; ``channel-views`` for the partition
   * - netlist
     - Verilog of the top and the channel partition, with the scan chains stitched
     - ``top-final``, ``channel-final``
   * - SPEF
     - extracted parasitics of the top and of the partition
     - ``channel-final``; planned for the top
   * - SDC
     - one file per mode: ``func``, ``shift``, ``capture`` and ``bist``
     - in ``constraints/``
   * - scan chain definitions
     - SCANDEF of the 32 chains with their ports, order, lockup latches and inversions, and a
       plain listing
     - ``top-scan-view``
   * - test results
     - the scan shift simulation through every chain and the BIST run, on the final netlists
     - ``scan-shift-top``, ``bist-top``

Scan
----

The block has 32 full mux-D scan chains, from ``scan_in[k]`` to ``scan_out[k]``, each about 1,850
bits long and balanced to 2%. Chain k runs through a segment of 68 or 69 of the top's flops, a
lockup latch at the partition edge and chain k mod 4 of channel floor(k / 4), about 1,780 flops.
Twelve more lockup latches sit where a top segment passes from ``clk`` to ``hclk`` or from
``hclk`` to ``tck`` flops. The scan flops have only an inverted output, so a chain inverts the
data that passes an odd number of them, which the chain definitions state.

.. list-table::
   :header-rows: 1
   :widths: 20 14 14 52

   * - mode
     - ``test_mode``
     - ``scan_en``
     - other inputs during the mode
   * - shift
     - 1
     - 1
     - ``rst_n`` and ``hresetn`` high, ``tap_trst_n`` low, all clocks at 100 MHz in phase
   * - capture
     - 1
     - 0
     - as in shift; launch and capture at the functional frequencies

``test_mode`` blocks every SRAM enable, so scan leaves memory contents alone, and it bypasses the
``rst_n`` synchronizer, so the tester controls the engine reset directly. Holding ``tap_trst_n``
low keeps the TAP in Test-Logic-Reset, so scan can never request a BIST run. The ``rst_n``
synchronizer and the TAP's controller, instruction register and BIST request flop are not on the
chains.

BIST
----

March C- runs on all 80 SRAMs in parallel at speed, in about 5,200 engine cycles. It can be started
and read both from AHB and from the TAP, so a tester needs only the TAP. A run needs every channel
idle, the AXI port quiet and no channel register access in flight, and it ends with a reset of
every channel, which returns their registers, coefficient tables included, to their reset
values.

Power and bumps
---------------

The block has one supply, VDD at 0.70 V nominal (0.63 V at SS, 0.77 V at FF), and VSS. It expects
bumps on a 50 um pitch over the whole die, VDD and VSS alternating in a checkerboard, each with a
16 um pad on the block's M9 straps. The bumps are centred on the die, 14 columns by 7 rows, 49
for each net, the first (a VDD bump) at (33.56, 29.28) um from the lower left corner, and each
pad lies over two 1.6 um M9 straps of its net. The plan put the workload power at about 0.23 W
(estimate), some 10 to 13 mA a VDD bump at 1.25 times the workload. The SRAMs' Liberty power
(2.8 mW for a 256x64 and 5.5 mW for the 32x46) is above the figures the plan took for them, and
the IR runs use it, so the sign-off power of the block is higher than the plan's. The block keeps
its static IR drop within 2.4% of VDD at the workload, 2.0% from the bumps to the partition pins
and 0.4% inside a partition, and the drop in the package and the bumps is the chip's. There are no
power switches and no retention.

AXI master
----------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - value
   * - read IDs
     - {channel, tag}: tags 0 to 8 of each channel, 72 IDs; tags 9 to 15 are never used
   * - reads in flight
     - at most 66 a channel, 528 in all
   * - write IDs
     - {channel, 4'b0000}, 8 IDs
   * - writes in flight
     - not limited by the block; the interconnect keeps them at or below 1,023
   * - read bursts
     - 64 bytes, aligned (ARLEN 3, ARSIZE 4, INCR)
   * - write bursts
     - 16 bytes, aligned, all strobes (AWLEN 0, AWSIZE 4, INCR)
   * - response channels
     - ``axi_rready`` and ``axi_bready`` high whenever the engine is out of reset
   * - bandwidth at the sustained workload
     - about 0.6 read beats and 0.3 write beats a cycle with eight channels (9.6 and 4.8 GB/s)
   * - latency
     - built for a first read beat 64 to 128 cycles after the address

The port has no AxCACHE, AxPROT, AxLOCK, AxQOS, AxREGION or user signals, and the interconnect
ties its inputs for them as the chip's memory map needs (the traffic is plain data, normal memory).

Software sequences
------------------

Configure and start channel 2, whose registers start at 0xA000 (0x8000 + 0x1000 x 2). The example
takes a 1280 x 800 source plane at 0x8000_0000 to a 1280 x 720 output plane at 0x8100_0000, with
the mesh of 81 nodes by 46 rows at 0x8200_0000.

.. list-table::
   :header-rows: 1
   :widths: 18 18 22 42

   * - address
     - register
     - value
     - note
   * - 0x0004
     - CHAN_EN
     - 0x0000_0004
     - read-modify-write in a real driver
   * - 0xA008
     - SRC_BASE
     - 0x8000_0000
     - 
   * - 0xA00C
     - SRC_STRIDE
     - 0x0000_0500
     - 1280 bytes
   * - 0xA010
     - SRC_SIZE
     - 0x0320_0500
     - height 800, width 1280
   * - 0xA014
     - DST_BASE
     - 0x8100_0000
     - 
   * - 0xA018
     - DST_STRIDE
     - 0x0000_0500
     - 1280 bytes
   * - 0xA01C
     - DST_SIZE
     - 0x02D0_0500
     - height 720, 80 blocks
   * - 0xA020
     - MESH_BASE
     - 0x8200_0000
     - 
   * - 0xA024
     - MESH_STRIDE
     - 0x0000_0180
     - 324 bytes a row, rounded up to 384
   * - 0xA400 to 0xA4FC
     - COEF
     - 
     - only for a table other than the reset one
   * - 0xA000
     - CTRL
     - 0x0000_0003
     - START and IRQ_EN

After the interrupt, software reads IRQ_STATUS to find the channels that finished, reads each one's
STATUS (DONE, and RD_ERR, WR_ERR and CFG_IGNORED for trouble) and writes 0x0000_001E to STATUS to
clear them, which lowers ``irq``. A channel's configuration stays in place, so the next frame needs
only new base addresses and a START.

Run BIST from AHB:

1. Check that BUSY_STATUS reads 0.
2. Write 0x0000_0001 to BIST_CTRL.
3. Poll BIST_STATUS until DONE or REFUSED is set. REFUSED means that a channel was busy or a
   transfer or register access was in flight. Try again later.
4. On DONE, PASS tells the result. Otherwise bits [10:4] give the number of failing macros,
   [17:11] the first one (10 x channel + macro, where 0 to 7 are banks, 8 the mesh buffer and 9
   the reorder buffer), and BIST_MAP0 to BIST_MAP2 the full map.
5. Configure the channels again before the next frame.

While the run lasts, channel registers answer ERROR and top registers answer normally. A
channel register access sent in the same engine cycle as the BIST request wins, and the request
is then refused.

Run BIST from the TAP: shift 4'b0100 (BIST_CTRL) into the instruction register, shift a 1 through
Shift-DR and pass Update-DR, which requests the run on the rising TCK edge that leaves
Update-DR. Then shift 4'b0101 (BIST_STATUS) into the
instruction register and read the 98-bit data register, LSB first, until bit 0 (DONE) or bit 2
(REFUSED) is set. A run takes about 5.2 us, some 260 TCK cycles at 50 MHz, so the first reads
show RUNNING (bit 3).

IDCODE manufacturer field
-------------------------

IDCODE reads 0x1D3E_0001: version 1 in bits [31:28], part number 0xD3E0 in bits [27:12] and bit 0
set. The manufacturer identity in bits [11:1] is 0 in the delivered block, and chip integration
must set it to the JEDEC code of the chip's maker. The field is a constant of ``dwp_tap``
(``IDCODE_VALUE``) inside the hardened top, with no port or strap to set it. Integration can
change it only by changing that constant and building the top again, or by an engineering change
of the delivered netlist where synthesis has left those bits on tie cells.
