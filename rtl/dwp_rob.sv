// Reorder buffer: every pixel parks in the 32x46 register file in order and leaves in order.
// Entries are fetched ahead into a three-entry queue, so the head is always a register and the
// read latency of the macro is hidden at one pixel a cycle. The head issues its bank read once
// none of its slots is pending, unless a refill beat has the banks or the packer is full, and
// the same cycle lowers the lock of every slot it touches.
module dwp_rob (
  input  logic        clk,
  input  logic        write_clk,
  input  logic        read_clk,
  input  logic        rst_n,

  // BIST
  input  logic        test_mode,
  input  logic        bist_mode,
  input  logic        bist_cmd_valid,
  input  logic [2:0]  bist_cmd_op,
  input  logic [7:0]  bist_cmd_addr,
  input  logic        bist_cmd_bg,
  output logic        bist_fail,

  // tag stage
  input  logic        park_valid,
  input  logic [45:0] park_entry,
  output logic        rob_full,
  output logic        rob_empty,
  input  logic [31:0] slot_pending,
  output logic        unlock_valid,
  output logic [31:0] unlock_slots,

  // issue
  input  logic        fill_valid,
  input  logic        back_ready,
  output logic        read_valid,
  output logic [45:0] read_entry,

  // clock gates
  output logic        work,
  output logic        sram_write,
  output logic        sram_read
);

  localparam int DEPTH    = dwp_pkg::ROB_DEPTH;
  localparam int WIDTH    = dwp_pkg::ROB_WIDTH;
  localparam int PREFETCH = 3;

  logic [5:0]       write_ptr;
  logic [5:0]       fetch_ptr;
  logic [5:0]       held;
  logic [5:0]       unread;
  logic             fetch;
  logic             fetch_q;
  logic [4:0]       fetch_addr;
  logic             data_valid;
  logic [WIDTH-1:0] data;
  logic [WIDTH-1:0] queue [PREFETCH];
  logic [1:0]       queue_count;
  logic [2:0]       queue_committed;
  logic [1:0]       insert_at;
  logic [4:0]       head_slot [4];
  logic             head_ready;
  logic             issue;

  // macro ports behind the collar
  logic             mem_read;
  logic [4:0]       mem_raddr;
  logic             mem_write;
  logic [4:0]       mem_waddr;
  logic [WIDTH-1:0] mem_wdata;

  // occupancy, counted from the accepted pixel to its issue
  assign rob_full  = held[5] | ((held == 6'(DEPTH - 1)) & park_valid);
  assign rob_empty = held == 6'd0;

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

  always_ff @(posedge clk) begin
    if (checks_armed & rst_n & park_valid & ~issue) begin
      assert (held != 6'(DEPTH));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= 6'd0;
    end else if (park_valid & ~issue) begin
      held <= held + 6'd1;
    end else if (issue & ~park_valid) begin
      held <= held - 6'd1;
    end
  end

  // write at the tail
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= 6'd0;
    end else if (park_valid) begin
      write_ptr <= write_ptr + 6'd1;
    end
  end

  // Fetch ahead. The entry being written this cycle counts as present, because its read reaches
  // the macro one cycle after the write. A fetch is started only when the queue will have room for
  // it, counting the reads still on their way.
  assign unread          = write_ptr + {5'd0, park_valid} - fetch_ptr;
  assign queue_committed = {1'b0, queue_count} + {2'd0, data_valid} + {2'd0, fetch_q} - {2'd0, issue};
  assign fetch           = (unread != 6'd0) & (queue_committed < 3'(PREFETCH));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_ptr  <= 6'd0;
      fetch_q    <= 1'b0;
      data_valid <= 1'b0;
    end else begin
      if (fetch) begin
        fetch_ptr <= fetch_ptr + 6'd1;
      end
      fetch_q    <= fetch;
      data_valid <= fetch_q;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch) begin
      fetch_addr <= fetch_ptr[4:0];
    end
  end

  // register file
  dwp_bist_collar #(
    .ADDR_BITS (5),
    .DATA_BITS (WIDTH),
    .DEPTH     (DEPTH),
    .MACRO     (9)
  ) u_collar (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .bist_mode  (bist_mode),
    .cmd_valid  (bist_cmd_valid),
    .cmd_op     (bist_cmd_op),
    .cmd_addr   (bist_cmd_addr),
    .cmd_bg     (bist_cmd_bg),
    .func_read  (fetch_q),
    .func_raddr (fetch_addr),
    .func_write (park_valid),
    .func_waddr (write_ptr[4:0]),
    .func_wdata (park_entry),
    .mem_read   (mem_read),
    .mem_raddr  (mem_raddr),
    .mem_write  (mem_write),
    .mem_waddr  (mem_waddr),
    .mem_wdata  (mem_wdata),
    .mem_rdata  (data),
    .fail       (bist_fail)
  );

  dwp_sram_32x46 u_sram (
    .write_clk (write_clk),
    .read_clk  (read_clk),
    .write (mem_write),
    .waddr (mem_waddr),
    .wdata (mem_wdata),
    .read  (mem_read),
    .raddr (mem_raddr),
    .rdata (data)
  );

  // prefetch queue, head at position 0
  assign insert_at = queue_count - {1'b0, issue};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= 2'd0;
    end else if (data_valid & ~issue) begin
      queue_count <= queue_count + 2'd1;
    end else if (issue & ~data_valid) begin
      queue_count <= queue_count - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < PREFETCH; i++) begin
      if (data_valid & (insert_at == 2'(i))) begin
        queue[i] <= data;
      end else if (issue & (i < PREFETCH - 1)) begin
        queue[i] <= queue[(i + 1) % PREFETCH];
      end
    end
  end

  // Untouched tiles repeat a touched slot in the entry, so all four fields are checked alike.
  assign head_slot[0] = queue[0][13:9];
  assign head_slot[1] = queue[0][18:14];
  assign head_slot[2] = queue[0][23:19];
  assign head_slot[3] = queue[0][28:24];

  assign head_ready = ~(slot_pending[head_slot[0]] | slot_pending[head_slot[1]] | slot_pending[head_slot[2]] | slot_pending[head_slot[3]]);

  // issue: the bank read and the unlock of the head's slots
  assign issue      = (queue_count != 2'd0) & head_ready & back_ready & ~fill_valid;
  assign read_valid = issue;
  assign read_entry = queue[0];

  assign unlock_valid = issue;

  always_comb begin
    unlock_slots = '0;
    for (int k = 0; k < 4; k++) begin
      unlock_slots[head_slot[k]] = 1'b1;
    end
  end

  assign work       = park_valid | ~rob_empty | fetch_q | data_valid;
  assign sram_write = mem_write;
  assign sram_read  = mem_read;

endmodule
