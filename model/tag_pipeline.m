-- Tag stage, miss queue and reorder buffer of one channel, one rule per clock cycle

const
  SETS: 2;
  WAYS: 2;
  SLOTS: 4;
  TILES: 5;
  ROB_DEPTH: 4;
  MQ_DEPTH: 2;
  REFILL_BEATS: 2;

  -- every parked pixel can hold the same slot
  LOCK_MAX: ROB_DEPTH;

type
  set_t: 0..SETS-1;
  way_t: 0..WAYS-1;
  slot_t: 0..SLOTS-1;
  tile_t: 0..TILES-1;

  -- tile number, or PARTIAL while a refill is overwriting the slot
  content_t: 0..TILES;

  lock_t: 0..LOCK_MAX;
  rob_index_t: 0..ROB_DEPTH-1;
  rob_count_t: 0..ROB_DEPTH;
  mq_index_t: scalarset(MQ_DEPTH);

  -- a window touches tile first, or first and first + 1 (the next set)
  window_t: record
    first: tile_t;
    pair: boolean;
  end;

  slot_state_t: record
    valid: boolean;
    tile: tile_t;
    pending: boolean;
    lock: lock_t;
    content: content_t;
  end;

  rob_entry_t: record
    window: window_t;
    slot_first: slot_t;
    slot_second: slot_t;
  end;

  mq_entry_t: record
    active: boolean;
    slot: slot_t;
    tile: tile_t;
    beats: 0..REFILL_BEATS-1;
  end;

var
  slot: array [slot_t] of slot_state_t;
  lru: array [set_t] of way_t;

  -- pixel held at the tag stage input, and which of its tiles it found in its last lookup
  held: boolean;
  held_window: window_t;
  held_found_first: boolean;
  held_found_second: boolean;

  -- lookahead registered at the tag stage, waiting for a lookup
  la_waiting: boolean;

  rob: array [rob_index_t] of rob_entry_t;
  rob_count: rob_count_t;

  mq: array [mq_index_t] of mq_entry_t;

const
  PARTIAL: TILES;
  NO_WAY: WAYS;

function set_of(t: tile_t): set_t;
begin
  return t % SETS;
end;

function slot_of(s: set_t; w: way_t): slot_t;
begin
  return s * WAYS + w;
end;

function second_tile(w: window_t): tile_t;
begin
  return w.first + 1;
end;

-- way holding tile t, resident or still in flight, or NO_WAY
function lookup(t: tile_t): 0..WAYS;
begin
  for w: way_t do
    if slot[slot_of(set_of(t), w)].valid & slot[slot_of(set_of(t), w)].tile = t then
      return w;
    endif;
  endfor;
  return NO_WAY;
end;

function can_be_victim(s: slot_t): boolean;
begin
  return !slot[s].valid | (slot[s].lock = 0 & !slot[s].pending);
end;

-- an empty way first, then the least recently used one
function victim(s: set_t): 0..WAYS;
begin
  for w: way_t do
    if !slot[slot_of(s, w)].valid then
      return w;
    endif;
  endfor;
  if can_be_victim(slot_of(s, lru[s])) then
    return lru[s];
  endif;
  for w: way_t do
    if can_be_victim(slot_of(s, w)) then
      return w;
    endif;
  endfor;
  return NO_WAY;
end;

function queue_full(): boolean;
begin
  return forall e: mq_index_t do mq[e].active end;
end;

procedure touch(s: set_t; w: way_t);
begin
  lru[s] := (w + 1) % WAYS;
end;

-- consecutive pixels: the first tile moves by at most one
function follows_stream(first: tile_t): boolean;
var previous: tile_t;
begin
  if rob_count = 0 then
    return true;
  endif;
  previous := rob[rob_count-1].window.first;
  return first + 1 >= previous & first <= previous + 1;
end;

-- lookaheads go to the next block, at or just ahead of the newest pixel
function follows_lookahead(t: tile_t): boolean;
var previous: tile_t;
begin
  if rob_count = 0 then
    return true;
  endif;
  previous := rob[rob_count-1].window.first;
  return t >= previous & t <= previous + 2;
