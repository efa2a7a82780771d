Klondike-DWP integration notes
==============================

Klondike-DWP is handed to chip integration as one hardened block, ``dwp_top``, of 710.64 x 355.32
um with its eight channel partitions inside. It has no pads and no boundary-scan register. It
needs an engine clock in common with its neighbour on the network on chip, an AHB-Lite fabric
port, one AXI4 master port into the memory interconnect, a JTAG connection to the chip's TAP
chain, scan access, and power from bumps over the whole die. The ports, registers and protocols
are specified in the document Klondike-DWP interface, and the design in the Klondike-DWP
specification. Every measured figure here names the run that made it. Both levels pass their whole
sign-off runs of release 1.5 (so-ch-10 and so-top-6) and its release runs (rel-ch-7 and
rel-top-7).

Instantiation
-------------

The block is the module ``dwp_top`` and has no parameters, since the cache's ``WAYS`` is fixed
inside it. Its netlist instantiates the partition ``dwp_channel`` eight times as a hard macro, and
a hierarchical netlist that includes the partition's own netlist is supplied for gate-level
simulation (see `Hand-off views`_). The block routes on M1 to M7 and carries its supply mesh on M8
and M9. Its abstract blocks every layer from M1 to M9 over the whole die, so the chip routes
nothing across it.

.. list-table::
   :header-rows: 1
   :widths: 26 46 28

   * - ports
     - connect to
     - pins
   * - ``clk``, ``rst_n``
     - the engine clock, from the tree that also clocks the block's neighbour on the network on
       chip, and that link's ARESETn
     - north edge, M7, ``clk`` at x = 355.34 um and ``rst_n`` 1 um east of it
   * - ``axi_*``
     - one AXI4 slave port of the memory interconnect, on ``clk``
     - west edge, M4 and M6, y = 152.84 to 202.48 um
   * - ``hclk``, ``hresetn``, ``ahb_*``, ``irq``
     - the AHB-Lite fabric and its reset; ``irq`` to the interrupt controller, on ``hclk``
     - east edge, M4 and M6, same span
   * - ``tap_*``
     - the chip's TAP chain, with ``tap_tdo_en`` enabling ``tap_tdo``; ``tap_trst_n`` from the
       chip's TRST or power-on reset
     - east edge
   * - ``test_mode``, ``scan_en``, ``scan_in[31:0]``, ``scan_out[31:0]``
     - the chip's test control; ``test_mode`` and ``scan_en`` are held low in functional
       operation
     - east edge
   * - ``VDD``, ``VSS``
     - bumps on the block's M9 straps (see `Power and bumps`_)
     - M9 over the whole die

The AXI and host pins lie within the spine between the two partition rows, which is the only
part of the die with the block's own logic.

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
relation is needed between them. If the chip derives ``hclk`` by division, it gives the block
that divided clock at the ``hclk`` port, so that the AHB port is timed against the clock its
registers use. In scan shift the tester drives all three clocks in phase at 100 MHz and the
chains pass from one clock to the next, so the block delays its ``hclk`` and ``tck`` trees to
the mean arrival of its engine registers. The three clock ports then need no skew between them
beyond the tester's own. In capture and BIST the clocks run at their functional frequencies.

Insertion delay. The engine clock reaches every flop and SRAM clock pin of the block within
590 ps of the ``clk`` port at SS with the 5% late derate, with at most 100 ps of skew between
them at every corner. The 590 ps limit is the budget against the neighbour on the network on
chip. The chip balances that neighbour's registers to the block's mean insertion delay, so that
the AXI budget of 400 ps holds on both sides. Flat timing of the routed block with all
eight partitions (run flat-1) measures the following, from the ``clk`` port to 59,258 clock pins
with the late derate. The SRAM clock pins use the SRAMs' typical Liberty at every corner, so
their arrivals are estimates.

.. list-table:: Clock insertion delay and skew (run flat-1)
   :header-rows: 1
   :widths: 20 40 40

   * - corner
     - insertion delay
     - skew
   * - SS
     - 451.4 to 490.1 ps
     - 38.7 ps
   * - TT
     - 328.5 to 362.9 ps
     - 34.4 ps
   * - FF
     - 257.8 to 293.9 ps
     - 36.1 ps

