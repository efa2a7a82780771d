-- Read requests and refill beats between one channel and the read master

const
  ENTRIES: 2;
  ROWS: 2;
  BEATS: 2;
  MESH_BURSTS: 3;
  MESH_LIMIT: 2;
  REFILLS: 3;

type
  entry_t: 0..ENTRIES-1;

  -- tag ENTRIES stands for the mesh fetch tag (8 in the design)
  tag_t: 0..ENTRIES;

  -- row of a refill or burst number of the mesh fetch
  index_t: 0..MESH_BURSTS-1;
  beat_t: 0..BEATS-1;

  phase_t: enum { IDLE, RUN, TAIL, FLUSH };
  entry_state_t: enum { FREE, ACTIVE };
  bist_t: enum { OFF, MARCH, FINAL_RESET };
  bridge_t: enum { NO_ACCESS, CROSSING, AT_CHANNEL };

  mq_entry_t: record
    state: entry_state_t;
    lookahead: boolean;
    rows: 1..ROWS;
    requested: 0..ROWS;
    received: 0..ROWS*BEATS;
  end;

  request_t: record
    valid: boolean;
    tag: tag_t;
    index: index_t;
  end;

  beat_msg_t: record
    valid: boolean;
    tag: tag_t;
    index: index_t;
    beat: beat_t;
  end;

  burst_queue_t: record
    count: 0..MESH_LIMIT;
    head: index_t;
    beat: beat_t;
  end;

var
  -- channel
  phase: phase_t;
  allocated: 0..REFILLS;
  entry: array [entry_t] of mq_entry_t;
  mesh_requested: 0..MESH_BURSTS;
  mesh_done: 0..MESH_BURSTS;
  mesh_beats: beat_t;
  rdreq: request_t;

  -- read master and the hub's return stage
  master: array [tag_t] of burst_queue_t;
  rdrsp: beat_msg_t;

  -- top: BIST controller and register bridge
  bist: bist_t;
  bridge: bridge_t;

-- every read anywhere between the channel and memory
function reads_in_flight(): boolean;
begin
  if rdreq.valid | rdrsp.valid then
    return true;
  endif;
  for t: tag_t do
    if master[t].count > 0 then
      return true;
    endif;
  endfor;
  for e: entry_t do
    if entry[e].state = ACTIVE then
      return true;
    endif;
  endfor;
  return phase != IDLE & mesh_requested > mesh_done;
end;

-- what the top sees at the AXI port
function axi_outstanding(): boolean;
begin
  for t: tag_t do
    if master[t].count > 0 then
      return true;
    endif;
  endfor;
  return false;
end;

-- what the channel holds busy for at the end of a frame
function outstanding_reads(): boolean;
begin
  if rdreq.valid then
    return true;
  endif;
  for e: entry_t do
    if entry[e].state = ACTIVE then
      return true;
    endif;
  endfor;
  return mesh_requested > mesh_done;
end;

function needed_refills(): boolean;
begin
  for e: entry_t do
    if entry[e].state = ACTIVE & !entry[e].lookahead then
      return true;
    endif;
  endfor;
  return false;
end;

function mesh_wants_request(): boolean;
begin
  return phase != IDLE
       & mesh_requested < MESH_BURSTS
       & mesh_requested - mesh_done < MESH_LIMIT;
end;

procedure free_entry(e: entry_t);
begin
  entry[e].state := FREE;
  undefine entry[e].lookahead;
  undefine entry[e].rows;
  undefine entry[e].requested;
  undefine entry[e].received;
end;

procedure channel_idle();
begin
  phase := IDLE;
  undefine allocated;
  undefine mesh_requested;
  undefine mesh_done;
  undefine mesh_beats;
end;

procedure channel_reset();
begin
  channel_idle();
  for e: entry_t do
    free_entry(e);
  endfor;
  rdreq.valid := false;
  undefine rdreq.tag;
  undefine rdreq.index;
end;

startstate "reset"
begin
  channel_reset();
  for t: tag_t do
    master[t].count := 0;
    undefine master[t].head;
    undefine master[t].beat;
  endfor;
  rdrsp.valid := false;
  undefine rdrsp.tag;
  undefine rdrsp.index;
  undefine rdrsp.beat;
  bist := OFF;
  bridge := NO_ACCESS;
end;

-- register path

rule "AHB writes CTRL.START"
  bridge = NO_ACCESS
==>
begin
  bridge := CROSSING;
end;

-- The BIST check is made here, on the clk side, against the controller's own
-- state: a request already crossing when a run is accepted still gets ERROR.
rule "clk side of the bridge takes the access"
  bridge = CROSSING
==>
begin
  if bist != OFF then
    bridge := NO_ACCESS;
  else
    bridge := AT_CHANNEL;
  endif;
end;

rule "channel takes START"
  bridge = AT_CHANNEL
==>
begin
  if bist != OFF then
    error "START reached the channel during a BIST run";
  endif;
  if phase = IDLE then
    phase := RUN;
    allocated := 0;
    mesh_requested := 0;
    mesh_done := 0;
    mesh_beats := 0;
  endif;
  bridge := NO_ACCESS;
end;

-- BIST controller

rule "BIST requested"
  bist = OFF
==>
begin
  if phase = IDLE & !axi_outstanding() & bridge != AT_CHANNEL then
    bist := MARCH;
  endif;
end;

rule "March C- and drain finish"
  bist = MARCH