end;

-- the held pixel goes first, then a waiting lookahead, then a new pixel
function lookahead_turn(): boolean;
begin
  return !held;
end;

function pixel_input_first(p: 0..2*TILES-1): tile_t;
begin
  if p <= TILES then
    return p - 1;
  endif;
  return p - TILES - 1;
end;

-- the victim's old words count as overwritten from here on
procedure allocate(t: tile_t; w: way_t);
var s: slot_t;
    done: boolean;
begin
  s := slot_of(set_of(t), w);
  if !can_be_victim(s) then
    error "locked or pending slot chosen as victim";
  endif;
  slot[s].valid := true;
  slot[s].tile := t;
  slot[s].pending := true;
  slot[s].content := PARTIAL;
  done := false;
  for e: mq_index_t do
    if !done & !mq[e].active then
      mq[e].active := true;
      mq[e].slot := s;
      mq[e].tile := t;
      mq[e].beats := 0;
      done := true;
    endif;
  endfor;
  touch(set_of(t), w);
end;

procedure raise_lock(s: slot_t);
begin
  if slot[s].lock = LOCK_MAX then
    error "lock count overflow";
  endif;
  slot[s].lock := slot[s].lock + 1;
end;

procedure lower_lock(s: slot_t);
begin
  if slot[s].lock = 0 then
    error "lock count underflow";
  endif;
  slot[s].lock := slot[s].lock - 1;
end;

function resident(s: slot_t): boolean;
begin
  return slot[s].valid & !slot[s].pending;
end;

-- bank read: the slot must hold exactly the tile looked up
procedure read_bank(s: slot_t; t: tile_t);
begin
  if !slot[s].valid | slot[s].tile != t | isundefined(slot[s].content) | slot[s].content != t then
    error "pixel reads a tile other than the one it looked up";
  endif;
  lower_lock(s);
end;

procedure clear_rob_entry(i: rob_index_t);
begin
  undefine rob[i];
end;

startstate "reset"
begin
  for s: slot_t do
    slot[s].valid := false;
    undefine slot[s].tile;
    slot[s].pending := false;
    slot[s].lock := 0;
    undefine slot[s].content;
  endfor;
  for s: set_t do
    lru[s] := 0;
  endfor;
  held := false;
  undefine held_window;
  held_found_first := false;
  held_found_second := false;
  la_waiting := false;
  for i: rob_index_t do
    clear_rob_entry(i);
  endfor;
  rob_count := 0;
  for e: mq_index_t do
    mq[e].active := false;
    undefine mq[e].slot;
    undefine mq[e].tile;
    undefine mq[e].beats;
  endfor;
end;

-- One engine clock. Inputs: a new pixel from the grid interpolator (taken only
-- when no pixel is held and no lookahead waits), a lookahead from the block
-- sequencer, and a refill beat for one miss queue entry. Every decision reads
-- the registers as they were at the start of the cycle.
--
-- A lookahead that arrives while a pixel is held waits in its register (one
-- deep) and takes the first cycle with no held pixel. Its tile is chosen when it
-- is looked up, which the free choice of inputs makes the same as choosing it
-- on arrival and keeps the tile out of the state.

-- pixel input: 0 none, 1..TILES a single tile, then the pairs
-- lookahead input: 0 none; on its turn a lookup of tile la_input - 1, else 1 for an arrival
ruleset pix_input: 0..2*TILES-1; la_input: 0..TILES; beat_new: boolean; beat_entry: mq_index_t do
rule "cycle"
  (pix_input > 0 -> (!held & !la_waiting & la_input = 0 & follows_stream(pixel_input_first(pix_input))))
  & (la_input > 0 -> ((lookahead_turn() & follows_lookahead(la_input - 1))
                      | (!lookahead_turn() & !la_waiting & la_input = 1)))
  & ((la_waiting & lookahead_turn()) -> la_input > 0)
  & (beat_new -> mq[beat_entry].active)
