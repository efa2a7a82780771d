Klondike-DWP interface
======================

This document specifies what can be seen at the ports of the channel partition ``dwp_channel``
and of the top level ``dwp_top``, their registers, protocols and data formats, and the outcome
wherever two requests can meet on one address or resource. The design itself is described in the
specification. Cycles are engine clock cycles at the port concerned unless another clock is
named, and a signal is sampled on the rising edge of its clock.

Channel ports
-------------

Every input of ``dwp_channel`` is registered right behind its pin, and every output is driven by
a register. The exceptions are ``clk``, ``scan_in``, ``test_mode`` and ``scan_en``, which feed
clock gates, SRAM enables and scan muxes, and ``rdreq_ready`` and ``wr_ready``, which each reach
only the register of their valid, through one gate. Every port is on the partition's spine edge.

The clock column names the clock that launches or samples the port. The reset column gives an
output's value from the third rising edge of ``clk`` with ``rst_n`` low (``bist_fail``: the
fourth) until two cycles after ``rst_n`` rises (see `Channel protocols`_). An output marked not reset keeps its last value,
which is unknown after power-up, and means something only with its valid or acknowledge.

.. list-table::
   :header-rows: 1
   :widths: 16 6 7 11 18 42

   * - port
     - dir
     - width
     - clock
     - reset
     - meaning
   * - ``clk``
     - in
     - 1
     - clock
     - 
     - engine clock, already gated at the top by the channel-level gate
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - 
     - synchronous reset, active low, already synchronized at the top
   * - ``cfg_req``
     - in
     - 1
     - ``clk``
     - 
     - one-cycle pulse: a register access, with ``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` valid
       in the same cycle
   * - ``cfg_we``
     - in
     - 1
     - ``clk``
     - 
     - 1 for a write
   * - ``cfg_addr``
     - in
     - 10
     - ``clk``
     - 
     - word index of the channel register (byte offset / 4)
   * - ``cfg_wdata``
     - in
     - 32
     - ``clk``
     - 
     - write data
   * - ``cfg_ack``
     - out
     - 1
     - ``clk``
     - 0
     - one-cycle pulse answering each request exactly once, within 8 cycles of ``cfg_req``
       (three cycles in this design)
   * - ``cfg_rdata``
     - out
     - 32
     - ``clk``
     - not reset; 0 from the first reset on outside a read's ``cfg_ack``, except that a read
       dropped by a reset shows its data for one cycle, three cycles after its ``cfg_req``,
       without ``cfg_ack``
     - read data, valid with ``cfg_ack``; 0 for a write
   * - ``rdreq_valid``
     - out
     - 1
     - ``clk``
     - 0
     - read request
   * - ``rdreq_ready``
     - in
     - 1
     - ``clk``
     - 
     - the receiver takes the request
   * - ``rdreq_addr``
     - out
     - 32
     - ``clk``
     - not reset
     - byte address, 64-byte aligned; one burst of 4 beats of 16 bytes
   * - ``rdreq_tag``
     - out
     - 4
     - ``clk``
     - not reset
     - 0 to 7: miss queue entry; 8: mesh fetch
   * - ``rdrsp_valid``
     - in
     - 1
     - ``clk``
     - 
     - a read beat for this channel
   * - ``rdrsp_tag``
     - in
     - 4
     - ``clk``
     - 
     - tag of the request that the beat answers
   * - ``rdrsp_last``
     - in
     - 1
     - ``clk``
     - 
     - fourth beat of a burst
   * - ``rdrsp_err``
     - in
     - 1
     - ``clk``
     - 
     - error response on this beat (AXI SLVERR or DECERR)
   * - ``rdrsp_data``
     - in
     - 128
     - ``clk``
     - 
     - beat data; byte k at bits [8k+7:8k]; beat i holds bytes 16i to 16i+15 of the burst
   * - ``wr_valid``
     - out
     - 1
     - ``clk``
     - 0
     - output write
   * - ``wr_ready``
     - in
     - 1
     - ``clk``
     - 
     - the receiver takes the write
   * - ``wr_addr``
     - out
     - 32
     - ``clk``
     - [3:0] 0, the rest not reset
     - byte address, 16-byte aligned
   * - ``wr_data``
     - out
     - 128
     - ``clk``
     - not reset
     - 16 output pixels; pixel k (byte k) goes to address ``wr_addr`` + k
   * - ``wr_done``
     - in
     - 1
     - ``clk``
     - 
     - one-cycle pulse for each write response, in the order of the writes
   * - ``wr_err``
     - in
     - 1
     - ``clk``
     - 
     - with ``wr_done``: the response was an error
   * - ``irq``
     - out
     - 1
     - ``clk``
     - 0
     - level: STATUS.DONE and CTRL.IRQ_EN
   * - ``busy``
     - out
     - 1
     - ``clk``
     - 0
     - level: a frame is in progress (see `Channel protocols`_)
   * - ``bist_mode``
     - in
     - 1
     - ``clk``
     - 
     - BIST run in progress: the collars own the macros and every clock gate is forced on
   * - ``bist_cmd_valid``
     - in
     - 1
     - ``clk``
     - 
     - one-cycle pulse: apply ``bist_cmd_op`` at ``bist_cmd_addr`` with background
       ``bist_cmd_bg``
   * - ``bist_cmd_op``
     - in
     - 3
     - ``clk``
     - 
     - collar operation (table below)
   * - ``bist_cmd_addr``
     - in
     - 8
     - ``clk``
     - 
     - macro word address
   * - ``bist_cmd_bg``
     - in
     - 1
     - ``clk``
     - 
     - 0: solid background (all zeros); 1: checkerboard (bit i of the word at address a is
       (i + a) mod 2)
   * - ``bist_fail``
     - out
     - 10
     - ``clk``
     - 0 from the fourth edge
     - sticky fail bit per macro: bits 0 to 7 banks 0 to 7, bit 8 mesh buffer, bit 9 reorder
       buffer
   * - ``test_mode``
     - in
     - 1
     - static
     - 
     - scan test: blocks every SRAM chip enable and write enable
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - 
     - test enable of every clock gate, shift enable of the scan flops
   * - ``scan_in``
     - in
     - 4
     - ``clk`` in shift
     - 
     - scan chain inputs (stitched in layout)
   * - ``scan_out``
     - out
     - 4
     - ``clk`` in shift
     - 0 in the RTL; the chain's last flop in the netlist
     - scan chain outputs (tied to 0 in the RTL, stitched in layout)

Channel protocols
-----------------

Register access. The sender raises ``cfg_req`` for one cycle with the access, and sends the next
request only after the ``cfg_ack`` of the last one. The access takes effect before ``cfg_ack``.
A START write, for example, has ``busy`` high before its ``cfg_ack``.

Read requests and output writes. Both use the same handshake. The channel raises ``rdreq_valid``
(``wr_valid``) with the request and holds it, with address, tag and data unchanged, until a cycle
in which ``rdreq_ready`` (``wr_ready``) is high. The transfer takes place in that cycle, valid
falls at the next edge, and it stays low for at least one cycle before the next request. The
receiver may raise ready in any cycle and may keep it low for any time, and ready while valid is
low has no effect. In the top, each hub gives ready as a one-cycle pulse and then ignores the
channel's valid for three cycles. The channel's requests are in the orders that the
specification gives: the bursts of a refill in row order on one tag, mesh bursts in address
order with at most two in flight, and writes in strip, block and row order.

Read data. The receiver presents each beat of a burst on the channel's port exactly once, and
the channel takes every beat (there is no back-pressure). Bursts of one tag arrive in the order
requested and their beats in order, and bursts of different tags may arrive in any order and
interleave beat by beat. A beat must not arrive for a tag with no burst in flight.

Write responses. ``wr_done`` answers the writes in the order they were taken, one pulse each.

Status. ``busy`` rises when a START is accepted, before the START's ``cfg_ack``. It falls when
the frame's last write response has arrived and no read of the channel is outstanding: no request
is held in ``rdreq_valid``, every requested burst has delivered its last beat, no refill is
waiting to request its rows and no lookahead is waiting to allocate. A lookahead refill can still
be in flight at the last write response, and ``busy`` then waits for it. An idle channel never
raises ``rdreq_valid`` and expects no beat. DONE rises in the cycle in which ``busy`` falls, and
``irq`` follows one cycle later if IRQ_EN is set.

BIST commands. Commands act only while ``bist_mode`` is high. Each collar applies one command a
cycle, in the order received. A macro with fewer words (the 32x46 reorder buffer) ignores a write
or read at an address at or above its depth. ``bist_fail`` is valid at most 16 cycles after the
last command. In the top, ``bist_mode`` rises 8 cycles before the first command, which is a CLEAR,
so that every register gate is open by then. The fail bits are taken 24 cycles after the last
command, and ``bist_mode`` stays high through the channel reset that ends the run.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - op
     - action
   * - 0
     - CLEAR: clear every fail bit
   * - 2
     - WRITE the background word at the address
   * - 3
     - WRITE the inverted background word
   * - 4
     - READ and compare with the background word; a mismatch sets the macro's fail bit
   * - 5
     - READ and compare with the inverted background word
   * - 1, 6, 7
     - no action

Clock and test inputs. The channel needs ``clk`` while ``busy`` is high, while a register access
is in flight, while ``bist_mode`` is high and while ``rst_n`` is low. In the top a channel's clock
runs while its CHAN_EN bit is set, while it is busy, during a BIST run and while a channel reset
is active, and it stops about two cycles after the last of these has ended. ``test_mode`` and
``scan_en`` are low in functional operation and in BIST. With ``test_mode`` high no SRAM is
enabled, and with ``scan_en`` high every clock gate is open and every scan flop takes its scan
input.

Reset. ``rst_n`` passes the pin register and a register of the reset pipeline before it resets
the channel's registers, so every output is idle from the third rising edge of ``clk`` with
``rst_n`` low until two cycles after ``rst_n`` rises: the valids, ``cfg_ack``, ``irq`` and
``busy`` are low, and ``bist_fail`` is low from the fourth edge, since its port register copies
the collars' fail bits. At the first two edges the outputs may still change as in normal
operation. A register access that is in flight when ``rst_n`` falls either gets its ``cfg_ack``
at one of those two edges or is dropped without it, and never gets it later; one whose
``cfg_req`` comes while ``rst_n`` is low or in the first cycle that it is high again is dropped
without ``cfg_ack``. ``rst_n`` must be low for at least four cycles with ``clk`` running. Every register
takes its reset value, the coefficient table included.

Channel registers
-----------------

The AHB byte address of a channel register is 0x8000 + 0x1000 x channel + 4 x index. Bits that
no field names read 0. Fields reset to 0 unless stated.

.. list-table::
   :header-rows: 1
   :widths: 11 14 10 65

   * - index
     - name
     - access
     - fields
   * - 0x000
     - CTRL
     - W, RW
     - bit 0 START: writing 1 while idle starts a frame; reads 0. Bit 1 IRQ_EN (RW), written by
       every CTRL write, busy or not
   * - 0x001
     - STATUS
     - R, W1C
     - bit 0 BUSY (R); bit 1 DONE, the last frame finished; bit 2 RD_ERR, a read beat had an
       error; bit 3 WR_ERR, a write response was an error; bit 4 CFG_IGNORED, a configuration or
       coefficient write or a START arrived while busy and was ignored. Writing 1 clears bits 1
       to 4
   * - 0x002
     - SRC_BASE
     - RW
     - [31:6] source plane base, 64-byte aligned
   * - 0x003
     - SRC_STRIDE
     - RW
     - [15:6] source line stride in bytes, a multiple of 64, at least the width rounded up to 64
   * - 0x004
     - SRC_SIZE
     - RW
     - [12:0] source width SRC_W (4 to 4096); [28:16] source height SRC_H (4 to 4096)
   * - 0x005
     - DST_BASE
     - RW
     - [31:4] output plane base, 16-byte aligned
   * - 0x006
     - DST_STRIDE
     - RW
     - [15:4] output line stride in bytes, a multiple of 16, at least DST_W
   * - 0x007
     - DST_SIZE
     - RW
     - [11:4] DST_W / 16 (DST_W from 16 to 4080, a multiple of 16); [27:16] output height DST_H
       (1 to 4095)
   * - 0x008
     - MESH_BASE
     - RW
     - [31:6] mesh base, 64-byte aligned
   * - 0x009
     - MESH_STRIDE
     - RW
     - [15:6] mesh row stride in bytes, a multiple of 64, at least 4 (DST_W/16 + 1) rounded up
       to 64
   * - 0x100 to 0x13F
     - COEF
     - RW
     - [9:0] signed tap t of phase p at index 0x100 + 4p + t; reset to the table in the
       specification
   * - others
     - 
     - 
     - read 0, writes ignored

A START clears DONE and leaves RD_ERR, WR_ERR and CFG_IGNORED as they are. Writes to indices
0x002 to 0x009 and to COEF while BUSY is high are ignored and set CFG_IGNORED. A START written
while BUSY is high is ignored too, writes IRQ_EN and sets CFG_IGNORED. Of the STARTs that reach
the channel, exactly those that find BUSY high set CFG_IGNORED. A START is judged in its access
cycle: one whose ``cfg_req`` is high in cycle t is refused if ``busy`` is high in cycle t+1 and
accepted otherwise. Configuration and COEF writes are judged in the same way. A START
whose access cycle is the one in which the frame ends therefore still finds BUSY high, is refused
and sets CFG_IGNORED, while the frame's end sets DONE.

CFG_IGNORED is set by a refused START and by an ignored configuration or COEF write. It is
cleared by writing 1 to bit 4 of STATUS and by every reset of the channel (``rst_n``, and the
channel reset at the end of a BIST run); an accepted START leaves it as it is. A START that the top
answers with ERROR (CHAN_EN 0, a BIST run, or the channels' reset not yet ended) never reaches the
channel and leaves CFG_IGNORED unchanged. A driver that writes START near the end of a frame and
later reads BUSY low and DONE high can tell from CFG_IGNORED whether its START ran (clear) or was
dropped (set), provided it cleared CFG_IGNORED before the START and wrote no configuration or COEF
register while BUSY was high in between. Software keeps the
fields within the ranges above, and the output is not specified outside them. The source plane
and the mesh must not overlap the output plane, because the engine does not order its reads after
its writes.

Top ports
---------

Every input of ``dwp_top`` goes to a register right behind its pin, at most through that
register's own next-state logic (AHB-Lite and AXI handshakes need that), and every output is
driven by a register. The exceptions are the clocks, the resets, the scan ports, ``tap_tdo`` and
``tap_tdo_en`` (registers forced low in Test-Logic-Reset) and the AXI valid and ready outputs
(registers gated by the reset). AXI is on the west edge, ``clk`` and ``rst_n`` at the middle of
the north edge, and AHB, TAP and test on the east edge.

The reset column gives each output's value under its own domain's reset. The AXI valid and
ready outputs fall as soon as ``rst_n`` falls, without a clock. The AHB outputs and ``irq`` take
their values from the third rising edge of ``hclk`` with ``hresetn`` low, and ``tap_tdo`` and
``tap_tdo_en`` are low at once while ``tap_trst_n`` is low, and in Test-Logic-Reset. An output
marked not reset keeps its last value, which is unknown after power-up, and means something only
with its valid or in the last cycle of an OKAY read. The test ports are static in functional
operation, with ``test_mode`` and ``scan_en`` low.

.. list-table::
   :header-rows: 1
   :widths: 16 6 7 13 18 40

   * - port
     - dir
     - width
     - clock
     - reset
     - meaning
   * - ``clk``
     - in
     - 1
     - clock
     - 
     - engine clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - 
     - engine reset, active low, asynchronous assertion; the AXI link's ARESETn
   * - ``axi_arvalid``
     - out
     - 1
     - ``clk``
     - 0 at once
     - read address valid
   * - ``axi_arready``
     - in
     - 1
     - ``clk``
     - 
     - read address ready
   * - ``axi_araddr``
     - out
     - 32
     - ``clk``
     - [5:0] 0, the rest not reset
     - read address, 64-byte aligned
   * - ``axi_arid``
     - out
     - 7
     - ``clk``
     - not reset
     - {channel[2:0], tag[3:0]}
   * - ``axi_arlen``
     - out
     - 8
     - ``clk``
     - constant
     - 3 (four beats)
   * - ``axi_arsize``
     - out
     - 3
     - ``clk``
     - constant
     - 4 (16 bytes)
   * - ``axi_arburst``
     - out
     - 2
     - ``clk``
     - constant
     - 1 (INCR)
   * - ``axi_rvalid``
     - in
     - 1
     - ``clk``
     - 
     - read data valid
   * - ``axi_rready``
     - out
     - 1
     - ``clk``
     - 0 at once; 1 from the fifth or sixth ``clk`` edge after ``rst_n`` rises
     - high whenever the engine is out of reset
   * - ``axi_rdata``
     - in
     - 128
     - ``clk``
     - 
     - read data, byte k at bits [8k+7:8k]
   * - ``axi_rid``
     - in
     - 7
     - ``clk``
     - 
     - read ID
   * - ``axi_rresp``
     - in
     - 2
     - ``clk``
     - 
     - read response; bit 1 set (SLVERR, DECERR) is an error
   * - ``axi_rlast``
     - in
     - 1
     - ``clk``
     - 
     - last beat of a burst
   * - ``axi_awvalid``
     - out
     - 1
     - ``clk``
     - 0 at once
     - write address valid
   * - ``axi_awready``
     - in
     - 1
     - ``clk``
     - 
     - write address ready
   * - ``axi_awaddr``
     - out
     - 32
     - ``clk``
     - [3:0] 0, the rest not reset
     - write address, 16-byte aligned
   * - ``axi_awid``
     - out
     - 7
     - ``clk``
     - [3:0] 0, the rest not reset
     - {channel[2:0], 4'b0000}
   * - ``axi_awlen``
     - out
     - 8
     - ``clk``
     - constant
     - 0 (one beat)
   * - ``axi_awsize``
     - out
     - 3
     - ``clk``
     - constant
     - 4 (16 bytes)
   * - ``axi_awburst``
     - out
     - 2
     - ``clk``
     - constant
     - 1 (INCR)
   * - ``axi_wvalid``
     - out
     - 1
     - ``clk``
     - 0 at once
     - write data valid
   * - ``axi_wready``
     - in
     - 1
     - ``clk``
     - 
     - write data ready
   * - ``axi_wdata``
     - out
     - 128
     - ``clk``
     - not reset
     - 16 output pixels, byte k to address ``axi_awaddr`` + k
   * - ``axi_wstrb``
     - out
     - 16
     - ``clk``
     - constant
     - all ones
   * - ``axi_wlast``
     - out
     - 1
     - ``clk``
     - constant
     - 1
   * - ``axi_bvalid``
     - in
     - 1
     - ``clk``
     - 
     - write response valid
   * - ``axi_bready``
     - out
     - 1
     - ``clk``
     - 0 at once; 1 as ``axi_rready``
     - high whenever the engine is out of reset
   * - ``axi_bid``
     - in
     - 7
     - ``clk``
     - 
     - write response ID
   * - ``axi_bresp``
     - in
     - 2
     - ``clk``
     - 
     - write response; bit 1 set is an error
   * - ``hclk``
     - in
     - 1
     - clock
     - 
     - AHB clock, 400 MHz, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - 1
     - ``hclk``; falls asynchronously
     - 
     - AHB reset, active low; may fall asynchronously, rises in step with ``hclk``
   * - ``ahb_hsel``
     - in
     - 1
     - ``hclk``
     - 
     - slave select
   * - ``ahb_haddr``
     - in
     - 16
     - ``hclk``
     - 
     - byte address
   * - ``ahb_htrans``
     - in
     - 2
     - ``hclk``
     - 
     - IDLE, BUSY, NONSEQ, SEQ
   * - ``ahb_hwrite``
     - in
     - 1
     - ``hclk``
     - 
     - 1 for a write
   * - ``ahb_hsize``
     - in
     - 3
     - ``hclk``
     - 
     - must be 2 (32 bits)
   * - ``ahb_hburst``
     - in
     - 3
     - ``hclk``
     - 
     - ignored
   * - ``ahb_hprot``
     - in
     - 4
     - ``hclk``
     - 
     - ignored
   * - ``ahb_hwdata``
     - in
     - 32
     - ``hclk``
     - 
     - write data, taken in the first cycle of the data phase
   * - ``ahb_hready``
     - in
     - 1
     - ``hclk``
     - 
     - the bus's HREADY
   * - ``ahb_hreadyout``
     - out
     - 1
     - ``hclk``
     - 1
     - this slave's HREADYOUT
   * - ``ahb_hresp``
     - out
     - 1
     - ``hclk``
     - 0
     - 0 OKAY, 1 ERROR
   * - ``ahb_hrdata``
     - out
     - 32
     - ``hclk``
     - not reset
     - read data
   * - ``irq``
     - out
     - 1
     - ``hclk``
     - 0
     - level, ``hclk`` domain: OR of the eight channels' ``irq``, synchronized to ``hclk``
   * - ``tap_tck``
     - in
     - 1
     - clock
     - 
     - TCK, 50 MHz, asynchronous to both other clocks
   * - ``tap_trst_n``
     - in
     - 1
     - asynchronous
     - 
     - TRST, active low, asynchronous
   * - ``tap_tms``
     - in
     - 1
     - ``tck``
     - 
     - TMS
   * - ``tap_tdi``
     - in
     - 1
     - ``tck``
     - 
     - TDI
   * - ``tap_tdo``
     - out
     - 1
     - ``tck``, falling edge
     - 0
     - TDO, changes on the falling edge of TCK; 0 when ``tap_tdo_en`` is low
   * - ``tap_tdo_en``
     - out
     - 1
     - ``tck``, falling edge
     - 0
     - high in Shift-IR and Shift-DR
   * - ``test_mode``
     - in
     - 1
     - static
     - 
     - scan test (shift and capture)
   * - ``scan_en``
     - in
     - 1
     - ``clk``; all three in shift
     - 
     - scan shift enable, test enable of every clock gate
   * - ``scan_in``
     - in
     - 32
     - ``clk``; all three in shift
     - 
     - scan chain inputs
   * - ``scan_out``
     - out
     - 32
     - ``clk``; all three in shift
     - 0 in the RTL; the chain's last flop in the netlist
     - scan chain outputs

AXI4
----

The AXI master reads 64-byte bursts (four beats of 16 bytes) for tile rows and mesh rows, and
writes each 16-pixel output row of a block as a one-beat burst. ARID is {channel, tag}, where tags
0 to 7 are miss queue entries and tag 8 is the mesh fetch. AWID is {channel, 4'b0000}. The
interconnect must keep the AXI ordering rules per ID: bursts of one ID return in order, and bursts
of different IDs may complete out of order and interleave their beats, which the engine accepts.
A burst must end with RLAST on its fourth beat. Write responses of a channel return in order,
because its writes share one AWID.

Every AXI valid is held with its payload unchanged until its ready. AW and W of a write are
presented in the same cycle, and each waits for its own ready. The next write is offered only once
both have been taken, and a valid stays low for at least one cycle after its handshake, so the
port offers at most one read burst and one write every two cycles. No valid rises before
``axi_rready`` and ``axi_bready`` have risen after a reset, and an idle engine sends nothing. A
channel has at most 66 reads in flight (8 tiles of 8 rows and 2 mesh bursts), so the engine has at
most 528 in flight on 72 IDs. The engine does not limit its writes in flight, and the interconnect
must keep them at or below 1,023, because the engine counts its writes in flight in 10 bits. The
read and write response channels never stall. The ports have no AxLOCK, AxCACHE, AxPROT, AxQOS,
AxREGION or user signals. A burst never crosses a 4 KB boundary.

AHB-Lite
--------

The slave treats NONSEQ and SEQ transfers alike. IDLE and BUSY transfers get a zero-wait OKAY.
The first data phase cycle of a NONSEQ or SEQ transfer is always a wait state. A transfer that is
not a word access (``ahb_hsize`` = 2 with ``ahb_haddr[1:0]`` = 0) then gets the ERROR response
without reaching the engine. A word access inserts wait states until the engine answers, and
ends with OKAY, with the read data in that last cycle, unless one of the cases below applies. An
ERROR response is the usual two cycles with ``ahb_hresp`` high, the first with
``ahb_hreadyout`` low and the second with it high.

A word access gets ERROR when the engine is in reset (``rst_n`` low at the pin, seen through a
synchronizer; no bridge request is raised), when its address is unmapped, when it addresses a
channel whose CHAN_EN bit is 0, or when it addresses a channel register while the channels are
being reset or tested: during a BIST run (from the run's acceptance until its final channel reset
has ended) and after ``rst_n`` until the channels' reset has ended. None of these reaches a
channel. The engine side decides every case but the first, the BIST case against the BIST
controller's own state. A channel register access that arrives while the BIST controller checks
a start request waits for that cycle and then gets ERROR if the run was accepted. Accesses to top
registers are answered during a BIST run.

``ahb_hrdata`` is valid only in the last cycle of an OKAY read, and is not defined otherwise.
``irq`` is the OR of the channels' ``irq`` lines, registered on ``clk`` and passed through a
two-flop synchronizer to a register on ``hclk``. It follows a channel's ``irq`` about two engine
cycles and three ``hclk`` cycles later, rising and falling alike.

.. list-table:: Address map and top registers
   :header-rows: 1
   :widths: 17 15 9 59

   * - byte address
     - name
     - access
     - fields (reset value 0 unless stated)
   * - 0x0000
     - ID
     - R
     - 0x4457_0100
   * - 0x0004
     - CHAN_EN
     - RW
     - [7:0] enable of each channel's clock gate; a channel with its bit at 0 has no clock
       outside reset, BIST and a frame in progress, and its registers answer ERROR
   * - 0x0008
     - IRQ_STATUS
     - R
     - [7:0] the channels' ``irq`` lines
   * - 0x000C
     - BUSY_STATUS
     - R
     - [7:0] the channels' ``busy`` lines
   * - 0x0010
     - BIST_CTRL
     - W
     - bit 0: writing 1 requests a BIST run; reads 0
   * - 0x0014
     - BIST_STATUS
     - R
     - [0] DONE, [1] PASS, [2] REFUSED, [3] RUNNING, [10:4] number of failing macros (0 to 80),
       [17:11] first failing macro, the lowest 10 x channel + macro that failed (reset and
       without a failure 127, so the register resets to 0x0003_F800)
   * - 0x0018
     - BIST_MAP0
     - R
     - fail map bits 31:0 (bit 10 x channel + macro)
   * - 0x001C
     - BIST_MAP1
     - R
     - fail map bits 63:32
   * - 0x0020
     - BIST_MAP2
     - R
     - [15:0] fail map bits 79:64
   * - 0x0024 to 0x7FFC
     - 
     - 
     - unmapped: ERROR
   * - 0x8000 to 0xFFFC
     - channel registers
     - 
     - see `Channel registers`_

Writes to the read-only top registers are ignored and answered OKAY.

TAP
---

The TAP follows IEEE 1149.1 with a 4-bit instruction register and no boundary-scan register (the
chip's boundary scan is outside the block). The instruction register captures 4'b0001 and resets
to IDCODE. Instructions and data registers are shifted LSB first.

.. list-table::
   :header-rows: 1
   :widths: 14 16 12 58

   * - code
     - instruction
     - DR bits
     - data register
   * - 4'b0001
     - IDCODE
     - 32
     - captures 0x1D3E_0001: version 4'h1, part 16'hD3E0, manufacturer 11'h000, bit 0 = 1
   * - 4'b0100
     - BIST_CTRL
     - 1
     - captures 0; Update-DR with 1 requests a BIST run
   * - 4'b0101
     - BIST_STATUS
     - 98
     - captures [0] DONE, [1] PASS, [2] REFUSED, [3] RUNNING, [10:4] count, [17:11] first
       failing macro, [97:18] fail map, all from one engine cycle
   * - 4'b1111 and every other code
     - BYPASS
     - 1
     - captures 0

The manufacturer field of IDCODE is a constant inside the hardened top (see Klondike-DWP
integration notes). The instruction register takes the shifted instruction, and BIST_CTRL
requests its run, on the rising edge of TCK that leaves Update-IR or Update-DR, half a TCK cycle
after the falling edge that IEEE 1149.1 names for the update. ``tap_trst_n`` resets the TAP to
Test-Logic-Reset asynchronously, also with TCK stopped, and in Test-Logic-Reset ``tap_tdo`` and
``tap_tdo_en`` are low. BIST_STATUS reaches TCK as a copy that the engine refreshes whenever the
TAP has taken the last one, so Capture-DR reads a consistent word that is at most a few TCK
cycles old.

BIST
----

A BIST run is requested by writing 1 to BIST_CTRL or by Update-DR of the TAP's BIST_CTRL with 1.
The controller checks a request for one engine cycle and accepts it only when every channel's
``busy`` is low, no AXI transfer is outstanding and nothing waits in the hubs or the AXI master,
no channel register access is in progress (from its forwarding to the channel until its
acknowledge has returned) and no run is in progress. A request that arrives during the check
joins it. Acceptance
clears DONE, PASS, REFUSED, the count, the first failing macro (to 127) and the map, and sets
RUNNING. A request that is not accepted sets REFUSED and changes nothing else. A request that
arrives while a run is in progress also sets REFUSED, and the run goes on. At the end of the run
every channel gets a synchronous reset, then RUNNING falls and DONE rises, with PASS set if no
macro failed. The number of cycles from the request to DONE is printed by the bench as
``FIGURE bist_cycles``, and the specification gives its limit.

Data formats
------------

Source plane. 8-bit pixel (x, y) is the byte at SRC_BASE + y SRC_STRIDE + x, for x below SRC_W
and y below SRC_H. The engine reads whole 64-byte pieces of source rows below SRC_H, within the
stride.

Output plane. Pixel (x, y) is written to DST_BASE + y DST_STRIDE + x for x below DST_W and y below
DST_H. Each write carries 16 pixels of one block row, at DST_BASE + y DST_STRIDE + 16 bx, and the
writes come in strip, block and row order. Rows at or beyond DST_H are not written.

Mesh. There is one node per 16x16 output pixels. Node (i, j) is the source position of output
pixel (16i, 16j), a 32-bit word at MESH_BASE + j MESH_STRIDE + 4i, with x in bits [15:0] and y in
bits [31:16], each unsigned 12.4 fixed point (pixels times 16). A row has DST_W/16 + 1 nodes, at
most 256, and there are ceil(DST_H/16) + 1 rows. For example, node value 0x0064_00A8 places x at
10.5 and y at 6.25 pixels.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - a refill beat and a window read on one bank in one cycle
     - the beat's write wins and the reorder buffer sends the read a cycle later
   * - a refill of a slot and a window read of that slot
     - cannot meet: a slot being refilled is pending, and no pixel reads a pending slot
   * - a pixel lookup that hits a tile still in flight
     - counts as a hit on that slot and takes a lock; the pixel waits in the reorder buffer
       until the refill ends, and the pixels behind it wait too
   * - a pixel lookup and a lookahead at the tag stage
     - a held pixel (stalled in the lookup or waiting behind it) goes first, then a lookahead
       that misses a tile, then a new pixel, which waits
   * - a lookahead whose tiles are all resident or in flight
     - no refill and no lookup; the LRU state is left as it is
   * - a lookahead whose set has no victim, or with the miss queue full
     - dropped
   * - a pixel lookup whose set has no victim, or with the miss queue full
     - the tag stage stalls until a lock falls or an entry frees
   * - mesh fetch and miss queue requests in one cycle in a channel
     - the mesh fetch goes first
   * - a mesh beat's SRAM write and a node read in one cycle
     - the node read goes first, and the beat waits in the 8-beat FIFO
   * - read requests (or writes) of two channels in one cycle
     - round-robin among the four channels at each hub, and between the two hubs at the AXI
       master; the order between channels is otherwise free
   * - read beats of bursts with different IDs
     - may arrive in any order and interleave; each channel takes them as they come
   * - AHB and TAP BIST requests in the same or consecutive engine cycles
     - one check: one run, or one refusal
   * - a BIST request while any channel is busy, a transfer is outstanding, or a channel
       register access (a START included) is in progress
     - refused: REFUSED set, nothing else changes, the frame or access goes on
   * - a channel register access and a BIST request in the same engine cycle
     - the access is forwarded and the BIST request refused
   * - a channel register access during the cycle in which a BIST request is checked
     - waits for that cycle; ERROR if the run is accepted, forwarded otherwise
   * - a BIST request while a run is in progress
     - refused: REFUSED set, the run goes on
   * - a channel register access during a BIST run
     - ERROR, without reaching the channel
   * - a top register access during a BIST run
     - performed (BIST_STATUS shows RUNNING)
   * - a configuration or COEF write to a busy channel
     - ignored, CFG_IGNORED set
   * - a START while busy, the cycle in which the frame ends included
     - ignored, IRQ_EN written, CFG_IGNORED set
   * - a STATUS write that clears a bit in the cycle its event sets it
     - the event wins and the bit stays set. For RD_ERR and WR_ERR the event is the error beat
       or the error's ``wr_done``, and it meets the STATUS access whose ``cfg_req`` is in the
       same cycle t: a read in cycle t shows the errors of the cycles before t, and a clearing
       write in cycle t clears those and leaves the bit set for an error in cycle t
   * - an access to a channel whose CHAN_EN bit is 0
     - ERROR, without reaching the channel
   * - CHAN_EN cleared while that channel is busy
     - the frame finishes: the hub keeps the channel's clock on and serves its requests until
       ``busy`` falls, and its registers answer ERROR from the write on
   * - a channel register access after ``rst_n`` or after a BIST run, before the channels'
       reset has ended
     - ERROR, without reaching the channel
   * - an AHB access while the engine is in reset
     - ERROR, without reaching the engine
   * - a read beat with an error response
     - written to the cache like any other beat, and RD_ERR is set; the frame completes
   * - a write with an error response
     - WR_ERR is set, and the frame completes

Resets at the ports
-------------------

Each domain can be reset alone, in the middle of traffic.

.. list-table::
   :header-rows: 1
   :widths: 14 30 28 28

   * - reset
     - what the ports show during it
     - what happens to an access cut off
     - first access after it
   * - ``rst_n``
     - AXI valids and readies fall at once; AHB accesses get ERROR; the TAP works, and its
       BIST_STATUS keeps the copy taken before the reset until ``rst_n`` has ended and the
       reset values have crossed
     - AXI transfers are abandoned, and the interconnect must reset its side of the link with
       the same ARESETn; an AHB access waiting on the engine is withdrawn and gets ERROR; a TAP
       BIST request not yet seen by the engine is dropped
     - an AHB access that starts within 64 engine cycles after ``rst_n`` rises may get ERROR;
       one that starts later is performed
   * - ``hresetn``
     - ``ahb_hreadyout`` high, ``ahb_hresp`` OKAY, ``irq`` low; the engine and the TAP go on
     - an access cut off may or may not take effect, and it never answers a later access
     - performed (after wait states)
   * - ``tap_trst_n``
     - Test-Logic-Reset, IR = IDCODE, ``tap_tdo`` and ``tap_tdo_en`` low; engine and AHB go on
     - a shift is abandoned; a BIST request not yet seen by the engine is withdrawn, and a run
       already accepted goes on
     - normal TAP operation from the first TCK edge

``hresetn`` must stay low for at least three ``hclk`` rising edges, and ``rst_n`` for at least
32 ``clk`` cycles with ``clk`` running. ``tap_trst_n`` needs no clock.
