Klondike-DWP specification
==========================

Klondike-DWP corrects lens distortion for the eight cameras of a surround-view system. Each
camera has its own channel. A channel reads one 8-bit source plane from memory through a tile
cache, finds the source position of every output pixel by interpolating a sparse mesh, filters
the 4x4 window around that position with a separable bicubic kernel and writes the corrected
plane back to memory. The top level joins the eight channels to one 128-bit AXI4 master, an
AHB-Lite register port, an IEEE 1149.1 TAP and the memory BIST controller.

The design is built in ASAP7 for an engine clock of 1.0 GHz. Timing is signed off at SS
(0.63 V, 100 C), with hold checked at FF (0.77 V, 0 C) as well. The ports, registers and
protocols are specified in the document Klondike-DWP interface, and the notes for chip
integration are in Klondike-DWP integration notes. Every figure in this document that rests on
the SRAMs' Liberty views, which exist for the typical corner only, is marked as an estimate.
A figure measured on the layout names the run that made it, and that run's record gives the
detail.

Levels and names
----------------

.. list-table::
   :header-rows: 1
   :widths: 18 14 22 16 30

   * - level
     - module
     - instances
     - cells (estimate)
     - macros
   * - channel partition
     - ``dwp_channel``
     - ``u_channel_0`` to ``u_channel_7``
     - 27,000 each
     - 9 ``fakeram_256x64``, 1 ``fakeregfile_32x46``
   * - top
     - ``dwp_top``
     - 
     - 15,000 own
     - the eight partitions

That is about 231,000 placed cells, 42,000 of them unique, and 80 SRAM macros. The channel is
hardened once and placed eight times. Channels 0 to 3 form the south row from west to east and
channels 4 to 7 the north row, which is mirrored. The sign-off configurations are
``signoff/dwp_channel.toml`` and ``signoff/dwp_top.toml``.

