// Tag stage of the tile cache: window origin, lookup of the tiles the window covers, locks and miss allocation.
// The window logic clamps the position and registers one candidate tile for each set, so in the next cycle
// every slot compares its tag with its own set's candidate and lookup and way select take one cycle.
// A pixel that hits every tile, resident or in flight, locks its slots and parks, while a miss takes one
// victim a cycle with the pixel held. A lookahead first checks its tiles on a compare of its own and is
// done if all are present. One that misses takes the next lookup after a held pixel, ahead of new pixels,
// and never locks.
module dwp_tag_stage #(
  parameter int WAYS = dwp_pkg::WAYS
) (
  input  logic        clk,
  input  logic        rst_n,

  // configuration
  input  logic        frame_start,
  input  logic [12:0] src_width,
  input  logic [12:0] src_height,

  // pixels and lookaheads
  input  logic        pix_valid,
  output logic        pix_ready,
  input  logic [15:0] pix_x,
  input  logic [15:0] pix_y,
  input  logic [3:0]  pix_flags,
  input  logic        la_valid,
  output logic        la_ready,
  input  logic [15:0] la_x,
  input  logic [15:0] la_y,
  output logic        lookahead_busy,

  // miss queue
  output logic        alloc_valid,
  output logic [4:0]  alloc_slot,
  output logic [5:0]  alloc_tx,
  output logic [8:0]  alloc_ty,
  input  logic        mq_full,
  input  logic        refill_done_valid,
  input  logic [4:0]  refill_done_slot,

  // reorder buffer
  output logic        park_valid,
  output logic [45:0] park_entry,
  input  logic        rob_full,
  output logic [31:0] slot_pending,
  input  logic        unlock_valid,
  input  logic [31:0] unlock_slots,

  // clock gate
  output logic        work
);

  localparam int SLOTS    = dwp_pkg::SLOTS;
  localparam int SETS     = SLOTS / WAYS;
  localparam int SET_BITS = (WAYS == 2) ? 4 : (WAYS == 4) ? 3 : 2;
  localparam int WAY_BITS = (WAYS == 2) ? 1 : (WAYS == 4) ? 2 : 3;
  localparam int TAG_BITS = 15 - SET_BITS;
  localparam int PAIRS    = WAYS * (WAYS - 1) / 2;

  // Tile key: the set index is its low bits, so the four tiles of a 2x2 group fall in four sets.
  function automatic logic [14:0] tile_key(input logic [5:0] tx, input logic [8:0] ty);
    return {ty[8:2], tx[5:2], ty[1], tx[1], ty[0], tx[0]};
  endfunction

  function automatic logic [SET_BITS-1:0] set_index(input logic [1:0] tx, input logic [1:0] ty);
    return SET_BITS'({ty[1], tx[1], ty[0], tx[0]});
  endfunction

  // LRU pair (i, j), i < j, in the per-set age vector
  function automatic int pair_index(input int i, input int j);
    return i * WAYS - i * (i + 1) / 2 + (j - i - 1);
  endfunction

  // lookup candidates of one window (tiles top-left, top-right, bottom-left, bottom-right)
  typedef struct packed {
    logic [3:0]               flags;
    logic [3:0]               fy;
    logic [3:0]               fx;
    logic [2:0]               y_in;
    logic [5:0]               x_in;
    logic [5:0]               x_even;
    logic [5:0]               x_odd;
    logic [8:0]               y_even;
    logic [8:0]               y_odd;
    logic [1:0]               x_touch;
    logic [1:0]               y_touch;
    logic [3:0][SET_BITS-1:0] tile_set;
  } lookup_t;

  // clamp constants, registered from the static configuration
  logic [12:0] width_m3;
  logic [12:0] height_m3;
  logic [5:0]  edge_tx0;
  logic [5:0]  edge_tx1;
  logic [5:0]  edge_x_in;
  logic        edge_x_span;
  logic [8:0]  edge_ty0;
  logic [8:0]  edge_ty1;
  logic [2:0]  edge_y_in;
  logic        edge_y_span;
  logic [11:0] width_m4;
  logic [11:0] height_m4;

  // input holding
  logic        la_held;
  logic        la_probed;
  lookup_t     la_look;
  logic        la_found;
  logic        la_wait;
  logic        skid_valid;
  lookup_t     skid;
  logic        look_valid;
  logic        look_pixel;
  lookup_t     look;
  logic        take_pixel;
  logic        take_la;
  logic        look_free;

  // windows of the new pixel and the new lookahead
  lookup_t     window;
  lookup_t     la_window;

  // cache state
  logic [TAG_BITS-1:0] tags [SLOTS];
  logic [SLOTS-1:0]    valid;
  logic [SLOTS-1:0]    pending;
  logic [5:0]          lock [SLOTS];
  logic [SLOTS-1:0]    lock_raise;
  logic [SLOTS-1:0]    lock_lower;
  logic [PAIRS-1:0]    older [SETS];

  // lookahead probe
  logic [TAG_BITS-1:0] la_cand_tag [SETS];
  logic [SETS-1:0]     la_cand_exists;
  logic [SETS-1:0]     la_set_hit;
  logic                la_missing;

  // lookup
  logic [5:0]          cand_x [SETS];
  logic [8:0]          cand_y [SETS];
  logic [TAG_BITS-1:0] cand_tag [SETS];
  logic [SETS-1:0]     cand_exists;
  logic [SLOTS-1:0]    hit;
  logic [SETS-1:0]     set_hit;
  logic [WAY_BITS-1:0] hit_way [SETS];
  logic [SETS-1:0]     set_miss;
  logic                any_miss;
  logic [WAYS-1:0]     victim [SETS];
  logic [WAY_BITS-1:0] victim_way [SETS];
  logic [SETS-1:0]     has_victim;
  logic [SETS-1:0]     can_alloc;
  logic [SETS-1:0]     alloc_pick;
  logic                alloc_go;
  logic [SLOTS-1:0]    alloc_write;
  logic                accept;
  logic                la_done;
  logic [SETS-1:0]     lru_touch;
  logic [WAYS-1:0]     lru_way [SETS];
  logic [4:0]          tile_slot [4];
  logic [SET_BITS-1:0] pick_set;
  logic [WAY_BITS-1:0] pick_way;
  logic                pick_x_odd;
  logic                pick_y_odd;

  // clamp constants
  assign width_m4  = src_width[11:0] - 12'd4;
  assign height_m4 = src_height[11:0] - 12'd4;

  always_ff @(posedge clk) begin
    width_m3    <= src_width - 13'd3;
    height_m3   <= src_height - 13'd3;
    edge_tx0    <= width_m4[11:6];
    edge_tx1    <= width_m4[11:6] + 6'd1;
    edge_x_in   <= width_m4[5:0];
    edge_x_span <= width_m4[5:0] > 6'd60;
    edge_ty0    <= height_m4[11:3];
    edge_ty1    <= height_m4[11:3] + 9'd1;
    edge_y_in   <= height_m4[2:0];
    edge_y_span <= height_m4[2:0] > 3'd4;
  end

  // Window origin. The clamped origin is the raw one minus one, or the left or right edge value,
  // and the tile numbers on either side are taken from the unclamped column to keep the path short.
  // Tiles the window does not reach take the set of their neighbour, so their slot fields repeat a
  // touched slot and the reorder buffer can treat all four fields alike.
  function automatic lookup_t window_at(input logic [15:0] x, input logic [15:0] y);
    lookup_t     w;
    logic [11:0] col;
    logic [11:0] row;
    logic        x_low;
    logic        x_high;
    logic        y_low;
    logic        y_high;
    logic [5:0]  col_tile;
    logic [8:0]  row_tile;
    logic [5:0]  tx0;
    logic [5:0]  tx1;
    logic [8:0]  ty0;
    logic [8:0]  ty1;
    logic        x_span;
    logic        y_span;
    logic [1:0]  tx_right;
    logic [1:0]  ty_bottom;

    col      = x[15:4];
    row      = y[15:4];
    x_low    = col == 12'd0;
    y_low    = row == 12'd0;
    x_high   = {1'b0, x} > {width_m3, 4'd0};
    y_high   = {1'b0, y} > {height_m3, 4'd0};
    col_tile = col[11:6];
    row_tile = row[11:3];

    if (x_low) begin
      tx0    = 6'd0;
      tx1    = 6'd1;
      w.x_in = 6'd0;
      x_span = 1'b0;
    end else if (x_high) begin
      tx0    = edge_tx0;
      tx1    = edge_tx1;
      w.x_in = edge_x_in;
      x_span = edge_x_span;
    end else begin
      tx0    = (col[5:0] == 6'd0) ? col_tile - 6'd1 : col_tile;
      tx1    = (col[5:1] == 5'h1f) ? col_tile + 6'd1 : col_tile;
      w.x_in = col[5:0] - 6'd1;
      x_span = (col[5:0] == 6'd0) | (col[5:1] == 5'h1f);
    end

    if (y_low) begin
      ty0    = 9'd0;
      ty1    = 9'd1;
      w.y_in = 3'd0;
      y_span = 1'b0;
    end else if (y_high) begin
      ty0    = edge_ty0;
      ty1    = edge_ty1;
      w.y_in = edge_y_in;
      y_span = edge_y_span;
    end else begin
      ty0    = (row[2:0] == 3'd0) ? row_tile - 9'd1 : row_tile;
      ty1    = (row[2:1] == 2'h3) ? row_tile + 9'd1 : row_tile;
      w.y_in = row[2:0] - 3'd1;
      y_span = (row[2:0] == 3'd0) | (row[2:1] == 2'h3);
    end

    tx_right  = x_span ? tx1[1:0] : tx0[1:0];
    ty_bottom = y_span ? ty1[1:0] : ty0[1:0];

    w.flags       = 4'd0;
    w.fx          = (x_low | x_high) ? 4'd0 : x[3:0];
    w.fy          = (y_low | y_high) ? 4'd0 : y[3:0];
    w.x_even      = tx0[0] ? tx1 : tx0;
    w.x_odd       = tx0[0] ? tx0 : tx1;
    w.y_even      = ty0[0] ? ty1 : ty0;
    w.y_odd       = ty0[0] ? ty0 : ty1;
    w.x_touch     = {tx0[0] | x_span, ~tx0[0] | x_span};
    w.y_touch     = {ty0[0] | y_span, ~ty0[0] | y_span};
    w.tile_set[0] = set_index(tx0[1:0], ty0[1:0]);
    w.tile_set[1] = set_index(tx_right, ty0[1:0]);
    w.tile_set[2] = set_index(tx0[1:0], ty_bottom);
    w.tile_set[3] = set_index(tx_right, ty_bottom);
    return w;
  endfunction

  always_comb begin
    window       = window_at(pix_x, pix_y);
    window.flags = pix_flags;
    la_window    = window_at(la_x, la_y);
  end

  // Lookahead register. The probe compares the lookahead's tiles with every way of their sets, and
  // a lookahead that finds them all is done there without costing a pixel its lookup.
  assign la_ready = ~la_held;
  assign la_found = la_held & ~la_probed & ~la_missing;
  assign la_wait  = la_held & ~la_probed & la_missing;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      la_held   <= 1'b0;
      la_probed <= 1'b0;
    end else begin
      if (la_valid & ~la_held) begin
        la_held <= 1'b1;
      end else if (la_found | take_la) begin
        la_held <= 1'b0;
      end
      if (take_la) begin
        la_probed <= 1'b0;
      end else if (la_wait) begin
        la_probed <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (la_valid & ~la_held) begin
      la_look <= la_window;
    end
  end

  always_comb begin
    for (int s = 0; s < SETS; s++) begin
      logic [14:0] key;
      key               = tile_key(s[0] ? la_look.x_odd : la_look.x_even, s[1] ? la_look.y_odd : la_look.y_even);
      la_cand_tag[s]    = key[14:SET_BITS];
      la_cand_exists[s] = la_look.x_touch[s[0]] & la_look.y_touch[s[1]] & (key[SET_BITS-1:0] == SET_BITS'(s));
      la_set_hit[s]     = 1'b0;
      for (int w = 0; w < WAYS; w++) begin
        la_set_hit[s] = la_set_hit[s] | (valid[s*WAYS+w] & (tags[s*WAYS+w] == la_cand_tag[s]));
      end
    end
  end

  assign la_missing = |(la_cand_exists & ~la_set_hit);

  // Input selection: a held pixel first, then a lookahead that missed in its probe, then a new pixel.
  // A lookahead never passes a held pixel, whose found slots stay unlocked until it parks.
  assign pix_ready  = ~skid_valid & ~la_probed;
  assign take_pixel = pix_valid & pix_ready;
  assign take_la    = la_probed & ~skid_valid & look_free;

  // Lookup register and skid register. A pixel that arrives while the lookup register holds a stalled
  // pixel or a lookahead waits in the skid register.
  assign look_free = ~look_valid | accept | la_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      look_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (look_free) begin
        look_valid <= skid_valid | take_pixel | take_la;
      end
      if (look_free) begin
        skid_valid <= 1'b0;
      end else if (take_pixel) begin
        skid_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (look_free & (skid_valid | take_pixel | take_la)) begin
      look_pixel <= skid_valid | take_pixel;
      if (skid_valid) begin
        look <= skid;
      end else if (take_la) begin
        look <= la_look;
      end else begin
        look <= window;
      end
    end
    if (~look_free & take_pixel) begin
      skid <= window;
    end
  end

  // candidate tile of each set
  always_comb begin
    for (int s = 0; s < SETS; s++) begin
      logic [14:0] key;
      cand_x[s]      = s[0] ? look.x_odd : look.x_even;
      cand_y[s]      = s[1] ? look.y_odd : look.y_even;
      key            = tile_key(cand_x[s], cand_y[s]);
      cand_tag[s]    = key[14:SET_BITS];
      cand_exists[s] = look.x_touch[s[0]] & look.y_touch[s[1]] & (key[SET_BITS-1:0] == SET_BITS'(s));
    end
  end

  // tag compare, slots in flight included
  always_comb begin
    for (int s = 0; s < SETS; s++) begin
      for (int w = 0; w < WAYS; w++) begin
        hit[s*WAYS+w] = valid[s*WAYS+w] & cand_exists[s] & (tags[s*WAYS+w] == cand_tag[s]);
      end
    end
  end

  always_comb begin
    for (int s = 0; s < SETS; s++) begin
      set_hit[s] = |hit[s*WAYS+:WAYS];
      hit_way[s] = '0;
      for (int w = 0; w < WAYS; w++) begin
        if (hit[s*WAYS+w]) begin
          hit_way[s] = hit_way[s] | WAY_BITS'(w);
        end
      end
    end
  end

  assign set_miss = cand_exists & ~set_hit;
  assign any_miss = |set_miss;

  // Victim: an empty way first, else the least recently used way that is neither locked nor pending.
  always_comb begin
    for (int s = 0; s < SETS; s++) begin
      logic [WAYS-1:0] empty;
      logic [WAYS-1:0] free;
      logic [WAYS-1:0] first_empty;
      logic [WAYS-1:0] oldest_free;
      logic            seen;

      for (int w = 0; w < WAYS; w++) begin
        empty[w] = ~valid[s*WAYS+w];
        free[w]  = empty[w] | ((lock[s*WAYS+w] == 6'd0) & ~pending[s*WAYS+w]);
      end

      seen = 1'b0;
      for (int w = 0; w < WAYS; w++) begin
        first_empty[w] = empty[w] & ~seen;
        seen           = seen | empty[w];
      end

      for (int w = 0; w < WAYS; w++) begin
        oldest_free[w] = free[w];
        for (int v = 0; v < WAYS; v++) begin
          if (v < w) begin
            oldest_free[w] = oldest_free[w] & (~free[v] | ~older[s][pair_index(v, w)]);
          end else if (v > w) begin
            oldest_free[w] = oldest_free[w] & (~free[v] | older[s][pair_index(w, v)]);
          end
        end
      end

      victim[s]     = (|empty) ? first_empty : oldest_free;
      has_victim[s] = |free;
      victim_way[s] = '0;
      for (int w = 0; w < WAYS; w++) begin
        if (victim[s][w]) begin
          victim_way[s] = victim_way[s] | WAY_BITS'(w);
        end
      end
    end
  end

  // one allocation a cycle, in the first missing set that has a victim
  assign can_alloc = set_miss & has_victim;
  assign alloc_go  = look_valid & (|can_alloc) & ~mq_full;

  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int s = 0; s < SETS; s++) begin
      alloc_pick[s] = can_alloc[s] & ~seen;
      seen          = seen | can_alloc[s];
    end
  end

  always_comb begin
    for (int s = 0; s < SETS; s++) begin
      for (int w = 0; w < WAYS; w++) begin
        alloc_write[s*WAYS+w] = alloc_go & alloc_pick[s] & victim[s][w];
      end
    end
  end

  // A pixel leaves once every tile hits, and a lookahead once nothing is left to allocate or it is
  // dropped. A lookahead missing several tiles keeps the lookup for one cycle a tile.
  assign accept  = look_valid & look_pixel & ~any_miss & ~rob_full;
  assign la_done = look_valid & ~look_pixel & (~any_miss | ~alloc_go);

  // A lookahead in either register can still allocate, and the channel counts it as a read outstanding
  // until its allocation reaches the miss queue.
  assign lookahead_busy = la_held | (look_valid & ~look_pixel);

  // tags, valid and pending flags
  always_ff @(posedge clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      if (alloc_write[i]) begin
        tags[i] <= cand_tag[i/WAYS];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid   <= '0;
      pending <= '0;
    end else begin
      for (int i = 0; i < SLOTS; i++) begin
        if (frame_start) begin
          valid[i] <= 1'b0;
        end else if (alloc_write[i]) begin
          valid[i] <= 1'b1;
        end

        if (alloc_write[i]) begin
          pending[i] <= 1'b1;
        end else if (refill_done_valid & (refill_done_slot == 5'(i))) begin
          pending[i] <= 1'b0;
        end
      end
    end
  end

  assign slot_pending = pending;

  // lock counts: raised when the pixel parks, lowered when its bank read issues
  assign lock_raise = {SLOTS{accept}} & hit;
  assign lock_lower = {SLOTS{unlock_valid}} & unlock_slots;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < SLOTS; i++) begin
        lock[i] <= 6'd0;
      end
    end else begin
      for (int i = 0; i < SLOTS; i++) begin
        if (lock_raise[i] & ~lock_lower[i]) begin
          lock[i] <= lock[i] + 6'd1;
        end else if (lock_lower[i] & ~lock_raise[i]) begin
          lock[i] <= lock[i] - 6'd1;
        end
      end
    end
  end

  // Checks start after four cycles of reset: from a random power-up state they would judge
  // registers that no reset has set yet. The counter exists for the checks alone.
  logic [1:0] reset_cycles_seen;
  logic       checks_armed;

  initial reset_cycles_seen = 2'd0;

  always @(posedge clk) begin
    if (!rst_n) begin
      if (reset_cycles_seen != 2'd3)
        reset_cycles_seen <= reset_cycles_seen + 2'd1;
    end else if (reset_cycles_seen != 2'd3) begin
      reset_cycles_seen <= 2'd0;
    end
  end

  assign checks_armed = reset_cycles_seen == 2'd3;

  // A count never passes the reorder buffer depth, and a victim is never locked or pending.
  always_ff @(posedge clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      if (checks_armed & rst_n & lock_raise[i] & ~lock_lower[i]) begin
        assert (lock[i] != 6'(dwp_pkg::ROB_DEPTH));
      end
      if (checks_armed & rst_n & lock_lower[i] & ~lock_raise[i]) begin
        assert (lock[i] != 6'd0);
      end
      if (checks_armed & rst_n & alloc_write[i]) begin
        assert (~valid[i] | ((lock[i] == 6'd0) & ~pending[i]));
      end
    end
  end

  // LRU: hits of a parking pixel or of a lookahead, and the way just allocated
  always_comb begin
    for (int s = 0; s < SETS; s++) begin
      lru_touch[s] = 1'b0;
      lru_way[s]   = '0;
      if (set_hit[s] & (accept | (look_valid & ~look_pixel))) begin
        lru_touch[s] = 1'b1;
        lru_way[s]   = hit[s*WAYS+:WAYS];
      end else if (alloc_go & alloc_pick[s]) begin
        lru_touch[s] = 1'b1;
        lru_way[s]   = victim[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < SETS; s++) begin
        older[s] <= '0;
      end
    end else begin
      for (int s = 0; s < SETS; s++) begin
        if (lru_touch[s]) begin
          for (int i = 0; i < WAYS; i++) begin
            for (int j = i + 1; j < WAYS; j++) begin
              if (lru_way[s][i]) begin
                older[s][pair_index(i, j)] <= 1'b0;
              end else if (lru_way[s][j]) begin
                older[s][pair_index(i, j)] <= 1'b1;
              end
            end
          end
        end
      end
    end
  end

  // reorder buffer entry: {spare, flags, fy, fx, slot br, bl, tr, tl, origin row, origin column}
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      tile_slot[k] = 5'({look.tile_set[k], hit_way[look.tile_set[k]]});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      park_valid <= 1'b0;
    end else begin
      park_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      park_entry[40:0] <= {look.flags, look.fy, look.fx, tile_slot[3], tile_slot[2], tile_slot[1], tile_slot[0], look.y_in, look.x_in};
    end
  end

  assign park_entry[45:41] = 5'd0;

  // allocation towards the miss queue
  always_comb begin
    pick_set   = '0;
    pick_way   = '0;
    pick_x_odd = 1'b0;
    pick_y_odd = 1'b0;
    for (int s = 0; s < SETS; s++) begin
      if (alloc_pick[s]) begin
        pick_set   = pick_set | SET_BITS'(s);
        pick_way   = pick_way | victim_way[s];
        pick_x_odd = pick_x_odd | s[0];
        pick_y_odd = pick_y_odd | s[1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_valid <= 1'b0;
    end else begin
      alloc_valid <= alloc_go;
    end
  end

  always_ff @(posedge clk) begin
    if (alloc_go) begin
      alloc_slot <= 5'({pick_set, pick_way});
      alloc_tx   <= pick_x_odd ? look.x_odd : look.x_even;
      alloc_ty   <= pick_y_odd ? look.y_odd : look.y_even;
    end
  end

  // The clamp constants follow the configuration on every edge: the channel opens the gate
  // after a register write for them.
  assign work = pix_valid | la_valid | la_held | look_valid | skid_valid | park_valid | alloc_valid |
                refill_done_valid | unlock_valid | frame_start;

endmodule