==>
var
  pix_new: boolean;
  la_lookup: boolean;
  la_arrival: boolean;
  la_tile: tile_t;
  fill: boolean;
  issue: boolean;
  head: rob_entry_t;
  presented: boolean;
  window: window_t;
  way_first: 0..WAYS;
  way_second: 0..WAYS;
  miss_tile: tile_t;
  missing: boolean;
  both_missing: boolean;
  way: 0..WAYS;
  accept: boolean;
  s: slot_t;
begin
  pix_new := pix_input > 0;
  la_lookup := la_input > 0 & lookahead_turn();
  la_arrival := la_input > 0 & !lookahead_turn();
  if la_lookup then
    la_tile := la_input - 1;
  endif;

  -- refill write has the banks this cycle
  fill := beat_new;

  -- reorder buffer head: in order, once its slots are resident
  issue := false;
  if rob_count > 0 & !fill then
    head := rob[0];
    issue := resident(head.slot_first)
           & (!head.window.pair | resident(head.slot_second));
  endif;

  -- tag stage: one lookup, for a lookahead on its turn or else for a pixel
  presented := held | pix_new;
  accept := false;
  if la_lookup then
    -- lookahead: no lock, dropped when the set has no victim or the queue is full
    way := lookup(la_tile);
    if way != NO_WAY then
      touch(set_of(la_tile), way);
    else
      way := victim(set_of(la_tile));
      if way != NO_WAY & !queue_full() then
        allocate(la_tile, way);
      endif;
    endif;
    la_waiting := false;

  elsif presented then
    if held then
      window := held_window;
    else
      window.first := pixel_input_first(pix_input);
      window.pair := pix_input > TILES;
    endif;

    way_first := lookup(window.first);
    way_second := NO_WAY;
    if window.pair then
      way_second := lookup(second_tile(window));
    endif;

    -- no other lookup may take a tile that the held pixel has already found
    if held & held_found_first & way_first = NO_WAY then
      error "held pixel lost a tile it had found";
    endif;
    if held & held_found_second & way_second = NO_WAY then
      error "held pixel lost a tile it had found";
    endif;

    missing := way_first = NO_WAY | (window.pair & way_second = NO_WAY);
    both_missing := way_first = NO_WAY & window.pair & way_second = NO_WAY;

    -- one miss allocation a cycle
    if missing then
      if way_first = NO_WAY then
        miss_tile := window.first;
      else
        miss_tile := second_tile(window);
      endif;
      way := victim(set_of(miss_tile));
      if way != NO_WAY & !queue_full() then
        allocate(miss_tile, way);
        if way_first = NO_WAY then
          way_first := way;
        else
          way_second := way;
        endif;
        missing := both_missing;
      endif;
    endif;

    accept := !missing & rob_count < ROB_DEPTH;
    if accept then
      s := slot_of(set_of(window.first), way_first);
      raise_lock(s);
      touch(set_of(window.first), way_first);
      rob[rob_count].window := window;
      rob[rob_count].slot_first := s;
      if window.pair then
        s := slot_of(set_of(second_tile(window)), way_second);
        raise_lock(s);
        touch(set_of(second_tile(window)), way_second);
        rob[rob_count].slot_second := s;
      endif;
      rob_count := rob_count + 1;
      held := false;
      undefine held_window;
      held_found_first := false;
      held_found_second := false;
    else
      held := true;
      held_window := window;
      held_found_first := way_first != NO_WAY;
      held_found_second := window.pair & way_second != NO_WAY;
    endif;
  endif;

  if la_arrival then
    la_waiting := true;
  endif;

  -- bank read of the head, in order
  if issue then
    if fill then
      error "window read and refill write share the banks in one cycle";
    endif;
    read_bank(head.slot_first, head.window.first);
    if head.window.pair then
      read_bank(head.slot_second, second_tile(head.window));
    endif;
    for i: rob_index_t do
      if i < ROB_DEPTH-1 then
        rob[i] := rob[i+1];
      endif;
    endfor;
    clear_rob_entry(ROB_DEPTH-1);
    rob_count := rob_count - 1;
  endif;

  -- refill beat: the last one ends the refill, and the pending flag clears with its write
  if fill then
    s := mq[beat_entry].slot;
    if mq[beat_entry].beats = REFILL_BEATS-1 then
      slot[s].content := mq[beat_entry].tile;
      slot[s].pending := false;
      mq[beat_entry].active := false;
      undefine mq[beat_entry].slot;
      undefine mq[beat_entry].tile;
      undefine mq[beat_entry].beats;
    else
      mq[beat_entry].beats := mq[beat_entry].beats + 1;
    endif;
  endif;