At SS the eight partitions' mean arrivals lie between 466.1 and 470.4 ps, and the top's own
registers, delayed into the same range, average 467.0 ps. The port budgets below count from that
mean, so the neighbour is balanced to about 467 ps at SS.
The block's Liberty views carry the insertion delay in their arcs. The ``hclk`` and ``tck``
trees are small, and their latencies are in the same views.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - reset
     - kind
     - needs
   * - ``rst_n``
     - asynchronous assertion, released inside through a synchronizer; the AXI link's ARESETn
     - low for at least 32 ``clk`` cycles with ``clk`` running; the interconnect resets its side
       of the AXI link with the same signal
   * - ``hresetn``
     - AHB-Lite reset; may fall asynchronously, must rise in step with ``hclk``
     - low for at least three ``hclk`` rising edges
   * - ``tap_trst_n``
     - asynchronous, also with TCK stopped
     - low at power-up; released while TCK is low or stopped, with TMS high

The three resets may be asserted and released in any order, and each may be used alone. At
power-up all three are expected asserted together, and ``tap_trst_n`` must be asserted then (tie
it to the chip's TRST or to the power-on reset). After ``rst_n`` rises, AHB accesses may get
ERROR for up to 64 engine cycles, and channel registers answer ERROR until the channels' own
reset has run out. Boot software therefore reads ID until it answers OKAY with 0x4457_0100, and
then a channel's STATUS until that answers OKAY too.

Power-up with TCK stopped. The TAP's controller, instruction register and BIST request flop
reset asynchronously on ``tap_trst_n``, so TCK may stay stopped for as long as the chip likes.
The TAP then sits in Test-Logic-Reset with ``tap_tdo`` and ``tap_tdo_en`` low, and no BIST run
can start. Four-state simulations with ``tap_trst_n`` low and TCK stopped from time zero, on the
RTL and on the routed netlists, show every control output known and no channel in BIST over 400
cycles of ``clk`` and ``hclk`` while both other resets pulse (run checks-7). The top bench's
``tap_boot`` run shows the same on the RTL.

Port timing
-----------

Every budget counts from the mean arrival of the port's clock at the block's own registers,
which the chip balances to its own registers. For an input, the logic outside may take up to the
budget from its clock edge to the block's pin. For an output, it may need up to the budget from
the block's pin to the setup of its capturing register. The minimum delay outside is taken as 0
for hold. Every input is assumed driven by a ``BUFx4_ASAP7_75t_R`` and every output loaded with
5 fF. Setup uncertainty is 3% of each clock's period and hold uncertainty 10 ps, with a 5% early
and late derate on cells and nets.

.. list-table:: Port budgets in the func, capture and bist modes
   :header-rows: 1
   :widths: 16 40 14 30

   * - interface
     - ports
     - clock
     - input and output delay
   * - AXI4
     - ``axi_*``
     - ``clk``
     - 400 ps
   * - AHB-Lite
     - ``ahb_*``, ``irq``, ``hresetn``
     - ``hclk``
     - 1.0 ns
   * - TAP
     - ``tap_tms``, ``tap_tdi``, ``tap_tdo``, ``tap_tdo_en``
     - ``tck``
     - 8 ns
   * - test
     - ``scan_in``, ``scan_out``
     - ``clk``
     - 300 ps (30% of the engine period)
   * - test control
     - ``test_mode``, ``scan_en``
     - 
     - held by each mode's case analysis, not timed in these modes (see below)
   * - engine reset
     - ``rst_n``
     - ``clk``
     - wire bounded to one engine period, clock latency ignored at both ends; no hold check
   * - TAP reset
     - ``tap_trst_n``
     - ``tck``
     - bounded like ``rst_n``; no hold check

In the shift mode all three clocks have a period of 10 ns, and every port has 3 ns (30% of the
period) on either side. ``scan_en`` is timed there alone: it is left free, so its path from the
pin across the spine to every scan flop's and clock gate's scan enable, the partitions' ``scan_en``
pins included, is timed to the next edge against its 3 ns budget. In run so-top-6 at SS the worst
of these paths has 0.86 ns of slack, to the two TAP flops that take the falling edge of
``tap_tck``, and the paths to the partitions' pins and to every rising-edge enable at least 4.80 ns. The
tester must therefore bring ``scan_en`` to its new value at its pin at least 2.2 ns before the rising
edge of ``clk`` that captures (10 ns, less the 3 ns budget and the 4.80 ns of slack) and 1.14 ns
before the falling edge of ``tap_tck``, both counted from the mean clock arrival at the block's
registers, with the mode's 300 ps of setup uncertainty included. The path crosses the spine as a
chain of buffers and inverters, 1.45 ns from the pin to partition 0's ``scan_en`` pin at SS (an
own timing report on the routed top of run top-final-7).
``test_mode`` selects the test modes and is timed by no mode: set it before the first shift and
hold it through the test. ``tap_tdo`` and ``tap_tdo_en`` leave on the falling edge of TCK and are
captured outside on the next rising edge, so the 8 ns of the logic outside come out of that half
cycle of 10 ns. ``hresetn`` rises in step with ``hclk`` by the AHB protocol and so takes the AHB
budget.