==>
begin
  bist := FINAL_RESET;
end;

rule "final channel reset"
  bist = FINAL_RESET
==>
begin
  if reads_in_flight() then
    error "channel reset with reads in flight";
  endif;
  channel_reset();
  bist := OFF;
end;

-- frame progress

ruleset e: entry_t; lookahead: boolean; rows: 1..ROWS do
  rule "miss queue allocates"
    phase = RUN & allocated < REFILLS & entry[e].state = FREE
  ==>
  begin
    allocated := allocated + 1;
    entry[e].state := ACTIVE;
    entry[e].lookahead := lookahead;
    entry[e].rows := rows;
    entry[e].requested := 0;
    entry[e].received := 0;
  end;
end;

rule "end-of-frame pixel passes the tag stage"
  phase = RUN & mesh_done = MESH_BURSTS
==>
begin
  phase := TAIL;
end;

rule "last write response"
  phase = TAIL & !needed_refills()
==>
begin
  phase := FLUSH;
end;

rule "busy falls"
  phase = FLUSH & !outstanding_reads()
==>
begin
  channel_idle();
end;

-- request arbiter, mesh fetch first

rule "mesh fetch requests a burst"
  !rdreq.valid & mesh_wants_request()
==>
begin
  rdreq.valid := true;
  rdreq.tag := ENTRIES;
  rdreq.index := mesh_requested;
  mesh_requested := mesh_requested + 1;
end;

ruleset e: entry_t do
  rule "miss queue entry requests a row"
    !rdreq.valid & !mesh_wants_request()
    & entry[e].state = ACTIVE & entry[e].requested < entry[e].rows
  ==>
  begin
    rdreq.valid := true;
    rdreq.tag := e;
    rdreq.index := entry[e].requested;
    entry[e].requested := entry[e].requested + 1;
  end;
end;

-- read master

rule "read master accepts the request"
  rdreq.valid
==>
var t: tag_t;
begin
  if bist != OFF then
    error "read request during a BIST run";
  endif;
  t := rdreq.tag;
  if master[t].count = 0 then
    master[t].head := rdreq.index;
    master[t].beat := 0;
  elsif master[t].count = MESH_LIMIT | (t != ENTRIES & master[t].count = ROWS) then
    error "read master got more bursts on one tag than the channel may issue";
  elsif master[t].head + master[t].count != rdreq.index then
    error "bursts of one tag requested out of order";
  endif;
  master[t].count := master[t].count + 1;
  rdreq.valid := false;
  undefine rdreq.tag;
  undefine rdreq.index;
end;

ruleset t: tag_t do
  rule "read master returns a beat"
    master[t].count > 0 & !rdrsp.valid
  ==>
  begin
    rdrsp.valid := true;
    rdrsp.tag := t;
    rdrsp.index := master[t].head;
    rdrsp.beat := master[t].beat;
    if master[t].beat = BEATS-1 then
      master[t].count := master[t].count - 1;
      if master[t].count = 0 then
        undefine master[t].head;
        undefine master[t].beat;
      else
        master[t].head := master[t].head + 1;
        master[t].beat := 0;
      endif;
    else
      master[t].beat := master[t].beat + 1;
    endif;
  end;
end;

-- channel takes every beat, no back-pressure

rule "channel takes a beat"
  rdrsp.valid
==>
var e: entry_t;
begin
  if bist != OFF then
    error "refill beat during a BIST run";
  endif;

  if rdrsp.tag = ENTRIES then
    if phase = IDLE | mesh_done >= mesh_requested then
      error "mesh beat without a request";
    endif;
    if rdrsp.index != mesh_done | rdrsp.beat != mesh_beats then
      error "mesh beat out of order";
    endif;
    if mesh_beats = BEATS-1 then
      mesh_done := mesh_done + 1;
      mesh_beats := 0;
    else
      mesh_beats := mesh_beats + 1;
    endif;
  else
    e := rdrsp.tag;
    if entry[e].state != ACTIVE then
      error "refill beat for a free miss queue entry";
    endif;
    if entry[e].received >= entry[e].requested * BEATS then
      error "refill beat without a request";
    endif;
    if rdrsp.index != entry[e].received / BEATS | rdrsp.beat != entry[e].received % BEATS then
      error "refill beat lands in the wrong row or beat";
    endif;
    entry[e].received := entry[e].received + 1;

    -- refill done: the slot's pending flag clears
    if entry[e].received = entry[e].rows * BEATS then
      if entry[e].requested != entry[e].rows then
        error "refill completed before every row was requested";
      endif;
      free_entry(e);
    endif;
  endif;

  rdrsp.valid := false;
  undefine rdrsp.tag;
  undefine rdrsp.index;
  undefine rdrsp.beat;
end;

-- checks

invariant "idle channel has no read in flight"
  phase = IDLE -> !reads_in_flight();

invariant "mesh fetch within its limit"
  phase != IDLE -> mesh_requested - mesh_done <= MESH_LIMIT;

invariant "BIST runs only on an idle channel"
  bist != OFF -> phase = IDLE;

ruleset t: tag_t do
  liveness "every request on a tag is answered"
    master[t].count = 0 & !(rdreq.valid & rdreq.tag = t) & !(rdrsp.valid & rdrsp.tag = t);
end;

ruleset e: entry_t do
  liveness "every refill completes"
    entry[e].state = FREE;
end;

liveness "channel returns to idle"
  phase = IDLE & bist = OFF;
