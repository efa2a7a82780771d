// Output packer: gathers the 16 pixels of a block row into one write and drives the write port.
// The addresses follow the pixel flags: a row steps by the stride, a block by 16 bytes, a strip
// by 16 rows. A finished row goes straight into the port register when that is empty, otherwise
// into a two-entry FIFO. back_ready stops the reorder buffer while the pixels it has issued,
// plus 16, would not fit in the FIFO and the port register.
module dwp_out_pack (
  input  logic         clk,
  input  logic         rst_n,

  // configuration
  input  logic         frame_start,
  input  logic [31:4]  dst_base,
  input  logic [15:4]  dst_stride,

  // pixels
  input  logic         px_valid,
  input  logic [7:0]   px_data,
  input  logic [3:0]   px_flags,
  input  logic         issue_valid,
  output logic         back_ready,

  // write port
  output logic         wr_valid,
  input  logic         wr_ready,
  output logic [31:0]  wr_addr,
  output logic [127:0] wr_data,
  input  logic         wr_done,
  output logic         frame_writes_done,

  // clock gate
  output logic         work
);

  localparam int FIFO_DEPTH = 2;
  localparam int CAPACITY = 16 * (FIFO_DEPTH + 1);

  // row assembly and addresses, in 16-byte units
  logic [119:0] row_bytes;
  logic [27:0]  strip_addr;
  logic [27:0]  block_addr;
  logic [27:0]  row_addr;

  // FIFO
  logic [127:0] fifo_data [FIFO_DEPTH];
  logic [27:0]  fifo_addr [FIFO_DEPTH];
  logic         fifo_last [FIFO_DEPTH];
  logic [1:0]   fifo_write_ptr;
  logic [1:0]   fifo_read_ptr;

  // port register
  logic [27:0]  out_addr;
  logic         out_last;
  logic         sent;

  // accounting
  logic [6:0]   committed;
  logic [9:0]   writes_outstanding;
  logic         last_sent;

  logic         row_complete;
  logic [127:0] row_word;
  logic [27:0]  next_strip_addr;
  logic         fifo_empty;
  logic         accepted;
  logic         load_fifo;
  logic         load_direct;
  logic         push;
  logic [6:0]   committed_next;

  // row assembly
  assign row_complete = px_valid & px_flags[0];
  assign row_word     = {px_data, row_bytes};

  always_ff @(posedge clk) begin
    if (px_valid)
      row_bytes <= row_word[127:8];
  end

  // Addresses: end_of_strip and end_of_block come with the row's last pixel.
  assign next_strip_addr = strip_addr + {12'd0, dst_stride, 4'd0};

  always_ff @(posedge clk) begin
    if (frame_start) begin
      strip_addr <= dst_base;
      block_addr <= dst_base;
      row_addr   <= dst_base;
    end else if (row_complete & px_flags[2]) begin
      strip_addr <= next_strip_addr;
      block_addr <= next_strip_addr;
      row_addr   <= next_strip_addr;
    end else if (row_complete & px_flags[1]) begin
      block_addr <= block_addr + 28'd1;
      row_addr   <= block_addr + 28'd1;
    end else if (row_complete) begin
      row_addr <= row_addr + 28'(dst_stride);
    end
  end

  // The ready pin reaches only wr_valid, which stays high until the write is taken. The port
  // register reloads only while wr_valid is low, and a fall of wr_valid marks the acceptance.
  assign fifo_empty  = fifo_write_ptr == fifo_read_ptr;
  assign accepted    = sent & ~wr_valid;
  assign load_fifo   = ~wr_valid & ~fifo_empty;
  assign load_direct = ~wr_valid & fifo_empty & row_complete;
  assign push        = row_complete & ~load_direct;

  always_ff @(posedge clk) begin
    if (push) begin
      fifo_data[fifo_write_ptr[0]] <= row_word;
      fifo_addr[fifo_write_ptr[0]] <= row_addr;
      fifo_last[fifo_write_ptr[0]] <= px_flags[3];
    end
  end

  always_ff @(posedge clk) begin
    if (load_fifo) begin
      wr_data  <= fifo_data[fifo_read_ptr[0]];
      out_addr <= fifo_addr[fifo_read_ptr[0]];
      out_last <= fifo_last[fifo_read_ptr[0]];
    end else if (load_direct) begin
      wr_data  <= row_word;
      out_addr <= row_addr;
      out_last <= px_flags[3];
    end
  end

  assign wr_addr = {out_addr, 4'd0};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_write_ptr <= 2'd0;
      fifo_read_ptr  <= 2'd0;
      wr_valid       <= 1'b0;
      sent           <= 1'b0;
    end else begin
      if (push)
        fifo_write_ptr <= fifo_write_ptr + 2'd1;
      if (load_fifo)
        fifo_read_ptr <= fifo_read_ptr + 2'd1;
      wr_valid <= load_fifo | load_direct | (wr_valid & ~wr_ready);
      sent     <= wr_valid;
    end
  end

  // Nothing may push into a full FIFO, since no stage before this one can stall.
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

  fifo_overflow: assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1) !(push && (fifo_write_ptr == (fifo_read_ptr ^ 2'b10))));

  // committed pixels and back-pressure
  assign committed_next = committed + {6'd0, issue_valid} - (accepted ? 7'd16 : 7'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      committed  <= 7'd0;
      back_ready <= 1'b0;
    end else begin
      committed  <= committed_next;
      back_ready <= committed_next <= 7'(CAPACITY - 16);
    end
  end

  // write responses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      writes_outstanding <= 10'd0;
      last_sent          <= 1'b0;
      frame_writes_done  <= 1'b0;
    end else begin
      writes_outstanding <= writes_outstanding + {9'd0, accepted} - {9'd0, wr_done};
      frame_writes_done  <= last_sent & (writes_outstanding == 10'd0);
      if (accepted & out_last)
        last_sent <= 1'b1;
      else if (writes_outstanding == 10'd0)
        last_sent <= 1'b0;
    end
  end

  // back_ready is reset low and rises on the first edge after reset.
  assign work = px_valid | issue_valid | frame_start | wr_valid | sent | ~fifo_empty | wr_done |
                last_sent | frame_writes_done | ~back_ready;

endmodule
