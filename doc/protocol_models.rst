Protocol models
===============

The tag stage, the miss queue and the reorder buffer share a small protocol. Slots are claimed
by lookups, filled by refill bursts that come back out of order across tags, locked by parked
pixels and released by bank reads. Around it, the channel talks to the read master with tagged
requests and beats, and the top may only start a BIST run, which ends in a channel reset, when
nothing is in flight. We checked both layers with two Murphi models before writing the RTL. Both
run with rumur (Debian package ``rumur``) through ``make model``, which builds the verifiers in
``build/model/`` and fails when a check fails, a verifier crashes or a run passes five minutes.

Read protocol model
-------------------

``model/read_protocol.m`` follows the messages between one channel and the read master. Each
step of the model is one message or one decision, taken in any order that the state allows.

The channel side holds the miss queue entries, the mesh fetch and the registered request
(``rdreq``). An entry is allocated for a pixel miss or for a lookahead, requests its rows in
order on its own tag and is freed when its last beat arrives. The mesh fetch requests its bursts
on tag 8 with at most two in flight, counted from the moment a burst enters ``rdreq``. The request
arbiter serves the mesh fetch first. A frame runs from START through the end-of-frame pixel
passing the tag stage and the last write response to the fall of ``busy``.

The read master accepts a request whenever it likes, keeps one queue per tag and returns beats
through a one-deep hub stage. Beats of different tags interleave freely, and bursts of one tag
come back in request order.

The top holds the BIST controller and the register bridge. A START write crosses from the AHB
side to the clk side, which either forwards it to the channel or answers ERROR. A BIST request
can arrive at any time and is accepted only when the channel is idle, no AXI transfer is
outstanding, no channel register access is in progress on the clk side and no run is in
progress. A run ends with a channel reset.

A message that the receiving state does not expect stops the check with an error: a beat for a
free entry, a mesh beat with no burst requested, a beat out of row or beat order, more bursts on
one tag than the channel may issue, a request or beat during a BIST run, and a START that reaches
the channel during a run.

.. list-table:: Read protocol model sizes
   :header-rows: 1

   * - item
     - model
     - design
   * - miss queue entries (tags)
     - 2 (tags 0, 1)
     - 8 (tags 0 to 7)
   * - rows per tile refill
     - 1 or 2 (rows past the plane are skipped)
     - up to 8
   * - beats per burst
     - 2
     - 4
   * - mesh bursts per frame, in flight
     - 3, at most 2
     - ceil(4 (DST_W/16 + 1) / 64) a row, at most 2
   * - refills per frame
     - 3 (so an entry is reused)
     - unbounded
   * - hub return stage
     - 1 beat
     - 1 register stage

The checks are:

- no beat without a request, and every beat lands in the row and beat that the entry expects
- a refill completes only after every row inside the plane was requested and every beat received
- every request on a tag is answered, every refill completes, and the channel gets back to idle
  (liveness properties: from every reachable state, a state where each holds can be reached)