end;
end;

-- checks

function references(s: slot_t): 0..2*ROB_DEPTH;
var n: 0..2*ROB_DEPTH;
begin
  n := 0;
  for i: rob_index_t do
    if i < rob_count then
      if rob[i].slot_first = s then
        n := n + 1;
      endif;
      if rob[i].window.pair & rob[i].slot_second = s then
        n := n + 1;
      endif;
    endif;
  endfor;
  return n;
end;

invariant "lock count equals the parked pixels using the slot"
  forall s: slot_t do slot[s].lock = references(s) end;

invariant "a pending slot has exactly one refill in flight"
  forall s: slot_t do
    slot[s].pending = (exists e: mq_index_t do mq[e].active & mq[e].slot = s end)
  end
  & forall e: mq_index_t do forall f: mq_index_t do
      (e != f & mq[e].active & mq[f].active) -> mq[e].slot != mq[f].slot
    end end;

invariant "a refill fills the slot that holds its tile"
  forall e: mq_index_t do
    mq[e].active -> (slot[mq[e].slot].valid & slot[mq[e].slot].tile = mq[e].tile)
  end;

invariant "a tile is held by at most one way of its set"
  forall s: set_t do
    (slot[slot_of(s, 0)].valid & slot[slot_of(s, 1)].valid)
      -> slot[slot_of(s, 0)].tile != slot[slot_of(s, 1)].tile
  end;

invariant "a parked pixel's slots still hold its tiles"
  forall i: rob_index_t do
    i < rob_count ->
      (slot[rob[i].slot_first].valid & slot[rob[i].slot_first].tile = rob[i].window.first
       & (rob[i].window.pair ->
          (slot[rob[i].slot_second].valid & slot[rob[i].slot_second].tile = rob[i].window.first + 1)))
  end;

-- With no new pixel or lookahead, a non-empty pipeline always has a step that
-- brings it closer to empty: a refill beat, a retirement, the held pixel
-- allocating or being accepted, or the lookup of a waiting lookahead. Each such
-- step lowers (held, waiting lookahead, parked pixels, beats still to come), so
-- the pipeline drains.
function can_progress(): boolean;
var
  way_first: 0..WAYS;
  way_second: 0..WAYS;
  miss_tile: tile_t;
begin
  if exists e: mq_index_t do mq[e].active end then
    return true;
  endif;
  if rob_count > 0 then
    if resident(rob[0].slot_first) & (!rob[0].window.pair | resident(rob[0].slot_second)) then
      return true;
    endif;
  endif;
  if !held & la_waiting then
    return true;
  endif;
  if !held then
    return rob_count = 0;
  endif;
  way_first := lookup(held_window.first);
  way_second := NO_WAY;
  if held_window.pair then
    way_second := lookup(second_tile(held_window));
  endif;
  if way_first != NO_WAY & (!held_window.pair | way_second != NO_WAY) then
    return rob_count < ROB_DEPTH;
  endif;
  if way_first = NO_WAY then
    miss_tile := held_window.first;
  else
    miss_tile := second_tile(held_window);
  endif;
  return victim(set_of(miss_tile)) != NO_WAY & !queue_full();
end;

invariant "no deadlock: an idle input lets the pipeline drain"
  can_progress();
