// Miss queue: eight tile refills in flight, each on its own read tag (the entry number).
// Allocations wait in order for the address unit, which forms the first row address with a
// shift-and-add multiply while the request unit issues the rows of the previous refill.
// Returning beats are counted per entry to find their row and beat; the last beat of the last
// row inside the plane ends the refill in the cycle it is written to the banks.
module dwp_miss_queue (
  input  logic         clk,
  input  logic         rst_n,

  // configuration
  input  logic [31:6]  src_base,
  input  logic [15:6]  src_stride,
  input  logic [12:0]  src_height,

  // tag stage
  input  logic         alloc_valid,
  input  logic [4:0]   alloc_slot,
  input  logic [5:0]   alloc_tx,
  input  logic [8:0]   alloc_ty,
  output logic         mq_full,
  output logic         refill_done_valid,
  output logic [4:0]   refill_done_slot,

  // read requests
  output logic         mq_req_valid,
  input  logic         mq_req_ready,
  output logic [31:0]  mq_req_addr,
  output logic [2:0]   mq_req_tag,

  // read beats
  input  logic         beat_valid,
  input  logic [3:0]   beat_tag,
  input  logic         beat_last,
  input  logic [127:0] beat_data,

  // bank refill write
  output logic         fill_valid,
  output logic [4:0]   fill_slot,
  output logic [2:0]   fill_row,
  output logic [1:0]   fill_beat,
  output logic [127:0] fill_data,

  output logic         outstanding_reads,

  // clock gate
  output logic         work
);

  localparam int ENTRIES = dwp_pkg::MQ_DEPTH;

  // entries
  logic [ENTRIES-1:0] busy;
  logic [4:0]         entry_slot [ENTRIES];
  logic [2:0]         entry_last_row [ENTRIES];
  logic [4:0]         entry_beats [ENTRIES];
  logic [2:0]         free_entry;
  logic [3:0]         free_count;

  // allocation order
  logic [2:0]         order_tag [ENTRIES];
  logic [5:0]         order_tx [ENTRIES];
  logic [8:0]         order_ty [ENTRIES];
  logic [3:0]         order_write;
  logic [3:0]         order_read;
  logic               order_empty;

  // address unit
  logic               addr_busy;
  logic               addr_done;
  logic [2:0]         addr_tag;
  logic [25:0]        addr_sum;
  logic [17:0]        addr_step;
  logic [8:0]         addr_factor;
  logic [12:0]        addr_rows;
  logic [2:0]         addr_last_row;
  logic               addr_start;
  logic               addr_take;

  // request unit
  logic [25:0]        req_line;
  logic [2:0]         req_row;
  logic [2:0]         req_last_row;
  logic               req_accept;
  logic               req_finish;

  // beats
  logic [2:0]         beat_entry;
  logic               beat_hit;
  logic               beat_final;

  // free entries
  always_comb begin
    free_entry = '0;
    free_count = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (~busy[e]) begin
        free_entry = 3'(e);
        free_count = free_count + 4'd1;
      end
    end
  end

  // The allocation in the input register still needs an entry, so it counts as taken.
  assign mq_full           = free_count <= {3'd0, alloc_valid};
  assign outstanding_reads = (|busy) | alloc_valid;

  // allocation
  always_ff @(posedge clk) begin
    if (alloc_valid) begin
      entry_slot[free_entry]  <= alloc_slot;
      order_tag[order_write[2:0]] <= free_entry;
      order_tx[order_write[2:0]]  <= alloc_tx;
      order_ty[order_write[2:0]]  <= alloc_ty;
    end
  end

  assign order_empty = order_write == order_read;

  // address unit: first row address = base + tx + 8 * ty * stride, in 64-byte units
  assign addr_start = ~order_empty & ~addr_busy & ~addr_done;
  assign addr_take  = addr_done & (~mq_req_valid | req_finish);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_write <= '0;
      order_read  <= '0;
      addr_busy   <= 1'b0;
      addr_done   <= 1'b0;
    end else begin
      if (alloc_valid) begin
        order_write <= order_write + 4'd1;
      end
      if (addr_start) begin
        order_read <= order_read + 4'd1;
        addr_busy  <= 1'b1;
      end else if (addr_busy & (addr_factor == 9'd0)) begin
        addr_busy <= 1'b0;
        addr_done <= 1'b1;
      end else if (addr_take) begin
        addr_done <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (addr_start) begin
      addr_tag    <= order_tag[order_read[2:0]];
      addr_sum    <= src_base + {20'd0, order_tx[order_read[2:0]]};
      addr_step   <= {8'd0, src_stride};
      addr_factor <= order_ty[order_read[2:0]];
      addr_rows   <= src_height - {1'b0, order_ty[order_read[2:0]], 3'd0};
    end else if (addr_busy) begin
      if (addr_factor[0]) begin
        addr_sum <= addr_sum + {5'd0, addr_step, 3'd0};
      end
      addr_step   <= {addr_step[16:0], 1'b0};
      addr_factor <= {1'b0, addr_factor[8:1]};
    end
  end

  // rows at or beyond the source height are skipped
  assign addr_last_row = (addr_rows > 13'd7) ? 3'd7 : addr_rows[2:0] - 3'd1;

  // request unit: one row of 64 bytes a request, rows in order on the entry's tag
  assign req_accept = mq_req_valid & mq_req_ready;
  assign req_finish = req_accept & (req_row == req_last_row);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mq_req_valid <= 1'b0;
    end else if (addr_take) begin
      mq_req_valid <= 1'b1;
    end else if (req_finish) begin
      mq_req_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (addr_take) begin
      req_line     <= addr_sum;
      req_row      <= 3'd0;
      req_last_row <= addr_last_row;
      mq_req_tag   <= addr_tag;
      entry_last_row[addr_tag] <= addr_last_row;
    end else if (req_accept) begin
      req_line <= req_line + {16'd0, src_stride};
      req_row  <= req_row + 3'd1;
    end
  end

  assign mq_req_addr = {req_line, 6'd0};

  // Beats: row = count / 4 and beat = count mod 4, because one tag's bursts return in order.
  assign beat_entry = beat_tag[2:0];
  assign beat_hit   = beat_valid & ~beat_tag[3];
  assign beat_final = entry_beats[beat_entry] == {entry_last_row[beat_entry], 2'd3};

  assign fill_valid = beat_hit;
  assign fill_slot  = entry_slot[beat_entry];
  assign fill_row   = entry_beats[beat_entry][4:2];
  assign fill_beat  = entry_beats[beat_entry][1:0];
  assign fill_data  = beat_data;

  // The refill ends with the write of its last beat, so the slot's pending flag clears at the
  // same clock edge and no window read can reach it earlier.
  assign refill_done_valid = beat_hit & beat_final;
  assign refill_done_slot  = entry_slot[beat_entry];

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (alloc_valid & (free_entry == 3'(e))) begin
        entry_beats[e] <= 5'd0;
      end else if (beat_hit & (beat_entry == 3'(e))) begin
        entry_beats[e] <= entry_beats[e] + 5'd1;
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

  // Rows and beats come from the entry's own beat count; the last flag only checks the order.
  always_ff @(posedge clk) begin
    if (checks_armed & rst_n & beat_hit) begin
      assert (busy[beat_entry]);
      assert (beat_last == (fill_beat == 2'd3));
    end
    if (checks_armed & rst_n & alloc_valid) begin
      assert (~&busy);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= '0;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (alloc_valid & (free_entry == 3'(e))) begin
          busy[e] <= 1'b1;
        end else if (refill_done_valid & (beat_entry == 3'(e))) begin
          busy[e] <= 1'b0;
        end
      end
    end
  end

  // Entries that only wait for their beats change nothing until a beat comes.
  assign work = alloc_valid | ~order_empty | addr_busy | addr_done | mq_req_valid | beat_hit;

endmodule
