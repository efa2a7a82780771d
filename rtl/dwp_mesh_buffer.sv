// Mesh buffer: two mesh rows in one 256x64 SRAM, behind an 8-beat FIFO.
// Each beat carries two SRAM words and the SRAM writes one a cycle, so beats queue in the FIFO.
// Rows arrive in order and row j goes to half j mod 2 of the SRAM, word by word in arrival order.
// A node read from the block sequencer takes the port before a FIFO write, and its data is
// registered here, two cycles after the request.
module dwp_mesh_buffer (
  input  logic         clk,
  input  logic         fifo_clk,
  input  logic         sram_clk,
  input  logic         rst_n,
  input  logic         test_mode,

  // BIST
  input  logic         bist_mode,
  input  logic         bist_cmd_valid,
  input  logic [2:0]   bist_cmd_op,
  input  logic [7:0]   bist_cmd_addr,
  input  logic         bist_cmd_bg,
  output logic         bist_fail,

  // frame
  input  logic         frame_start,
  input  logic [3:0]   last_burst,

  // read beats
  input  logic         beat_valid,
  input  logic [3:0]   beat_tag,
  input  logic         beat_last,
  input  logic [127:0] beat_data,

  // node reads
  input  logic         node_read,
  input  logic [7:0]   node_addr,
  output logic [63:0]  node_data,

  // write progress
  output logic         burst_written,
  output logic         row_written,

  // clock gates
  output logic         work,
  output logic         fifo_write,
  output logic         sram_access
);

  localparam logic [3:0] MESH_TAG = 4'd8;

  logic [127:0] fifo_data [8];
  logic [7:0]   fifo_last;
  logic [3:0]   write_ptr;
  logic [3:0]   read_ptr;
  logic         half;
  logic [1:0]   beat;
  logic [3:0]   burst;
  logic         slot;
  logic         read_pending;

  logic        push;
  logic        fifo_empty;
  logic        write_word;
  logic        pop;
  logic [7:0]  write_addr;
  logic [63:0] write_data;

  logic        mem_read;
  logic [7:0]  mem_raddr;
  logic        mem_write;
  logic [7:0]  mem_waddr;
  logic [63:0] mem_wdata;
  logic [63:0] mem_rdata;

  // input FIFO
  assign push       = beat_valid & (beat_tag == MESH_TAG);
  assign fifo_empty = write_ptr == read_ptr;
  assign write_word = ~fifo_empty & ~node_read;
  assign pop        = write_word & half;

  always_ff @(posedge fifo_clk) begin
    if (push) begin
      fifo_data[write_ptr[2:0]] <= beat_data;
      fifo_last[write_ptr[2:0]] <= beat_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= 4'd0;
      read_ptr  <= 4'd0;
    end else begin
      if (push)
        write_ptr <= write_ptr + 4'd1;
      if (pop)
        read_ptr <= read_ptr + 4'd1;
    end
  end

  // The fetch keeps at most two bursts in flight, which is all the FIFO holds.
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

  fifo_overflow: assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1) !(push && (write_ptr == (read_ptr ^ 4'b1000))));

  // write position: slot, burst, beat, then the low or high word of the beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      half          <= 1'b0;
      beat          <= 2'd0;
      burst         <= 4'd0;
      slot          <= 1'b0;
      burst_written <= 1'b0;
      row_written   <= 1'b0;
    end else begin
      burst_written <= pop & fifo_last[read_ptr[2:0]];
      row_written   <= pop & fifo_last[read_ptr[2:0]] & (burst == last_burst);
      if (frame_start) begin
        half  <= 1'b0;
        beat  <= 2'd0;
        burst <= 4'd0;
        slot  <= 1'b0;
      end else if (write_word) begin
        half <= ~half;
        if (pop) begin
          beat <= beat + 2'd1;
          if (fifo_last[read_ptr[2:0]]) begin
            if (burst == last_burst) begin
              burst <= 4'd0;
              slot  <= ~slot;
            end else begin
              burst <= burst + 4'd1;
            end
          end
        end
      end
    end
  end

  assign write_addr = {slot, burst, beat, half};
  assign write_data = half ? fifo_data[read_ptr[2:0]][127:64] : fifo_data[read_ptr[2:0]][63:0];

  // macro 8 of the channel
  dwp_bist_collar #(
    .ADDR_BITS (8),
    .DATA_BITS (64),
    .DEPTH     (256),
    .MACRO     (8)
  ) u_collar (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .bist_mode  (bist_mode),
    .cmd_valid  (bist_cmd_valid),
    .cmd_op     (bist_cmd_op),
    .cmd_addr   (bist_cmd_addr),
    .cmd_bg     (bist_cmd_bg),
    .func_read  (node_read),
    .func_raddr (node_addr),
    .func_write (write_word),
    .func_waddr (write_addr),
    .func_wdata (write_data),
    .mem_read   (mem_read),
    .mem_raddr  (mem_raddr),
    .mem_write  (mem_write),
    .mem_waddr  (mem_waddr),
    .mem_wdata  (mem_wdata),
    .mem_rdata  (mem_rdata),
    .fail       (bist_fail)
  );

  dwp_sram_256x64 u_sram (
    .clk   (sram_clk),
    .ce    (mem_read | mem_write),
    .we    (mem_write),
    .addr  (mem_write ? mem_waddr : mem_raddr),
    .wdata (mem_wdata),
    .rdata (mem_rdata)
  );

  // node read data
  always_ff @(posedge clk) begin
    if (!rst_n)
      read_pending <= 1'b0;
    else
      read_pending <= node_read;
  end

  always_ff @(posedge clk) begin
    if (read_pending)
      node_data <= mem_rdata;
  end

  assign work        = push | ~fifo_empty | frame_start | node_read | read_pending | burst_written;
  assign fifo_write  = push;
  assign sram_access = mem_read | mem_write;

endmodule