Power and bumps
---------------

The block has one supply, VDD at 0.70 V nominal (0.63 V at SS, 0.77 V at FF), and VSS. It
expects bumps on a 50 um pitch over the whole die, VDD and VSS alternating in a checkerboard, each
with a 16 um pad on the block's M9 straps. The bumps are centred on the die, 14 columns by 7
rows, 49 for each net, the first (a VDD bump) at (30.32, 27.66) um from the lower left corner,
and each pad lies over two 2.0 um M9 straps of its net. There are no power switches and no
retention.

IR budget. The block's static drop is judged at TT at 1.25 times the power of the sustained
workload, where the limit is 3% of VDD, 2.4% at the workload itself. The drops of the two levels
add, so the budget is split between them.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - part
     - share of the 2.4%
     - result
   * - inside a partition, from its M6 supply pins to its cells and macros
     - 0.4% (2.8 mV)
     - 0.30% (2.10 mV, estimate) in run so-ch-10
   * - the top's grid, from the bumps to the partition pins
     - 2.0% (14 mV); the top is held to 1.6%
     - 1.11% (7.75 mV, estimate) in run so-top-6, at 324 mW
   * - the package and the bumps
     - the chip's
     - 

The plan put the workload power at about 0.23 W (estimate). The SRAMs' Liberty power (2.8 mW for
a 256x64 and 5.5 mW for the 32x46) is above the figures the plan took for them, and the IR runs
use it, so the block's sign-off power is higher than the plan's. A partition draws 39.43 mW
(estimate, 26.3 mW of it in the SRAMs) in run so-ch-10. All power and IR figures rest on the
SRAMs' typical-only Liberty and are estimates.

Hand-off views
--------------