The one sizing parameter is ``WAYS``, the associativity of the tile cache, held in the package
``dwp_pkg``. The plan asked for 4 and accepts 2 or 8 (the set count 32/``WAYS`` must be a power
of two). The channel and ``dwp_tag_stage`` take it as a parameter, and the top instantiates the
channels without an override. ``WAYS`` was fixed at the first synthesis, to the accepted value
whose channel cell count came nearest the estimate of 27,000: the channel came to 33,331 cells
with two ways, 33,679 with four and 33,895 with eight (run record "First synthesis and the
choice of WAYS"). ``WAYS`` is therefore 2, and the cache has 16 sets of two ways. The counts lie
close together because only the tag stage's comparators, LRU state and victim choice depend on
the way count.

Inside a channel the macros are numbered for BIST: 0 to 7 are banks 0 to 7, 8 is the mesh
buffer and 9 is the reorder buffer. Their instances lie under ``u_bank_array``,
``u_mesh_buffer`` and ``u_rob``. Only the wrappers ``dwp_sram_256x64``, ``dwp_sram_32x46``,
``dwp_clock_gate`` (an ICG with test enable), ``dwp_sync`` (a two-flop synchronizer) and
``dwp_reset_sync`` instantiate a macro or a library cell.

Channel pipeline
----------------

A frame is produced in blocks of 16x16 output pixels. Blocks are taken left to right along
strips of 16 rows, strips top to bottom, and the pixels of a block in raster order, so that the
source footprint of the current block stays in the cache. The output width is a multiple of 16
and the height need not be. The last strip of a 1,080-row plane, for example, has 8 rows, and
its missing rows are neither computed nor written.

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - unit
     - module
     - job
   * - block sequencer
     - ``dwp_block_seq``
     - strip, block and pixel order, mesh row fetch, lookahead
   * - mesh buffer
     - ``dwp_mesh_buffer``
     - two mesh rows in a 256x64 SRAM, behind an 8-beat FIFO
   * - grid interpolator
     - ``dwp_grid_interp``
     - bilinear expansion of a block's four corner nodes to a 12.4 source position per pixel
   * - tag stage
     - ``dwp_tag_stage``
     - window register, then lookup and way select of the tiles a window touches in one cycle,
       LRU, lock counts, miss allocation
   * - miss queue
     - ``dwp_miss_queue``
     - 8 tile refills in flight, 8 row bursts each
   * - read arbiter
     - ``dwp_read_arbiter``
     - mesh fetch before the miss queue, into the registered read request port
   * - reorder buffer
     - ``dwp_rob``
     - 32 parked pixels in the 32x46 two-port SRAM, retired in order
   * - bank array
     - ``dwp_bank_array``
     - eight 256x64 banks, refill writes and window reads
   * - alignment crossbar
     - ``dwp_window_xbar``
     - eight bank words to the 16 window pixels
   * - bicubic filter
     - ``dwp_bicubic``
     - four vertical 4-tap passes, then one horizontal pass
   * - output packer
     - ``dwp_out_pack``
     - 16 pixels of a block row into one 128-bit write, write and response counting
   * - registers
     - ``dwp_channel_regs``
     - configuration, coefficient table, status
   * - BIST collar
     - ``dwp_bist_collar``
     - per macro: port mux, March operations, comparator, sticky fail bit

To follow one pixel through the channel, take output pixel (35, 20) of a frame. It lies in
block (2, 1) at u = 3, v = 4. The block sequencer has read the block's corner nodes from the
mesh buffer, and the grid interpolator gives the pixel a source position such as
(61.25, 6.5). The window then starts at source column 60 and row 5 with phases 4 and 8, so it
covers columns 60 to 63 and rows 5 to 8, which lie in two tiles, one above the other. The tag
stage looks both up in one cycle. If both are resident, the pixel passes the reorder buffer
without waiting, the banks give the window's four row words, the crossbar aligns them into 16
pixels, and the filter produces the output byte. The packer places it as byte 3 of the write for
row 20 of block 2.

Block sequencer and mesh buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

When a frame starts, the block sequencer fetches mesh rows 0 and 1 on tag 8. A mesh row of
DST_W/16 + 1 nodes takes ceil(4 (DST_W/16 + 1) / 64) bursts, which are requested in address
order. At most two bursts are in flight, each counted from its request until the mesh buffer has
written its last word into the SRAM. A beat carries two SRAM words, and the single-port mesh
SRAM writes one word a cycle, so beats wait in the 8-beat FIFO, which two bursts cannot
overflow. Row j is held in half j mod 2 of the SRAM, so node i of row j sits in bits
[32 (i mod 2) + 31 : 32 (i mod 2)] of the word at address {j mod 2, i >> 1}. Row by + 2 is
fetched into the half of row by once strip by has read its last corners. A node read from the
block sequencer takes the SRAM before a FIFO write in the same cycle.

For each block the sequencer reads its corners A = (bx, by) and B = (bx + 1, by) from one half
and C = (bx, by + 1) and D = (bx + 1, by + 1) from the other, and hands them to the grid
interpolator with the number of valid rows and the end-of-strip and end-of-frame marks.

Lookahead
~~~~~~~~~

The grid interpolator holds the next block in a stage register while it expands the current
one. When the sequencer hands block bx + 1 of a strip to that register, it prepares eight
lookups without a pixel for it. They are the windows of pixels (u, v) with u in {0, 15} and v
in {0, 5, 10, 15}, omitting rows beyond the frame, with positions computed exactly as the grid
interpolator would compute them, and they are offered to the tag stage one at a time, the left
and right window of a row in turn. A lookahead allocates and refills like a miss but takes no
lock, and it is dropped when its set has no victim or the miss queue is full. The sequencer drops
the lookups of a block that it has not yet offered when that block leaves the stage register.
The first block of a strip has no lookahead.

Rows five apart matter because a block's windows near unit scale cover 19 source rows, which
can span three 8-row tiles. Looking up only the corner rows would skip the middle tile row. With
v spaced by 5 no 8-row tile between the top and bottom windows is skipped up to a vertical scale
of about 2.4.

The grid interpolator offers a pixel in every cycle of a block, so a lookahead that waited for a
gap in the pixel stream would hardly ever be looked up. The tag stage therefore first checks a
lookahead's tiles on a compare of its own and, when one is missing, gives the lookahead the next
lookup ahead of new pixels (see `Tag stage`_). The next block's refills then start while the
current block runs.

Grid interpolator
~~~~~~~~~~~~~~~~~

The grid interpolator produces one position a cycle by incremental adders. Each coordinate is
kept as S + 128 in a 24-bit accumulator, so the rounded 12.4 position is its upper 16 bits. A
pixel steps the accumulator by R - L, and a row end reloads it from the next row's L, which is
formed during the row. A block waits in a stage register while its start values are formed, so
blocks follow each other without a gap. The results are exactly those of the formulas in
`Arithmetic`_. Each pixel carries four flags, {end_of_frame, end_of_strip, end_of_block,
end_of_write}, where end_of_write marks u = 15.

Tag stage
~~~~~~~~~

The tag stage takes two cycles. In the first, the window logic clamps the position (see
`Arithmetic`_), forms the window's origin and phases and finds the tiles the window touches. A
4x4 window with origin (ox, oy) touches one tile, two tiles or four tiles: it crosses into the
next tile column when ox mod 64 > 60 and into the next tile row when oy mod 8 > 4. Because the set
index is built from the low bits of both tile numbers (see `Tile cache`_), the up to four tiles
of a window always lie in different sets, so the window register holds one candidate tile for
each set. In the second cycle every slot compares its tag with its own set's candidate, and
lookup and way select finish in that cycle, into the park register towards the reorder buffer
and the allocation register towards the miss queue. A skid register behind the window register
takes a pixel that arrives while a stalled pixel or a lookahead holds the window register, so
``pix_ready`` is a register output.

For a pixel whose tiles are all present, the tag stage raises the lock count of each slot it
uses, updates the LRU state of each set it hits and parks the pixel in the reorder buffer. A tile
is present when its slot holds its tag, resident or still being refilled. A lookup that finds
its tile in flight is a hit on that slot. It takes a lock and the pixel waits in the reorder
buffer until the refill ends.

A missing tile gets a victim in its set: an empty way first, otherwise the least recently used
of the ways that are neither locked nor pending. The tag stage allocates one miss a cycle, in the
first set that misses and has a victim, and only when the miss queue has a free entry. In that
cycle it writes the new tag, marks the slot valid and pending, makes its way the most recently
used and hands the tile to the miss queue. The pixel stays in the window register and is looked
up again in the next cycle, so a pixel with one missing tile allocates in one cycle and parks in
the next, as a hit on the slot in flight. A pixel whose set has no victim, or that finds the miss
queue full, stalls the tag stage until a lock falls or an entry frees.

A lookahead from the block sequencer enters a lookahead register of its own, where its window is
formed as for a pixel. In the next cycle a compare of its own checks its tiles against every way
of their sets. A lookahead whose tiles are all present, resident or in flight, is done there,
without a lookup and without touching the LRU state. One that misses a tile waits for the lookup,
and there is one lookup a cycle. A held pixel goes first, whether it stalls in the window
register or waits in the skid register, then the waiting lookahead, and only then a new pixel,
which waits at the grid interpolator's output meanwhile (``pix_ready`` is low). The lookahead
never passes a held pixel, because that pixel has found slots that it locks only when it parks.
In the window register the lookahead allocates one missing tile a cycle, without a lock, and
leaves when nothing is left to allocate or when it cannot allocate (no victim or a full miss
queue), which drops the rest of it. A tile that it hits there updates its set's LRU state.

Lock counts are 6 bits per slot and hold 0 to 32. The reorder buffer counts the pixel in the
park register as holding an entry, so no more than 32 pixels hold locks. A locked or pending
slot is never a victim, so a parked pixel always finds its tile. A window never needs two ways
of one set, so the stall always ends once the older pixels retire, which they do because every
refill completes. A START invalidates every slot, so a frame never hits tiles of the frame
before it. The lock counts and pending flags are already zero then, because a frame ends only
with the reorder buffer drained and no refill in flight.

Miss queue and refill
~~~~~~~~~~~~~~~~~~~~~

The miss queue has 8 entries, and the entry number is the read tag (0 to 7). An entry refills
tile (tx, ty) by reading rows y = 8 ty + r for r = 0 to 7, in that order, one 64-byte burst
each at SRC_BASE + y SRC_STRIDE + 64 tx, all on its own tag. Rows with y >= SRC_H are skipped.
Allocations wait in order for the address unit, which forms the first row address with a
shift-and-add multiply of up to nine cycles while the request unit issues the rows of the refill
before. The allocation still in the queue's input register counts as taking an entry, so the tag
stage sees the queue full in time.

Bursts of one tag return in order, so the queue finds the row and beat of each arriving beat by
counting. Beat i of row r carries words 2i and 2i + 1 of that row, which go to banks
{r[1:0], 0} and {r[1:0], 1} at address {slot, r[2], i}. The last beat of the last row ends the
refill, clears the slot's pending flag at the clock edge that takes it into the banks' write
register and frees the entry. The bank write reaches the SRAM one edge later, still ahead of any
window read of the slot.

A read is outstanding while a miss queue entry is allocated (from the allocation register until
its refill ends, whether or not its rows have been requested), while a lookahead is in the tag
stage's lookahead or window register and may still allocate, and while a mesh burst is requested
and not yet written into the mesh buffer. A request waiting in the read request port belongs to
one of these. ``busy`` falls only when the frame's last write response has arrived and no read
is outstanding, so an idle channel never has a read in flight, even when a lookahead
refill is still on its way at the last write.

A beat with an error response is written like any other and sets STATUS.RD_ERR, and the frame
completes. The read arbiter gives the mesh fetch priority over the miss queue, and the read
request port takes a new request only while ``rdreq_valid`` is low.

Reorder buffer
~~~~~~~~~~~~~~

Every pixel passes the reorder buffer, a 32-entry circular buffer in the 32x46 two-port SRAM.
Entries are read ahead into a three-entry register queue, so the head is always in a register
and the SRAM's read latency costs nothing at one pixel a cycle. The head retires when none of its
slots is pending. Retiring sends the bank read, lowers the lock of each of its slots and frees the
entry, so pixels leave in exactly the order they entered. A pixel behind a waiting pixel waits
too, even if its own tiles are resident. A cycle with a refill beat belongs to the banks' refill
write, and the buffer sends no bank read in that cycle. The buffer also holds back while the
output packer's ``back_ready`` is low. The buffer counts as full when its 32 entries, the pixel
in the tag stage's park register included, are taken, and a retirement in the same cycle does
not make room.

.. list-table:: Reorder buffer entry (46 bits)
   :header-rows: 1
   :widths: 15 85

   * - bits
     - field
   * - [5:0]
     - window column within the top-left tile (ox mod 64)
   * - [8:6]
     - window row within the top-left tile (oy mod 8)
   * - [13:9]
     - slot of the top-left tile
   * - [18:14]
     - slot of the tile to the right
   * - [23:19]
     - slot of the tile below
   * - [28:24]
     - slot of the tile below and to the right
   * - [32:29]
     - horizontal phase fx
   * - [36:33]
     - vertical phase fy
   * - [40:37]
     - pixel flags
   * - [45:41]
     - unused, written 0

The slot field of a tile that the window does not reach repeats the slot of the tile beside or
above it, so the reorder buffer can check all four fields alike. The entry is 41 bits for every
accepted ``WAYS``, since a slot number is 5 bits whatever the way count.

Bank array, crossbar, filter and packer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bank array registers the refill write and the window read in front of the macros. A window
covers four consecutive rows and at most two consecutive 8-pixel words, so with the mapping of
`Tile cache`_ each bank serves exactly one word of it, from whichever tile that word lies in.
Take a window at column 61 and row 6 of a tile. Its columns 61 to 64 lie in word 7 of that tile
and word 0 of the tile to the right, and its rows 6, 7, 0 and 1 lie in two tile rows. Rows 6, 7,
0 and 1 map to bank pairs 2, 3, 0 and 1, word 7 to the odd bank of each pair and word 0 to the
even bank, so all eight banks are read once and four tiles supply the data.

The crossbar first rotates each bank word so that byte j holds window column j, then selects for
every window pixel the bank of its row and of its column's word parity. The bicubic filter is a
five-stage pipeline with no stall. The packer gathers the 16 pixels of a block row into one
write at DST_BASE + y DST_STRIDE + 16 bx. A finished row goes to the port register when that is
free, otherwise into a two-entry FIFO. The packer lowers ``back_ready`` while the pixels already
sent by the reorder buffer plus 16 more would not fit in its FIFO and port register, which is
why no stage after the reorder buffer needs back-pressure. It counts writes and their responses
in 10 bits and reports the last response of the frame to the registers.

The datapath is pipelined for the two wide paths that fight the clock tree's insertion cap. The
window path runs from the eight bank outputs through one 8:1 byte select into the crossbar's
first register, and the SRAM's clock-to-output of about 240 ps at SS with the 10% derate
(estimate) leaves the rest of the cycle for that select and the wire from the bank block. The
refill data crosses from a spine hub register to the partition's pin register in one cycle.

Tile cache
----------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - value
   * - tile
     - 64 pixels by 8 rows (512 bytes); tile (tx, ty) covers x = 64 tx to 64 tx + 63 and
       y = 8 ty to 8 ty + 7
   * - slots
     - 32, in 32/``WAYS`` sets: 16 sets of two ways at ``WAYS`` = 2; slot = {set, way}
   * - set index
     - the low log2(32/``WAYS``) bits of {ty[1], tx[1], ty[0], tx[0]}, all four bits at
       ``WAYS`` = 2, so any 2x2 group of tiles falls into four different sets for every accepted
       ``WAYS``; the tag is the rest of the tile number
   * - replacement
     - an empty way first, else the least recently used of the ways that are neither locked nor
       pending
   * - banks
     - eight 256x64 SRAMs; bank {row[1:0], word[0]} holds the 8-pixel words of its row and word
       parity at address {slot[4:0], row[2], word[2:1]}, where row and word count within the tile
   * - lookahead
     - eight windows of the next block, at u = 0 and 15 and v = 0, 5, 10 and 15; checked on a
       compare of their own, looked up after a held pixel and before a new one when a tile is
       missing; no lock, dropped without a victim or a free miss queue entry
   * - lock count
     - 6 bits per slot; raised at the tag stage, lowered when the pixel's bank read is sent
   * - reorder buffer
     - 32 entries of 46 bits, in order
   * - miss queue
     - 8 entries, each one tile of 8 row bursts of 64 bytes on its own tag

A 64x8 tile fetches about 32 source rows per 16-row strip near unit scale, where the window's
reach of rows 16j - 1 to 16j + 17 meets four 8-row tile rows. Taller tiles of 16 rows would
fetch 48. Nothing useful survives between strips, because a 3,840-pixel strip touches far more
tiles than 32, so the fetch per strip sets the read bandwidth (see `Memory model and
throughput`_).

Arithmetic
----------

The reference model in the testbench implements exactly the arithmetic below, and the RTL is
bit-exact to it.

.. list-table:: Word lengths
   :header-rows: 1
   :widths: 30 20 50

   * - quantity
     - format
     - note
   * - mesh node coordinate
     - unsigned 12.4, 16 bits
     - node word: x in [15:0], y in [31:16]
   * - L, R
     - unsigned, 20 bits
     - at most 16 x 65,535
   * - S
     - unsigned, 24 bits
     - at most 256 x 65,535
   * - source position pos
     - unsigned 12.4, 16 bits
     - before the clamp
   * - window origin ox, oy
     - unsigned 12 bits
     - always inside the plane
   * - phase fx, fy
     - 4 bits
     - 16 phases
   * - coefficient
     - signed 10 bits, 8 fraction bits
     - C[p][t] is COEF[4p + t]
   * - column sum V
     - signed 20 bits
     - exact
   * - intermediate W
     - signed 18 bits
     - the only rounded intermediate word
   * - row sum H
     - signed 29 bits
     - exact
   * - output pixel
     - unsigned 8 bits
     - rounded and clamped

Grid interpolation. Output pixel (16 bx + u, 16 by + v), with u and v in 0 to 15, uses the four
nodes A = node(bx, by), B = node(bx + 1, by), C = node(bx, by + 1) and D = node(bx + 1, by + 1).
For each coordinate separately::

    L   = 16 A + v (C - A)
    R   = 16 B + v (D - B)
    S   = 16 L + u (R - L)
    pos = (S + 128) >> 8

All of these are exact integers, and pos is in 12.4. For example, with A = 100, B = 356,
C = 612 and D = 868, pixel (8, 0) gets pos = 228 (14.25 pixels).

Clamp and window. The position is clamped so that the whole window lies inside the plane::

    px = clamp(pos_x, 16, 16 (SRC_W - 3))       py = clamp(pos_y, 16, 16 (SRC_H - 3))
    ox = (px >> 4) - 1,  fx = px & 15           oy = (py >> 4) - 1,  fy = py & 15

Window pixel P[i][j] is source pixel (ox + j, oy + i) for i and j in 0 to 3. On a plane 40
pixels wide, pos_x = 0 gives ox = 0 and fx = 0, and pos_x = 640 gives ox = 36 and fx = 0.

Bicubic filter. With C[p][t] the signed 10-bit coefficient of tap t at phase p::

    V_j = sum over i of C[fy][i] P[i][j]           (exact, 20-bit signed)
    W_j = (V_j + 2) >>> 2                           (18-bit signed)
    H   = sum over j of C[fx][j] W_j                (exact)
    out = clamp((H + 8192) >>> 14, 0, 255)

The 18-bit intermediate word is the length that Evaluation of Image Warping Algorithms for
Implementation in FPGA, Section 4.3, found to give results as good as 23 bits.

Coefficient table. The table resets to the cubic convolution kernel of Evaluation of Image
Warping Algorithms for Implementation in FPGA, Section 2.1, with a = -1::

    k(s) = 1 - 2 s^2 + |s|^3              for |s| < 1
    k(s) = 4 - 8 |s| + 5 s^2 - |s|^3      for 1 <= |s| < 2
    k(s) = 0                              otherwise

The second branch of the kernel as printed there (Equation 2.4) has a plus sign on the cubic
term. That is a misprint: with it, k(1) would be 2 instead of 0, the kernel would jump at
s = 1, and phase 0 would get an outer tap of 512 instead of 0. We use the minus sign. For
f = p/16, the reset taps are t0 = round(256 k(1 + f)), t2 = round(256 k(1 - f)) and
t3 = round(256 k(2 - f)), rounded half away from zero, and t1 = 256 - t0 - t2 - t3, so each
phase sums to 256 and a flat window passes unchanged.

.. list-table:: Reset values of the coefficient table
   :header-rows: 1
   :widths: 10 15 15 15 15 10 15 15 15 15

   * - p
     - t0
     - t1
     - t2
     - t3
     - p
     - t0
     - t1
     - t2
     - t3
   * - 0
     - 0
     - 256
     - 0
     - 0
     - 8
     - -32
     - 160
     - 160
     - -32
   * - 1
     - -14
     - 254
     - 17
     - -1
     - 9
     - -28
     - 140
     - 179
     - -35
   * - 2
     - -25
     - 249
     - 36
     - -4
     - 10
     - -23
     - 119
     - 198
     - -38
   * - 3
     - -32
     - 240
     - 55
     - -7
     - 11
     - -17
     - 97
     - 214
     - -38
   * - 4
     - -36
     - 228
     - 76
     - -12
     - 12
     - -12
     - 76
     - 228
     - -36
   * - 5
     - -38
     - 214
     - 97
     - -17
     - 13
     - -7
     - 55
     - 240
     - -32
   * - 6
     - -38
     - 198
     - 119
     - -23
     - 14
     - -4
     - 36
     - 249
     - -25
   * - 7
     - -35
     - 179
     - 140
     - -28
     - 15
     - -1
     - 17
     - 254
     - -14

With a programmable table, a 10-bit tap is at most 512 in magnitude, so V stays within
4 x 512 x 255 and H within 4 x 512 x 130,560, and the word lengths above hold for any table.

Memory model and throughput
---------------------------

The sustained throughput depends on the memory behind the AXI port, so the testbench's memory
model is part of this specification. Both benches use it, and the channel bench applies it to
the channel's ports with the channel's tag in place of the AXI ID.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - model
   * - read address
     - accepted at once (arready high)
   * - read latency
     - first beat 64 to 128 cycles after acceptance, uniformly distributed, seeded per run
   * - read order
     - bursts of one ID return in order; bursts of different IDs may complete out of order and
       their beats may interleave
   * - read bandwidth
     - at most one beat a cycle on the R channel
   * - write
     - AW and W accepted at once; B 32 cycles after the W, in order
   * - errors
     - error responses on chosen address ranges, in the error runs only

The workload is a barrel distortion (source position = centre + (1 + k r^2) offset, with k
chosen so that the output corners pull in by about 10%) of a fixed pseudo-random source plane
with smooth structure, at the reset coefficient table. The output is at least 256 x 40, and one
run ends with a partial strip.

Near unit scale a tile column of 64 pixels serves 64 output columns of a strip, and the strip
fetches four tile rows there, 4 x 8 bursts of 4 beats, for 64 x 16 output pixels. That is 0.125
beats a pixel. The mesh adds 4 bytes per 256 pixels, about 0.001 beats a pixel, and the output
is one write beat per 16 pixels. Eight channels at 0.6 pixels a cycle then need 0.6 read beats
and 0.3 write beats a cycle, which leaves 40% of the R channel spare.

Latency is hidden by the lookahead. A block of 256 pixels takes at least 256 cycles, far more
than the 128 cycles of the slowest first beat plus the 32 beats of a refill, so the next block's
tiles are normally resident when its first pixel arrives. Latency shows at the first block of
each strip, which has no lookahead, and costs some 100 to 300 cycles a strip, about 5% of a
256-pixel-wide strip of 4,096 pixels. A lookahead that misses takes the lookup from the pixel
stream for one cycle for each tile it allocates. Behind a miss that the lookahead did not catch, the eight refills in flight and the 32 entries of the reorder buffer let the
following pixels go on looking up and parking. A channel gives one pixel a cycle on hits, and the
planned sustained figure with all eight channels running is 0.8 to 0.95 pixels a cycle. The
bench measures it as the lowest channel's output pixels per engine cycle over the workload run,
printed as ``FIGURE pixels_per_cycle``. An 8-megapixel camera at 30 frames a second in 4:2:0
needs 0.37.

Hit latency
-----------

Hit latency is measured for the pixel that completes an output write (end_of_write, u = 15),
from its handshake at the grid interpolator's output to ``wr_valid`` at the channel port. The
pixel counts as a hit when no allocation is made before it parks, no refill beat arrives,
``back_ready`` stays high and the write port takes the write at once on its way, and when the
reorder buffer holds at most three pixels and no slot is pending as it parks. Every pixel passes
through the reorder buffer, and at one pixel a cycle the three pixels before it are still on
their way from the SRAM to the head, so an empty buffer never holds at full rate. That is the
condition that the assertion ``hit_latency`` in ``dwp_channel`` checks against the limit of 16
cycles, following one such pixel at a time. Earlier pixels of the same write wait for the rest
of their block row by construction, and parked pixels wait in the reorder buffer, so neither is
a hit in this sense.

.. list-table::
   :header-rows: 1
   :widths: 50 20

   * - stage
     - cycles
   * - tag stage (window register, lookup into the park register)
     - 2
   * - reorder buffer (SRAM write, SRAM read, prefetch queue)
     - 3
   * - bank read (request register, SRAM)
     - 2
   * - crossbar
     - 2
   * - bicubic filter
     - 5
   * - output packer (port register)
     - 1
   * - planned
     - 15
   * - spare
     - 1

Top
---

.. list-table::
   :header-rows: 1
   :widths: 26 22 52

   * - unit
     - module
     - place and job
   * - AXI4 master
     - ``dwp_axi_master``
     - west end of the spine; takes requests and writes from the two hubs in turn, sends the
       bursts, decodes read beats and write responses by ID, counts transfers outstanding
   * - spine hubs
     - ``dwp_hub`` (``u_hub_0``, ``u_hub_1``)
     - in the spine, without a placement region; one register stage each way for everything
       between the spine and the four partitions it serves; round-robin merge of their read
       requests and writes; channel resets and clock gate enables
   * - register bridge
     - ``dwp_reg_bridge``
     - east end; AHB clock to engine clock, four-phase request and acknowledge
   * - AHB-Lite slave
     - ``dwp_ahb_slave``
     - east end
   * - top registers
     - ``dwp_top_regs``
     - east end, engine clock; top registers and forwarding of channel accesses
   * - TAP
     - ``dwp_tap``
     - east end; IEEE 1149.1 controller, 4-bit IR
   * - BIST controller
     - ``dwp_bist_ctrl``
     - spine centre; start check, March C- sequencer, fail map, status, channel reset
   * - channel clock gates
     - ``dwp_clock_gate`` x 8
     - within 6 um of each partition's clock pin
   * - reset synchronizer
     - ``dwp_reset_sync``
     - spine centre, for ``rst_n``

``u_hub_0`` serves channels 0, 1, 4 and 5, and ``u_hub_1`` channels 2, 3, 6 and 7, so channel c
sits at hub c[1] with the local number {c[2], c[0]}. Each hub merges the read requests and the
writes of its four channels round-robin into one register each, which carries the 2-bit local
channel number, so the west half of the spine carries two merged request and write buses and
the broadcast read data, about 560 wires, instead of eight buses of about 1,760 wires. A hub
gives a channel its ready as a one-cycle pulse and then ignores that channel's valid for three
cycles, until the channel's input register has seen the pulse and its valid has fallen, so each
channel is served at most once every four cycles. The AXI master takes the two hubs' registers
in turn in the same way, with its accept pulse and two cycles in which it ignores the hub's
valid. Read beats go to every channel through the hubs, with a valid for the channel that the
RID names.

Clocking
--------

.. list-table::
   :header-rows: 1
   :widths: 15 15 15 55

   * - clock (SDC)
     - port
     - period
     - domain
   * - ``clk``
     - ``clk``
     - 1.0 ns
     - engine: channels, hubs, AXI master, top registers, engine side of the bridge, BIST
       controller
   * - ``hclk``
     - ``hclk``
     - 2.5 ns
     - AHB-Lite slave and host side of the bridge, asynchronous to ``clk``
   * - ``tck``
     - ``tap_tck``
     - 20 ns
     - TAP, asynchronous to both

.. list-table::
   :header-rows: 1
   :widths: 15 12 12 12 49

   * - mode
     - ``test_mode``
     - ``scan_en``
     - ``bist_mode``
     - ``clk``, ``hclk``, ``tck`` periods
   * - ``func``
     - 0
     - 0
     - 0
     - 1.0, 2.5, 20 ns
   * - ``shift``
     - 1
     - 1
     - 0
     - 10, 10, 10 ns, in phase from the tester
   * - ``capture``
     - 1
     - 0
     - 0
     - 1.0, 2.5, 20 ns (launch and capture at speed)
   * - ``bist``
     - 0
     - 0
     - 1
     - 1.0, 2.5, 20 ns

Both levels define all four modes under these names. ``bist_mode`` is a register of the BIST
controller and an input port of the channel. The table gives each input's value while the mode
runs; the shift mode's constraints leave ``scan_en`` free, since it falls ahead of each capture,
so that its path to every scan enable is timed against that mode's 3 ns port budget.

Clock gates. Gating is at two levels. The top has one channel-level gate per partition, beside
its clock pin. Its enable is registered in the hub and is the channel's CHAN_EN bit, the
channel's ``busy``, ``bist_mode`` or "reset active", and it is held open while the engine is in
reset. Because ``busy`` is part of it, clearing CHAN_EN while a channel runs takes effect when
its frame ends: until then the hub keeps the channel's clock on and serves its requests, while
its registers already answer ERROR. The RTL's gate is the wrapper's ``ICGx1``, and layout swaps
each channel gate to an ``ICGx4`` so that the partition's clock pin gets a sharp edge.

Inside a channel, ``dwp_channel`` instantiates seventeen stage-level gates side by side, each
fed from the partition's clock pin, and every register and every SRAM clock pin sits behind
exactly one of them, the always-enabled one included. Each gate opens on the edges on which its part of the
channel has work and is closed otherwise. Release 1.2 gave the front, cache and back gates the
channel's ``busy`` as their enable, the same term as the channel-level gate, so the stage level
gated nothing while a channel ran. Release 1.3 changed the RTL after freeze for that reason and
for the power it cost (see `Power`_).

.. list-table:: Stage-level clock gates
   :header-rows: 1
   :widths: 22 36 42

   * - gate
     - clocks
     - functional enable
   * - ``u_gate_regs``
     - port registers, reset pipeline, register access, status and interrupt, read arbiter
     - always
   * - ``u_gate_config``
     - configuration registers and coefficient table
     - a register write in the access stage
   * - ``u_gate_front``
     - block sequencer, grid interpolator, mesh buffer control and collar
     - a frame start, a mesh fetch or burst in flight, a mesh write report, a block or node read in
       progress, a lookahead offered, a mesh beat, the mesh FIFO not empty, a block or pixel
       valid in the grid interpolator
   * - ``u_gate_mesh_fifo``
     - the mesh buffer's FIFO (8 entries of a 128-bit beat and its last flag)
     - a mesh beat arriving
   * - ``u_gate_mesh_sram``
     - the mesh SRAM's clock pin
     - the SRAM's enable from its collar
   * - ``u_gate_cache``
     - tag stage, miss queue, reorder buffer control and collar, bank array control and collars
     - a pixel or lookahead offered or held, a lookup, skid, park or allocation, a miss entry
       waiting for its address or request, a refill beat, an unlock, the reorder buffer not
       empty or being written, a bank request pending or valid; the five edges after a register
       write
   * - ``u_gate_bank[0..7]``
     - one bank's clock pin each
     - that bank's enable from its collar (a window read or a refill write)
   * - ``u_gate_rob_write``, ``u_gate_rob_read``
     - the reorder buffer's write and read clock pins
     - the register file's write or read enable from its collar
   * - ``u_gate_back``
     - crossbar, bicubic filter, output packer
     - a bank word, window or filter stage valid, a pixel issued, a pixel, row or write in the
       packer (FIFO not empty, write pending or just sent, last write sent, frame writes done),
       a frame start, a write response, ``back_ready`` low; the five edges after a register write

Each unit states its own term as an output ``work``, built from its valids, counters and the
inputs that change its registers, and ``dwp_channel`` ORs the terms of a stage. A gate is
therefore closed only on an edge on which no register behind it would change, so gating saves
edges and changes no register and no port. Two kinds of register need more than their unit's
valids. The tag stage's clamp constants and the filter's tap stages follow the configuration on
every edge, so a register write keeps the cache and back-end gates open for the five edges after
it, the depth of the filter. The packer's ``back_ready`` is reset low and rises on the first
edge after reset, so ``back_ready`` low is a back-end term. START, BUSY and the other control
bits are kept on the free gate.

Every register gate's enable is ORed with ``bist_mode`` and with "reset active"
(``rst_gate_n`` low, which is loaded on the same edge as every unit's reset), and the test
enable of every gate is ``scan_en``. The SRAM gates take their collar's enable alone. In BIST
that enable is the March operation, so a run clocks each macro only through its gate and tests
the gate with it. Forced open by ``bist_mode``, a gate with a stuck enable would pass both BIST
and scan (the collars block every SRAM enable while ``test_mode`` is high) and leave its macro
unclocked in use. The macros need no reset.

.. list-table:: Stage-level gates in each mode and case
   :header-rows: 1
   :widths: 28 72

   * - mode or case
     - gates
   * - BIST (``bist_mode`` high)
     - register gates open; each SRAM gate opens for its collar's March operation
   * - scan shift (``scan_en`` high)
     - every gate open; no SRAM is enabled, since ``test_mode`` blocks the collars
   * - scan capture
     - register gates follow their enables from the shifted state; SRAM gates stay closed
   * - a unit in reset
     - register gates open on every edge that applies a reset; SRAM gates follow the collars,
       whose enables are reset low
   * - first cycle after a reset
     - the back-end gate opens for ``back_ready``; a register access, a mesh beat or a refill
       beat opens its own gate
   * - channel disabled
     - the channel-level gate stops the whole partition

The enables come from registers through a few levels of logic. An enable is timed against its
gate's own clock pin, which sits ahead of the leaves behind it by the depth of the tree behind
the gate, about 170 ps at SS, and the SRAM gates' enables come from the collars beside the
macros. The worst of these paths are listed in run record "Worst paths".

Channel clock tree. The tree runs from the clock pin through a root buffer and its branches to
the six register gates, and behind each register gate through a buffer and branch buffers to
leaf buffers of up to 50 registers, five levels to every flop. The eleven SRAM clock pins and
their gates are left out while the tree builder works, which would otherwise give the SRAMs a
macro tree of their own, or balance their gates like registers and put the pins up to 80 ps
late. Each SRAM gate then joins the clock net of the nearest register gate, so it stands at the
depth of the register gates. Behind it the SRAM pin gets a chain of the same buffer cells as the
register path to the nearest upright leaf buffer (first buffer, branch buffer, leaf buffer), the
leaf buffer placed next to the macro's clock pin. A chain of single loads runs faster than the
path it copies, so ``BUFx2`` cells ahead of it bring the pin to its aim at SS, and a chain that
comes late loses buffers from its gate end. The aim is 20 ps before the registers' mean arrival.
An SRAM pin's clock shares only the root with the registers that drive its inputs, so the 5%
derate costs those paths about 2 x 5% of the 190 ps below the root in hold, and the SRAMs need
50 ps of hold on every input at every corner (estimate). Set at the mean, the pins had taken
about 190 more hold buffers than in release 1.2 (run so-ch-7). The 20 ps come out of the setup
of the SRAM inputs, which are registered.

Top clock tree. The engine clock enters at the middle of the top's north edge, over the channel
between partitions 5 and 6, and runs down that channel on M7 to a root buffer (``BUFx16f``) at the
centre of the spine. From there a balanced tree on M6 runs west and east along the spine's centre
line to two branch buffers, each halfway between the two partition columns it serves, and from
each branch to a tap buffer (``BUFx12f``) at the x of a column's clock pins. Each tap drives the
channel gates of its south and north partition, which stand at the partitions' clock pins, and a
``BUFx8`` root for the top's own registers of that column. Every tap therefore sees the same
buffer depth and nearly the same wire, and the north and south partitions of a column match by
construction. The trunk nets have a non-default rule of double width and spacing and stay on M6
and M7, and the tree builder is given those layers' resistance and capacitance for the register
trees. On M4 or M5 the same trunk would cost about 60 ps more.

The register trees are delayed with ``BUFx2`` cells ahead of their roots to the partitions' mean
internal arrival, and the ``hclk`` and ``tck`` roots are delayed to the mean arrival of the
engine registers, because the scan shift runs all three clocks in phase and the chains pass
between them. The built tree of run top-final-2 is as follows.

.. list-table:: Top clock tree as built (run top-final-2)
   :header-rows: 1
   :widths: 40 60

   * - item
     - value
   * - root buffer
     - (355.32, 177.66) um, the die's centre
   * - tap buffers, columns 0 to 3
     - x = 97.79, 269.48, 441.23 and 612.92 um, on the spine's centre line
   * - top registers on each tap's tree
     - 637, 557, 315 and 397
   * - delay cells ahead of each register tree
     - 4, 5, 4 and 4
   * - delay cells at the ``hclk`` and ``tck`` roots
     - 14 and 13
   * - partition internal latency taken for the balance
     - 205.1 ps mean at SS, late derate included

The longest trunk path runs from the clock port at (355.34, 355.32) down 177.7 um to the
spine's centre line, 171.7 um west to the west branch, 85.8 um on to the tap of column 0 and
27.0 um to a clock gate at the spine's edge, about 462 um in all. A clock pin on the west edge
would need about 640 um. The budget below was planned before layout, with the partition's own
tree estimated at 300 ps.

.. list-table:: Insertion delay budget at SS
   :header-rows: 1
   :widths: 60 20

   * - segment
     - planned
   * - trunk, about 462 um at 0.45 ps/um
     - 208 ps
   * - channel-level clock gate
     - 35 ps
   * - inside a partition, through one stage gate (estimate for the SRAM pins)
     - 300 ps
   * - sum
     - 543 ps
   * - with the 5% late derate
     - 570 ps

That left 20 ps of the insertion limit (see `Budgets`_). The built design has far more margin,
because the partition's own tree came to 201 ps at SS with a skew of 25.6 ps (run so-ch-5) instead
of 300 ps.

Insertion delay and skew. Flat timing of the routed top with all eight partitions (run flat-1)
measures the insertion delay from the ``clk`` port to every register and SRAM clock pin of both
levels, 59,258 pins of which 88 are SRAM pins, with the late derate. The SRAM clock pins are timed
with their typical Liberty at every corner, so their arrivals are estimates.

.. list-table:: Insertion delay and skew over both levels (run flat-1, mode func)
   :header-rows: 1
   :widths: 16 30 18 36

   * - corner
     - insertion delay
     - skew
     - limit
   * - SS
     - 451.4 to 490.1 ps
     - 38.7 ps
     - 590 ps insertion, 100 ps skew
   * - TT
     - 328.5 to 362.9 ps
     - 34.4 ps
     - 100 ps skew
   * - FF
     - 257.8 to 293.9 ps
     - 36.1 ps
     - 100 ps skew

.. list-table:: Insertion delay at SS by partition (run flat-1, mode func)
   :header-rows: 1
   :widths: 20 12 14 14 14 26

   * - level
     - pins
     - min (ps)
     - max (ps)
     - mean (ps)
     - SRAM pins, mean (ps)
   * - top registers
     - 1,906
     - 451.4
     - 483.1
     - 467.0
     - 
   * - ``u_channel_0``
     - 7,169
     - 458.9
     - 488.4
     - 468.7
     - 475.3
   * - ``u_channel_1``
     - 7,169
     - 460.6
     - 490.1
     - 470.4
     - 477.0
   * - ``u_channel_2``
     - 7,169
     - 456.3
     - 485.8
     - 466.1
     - 472.7
   * - ``u_channel_3``
     - 7,169
     - 458.5
     - 488.0
     - 468.3
     - 474.9
   * - ``u_channel_4``
     - 7,169
     - 458.9
     - 488.4
     - 468.7
     - 475.3
   * - ``u_channel_5``
     - 7,169
     - 459.4
     - 488.9
     - 469.2
     - 475.8
   * - ``u_channel_6``
     - 7,169
     - 459.9
     - 489.4
     - 469.7
     - 476.3
   * - ``u_channel_7``
     - 7,169
     - 458.6
     - 488.1
     - 468.4
     - 475.0

The partition means lie within 4.3 ps of each other (466.1 to 470.4 ps), which is the trunk's
balance. The spread of 29.5 ps inside each partition is its own tree, and its SRAM pins sit
about 6.6 ps after its mean. The top's registers fall inside the partitions' range. The shift,
capture and BIST modes give the same figures.

Resets
------

Each of the three domains has its own reset and can be reset alone.

``rst_n`` (engine). ``dwp_reset_sync`` asserts its output asynchronously and releases it two
``clk`` cycles after ``rst_n`` rises, and ``test_mode`` bypasses it. Every other engine register,
the channels' included, has a synchronous reset from a pipelined copy of that output, so every
one of them can be a scan flop. The clock must run while ``rst_n`` is low. ``rst_n`` resets the
channels, hubs, AXI master, top registers, BIST controller and the engine side of the bridge.
It is the ARESETn of the AXI link, and the AXI valid and ready outputs are gated with the
synchronizer's asynchronous output, so they fall at once. A transfer in progress is abandoned.
The AHB side sees ``rst_n`` itself through a synchronizer: while it is low an access gets ERROR
without raising a request, and a request already raised is withdrawn before ERROR is given. A
request from before the reset is never carried out after it, because the engine side raises its
link again only after it has seen the request low. The TAP keeps working; its BIST_STATUS keeps
the copy taken before the reset, since the engine sends none while in reset, and shows the reset
values once ``rst_n`` has ended and they have crossed. A TAP BIST request that the engine has not
yet seen is dropped.

Each channel takes its reset from its hub, which registers the BIST controller's channel reset.
An engine reset holds the channel reset low. After the engine reset ends the channels stay in
reset for 16 more cycles, and their clock gates stay open for 15 cycles after that so that the
reset reaches every gated register. A register access that reached a channel still in its reset
pipeline would never be acknowledged, so channel register accesses are answered ERROR until this
count has run out, after ``rst_n`` as after a BIST run. Inside the channel, ``rst_n`` passes a
pin register and one register per unit, so the channel's outputs go idle from the third clock
edge with ``rst_n`` low, and ``bist_fail``, which copies the collars' fail bits, from the fourth.

``hresetn`` (AHB). The internal hclk reset is asserted through a two-flop synchronizer and
released directly, because AHB-Lite allows ``hresetn`` to fall asynchronously but makes it rise
in step with ``hclk``. A glitch-free internal reset and an access in the first cycle after the
reset both work. ``hresetn`` resets the AHB slave, the host side of the bridge and the ``irq``
output register. The engine is not reset. An access cut off by ``hresetn`` may or may not take
effect, since the engine side may already have taken it. The engine finishes such an access
without acknowledging it, and the host side waits after its reset until the engine side is
idle, so a cut-off access never answers a later one.

``tap_trst_n`` (TAP). It resets asynchronously, also with TCK stopped, the TAP state machine
(to Test-Logic-Reset), the instruction register (to IDCODE) and the flop that carries a BIST
request from ``tck`` to ``clk``. These flops have asynchronous resets and stay off the scan
chains. The request crosses as a level that the engine acknowledges, so a reset can withdraw a
request the engine has not yet seen but can never create one, and a TAP with TCK stopped never
starts a run. A run already accepted continues. The engine and the AHB side are not affected.

BIST end. Every BIST run ends with a synchronous reset of every channel, which clears tags,
lock counts, reorder buffer pointers, mesh state and the registers, the coefficient tables
included. Channel register accesses are answered ERROR from the run's acceptance until this
reset has ended, and a run is accepted only with every channel idle, so no channel can start
during a run or have a read in flight when the reset arrives.

Test
----

Scan. The design has full mux-D scan. Flops are swapped for scan flops after the floorplan, and
the chains are stitched by location after the first global placement. Each channel has four chains
of 1,790 or 1,791 flops (7,163 in all), cut from the flops in four stripes of equal count from
west to east. A stripe is walked one clock gate's flops at a time, each in 5 um bands from the
spine edge, so that a chain stays inside one gate's tree for long runs and shift needs little
hold repair (105 buffers on scan inputs, against 380 when walked by place alone, run so-ch-7). A
channel chain needs no lockup latch, because every register of the channel hangs on one clock
root. Each of the top's 32 chains, from
``scan_in[k]`` to ``scan_out[k]``, is a segment of 68 or 69 of the top's own flops, a lockup latch
(``DLLx1``) at the partition edge and chain k mod 4 of channel floor(k / 4). The top's flops are
cut into four column stripes of equal count, each stripe into the halves of its south and north
partition and each half into four segments. A segment runs its ``clk`` flops first, then its
``hclk`` flops, then its ``tck`` flops, and a lockup latch goes wherever the clock changes ahead
of a rising-edge flop. In run top-final-5 the top's 2,200 flops give whole chains of 1,858 to
1,860 bits with 46 lockup latches, 32 at the partition edges and 14 at clock changes in chains 11
to 15 and 27 to 31, and the document Klondike-DWP integration notes lists every chain. No latch
goes ahead of the TAP's two falling-edge flops, which take their data half a shift cycle after the
launching edge anyway. Every chain begins on ``clk`` flops, so the scan inputs, which are timed
against the engine clock, stay within one clock. Chains are balanced to 2% within each level.
ASAP7's scan flops (``SDFH``, ``SDFL``) have only an inverted output, so the chains invert at each
flop, which the chain listings and the SCANDEF of the hand-off record.

``test_mode`` blocks every SRAM chip and write enable, so scan never disturbs memory contents,
and it bypasses the ``rst_n`` synchronizer. Twelve flops stay off the chains, because they keep
their asynchronous resets and ASAP7 has no scan flop with one: the two flops of the ``rst_n``
synchronizer and the TAP's state machine, Test-Logic-Reset flag, instruction register and BIST
request flop.

The spare flops (see `Spare cells`_) are not on the chains either. Their clock and data pins are
tied low until a fix uses them, so they could shift nothing, and a fix that takes one would
otherwise have to break a chain on metal. A fix that needs a scan-testable register accepts that
the spare flop is not observed by scan.

BIST. A run starts from the AHB register BIST_CTRL or the TAP instruction BIST_CTRL. The
controller checks a request for one cycle, during which a channel register access waits, and
accepts it only when every channel's ``busy`` is low, the AXI master has no transfer outstanding
and nothing waits in it or in the hubs, no channel register access is in progress (from its
forwarding until its acknowledge has returned) and no run is in progress. Otherwise the request
is refused. A channel register access and a BIST request that arrive in the same cycle are
settled in favour of the access, which is forwarded, and the request is refused. A START on its
way to a channel is such an access, so no channel can start unseen. Requests from AHB and TAP in
the same cycle start one run.

During a run ``bist_mode`` is high, the collars own the macros, every channel-level gate and
every register gate is forced on, and each SRAM gate opens for its collar's operations. The
controller waits 8 cycles for the channel clocks, sends CLEAR, and then broadcasts one
operation a cycle through the hubs. Each collar applies it to its macro at speed, skips
addresses its macro lacks (the 32-word reorder buffer takes addresses 0 to 31 only) and compares
the read data with the expected word a cycle after the read. A CLEAR is applied at that compare
stage, a cycle after it arrives, so that it follows the compare of a READ received just before
it. Each channel returns a sticky fail bit per macro.

March C- runs over addresses 0 to 255 on all 80 macros together, once with the solid background
(all zeros) and once with the checkerboard (bit i of the word at address a is (i + a) mod 2),
where 0 is the background and 1 its inverse::

    up(w0); up(r0, w1); up(r1, w0); down(r0, w1); down(r1, w0); up(r0)

That is 10 operations an address, 5,120 cycles for both backgrounds. The controller then waits
24 cycles for the fail bits to come back, takes the 80-bit map, counts it one channel a cycle
and resets every channel (16 cycles in reset and 15 more with the clock gates open). RUNNING
falls and DONE rises when that reset has run out, about 5,200 cycles after the request. The pass
flag, the number of failing macros, the first failing macro (the lowest failing number 10 x
channel + macro) and the 80-bit fail map are readable through AHB and through the TAP. The bench
prints ``FIGURE bist_cycles``, and the run is also simulated on the final netlists.

Floorplan
---------

Partition. The plan's first estimate, 27,000 cells with a sixth of them scan flops, came to about
3,400 um2 of standard cells and a core near 145 x 128 um. The first synthesis found 33,331 cells,
about 5,900 um2 with the flops as scan flops, and with some 10% growth from the clock tree and
repair and the 6,274 um2 of the ten macros (their Liberty areas) the core was first sized for 53%
at about 24,100 um2. The routed channel of run so-ch-3 then placed 12,395 um2 of cells, taps and
macros, which at the specification's 53% asks for a core of 23,390 um2. The width stays at 160.056
um (2,964 sites), and the height comes down to 146.34 um (542 rows), a core of 23,423 um2. It is
about 14 um wider than tall, so that four partitions with their channels across and two partitions
with the spine up keep the top at 2:1. A margin of 1.08 um (four rows) all round gives the
partition outline of 162.216 x 148.5 um (24,089 um2), 550 rows. That is an even number, so the
mirrored copies keep the rail order.

The bank SRAMs are 16.72 x 42 um with every pin on one long edge (the west edge, on M4, as the
LEF stands). The eight banks therefore stand upright in two rows of four in the core's south-east
corner, the far side from the spine, since the partition's ports are on its north edge. Banks 0
to 3 form the south row and banks 4 to 7 the north row. Banks 2r and 2r + 1, which a refill beat
writes together, face each other across a channel that holds their address, refill and BIST
logic, bank 2r mirrored (MY) with its pins to the east and bank 2r + 1 unmirrored with its pins
to the west. The tap step drops a row piece narrower than 14 um less one end cap, so each bank
channel holds 14.26 um of rows (14 um of cells and an end cap at either end) between two
1.08 um keep-outs, plus two sites, because the banks are no whole number of sites wide and each
row piece can lose up to a site at either end to the site grid. That makes 16.58 um from macro
to macro. The two bank rows stand 2.16 um apart, a channel for wires without rows: a north
bank's ``rd_out[0]`` pin lies 48 nm above its lower edge, and with the rows abutting its wire
broke M4 spacing to the bank below. The bank block is then 4 x 16.72 + 2 x 16.58 = 100.04 um
wide and 2 x 42 + 2.16 = 86.16 um tall, flush with the core's east and south edges.

That leaves a column of 60 um west of the bank block and a strip of 60.2 um along the spine
edge. The mesh buffer stands upright in the column, flush with the core's west edge and level
with the north bank row, mirrored (MY) so its pins face east into the front units. It is never
turned by 90 degrees, because ASAP7 is a FinFET process in which a macro may be mirrored but not
rotated, so every macro is placed as R0, MX, MY or R180 and the floorplan check rejects anything
else. The reorder buffer stands upright (R0) in the strip, 5.4 um (20 rows) above the bank block
and centred over its middle, where its read entry fans out to all eight banks. The standard
cells are placed without regions. Rows stop 1.08 um short of every macro. Every port of the
partition is on its spine edge, within the middle half of it (40.6 to 121.7 um), because pin
placement left free had put 283 ports within 40 um of the west corner (run record "Channel
placement"). The clock pin is at the edge's middle.

Partition utilization is standard cells, taps and macros over the core. It is 52.8% on the
routed channel of run so-ch-8, spare cells and the seventeen clock gates included, against the
limit of 53% (52.9% in so-ch-6 for release 1.2, and 53.15% in so-ch-7, the first build with the
gates, before its tree, hold repair and scan order were mended). Partitions route on M1 to M6.

Top. The top is a 2:1 outline with four partitions above an east-west spine and four below it.
The north row is mirrored (MX), so every partition's ports face the spine. The outline follows
from the partition's abstract, and the table gives it as placed in run top-final-2.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - dimension
     - derivation
   * - channel between partitions
     - 9.504 um (176 sites) asked; each copy is placed on the routing tracks, which gives
       9.480 um between columns 0 and 1 and between 2 and 3 and 9.528 um between 1 and 2;
       wires only, since rows this narrow would get no taps
   * - die height
     - 2 x 2.16 (edge) + 2 x 148.5 + 54 (spine) = 355.32 um (1,316 rows)
   * - die width
     - twice the height, 710.64 um; the die is 252,510 um2
   * - partition rows
     - 4 x 162.216 + 9.480 + 9.528 + 9.480 = 677.352 um, centred, which leaves 16.656 um at the
       west end of the spine and 16.632 um at the east end
   * - partition origins
     - x = 16.656, 188.352, 360.096 and 531.792 um for columns 0 to 3; south row (channels 0 to
       3) at y = 2.16, R0; north row (channels 4 to 7) at y = 204.66, MX
   * - spine
     - 54 um, from y = 150.66 to 204.66 um
   * - core
     - 1.08 um inside the die
   * - utilization
     - 78% of the core (194,735 um2), partitions included

The spine offers 1,500 east-west tracks on M2, 1,125 on M4 and 843 on M6 across its 54 um,
3,468 in all. Its west half carries the two merged buses and the read data, about 560 wires, and
the wires from the partitions' pins to their hubs. Three units are placed in regions by name:
the AXI master in the west 7% of the width, the BIST controller and the reset synchronizer from
44 to 56%, and the AHB slave, top registers, bridge and TAP in the east 10%. Each channel clock
gate has a region of its own, 12 um wide and 6 um deep, at its partition's clock pin. The unit
regions are removed before the clock tree, so that the tree's buffers can stand among their
registers, and the gates keep theirs.

The hubs have no region. A region takes only the registers that its name matches, and a hub's
logic then gathered at the region's edge nearest its pins and overflowed the spine's horizontal
tracks. Without hub regions the placer keeps each hub's registers and logic together. The
strips between the outer partitions and the die's east and west edges hold no rows, because
cells that spilled into them sent their wires back through the spine's corners. With the 54 um
spine and these two changes, the global route of run top-final-2 leaves no gcell edge over the
adjusted capacity, and its tightest gcell is at 93% of what detailed routing can fill (run
record "Spine congestion (design review R9)").

AXI enters on the west edge within the spine's height (406 pins on M4 and M6), AHB, TAP and test
on the east edge (172 pins), and ``clk`` and ``rst_n`` at the middle of the north edge on M7,
over the channel between partitions 5 and 6.

The top routes on M1 to M7. M8 and M9 carry power only.

Spare cells
-----------

Both levels carry spare gates and flops so that a logic fix found after the masks are made can
be made on the metal and via layers alone. The spares stand in clusters spread over each level's
registers. Every input of a spare is tied low through its cluster's own ``TIELOx1`` and every
output is left open. A fix cuts a spare's inputs from the tie net, joins them to the signals it
needs and routes the output to its load, so only wires and vias change.

A cluster holds the cells that a typical fix needs: a gate in a path, an enable, a select or a
register stage. The library has no mux cell, so an ``AO22x1`` with an inverter on one select
serves as a 2:1 mux. The cells are RVT, the flow's lowest-leakage flavour, and the ``xp`` sizes,
which the flow bars, are left out. The top has room to spare in its spine and takes more of each.

.. list-table:: Cells of one cluster
   :header-rows: 1
   :widths: 22 12 12 54

   * - cell
     - channel
     - top
     - use
   * - ``TIELOx1``
     - 1
     - 1
     - the cluster's tie-low net
   * - ``INVx2``
     - 2
     - 4
     - an inversion, a mux select, or two in series as a buffer
   * - ``BUFx2``
     - 1
     - 2
     - a delay for a hold fix, or a repeater on a long wire
   * - ``NAND2x1``, ``NOR2x1``
     - 2 each
     - 2 each
     - a qualifying term or an enable in a path
   * - ``AOI21x1``, ``OAI21x1``
     - 1 each
     - 1 each
     - an enable with an override in one stage
   * - ``AO22x1``
     - 1
     - 2
     - a 2:1 mux, with an inverter
   * - ``DFFHQNx1``
     - 1
     - 2
     - a register stage (inverted output, so an inverter gives Q)
   * - area
     - 1.24 um2
     - 1.85 um2
     - 12 and 17 cells

Clusters are centred on the registers' places after global placement. A greedy cover puts a centre
on the register farthest from every centre so far, and each centre then moves toward the middle of
its own registers as long as the largest distance does not grow. The greedy radius starts wide and
narrows until the moved centres bring every register within the radius, 16 um in the channel and
14 um at the top, which takes fewer clusters than the greedy cover alone at that radius. The cells of a cluster are put in two rows at the centre and
legalized with the rest. At the top, the two hubs, the AXI master, the AHB slave, the TAP and the
BIST controller each get a cluster at the middle of their registers before the cover starts, so the
spares run along the whole spine. A cluster whose centre falls in a unit's placement region (see
`Floorplan`_) joins that region, because legalization moves every other cell out of it. The final
layout must keep every register within 20 um of a cluster's middle, which leaves 4 um in the
channel and 6 um at the top for legalization and the moves after the clock tree. The top's repair
after the tree moves a few cells off the supply rails that sag most, one register by 10.6 um in
run top-final-6, which at a 16 um radius left it 21.0 um from its cluster.

The channel's count follows from its area. At 53% of the 23,423 um2 core the channel may use
12,414 um2, and the routed channel of run so-ch-5 used 12,363 um2 (52.8%), which leaves about
51 um2. The cover of the channel's 7,158 flops and four clock gates needs 26 clusters, 312 cells
and 32.2 um2, or 0.14 points of utilization. That leaves about 19 um2 for the flow's own
variation from one placement to the next. The channel has no logic over its bank block, so the
clusters gather in the column west of the banks, in the strip along the spine and in the bank
channels. The routed channel of release 1.5 (run so-ch-9) has 29 clusters, 348 cells, at 52.74%.
The top has no utilization limit in its spine, and its cover of 2,266 registers (flops, latches
and clock gates) needed 36 clusters when it was planned. The routed top of release 1.5 (run
top-final-7) has 38 clusters of 17 cells (646 cells), seven of them in placement regions.

From a cluster, a metal-only fix reaches any register within about 20 um. A 20 um wire adds about 3
fF at the channel's mean of 0.16 fF per um of routed wire (run so-ch-5), the input load of three
``INVx2`` (1.1 fF each at SS), which a spare ``BUFx2`` drives easily. A fix that needs more than
one cluster's cells takes the next cluster as well, which in the channel lies 14 to 26 um away (20
um on average, from the final DEF of run so-ch-6). A wider fix, such as a new counter or a register
bank, needs base layers.

The spare gates and ties are marked do-not-touch, so repair and sizing leave them alone. The
spare flops are not marked, because the clock tree builder stops on a marked flop, and they take
no clock tree since their clock pins are tied. They are not on a scan chain (see `Test`_).

Every spare cell of release 1.5 is free at both levels. Release 1.4's ECO took three cells of
cluster ``spare_00`` of release 1.3's channel (see `Engineering change orders`_).

Engineering change orders
-------------------------

A change after the masks is made on the routed database of the release it changes, with spare
cells and on the metal and via layers alone. That release's RTL and layout scripts stay as they
are, so that make still rebuilds its databases. The RTL and bench changes of an ECO are patches in
``eco/`` that make applies to a copy of the sources (``build/eco1/source`` for the first), and the
layout change is one stage on the routed database. Each changed level has a sign-off configuration
of its own, with the same limits, a frozen start and the ECO's own targets.

ECO 1 below is release 1.4's, made on release 1.3's routed channel. Its stage, patches and
sign-off configurations stay in the tree and run at that release's commit, ``4fa8393``. Its
change stands in the RTL since release 1.5, which lays both levels out again, so the gates,
distances and slacks below are those of release 1.4's layout.

ECO 1: a START refused by BUSY sets CFG_IGNORED
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 ignores a START written while BUSY is high and leaves CFG_IGNORED as it is, so a driver
that wrote START near the end of a frame cannot tell from STATUS whether its frame ran. Release 1.4
sets CFG_IGNORED for such a START, as for an ignored configuration write (see the interface, section
Where requests meet). The new set term is the START decode of ``start_request`` with BUSY taken
high instead of low:

``start_ignored = write & (addr == CTRL) & wdata[0] & busy``

``busy`` is the register that ``start_request`` reads, so a START in the cycle in which the frame
ends is refused and sets CFG_IGNORED, while DONE is set by the frame's end in the same cycle. The
STATUS clear cannot meet the new term, because both need a write and they decode different
addresses. ``u_regs.cfg_ignored`` and every register the term reads are clocked by ``u_gate_regs``,
which is always open, so no gate enable changes.

In the routed channel of release 1.3, CFG_IGNORED's next state is one ``OA331x1`` gate,
``(set | hold | hold) & (set | ~clear) & run``, where ``set`` is the configuration and coefficient
term, each ``hold`` input is the register's inverted ``QN``, ``clear`` is the STATUS write of bit 4
and ``run`` is the channel's synchronous reset, high out of reset. The ECO builds the new term from
nets that are already there and feeds it to the first hold input, which is redundant with the
second:

``(set | start_ignored | hold) & (set | ~clear) & run``

With ``start_ignored`` high the address is CTRL, so ``~clear`` is high and the second group holds,
and ``run`` still wins. The nets come from the frame start register's next state,
``NOR2(~run, OR3(~start_write, busy, ~wdata[0]))``, where the OR3 input that is neither BUSY nor
``wdata[0]`` is the START decode without BUSY, and from the ``QN`` pins of BUSY and of the port register of ``wdata[0]``.

.. list-table:: Gates of ECO 1
   :header-rows: 1
   :widths: 24 38 38

   * - spare cell
     - inputs
     - output
   * - ``spare_00_nor2x1_0``
     - ``~start_write`` (``_33748_``), ``~busy`` (``net288``, BUSY's ``QN``)
     - ``eco1_start_busy``, START written while busy
   * - ``spare_00_invx2_0``
     - ``eco1_start_busy``
     - ``eco1_start_busy_n``
   * - ``spare_00_nor2x1_1``
     - ``eco1_start_busy_n``, ``~wdata[0]`` (``_00211_``, the port register's ``QN``)
     - ``eco1_start_ignored``, to pin A2 of CFG_IGNORED's ``OA331x1`` (``_61132_``)

The stage finds the registers by name (``u_regs.cfg_ignored``, ``u_regs.busy``,
``u_regs.frame_start``, ``cfg_wdata_q[0]``), walks to the gates above from them and stops if the
structure is not the one described here. It takes the nearest cluster with two free ``NOR2x1`` and a
free inverter. The cluster's middle is 3.3 um from the middle of the cells it joins, and the wires
are short:

.. list-table:: Distances from the spare cells (release 1.3's placement)
   :header-rows: 1
   :widths: 46 28 26

   * - joined cell
     - spare cell
     - distance
   * - BUSY's register, at (65.0, 112.2) um
     - ``spare_00_nor2x1_0``
     - 2.5 um
   * - the START decode's inverter ``_60410_``
     - ``spare_00_nor2x1_0``
     - 6.0 um
   * - the port register of ``wdata[0]``
     - ``spare_00_nor2x1_1``
     - 12.2 um
   * - CFG_IGNORED's ``OA331x1``, beside its register
     - ``spare_00_nor2x1_1``
     - 7.8 um

Eight nets change their pins and are routed again, and no other: the three new nets, the three
source nets that gain a load, CFG_IGNORED's hold net ``_34475_`` that loses pin A2, and the
cluster's tie net ``spare_00_low``, whose five inputs are cut from it. The stage lifts the
do-not-touch mark from the three spares and the tie net for the edit and sets it again, destroys
the wires of the eight nets, routes them incrementally (global, then detailed, on M2 to M6 as the
flow does), reconnects the supplies and extracts the wires. No cell is added, moved, removed or
resized, and the fill is untouched.

The new path runs from the port registers through the START decode to CFG_IGNORED, 513 ps of logic
and wire at SS from ``cfg_addr_q[4]`` in a 1 ns period, so it has margin at both corners. The path
with the fewest gates starts at the ``wdata[0]`` port register and passes one spare gate and the
``OA331x1`` (+73.9 ps of hold at FF). The worst hold starts at BUSY, through three spare gates,
because BUSY's leaf of ``u_gate_regs`` clocks it 20.5 ps before CFG_IGNORED's. The paths that
already ran on the three source nets take their new load, about 20 ps of setup at SS each (BUSY's
worst setup path 22.3 ps), and the register's own hold path moves 1.9 ps at FF. The channel's worst
paths lie elsewhere and do not move (run record "ECO 1").

.. list-table:: Slack of the new path on the ECO's extracted wires (run eco1-path, functional mode)
   :header-rows: 1
   :widths: 20 20 20 40

   * - corner
     - setup
     - hold
     - worst start points
   * - SS
     - +331.7 ps
     - +166.1 ps
     - ``cfg_addr_q[4]`` (setup), BUSY (hold)
   * - FF
     - +663.8 ps
     - +71.8 ps
     - ``cfg_addr_q[4]`` (setup), BUSY (hold)

In scan, the three spare gates sit in CFG_IGNORED's capture cone like any other gate, and the
chains do not change, since the register's scan input and enable are untouched. Had the nearest
cluster lacked the cells, the next, ``spare_12``, lies 17.7 um from CFG_IGNORED's gate, still
within a ``BUFx2``'s reach.

Power
-----

Partitions have M1 and M2 rails on every row and M5 (0.12 um) and M6 (0.288 um) straps on a
2.7 um pitch (ten rows) across the whole partition, macros included, with the supply pins on M6.
On a 5.4 um pitch the rails at the row ends beside the macros dropped up to 0.6%, over the
partition's 0.4%. The banks' and the mesh buffer's supply pins on M4 are picked up by the M5
straps, which are offset so that every strap stands at least 0.35 um from a macro's pin edge. A
supply via any closer comes too near the signal wires that end at the pins. The reorder buffer
draws about 8 mA by its Liberty power (5.5 mW) through twelve pairs of thin M4 pins across its
6.08 um width, more than the one core strap that crosses it can carry, so it has a grid of its
own: M5 straps of the core's 0.12 um width on a 0.6 um pitch that meet each pin along its
length, with a halo of 0.2 um so that the core straps still reach the rails beside it. Wider
straps would take the kit's wide via rule, whose M4 plate breaks the M4 width rule on these
pins. The partition's static drop is 0.24% (1.71 mV, estimate) in run so-ch-8, with the clock
gating (0.35% in so-ch-6 for release 1.2, see run record "Clock gating").

The top has the same rails and M5 and M6 straps on a 5.4 um pitch in the spine, M7 straps in the
spine and, denser, over each partition, where they take up the partition's M6 supply pins, and an
M8/M9 mesh fed from bumps on a 50 um pitch, VDD and VSS alternating in a checkerboard. The bumps
are centred on the die, 14 columns by 7 rows, 49 for each net, the first (a VDD bump) at (30.32,
27.66) um. Each bump is modelled as source points on the M9 straps under its 16 um pad, not as
one point.

.. list-table:: Top power grid
   :header-rows: 1
   :widths: 12 14 14 60

   * - layer
     - direction
     - width
     - pitch
   * - M9
     - vertical
     - 2.0 um
     - each net every 10 um, VDD 2.5 um west and VSS 2.5 um east of each bump column, so every
       pad lands on two straps of its own net
   * - M8
     - horizontal
     - 2.0 um
     - each net every 10 um, VDD 2.5 um south and VSS 2.5 um north of each bump row
   * - M7, over the partitions
     - vertical
     - 0.544 um
     - each net every 2.7 um, the partition's own supply strap pitch, VDD and VSS 1.35 um apart,
       placed from each partition's origin
   * - M7, in the spine
     - vertical
     - 0.544 um
     - each net every 10.8 um, VDD and VSS 5.4 um apart
   * - M5, M6
     - vertical, horizontal
     - 0.12, 0.288 um
     - 5.4 um, in the spine

M8 and M9 straps are 2.0 um wide, the widest the kit allows on those layers, and 0.544 um is the
widest M7 width. The top routes no signal over the partitions, so M7 there carries only supply.
In the spine M7 keeps the 10.8 um pitch, so the spine's signal tracks are the same as in release
1.0. The via arrays above M6 are spread to the deck's cut spacing (a cut pitch of 0.078 um for V6
and V7 and 0.114 um for V8).

Workload power. In release 1.2 a partition drew 46.99 mW in the workload (run pw-ch-r12, the
power run of so-ch-6's layout, estimate): 30.77 mW in the SRAMs, 9.31 mW in registers, 3.84 mW in
the clock network and 3.07 mW in combinational cells. The SRAMs' Liberty puts a macro's whole
energy on its clock pin, enabled or not, so each 256x64 macro drew 2.81 mW and the register file
5.49 mW whatever its work. The stage-level gates (see `Clocking`_) save what lies behind them in
the cycles without work. The table takes the power of each part in release 1.2 and the share of
the workload's cycles in which the part has work, measured in the channel bench's ``workload``
run.

.. list-table:: What each gate can save in the workload (estimates)
   :header-rows: 1
   :widths: 34 22 22 22

   * - gate and what it clocks
     - power in release 1.2
     - cycles with work
     - saving
   * - ``u_gate_config``: 798 configuration and coefficient flops
     - 0.97 mW
     - 0.1%
     - 0.97 mW
   * - ``u_gate_mesh_fifo``: 1,032 FIFO flops
     - 1.18 mW
     - 0.3%
     - 1.17 mW
   * - ``u_gate_mesh_sram``: the mesh SRAM
     - 2.81 mW
     - 2.1%
     - 2.75 mW
   * - ``u_gate_bank[0..7]``: the eight banks
     - 22.48 mW
     - 93.5%
     - 1.46 mW
   * - ``u_gate_rob_write``, ``u_gate_rob_read``: the register file
     - 5.49 mW
     - 92.0%
     - 0.44 mW
   * - ``u_gate_back``: crossbar, filter and packer registers
     - 3.03 mW
     - 92.0%
     - 0.24 mW
   * - ``u_gate_front``, ``u_gate_cache``: their registers
     - 3.61 mW
     - 98 to 99%
     - 0.05 mW
   * - clock tree leaves behind closed gates (a quarter of the sinks)
     - 3.84 mW
     - 
     - 1.0 mW

The estimate is 8.1 mW, or 17%. A per-bank gate saves 1.0 mW more than one gate for all eight,
since a refill beat writes two banks and reads none. The target was set at 10% below release
1.2, at most 42.3 mW, so that the gates pay for their area and the SRAM part, which rests on a
typical-only view, need not carry it alone. The gated partition draws 39.47 mW (run so-ch-8,
estimate, 16.0% less): 26.33 mW in the SRAMs, 7.03 mW in registers, 3.07 mW in the clock
network and 3.04 mW in combinational cells (run record "Clock gating").

IR budget. IR drop is judged at the typical corner (0.70 V) at 1.25 times the power of the
sustained workload on all channels, taking 2.5 mW for each 256x64 macro and 0.8 mW for each
32x46 macro. Where a macro's Liberty power in the workload falls short of that figure, the IR
run adds the difference. Static drop is linear in current, so the 3% limit at 1.25 times the
workload is 2.4% at the workload itself. Since the drops of the two levels add, that is split
as 0.4% inside a partition (2.8 mV) and 2.0% from the bumps to the partition pins (14 mV). We
hold the top to 80% of its share, 1.6% (11.2 mV), so that dynamic drop and the SRAMs'
typical-only power figures have room.

Current per bump. A partition draws 39.5 mW in the workload (run so-ch-8, estimate): 13.1 mW in its
cells and 26.3 mW in its SRAMs. Gated, the banks draw 2.64 mW each and the register file 5.06 mW
by their Liberty, above the 2.5 and 0.8 mW stated for them, and the mesh SRAM 0.18 mW, 2.32 mW
below. The top draws 324 mW in all (so-top-5), so at 1.25 times the workload each net carries
579 mA, 11.8 mA for each of its 49 bumps on average, and a partition 49.3 mW or 70.5 mA. On the
requirements' basis, with the mesh SRAM at its stated 2.5 mW, a partition draws 41.8 mW and the
top 343 mW (run ir-top-13-basis). In release 1.2 a partition drew 47.0 mW and the top 385 mW.

Where the drop lies. The sign-off solve takes each partition as one load on its supply pins, and
draws its current where the partition's vertical centre line crosses each M6 supply strap. The
current therefore leaves the partition along one column, runs along the M6 pins to the nearest M7
straps, and spreads through M8 and M9 from that column to the bumps. The first grid, with one M7
strap of each net every 10.8 um over the whole die, left 2.9 um of 0.288 um M6 (3.8 ohm a strap)
between the centre line of the west partitions and their nearest VDD strap. Those partitions
dropped 13.7 mV (1.96%), and the two middle ones, whose centre lines lie 0.7 um from a strap, 8.2
mV. In trial solves with one layer at almost no resistance, M6 alone took the drop to 1.4 mV, M8 to
5.2 mV, M9 to 7.8 mV and M7 to 9.4 mV, while the vias gave less than 0.6 mV each (run record "Top
power grid").

Grid resistance. Over the partitions, M7 now meets every M6 supply strap of its net every 2.7 um,
so no point of a centre line lies more than 1.35 um of M6 from an M7 strap, and 60 straps of each
net lift the current to the mesh instead of 15. The wider M8 and M9 straps spread it 20% more
easily. Taken as one node, a partition then sees 0.137 ohm to the bumps in the sign-off solve (its
drop over its current), against 0.204 ohm before. Counted per bump in the plan's way, the worst
partition's drop over the average bump current at the workload (9.2 mV over 11.2 mA) is 0.82 ohm
from a bump to the farthest partition pin, where the top's share at 1.25 times allows 17.5 mV
over 14.0 mA, 1.25 ohm.

The sign-off run of the top (so-top-5, release 1.3) gives 1.11% (7.75 mV) at the workload, an
estimate (1.32% and 9.2 mV at release 1.2's 385 mW in so-top-3 and so-top-4). At 1.25 times the
workload that is 1.38% (9.7 mV) of the top's 2.5% (17.5 mV). On the requirements' basis the top
drops 1.17% (8.20 mV, run ir-top-13-basis) and the partition at most 0.24% (run ir-ch-13-basis,
an upper bound). The two levels together come to 1.7% at 1.25 times the workload, and 1.8% on the
requirements' basis, against the 3% limit.

Protocol models
---------------

The tag stage, lock counts, miss queue and reorder buffer form a small protocol with ordering
rules, so that protocol was model-checked in Murphi before its RTL, in two models that
``make model`` runs. ``model/read_protocol.m`` follows the request and refill messages between
one channel and the read master, with the register bridge's START and the BIST controller's
start check and final reset. ``model/tag_pipeline.m`` follows the tag stage, miss queue and
reorder buffer cycle by cycle at two sets of two ways and a four-entry reorder buffer. The
document Protocol models gives their sizes, checks, results, counterexamples and what they
leave out.

The design keeps the rules that the models fixed:

- A read is outstanding, and ``busy`` stays high, while a miss queue entry is allocated, while a
  request waits in ``rdreq`` and while a mesh burst is requested and not fully received. The
  design also counts a lookahead that may still allocate, and it ends a mesh burst's count only
  when the mesh buffer has written it, which is later.
- The check of channel register accesses against a BIST run is made on the engine side, by the
  top registers against the BIST controller's own state, from acceptance until the final channel
  reset has ended. A channel register access and a BIST request in the same cycle: the access is
  taken and the request refused.
- One lookup a cycle: a held pixel first, then a waiting lookahead, then a new pixel. One
  allocation a cycle, with tag, valid, pending and the miss queue entry written together, and
  only when both a victim and a free entry exist. A victim is never locked or pending, and an
  empty way is taken first.
- A lookup that finds its tile in flight is a hit for allocation and locking, and retirement
  reads the pending flags. Lock counts hold 0 to 32. A refill beat's cycle belongs to the banks.
  The pending flag clears with the write of the last beat.
- A pixel is accepted only if a reorder buffer entry is free at the start of the cycle.

The design differs from the models in two points. The tag stage accepts a pixel only in a cycle
with no miss, so a pixel with one missing tile allocates in one cycle and parks in the next,
which only adds a stall. And a lookahead whose own compare finds all its tiles present leaves
without a lookup and so does not update the LRU state, where the models update it on every
lookahead hit. LRU only orders the victims among free ways, so this cannot break slot ownership,
order or progress, but it departs from the models' LRU rule.

Budgets
-------

Limits are the specification's, and planned values are what the design is built to. Measured
values are given in the sections above and in the run records, each with the run that made it.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - item
     - limit
     - planned
   * - engine clock period (SS, 0.63 V, 100 C; hold also at FF)
     - 1.0 ns
     - 
   * - setup uncertainty, hold uncertainty
     - 3% of the period, 10 ps
     - 
   * - derate, early and late
     - 5% on cells and nets, 10% on the SRAMs (typical Liberty only)
     - 
   * - AXI, AHB, TAP input and output delay, from the mean clock arrival
     - 400 ps, 1.0 ns, 8 ns
     - 
   * - channel port delay outside the partition (func, capture, bist)
     - 
     - 500 ps of the 970 ps
   * - scan shift port delay
     - 30% of the 10 ns period
     - 
   * - port driver, port load
     - ``BUFx4_ASAP7_75t_R``, 5 fF
     - 
   * - clock insertion delay at SS with derate, to every flop and SRAM clock pin
     - 590 ps
     - 570 ps (estimate at the SRAM pins)
   * - clock skew over the same pins, at every corner
     - 100 ps
     - 
   * - hit latency
     - 16 cycles
     - 15 cycles
   * - sustained throughput, lowest channel, workload
     - at least 0.6 pixels a cycle
     - 0.8 to 0.95
   * - BIST run, request to DONE
     - 10,000 cycles
     - about 5,200 cycles
   * - partition utilization (final layout)
     - 53%
     - 53% (core sized for it from the placed area of run so-ch-3)
   * - channel between partitions
     - 12 um
     - 9.504 um
   * - SLVT cells, at each level
     - 35%
     - 
   * - static IR drop at 1.25 times the workload, per rail
     - 3%
     - 1.7%, both levels added (so-ch-8 and so-top-5), estimate
   * - static IR drop at the workload, partition and top
     - 0.4% and 2.0% (top held to 1.6%)
     - 0.24% (so-ch-8) and 1.11% (so-top-5), estimates
   * - channel workload power
     - at most 42.3 mW (10% below release 1.2's 47.0 mW)
     - 39.5 mW (so-ch-8), estimate
   * - scan chain balance, within each level
     - 2%
     - chains cut from stripes of equal count