- no deadlock (rumur's deadlock detection)
- an idle channel has no read in flight, and the BIST channel reset never finds a read in flight

Tag pipeline model
------------------

``model/tag_pipeline.m`` follows the tag stage, the miss queue and the reorder buffer cycle by
cycle. One rule is one engine clock, and every decision in it reads the registers as they were
at the start of the cycle. The inputs of a cycle are chosen freely: a new pixel, a lookahead and
a refill beat for one active miss queue entry.

The cache has two sets of two ways (four slots). Each slot keeps its tile, a valid bit, a
pending flag, a lock count and, for the checks only, the tile whose words it really holds. Five
tiles lie in a row, and tile t goes to set t mod 2, so set 0 sees three tiles and must evict. A
window touches one tile or two neighbouring ones, which always fall in different sets, as the
real 2x2 windows do.

The tag stage does one lookup a cycle. A held pixel takes it first, then a waiting lookahead,
then a new pixel. A lookahead that arrives while a pixel is held waits in a one-deep register,
and no new pixel is taken while it waits, so it gets the first cycle in which no pixel is held.
A lookup finding its tile valid counts as a hit whether the slot is resident or still pending. A
miss takes a victim and a free miss queue entry in the same cycle, one allocation a cycle, so a
pixel missing both of its tiles is held for a second cycle. The victim is an invalid way, else
the least recently used way if it is neither locked nor pending, else the other way on the same
terms. With no victim, or the miss queue full, the pixel is held and looked up again in the next
cycle. A pixel is accepted when all its tiles are hit or allocated and the reorder buffer has a
free entry; its slots' lock counts rise in that cycle. A lookahead that hits only updates the
LRU bit, one that misses allocates like a pixel but takes no lock, and one that finds no victim
or a full miss queue is dropped.

The reorder buffer (four entries) issues its head's bank read when every slot of the head is
resident and no refill beat is written in that cycle. The bank read lowers the head's lock
counts. A refill beat writes the banks. The last of a refill's two beats clears the pending flag
at the end of its cycle and records the tile in the slot.

.. list-table:: Tag pipeline model sizes
   :header-rows: 1

   * - item
     - model
     - design (WAYS = 4)
   * - sets x ways
     - 2 x 2
     - 8 x 4
   * - reorder buffer entries
     - 4
     - 32
   * - miss queue entries
     - 2
     - 8
   * - beats per tile refill
     - 2
     - 32 (8 rows of 4)
   * - lock count range
     - 0 to 4
     - 0 to 32
   * - tiles in the pixel stream
     - 5 in a row
     - the plane

The checks are:

- a locked or pending slot is never chosen as a victim, and lock counts never overflow or underflow
- every slot's lock count equals the number of parked pixels that use it
- a pending slot has exactly one refill in flight, and that refill is for the slot's tile
- a tile is held by at most one way of its set, and a parked pixel's slots still hold its tiles
- a held pixel still finds every tile that its previous lookup found or allocated, so no other
  lookup takes a slot that a stalled pixel relies on before it locks it
- every bank read finds the tile that the pixel looked up (the tile recorded at the end of the refill)
- a window read never shares a cycle with a refill write
- no deadlock: in every reachable state with work left, a cycle with no new input makes progress
  (a beat, a retirement, the held pixel allocating or being accepted, or the waiting lookahead's
  lookup), and each such step lowers the work left, so the pipeline drains

Results
-------

Both models were run on the shared build machine with 8 threads while other jobs kept it at a
load of 20 to 30 on 15 cores, so the times are long compared with an idle machine. The tag
pipeline figures are those of the current lookup order (held pixel, waiting lookahead, new
pixel). With the earlier order, in which a lookahead was looked up only in a cycle with no
pixel, the cut model had 3,624,463 states and the one with lookaheads to any tile 6,694,942.

.. list-table:: Model runs (``make model``)
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time
     - result
   * - read_protocol
     - 234,337
     - 1,058,408
     - 2 to 3 s
     - no error
   * - tag_pipeline
     - 6,655,216
     - 55,464,953
     - 176 and 266 s over two runs (about 1,020 s of processor time)
     - no error
   * - tag_pipeline with lookaheads to any tile (run once)
     - 12,067,780
     - 114,470,708
     - 278 s (2,067 s of processor time)
     - no error

What the models leave out
-------------------------

The full tag pipeline model lets a lookahead go to any tile. It passes, but it runs for close to
or over five minutes on the loaded machine, so ``make model`` runs a cut version in which a
lookahead goes to the tile of the newest parked pixel or one of the next two tiles, as the block
sequencer's lookaheads into the next block do. With an empty reorder buffer a lookahead may still
go anywhere. The same rule limits the pixel stream: a new pixel's first tile is within one tile
of the newest parked pixel's, which is how consecutive windows of a strip move.

Further simplifications, common to every run:

- Each refill has two beats. Row and beat placement within a refill is covered by the read
  protocol model.
- Windows span two tiles side by side, not 2x2. With two sets, vertical neighbours would share a
  set, which never happens in the design.
- A lookahead looks up one tile. Its tile is chosen when it is looked up rather than when it
  arrives, which the free choice of inputs makes equivalent and which keeps the tile out of the
  state.
- The tag stage's probe of a lookahead is not modelled. A lookahead whose tiles are all present
  ends in the probe without changing any state, exactly as if it had never been sent.
- The reorder buffer is a FIFO that issues only its head, and the tag stage takes pixels in
  stream order and holds a stalled one. Output order therefore holds by construction in the model
  and is not checked independently. The testbench checks the order of the writes.
- ``back_ready`` from the output packer is not modelled. It only adds stall cycles at the head,
  which the free choice of refill beats already produces.
- Reset is not a step of the tag pipeline model. The read protocol model covers the channel reset
  that ends a BIST run, and the global ``rst_n`` is left out of both, since it resets the read
  master too.
- The write side (``wr_*``, write responses) appears only as the "last write response" step of a
  frame. The top's AXI write traffic is not in the BIST acceptance check of the model.
- Timing is not modelled. Every latency is free, down to one cycle in the tag pipeline model and
  one step in the read protocol model.

Decisions
---------

Writing the models meant fixing points that the specification leaves open. The RTL must keep
each of them.

.. list-table:: Decisions
   :header-rows: 1

   * - topic
     - rule
   * - outstanding reads
     - ``busy`` stays high while any miss queue entry is allocated (from allocation to the end
       of its refill, whether or not its rows have been requested), while ``rdreq_valid`` is high,
       and while a mesh burst is requested and not fully received. A burst counts as received
       when its last beat is registered at the channel's input.
   * - BIST check of register accesses
     - The clk side of the register bridge answers ERROR for any channel register request it
       sees while a run is in progress, from acceptance until the final channel reset has ended.
       The decision is not taken on the hclk side.
   * - BIST request and register access in one cycle
     - The access is taken and the BIST request is refused.
   * - lookup order
     - One lookup a cycle, taken by the held pixel first, then a waiting lookahead, then a new
       pixel. A lookahead never takes the lookup while a pixel is held, since the held pixel's
       found slots are not yet locked. A held pixel is looked up again every cycle.
   * - hit on a tile in flight
     - It is a hit for allocation and locking. Retirement never relies on it: the reorder
       buffer reads the slots' pending flags.
   * - allocation
     - Tag, valid, pending and the miss queue entry are written together, in one cycle, and only
       when both a victim and a free entry exist.
   * - victim
     - An invalid way, else the least recently used way if unlocked and not pending, else another
       way on the same terms, else none.
   * - LRU
     - Updated by an accepted pixel's hits, by every allocation and by a lookahead's hit.
   * - locks
     - Raised for each slot of a pixel in the cycle it is accepted, lowered in the cycle its
       bank read is issued, never before the bank read is enabled. The count holds 0 to the
       reorder buffer depth (6 bits for 32 entries).
   * - pending flag
     - Cleared at the end of the cycle in which the last beat of the refill is written, so the
       first window read of the slot comes one cycle later at the earliest.
   * - reorder buffer space
     - A pixel is accepted only if an entry is free at the start of the cycle. A retirement in
       the same cycle does not make room.

Counterexamples
---------------

Each counterexample below comes from a model changed by one rule. The changes are kept as sed
scripts in ``tests/cases/model/`` and ``make model-cases`` checks that each still fails with the
error it names. The first two read protocol cases are earlier forms of the busy rule: ``busy``
falling with the last write response, and outstanding reads counted as the bursts that the read
master has accepted. The others are alternatives we rejected while fixing the decisions above.

.. list-table:: Counterexamples
   :header-rows: 1

   * - case
     - trace
     - resolution
   * - read_protocol.idle_at_last_write
     - A lookahead refill is allocated in the last block and waits behind the mesh fetch, which
       the arbiter serves first. The last write response arrives, ``busy`` falls, and the entry
       then issues its row in an idle channel (33 steps).
     - ``busy`` waits for outstanding reads.
   * - read_protocol.bursts_only
     - With outstanding reads counted as bursts accepted by the read master, a lookahead entry's
       request sits in ``rdreq`` (not yet accepted) at the last write response, and ``busy``
       falls with it pending (43 steps).
     - Outstanding reads cover allocated entries, ``rdreq`` and the mesh fetch.
   * - read_protocol.hclk_bist_check
     - A START is raised on the AHB side while no run is in progress. A BIST request is accepted
       while the START is still crossing, since the clk side has not seen it. The START then
       reaches the channel during the run (4 steps).
     - The clk side decides.
   * - read_protocol.bist_ignores_access
     - The clk side forwards a START, a BIST request is accepted before the channel takes it,
       and the START reaches the channel during the run (4 steps).
     - Acceptance waits for a register access in progress.
   * - tag_pipeline.lock_width
     - With counts of 0 to 3, a miss on tile 2 heads the reorder buffer and the next four
       pixels all use tile 1. The fourth raises slot 2's count past 3 (9 cycles).
     - Counts hold 0 to the reorder buffer depth.
   * - tag_pipeline.pending_victim
     - Victim choice looks at lock counts only. Lookaheads to tiles 4 and 0 fill set 0 with two
       refills in flight; tile 4 completes, and a lookahead to tile 2 takes slot 1 while the
       refill of tile 0 is still in flight (4 cycles).
     - A pending slot is never a victim.
   * - tag_pipeline.lookahead_full_queue
     - Two lookaheads occupy both miss queue entries; a third claims a victim anyway, leaving a
       pending slot with no refill, which never clears (3 cycles).
     - Allocation needs a victim and a free entry.
   * - tag_pipeline.lookahead_lock
     - A lookahead that allocates also takes a lock, which no bank read ever lowers (1 cycle).
     - Lookaheads take no lock.
   * - tag_pipeline.pending_hit_resident
     - Retirement treats a slot still in flight as resident. A pixel misses on tile 0 and is read
       in the next cycle, before any beat has arrived (2 cycles).
     - Retirement reads the pending flags.
   * - tag_pipeline.early_pending_clear
     - The pending flag clears with the first of the two beats (2 cycles).
     - The flag clears with the last beat's write.
   * - tag_pipeline.lookahead_before_held
     - A waiting lookahead takes the lookup ahead of a held pixel. The pixel has found tile 4
       (in flight) and waits for a miss queue entry for tile 3. Tile 4's refill completes, a
       lookahead to tile 0 takes the other way of set 0, and a lookahead to tile 2 then evicts
       tile 4, the only way of the set that is neither locked nor pending. The pixel looks again
       and no longer finds tile 4 (8 cycles).
     - The held pixel goes before a waiting lookahead.
   * - tag_pipeline.no_refill_priority
     - The window read does not yield to refill beats. A refill completes and the next beat of
       another refill arrives in the cycle the head becomes ready (4 cycles).
     - A cycle with a refill write has no window read.

Testbench cases
---------------

Each counterexample becomes a case for the channel or top testbench. The white-box assertions
(lock counts, pending flags) bind to the RTL's own signals. Every case also compares the written
output with the reference model.

.. list-table:: Testbench cases
   :header-rows: 1

   * - case
     - testbench
     - stimulus
     - expected outcome
   * - busy waits for a late lookahead refill
     - channel
     - A frame near unit scale with DST_H = 40 and a source plane of at least 56 rows. The
       last strip is partial, and its lookaheads at v = 15 fetch tile row 6, which no computed
       row uses. The memory model delays the bursts of those refills by 2,000 cycles.
     - ``busy`` and STATUS.BUSY stay high and DONE and ``irq`` stay low until the last beat of
       those refills has arrived. No beat arrives while ``busy`` is low.
   * - busy covers a request not yet accepted
     - channel
     - As above, with ``rdreq_ready`` held low for 200 cycles around the last write response.
     - ``busy`` stays high while ``rdreq_valid`` is high. An assertion over every run: when
       ``busy`` is low, ``rdreq_valid`` is low and every accepted burst has returned its last beat.
   * - START against a BIST request
     - top
     - An AHB write of CTRL.START to an idle channel, with an AHB BIST_CTRL request (and in a
       second run a TAP one) at offsets of -10 to +10 engine cycles from the START's arrival on
       the clk side.
     - Either the START gets OKAY, the BIST request is refused (REFUSED set) and the frame runs,
       or the run is accepted, the START gets ERROR, the channel stays idle with no request,
       and DONE and PASS rise at the end. Never both.
   * - one slot locked by the whole reorder buffer
     - channel
     - At least 40 consecutive windows inside one tile that misses, with its refill delayed by
       1,000 cycles.
     - The reorder buffer fills with 32 pixels on that slot and ``rob_full`` holds the tag stage.
       The slot's lock count reaches 32 and never wraps, and after the refill the pixels retire
       in order.
   * - pending slots under lookahead pressure
     - channel
     - A mesh whose next-block lookaheads touch more than WAYS tiles of one set, with memory
       latency of 128 cycles, so lookaheads meet a full miss queue and sets whose ways are all
       pending or locked.
     - No allocation picks a locked or pending slot, lookaheads are dropped with no change to the
       tags, no slot stays pending after its refill, and every lock count is zero when ``busy`` falls.
   * - pixel waits for a tile in flight
     - channel
     - Two consecutive pixels in one tile, the first a miss with its last burst delayed by 300
       cycles.
     - Both pixels park, neither is read before the refill's last beat, and the second issues
       right after the first.
   * - gap before the last beat
     - channel
     - The memory model spaces the last two beats of a refill's final burst 20 cycles apart while
       a pixel waits for that slot.
     - The pixel's bank read comes after the last beat's refill write, one cycle later at the
       earliest. An assertion: no ``read_valid`` for an entry with a pending slot.
   * - refill priority
     - channel
     - Zero memory latency, so refill beats come back to back while the reorder buffer holds
       ready pixels.
     - ``read_valid`` is low in every cycle with ``fill_valid`` (assertion), and the output
       matches the reference.

Running the models
------------------

``make model`` builds and runs both verifiers with 8 threads and a five-minute limit each, and
prints the end of each log (``build/model/NAME.log``). ``make model-cases`` runs every case in
``tests/cases/model/`` and passes only when each one fails with the error named on its
``# expect:`` line. Neither target runs in CI.