``make handoff`` builds both levels from a clean checkout (the channel's back end and views, the
top's layout and scan view) and then writes the views of each level into ``build/handoff/``,
with a manifest that names every file with its size and SHA-256. The views of the top are the
ones for chip integration. The partition's views are the same set for ``dwp_channel``, for
anyone who times or changes the top.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - file
     - content
   * - ``dwp_top.gds``
     - the layout, with the eight partitions merged in
   * - ``dwp_top.lef``
     - abstract: outline 710.64 x 355.32 um, signal pins on their edges and layers, the VDD and
       VSS straps on M9, and obstructions on M1 to M9
   * - ``dwp_top_ss.lib``, ``dwp_top_tt.lib``, ``dwp_top_ff.lib``
     - timing model of each corner: SS (0.63 V, 100 C), TT (0.70 V, 25 C), FF (0.77 V, 0 C)
   * - ``dwp_top.v``
     - netlist, with the partitions as instances of ``dwp_channel``, the scan chains stitched
       and the top's spare cells
   * - ``dwp_top_hier.v``
     - the same netlist with the partition's own netlist, for gate-level simulation
   * - ``dwp_top_ss.spef``, ``dwp_top_tt.spef``, ``dwp_top_ff.spef``
     - parasitics of the top's own nets, one file per corner
   * - ``dwp_top_func.sdc``, ``dwp_top_shift.sdc``, ``dwp_top_capture.sdc``, ``dwp_top_bist.sdc``
     - the signed-off constraints of each mode, resolved on the final layout
   * - ``dwp_top.scandef``, ``dwp_top_scan_chains.txt``
     - SCANDEF of the 32 chains with their ports, order, lockup latches and inversions, and a
       plain listing

Each view is checked as it is written. The LEF's pins must lie on the edges and layers that the
floorplan fixes, the three timing models must be ordered (every delay shorter from SS to TT to
FF, at their own voltages), each mode's written constraints must give the same slack at every
endpoint and port as the signed-off file when read back, the chains are traced through the final
database against the stitch's listing, and the hierarchical netlist must hold eight partitions.
``make handoff-checks-bad`` gives each of these checks a broken input, on which it must fail.

The views rest on these assumptions:

- Each timing model is written with that corner's libraries loaded alone, together with the
  partitions' model of the same corner. With several corners loaded, a model took some of the
  slow corner's values and could hide hold misses in the chip.
- The timing models are written with constraints that have no driving cell on any port, the
  clock port included, and no source latency, so the chip's own driver and source latency count
  once, in the chip's timing. ``test_mode`` and ``scan_en`` stay free in them, so the models
  keep an arc or check on every pin and the chip chooses the mode by its own case analysis.
- The mode constraints, unlike the models, keep the ``BUFx4_ASAP7_75t_R`` driver on every input
  (the clock port included) and the 5 fF loads, as sign-off timed the block. The driving cell is
  written without a library, so each corner takes its own.
- No crosstalk (noise) analysis was run at either level, and the sign-off has no noise check.
  The top's wires over and into the partitions were routed without the router's crosstalk
  buffering, which took 5,600 buffers at global route and overflowed the spine (Tools, section
  Files, ``partition_noise_off``). A chip flow that checks noise should take the top's and the
  partitions' SPEF together.
- The kit has one set of extraction rules, which sign-off also takes at every corner. The three
  SPEF files of a level are therefore identical, as the manifest's checksums show for the
  hand-off built from runs so-ch-5 and top-final-2, and the corners differ only through their
  libraries.
- The SRAMs have a typical Liberty view only, which every corner uses. Arcs through the SRAMs in
  the SS and FF models, and every power figure, are estimates.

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

A START that finds the channel busy sets CFG_IGNORED. A driver that queues a
frame by writing START as soon as it expects the last one to end clears CFG_IGNORED first, writes
no configuration register while the channel is busy, and after the interrupt reads STATUS: DONE
with CFG_IGNORED clear means its START ran, and CFG_IGNORED set means it was dropped and must be
written again.

BIST
----

March C- runs on all 80 SRAMs in parallel at speed. It can be started and read both from AHB and
from the TAP, so a tester needs only the TAP. A run needs every channel idle, the AXI port quiet
and no channel register access in flight, and it ends with a reset of every channel, which returns
their registers, coefficient tables included, to their reset values. On the routed netlists a
run takes 5,200 engine cycles from the request to DONE at the top and 5,145 cycles in a channel
alone, against a limit of 10,000, and a stuck bit in bank 3 of channel 5 is reported as macro 53
through AHB and the TAP alike (run checks-7).

.. list-table:: BIST result
   :header-rows: 1
   :widths: 26 22 52

   * - field
     - AHB BIST_STATUS, TAP DR
     - meaning
   * - DONE
     - [0]
     - the last run has ended
   * - PASS
     - [1]
     - no macro failed in it
   * - REFUSED
     - [2]
     - the last request was refused
   * - RUNNING
     - [3]
     - a run is in progress
   * - count
     - [10:4]
     - number of failing macros, 0 to 80
   * - first failing macro
     - [17:11]
     - lowest 10 x channel + macro that failed, 127 when none
   * - fail map
     - TAP [97:18]; AHB BIST_MAP0 to BIST_MAP2
     - bit 10 x channel + macro, where macros 0 to 7 are banks, 8 the mesh buffer and 9 the
       reorder buffer

From AHB:

1. Check that BUSY_STATUS (0x000C) reads 0.
2. Write 0x0000_0001 to BIST_CTRL (0x0010).
3. Poll BIST_STATUS (0x0014) until DONE or REFUSED is set. REFUSED means that a channel was busy
   or a transfer or register access was in flight, and the request can be repeated later.
4. On DONE, PASS gives the result. Otherwise the count, the first failing macro and BIST_MAP0 to
   BIST_MAP2 (0x0018 to 0x0020) locate the failures.
5. Configure the channels again before the next frame.

While the run lasts, channel registers answer ERROR and top registers answer normally. A channel
register access sent in the same engine cycle as the BIST request wins, and the request is then
refused.

From the TAP, starting in Run-Test/Idle:

1. Shift 4'b0100 (BIST_CTRL) into the instruction register.
2. Shift a 1 through Shift-DR and pass Update-DR. The request is made on the rising TCK edge
   that leaves Update-DR.
3. Shift 4'b0101 (BIST_STATUS) into the instruction register.
4. Read the 98-bit data register, LSB first, until bit 0 (DONE) or bit 2 (REFUSED) is set.

A run takes about 5.2 us, some 260 TCK cycles at 50 MHz, so the first reads show RUNNING
(bit 3). The TAP's status word is a copy that the engine refreshes whenever the TAP has taken
the last one, so it can be a few TCK cycles old. On the routed netlists, once AHB had seen DONE,
the first TAP read returned the same status word (run checks-7). Those runs request BIST over
AHB, and the TAP's own request was simulated on the RTL only (top bench run ``bist``).

Scan
----

The block has 32 full mux-D scan chains, from ``scan_in[k]`` to ``scan_out[k]``. Chain k runs
through a segment of 68 or 69 of the top's own flops, a lockup latch at the partition edge and
chain k mod 4 of channel floor(k / 4), which has 1,793 or 1,794 flops. A top segment runs its
``clk`` flops first, then its ``hclk`` flops, then its ``tck`` flops, with a lockup latch
wherever the clock changes ahead of a rising-edge flop. The two falling-edge TAP flops at the end
of chain 15's segment need none. Every chain begins on ``clk`` flops and ends in its partition's
chain on the partition's ``clk``. The scan flops have only an inverted output, so the data that
reaches ``scan_out[k]`` is inverted where the table says so, and the chain listing gives the
inversion at every flop.

.. list-table::
   :header-rows: 1
   :widths: 12 12 10 10 10 14 32

   * - mode
     - ``test_mode``
     - ``scan_en``
     - ``rst_n``
     - ``hresetn``
     - ``tap_trst_n``
     - clocks
   * - shift
     - 1
     - 1
     - 1
     - 1
     - 0
     - ``clk``, ``hclk`` and ``tap_tck`` in phase at 10 ns
   * - capture
     - 1
     - 0
     - 1
     - 1
     - 0
     - launch and capture at 1.0, 2.5 and 20 ns

``test_mode`` blocks every SRAM enable, so scan leaves memory contents alone, and it bypasses the
``rst_n`` synchronizer, so the tester controls the engine reset directly. Holding ``tap_trst_n``
low keeps the TAP in Test-Logic-Reset, so scan can never request a BIST run. Twelve flops are not
on the chains, because they keep their asynchronous resets: the two of the ``rst_n``
synchronizer and the TAP's controller, Test-Logic-Reset flag, instruction register and BIST
request flop. The spare flops (see `Spare cells`_) are not on the chains either, since their
clock pins are tied low. A load or unload takes 1,863 shift cycles, 18.6 us at 100 MHz.

The table lists every chain as stitched in run top-final-7, written by ``scripts/chain_table.py``
from the stitch listing and the expectations of the scan shift check. In all there are 2,200 top
flops and 45 lockup latches, and the chains are 1,861 to 1,863 bits long, 0.11% apart. A random
pattern shifted through every chain of the routed netlist came out after the listed lag and with
the listed inversion (run checks-7).

.. list-table:: Scan chains (run top-final-7)
   :header-rows: 1
   :widths: 6 12 12 16 7 9 9 13 8 8

   * - chain
     - scan input
     - scan output
     - partition chain
     - top flops
     - partition flops
     - bits
     - top segment clocks
     - lockup latches
     - output inverted
   * - 0
     - ``scan_in[0]``
     - ``scan_out[0]``
     - ``u_channel_0`` chain 0
     - 68
     - 1,793
     - 1,861
     - clk
     - 1
     - yes
   * - 1
     - ``scan_in[1]``
     - ``scan_out[1]``
     - ``u_channel_0`` chain 1
     - 69
     - 1,793
     - 1,862
     - clk
     - 1
     - no
   * - 2
     - ``scan_in[2]``
     - ``scan_out[2]``
     - ``u_channel_0`` chain 2
     - 69
     - 1,793
     - 1,862
     - clk
     - 1
     - no
   * - 3
     - ``scan_in[3]``
     - ``scan_out[3]``
     - ``u_channel_0`` chain 3
     - 69
     - 1,794
     - 1,863
     - clk
     - 1
     - yes
   * - 4
     - ``scan_in[4]``
     - ``scan_out[4]``
     - ``u_channel_1`` chain 0
     - 68
     - 1,793
     - 1,861
     - clk
     - 1
     - yes
   * - 5
     - ``scan_in[5]``
     - ``scan_out[5]``
     - ``u_channel_1`` chain 1
     - 69
     - 1,793
     - 1,862
     - clk
     - 1
     - no
   * - 6
     - ``scan_in[6]``
     - ``scan_out[6]``
     - ``u_channel_1`` chain 2
     - 69
     - 1,793
     - 1,862
     - clk
     - 1
     - no
   * - 7
     - ``scan_in[7]``
     - ``scan_out[7]``
     - ``u_channel_1`` chain 3
     - 69
     - 1,794
     - 1,863
     - clk
     - 1
     - yes
   * - 8
     - ``scan_in[8]``
     - ``scan_out[8]``
     - ``u_channel_2`` chain 0
     - 68
     - 1,793
     - 1,861
     - clk
     - 1
     - yes
   * - 9
     - ``scan_in[9]``
     - ``scan_out[9]``
     - ``u_channel_2`` chain 1
     - 69
     - 1,793
     - 1,862
     - clk
     - 1
     - no
   * - 10
     - ``scan_in[10]``
     - ``scan_out[10]``
     - ``u_channel_2`` chain 2
     - 69
     - 1,793
     - 1,862
     - clk
     - 1
     - no
   * - 11
     - ``scan_in[11]``
     - ``scan_out[11]``
     - ``u_channel_2`` chain 3
     - 69
     - 1,794
     - 1,863
     - clk, tck
     - 2
     - yes
   * - 12
     - ``scan_in[12]``
     - ``scan_out[12]``
     - ``u_channel_3`` chain 0
     - 68
     - 1,793
     - 1,861
     - clk, tck
     - 2
     - yes
   * - 13
     - ``scan_in[13]``
     - ``scan_out[13]``
     - ``u_channel_3`` chain 1
     - 69
     - 1,793
     - 1,862
     - clk, tck
     - 2
     - no
   * - 14
     - ``scan_in[14]``
     - ``scan_out[14]``
     - ``u_channel_3`` chain 2
     - 69
     - 1,793
     - 1,862
     - clk, hclk, tck
     - 3
     - no
   * - 15
     - ``scan_in[15]``
     - ``scan_out[15]``
     - ``u_channel_3`` chain 3
     - 69
     - 1,794
     - 1,863
     - clk, hclk, tck
     - 3
     - yes
   * - 16
     - ``scan_in[16]``
     - ``scan_out[16]``
     - ``u_channel_4`` chain 0
     - 68
     - 1,793
     - 1,861
     - clk
     - 1
     - yes
   * - 17
     - ``scan_in[17]``
     - ``scan_out[17]``
     - ``u_channel_4`` chain 1
     - 69
     - 1,793
     - 1,862
     - clk
     - 1
     - no
   * - 18
     - ``scan_in[18]``
     - ``scan_out[18]``
     - ``u_channel_4`` chain 2
     - 69
     - 1,793
     - 1,862
     - clk
     - 1
     - no
   * - 19
     - ``scan_in[19]``
     - ``scan_out[19]``
     - ``u_channel_4`` chain 3
     - 69
     - 1,794
     - 1,863
     - clk
     - 1
     - yes
   * - 20
     - ``scan_in[20]``
     - ``scan_out[20]``
     - ``u_channel_5`` chain 0
     - 68
     - 1,793
     - 1,861
     - clk
     - 1
     - yes
   * - 21
     - ``scan_in[21]``
     - ``scan_out[21]``
     - ``u_channel_5`` chain 1
     - 69
     - 1,793
     - 1,862
     - clk
     - 1
     - no
   * - 22
     - ``scan_in[22]``
     - ``scan_out[22]``
     - ``u_channel_5`` chain 2
     - 69
     - 1,793
     - 1,862
     - clk
     - 1
     - no
   * - 23
     - ``scan_in[23]``
     - ``scan_out[23]``
     - ``u_channel_5`` chain 3
     - 69
     - 1,794
     - 1,863
     - clk
     - 1
     - yes
   * - 24
     - ``scan_in[24]``
     - ``scan_out[24]``
     - ``u_channel_6`` chain 0
     - 68
     - 1,793
     - 1,861
     - clk
     - 1
     - yes
   * - 25
     - ``scan_in[25]``
     - ``scan_out[25]``
     - ``u_channel_6`` chain 1
     - 69
     - 1,793
     - 1,862
     - clk
     - 1
     - no
   * - 26
     - ``scan_in[26]``
     - ``scan_out[26]``
     - ``u_channel_6`` chain 2
     - 69
     - 1,793
     - 1,862
     - clk
     - 1
     - no
   * - 27
     - ``scan_in[27]``
     - ``scan_out[27]``
     - ``u_channel_6`` chain 3
     - 69
     - 1,794
     - 1,863
     - clk, tck
     - 2
     - yes
   * - 28
     - ``scan_in[28]``
     - ``scan_out[28]``
     - ``u_channel_7`` chain 0
     - 68
     - 1,793
     - 1,861
     - clk, tck
     - 2
     - yes
   * - 29
     - ``scan_in[29]``
     - ``scan_out[29]``
     - ``u_channel_7`` chain 1
     - 69
     - 1,793
     - 1,862
     - clk, tck
     - 2
     - no
   * - 30
     - ``scan_in[30]``
     - ``scan_out[30]``
     - ``u_channel_7`` chain 2
     - 69
     - 1,793
     - 1,862
     - clk, hclk, tck
     - 3
     - no
   * - 31
     - ``scan_in[31]``
     - ``scan_out[31]``
     - ``u_channel_7`` chain 3
     - 69
     - 1,794
     - 1,863
     - clk, hclk
     - 2
     - yes

Spare cells
-----------

Both levels carry spare gates and flops for a logic fix on the metal and via layers alone. They
stand in clusters over each level's registers, so that every register lies within 20 um of a
cluster's middle. A cluster's cells are named ``spare_NN_KIND_I``, where ``NN`` numbers the
cluster, ``KIND`` is the cell in lower case (``nand2x1``) and ``I`` counts the cells of that
kind. Every input is on the cluster's tie-low net ``spare_NN_low``, driven by ``spare_NN_tie``
(``TIELOx1``), and every output is open. The cell mix is derived in the Klondike-DWP
specification, section Spare cells.

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - level
     - clusters
     - cells of each cluster
   * - ``dwp_channel``
     - 29
     - ``TIELOx1``, 2 ``INVx2``, ``BUFx2``, 2 ``NAND2x1``, 2 ``NOR2x1``, ``AOI21x1``,
       ``OAI21x1``, ``AO22x1``, ``DFFHQNx1``
   * - ``dwp_top``
     - 38
     - ``TIELOx1``, 4 ``INVx2``, 2 ``BUFx2``, 2 ``NAND2x1``, 2 ``NOR2x1``, ``AOI21x1``,
       ``OAI21x1``, 2 ``AO22x1``, 2 ``DFFHQNx1``

The channel's spares are part of the hardened partition, so each of the eight copies holds
them at the same place in its own outline (mirrored in y for the north row, channels 4 to 7),
under the copy's instance (``u_channel_5`` and so on). The top's clusters lie in the spine, with
one at the middle of the registers of each hub, the AXI master, the AHB slave, the TAP and the
BIST controller. The tables give each cluster's place as the mean of its cells' origins, in the
level's own coordinates, from the final DEFs of runs so-ch-10 and so-top-6. They are written by
``scripts/spare_table.py``, and ``runs/channel_spares.png`` and ``runs/top_spares.png`` show
them.

A metal-only fix takes these steps on the level's released routed database:

1. Choose the cluster nearest the logic to be changed that has the cells the fix needs. A fix
   larger than one cluster takes cells from the next one as well.
2. Disconnect the chosen cells' inputs from ``spare_NN_low`` and connect them to the fix's
   signals. Disconnect the load from its old driver and connect it to the spare's output. An
   unused input of a chosen cell stays on the tie net where a 0 serves. Where the function needs
   a 1, an inverter of the same cluster with its input on the tie net gives one.
3. Route only the changed nets again (incremental global route, then detailed route) with the
   cells where they stand, so that no base layer changes, and sign the result off as an ECO of
   its own, with the rest of the layout frozen.
4. A fix inside the channel changes the partition once. The top then takes the partition's new
   GDS and views, and every copy carries the fix.

A spare flop used as a register stage takes its clock from the nearest leaf net of the clock tree,
which adds one sink to that leaf, so the fix's own timing run must check that leaf's skew and
hold. The spare flops have no reset, and a gate of the cluster in front of ``D`` gives a
synchronous one. The spare gates and ties are marked do-not-touch in the database, so a repair
run on the ECO leaves the remaining spares as they are.

.. list-table:: Spare clusters of the channel, partition coordinates (run so-ch-10)
   :header-rows: 1

   * - cluster
     - x, y (um)
     - cells
     - cluster
     - x, y (um)
     - cells
     - cluster
     - x, y (um)
     - cells
   * - ``spare_00_*``
     - 66.0, 97.0
     - 12
     - ``spare_10_*``
     - 110.5, 112.6
     - 12
     - ``spare_20_*``
     - 129.5, 102.3
     - 12
   * - ``spare_01_*``
     - 133.5, 40.8
     - 12
     - ``spare_11_*``
     - 48.7, 58.5
     - 12
     - ``spare_21_*``
     - 56.6, 35.7
     - 12
   * - ``spare_02_*``
     - 45.0, 32.2
     - 12
     - ``spare_12_*``
     - 41.2, 97.5
     - 12
     - ``spare_22_*``
     - 36.3, 135.4
     - 12
   * - ``spare_03_*``
     - 140.6, 121.5
     - 12
     - ``spare_13_*``
     - 25.9, 36.9
     - 12
     - ``spare_23_*``
     - 31.4, 52.9
     - 12
   * - ``spare_04_*``
     - 26.2, 119.1
     - 12
     - ``spare_14_*``
     - 86.3, 81.4
     - 12
     - ``spare_24_*``
     - 75.8, 138.4
     - 12
   * - ``spare_05_*``
     - 27.6, 74.8
     - 12
     - ``spare_15_*``
     - 70.7, 122.4
     - 12
     - ``spare_25_*``
     - 21.3, 99.2
     - 12
   * - ``spare_06_*``
     - 98.3, 138.9
     - 12
     - ``spare_16_*``
     - 122.0, 131.9
     - 12
     - ``spare_26_*``
     - 97.1, 124.0
     - 12
   * - ``spare_07_*``
     - 87.4, 47.8
     - 12
     - ``spare_17_*``
     - 84.6, 32.0
     - 12
     - ``spare_27_*``
     - 84.5, 105.6
     - 12
   * - ``spare_08_*``
     - 131.1, 74.8
     - 12
     - ``spare_18_*``
     - 50.1, 113.8
     - 12
     - ``spare_28_*``
     - 106.8, 91.9
     - 12
   * - ``spare_09_*``
     - 53.3, 138.4
     - 12
     - ``spare_19_*``
     - 50.2, 79.3
     - 12
     - 
     - 
     - 

.. list-table:: Spare clusters of the top (run so-top-6)
   :header-rows: 1

   * - cluster
     - x, y (um)
     - cells
     - cluster
     - x, y (um)
     - cells
     - cluster
     - x, y (um)
     - cells
   * - ``spare_00_*``
     - 236.4, 180.7
     - 17
     - ``spare_13_*``
     - 435.9, 193.5
     - 17
     - ``spare_26_*``
     - 265.1, 173.7
     - 17
   * - ``spare_01_*``
     - 375.9, 185.9
     - 17
     - ``spare_14_*``
     - 596.7, 198.0
     - 17
     - ``spare_27_*``
     - 547.3, 189.6
     - 17
   * - ``spare_02_*``
     - 42.7, 176.8
     - 17
     - ``spare_15_*``
     - 308.2, 188.9
     - 17
     - ``spare_28_*``
     - 425.2, 180.3
     - 17
   * - ``spare_03_*``
     - 640.9, 181.0
     - 17
     - ``spare_16_*``
     - 89.4, 191.2
     - 17
     - ``spare_29_*``
     - 56.3, 157.0
     - 17
   * - ``spare_04_*``
     - 645.5, 162.5
     - 17
     - ``spare_17_*``
     - 246.8, 162.6
     - 17
     - ``spare_30_*``
     - 110.0, 154.5
     - 17
   * - ``spare_05_*``
     - 400.3, 176.7
     - 17
     - ``spare_18_*``
     - 570.2, 194.0
     - 17
     - ``spare_31_*``
     - 73.2, 192.3
     - 17
   * - ``spare_06_*``
     - 526.1, 194.1
     - 17
     - ``spare_19_*``
     - 166.2, 179.1
     - 17
     - ``spare_32_*``
     - 309.4, 167.5
     - 17
   * - ``spare_07_*``
     - 124.9, 195.5
     - 17
     - ``spare_20_*``
     - 627.2, 153.7
     - 17
     - ``spare_33_*``
     - 200.1, 185.1
     - 17
   * - ``spare_08_*``
     - 281.3, 161.0
     - 17
     - ``spare_21_*``
     - 402.8, 157.4
     - 17
     - ``spare_34_*``
     - 53.4, 198.4
     - 17
   * - ``spare_09_*``
     - 569.4, 166.8
     - 17
     - ``spare_22_*``
     - 496.5, 179.8
     - 17
     - ``spare_35_*``
     - 290.7, 190.9
     - 17
   * - ``spare_10_*``
     - 437.1, 152.6
     - 17
     - ``spare_23_*``
     - 404.2, 194.6
     - 17
     - ``spare_36_*``
     - 359.1, 202.6
     - 17
   * - ``spare_11_*``
     - 270.6, 189.7
     - 17
     - ``spare_24_*``
     - 242.8, 191.8
     - 17
     - ``spare_37_*``
     - 569.6, 183.0
     - 17
   * - ``spare_12_*``
     - 82.4, 163.1
     - 17
     - ``spare_25_*``
     - 641.2, 195.7
     - 17
     - 
     - 
     - 

IDCODE manufacturer field
-------------------------

IDCODE reads 0x1D3E_0001: version 1 in bits [31:28], part number 0xD3E0 in bits [27:12] and bit 0
set. The manufacturer identity in bits [11:1] is 0 in the delivered block, and chip integration
must set it to the JEDEC code of the chip's maker. The field is a constant of ``dwp_tap``
(``IDCODE_VALUE``) inside the hardened top, with no port or strap to set it. Integration can
change it only by changing that constant and building the top again, or by an engineering change
of the delivered netlist where synthesis has left those bits on tie cells.
