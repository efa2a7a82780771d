// Grid interpolator: expands the four corner nodes of a block into one source position per pixel.
// We keep each coordinate as S + 128 in an accumulator, so the 12.4 position is its upper 16 bits
// and the rounding needs no adder. A pixel steps by R - L along a row, and a row end restarts the
// accumulator from the next row's L, prepared during the row. A block waits in a stage register
// while its start values are formed, so blocks follow each other without a gap.
module dwp_grid_interp (
  input  logic        clk,
  input  logic        rst_n,

  // block descriptor
  input  logic        blk_valid,
  output logic        blk_ready,
  input  logic [31:0] blk_corner_a,
  input  logic [31:0] blk_corner_b,
  input  logic [31:0] blk_corner_c,
  input  logic [31:0] blk_corner_d,
  input  logic [3:0]  blk_last_row,
  input  logic        blk_end_of_strip,
  input  logic        blk_end_of_frame,

  // pixel stream
  output logic        pix_valid,
  input  logic        pix_ready,
  output logic [15:0] pix_x,
  output logic [15:0] pix_y,
  output logic [3:0]  pix_flags,

  // clock gate
  output logic        work
);

  // stage
  logic               stage_full;
  logic               stage_ready;
  logic [15:0]        stage_a [2];
  logic [15:0]        stage_b [2];
  logic signed [16:0] stage_delta_ba [2];
  logic signed [16:0] stage_delta_ca [2];
  logic signed [16:0] stage_delta_db [2];
  logic [19:0]        stage_left [2];
  logic [19:0]        stage_right [2];
  logic [3:0]         stage_last_row;
  logic               stage_end_of_strip;
  logic               stage_end_of_frame;

  // current block
  logic [23:0]        accum [2];
  logic signed [20:0] step [2];
  logic signed [20:0] next_step [2];
  logic [19:0]        left [2];
  logic [19:0]        right [2];
  logic signed [16:0] delta_ca [2];
  logic signed [16:0] delta_db [2];
  logic [3:0]         u;
  logic [3:0]         v;
  logic [3:0]         last_row;
  logic               end_of_strip;
  logic               end_of_frame;

  logic [15:0] corner_a [2];
  logic [15:0] corner_b [2];
  logic [15:0] corner_c [2];
  logic [15:0] corner_d [2];
  logic        take_block;
  logic        advance;
  logic        row_end;
  logic        block_end;
  logic        load_block;
  logic        next_pixel;

  assign corner_a[0] = blk_corner_a[15:0];
  assign corner_a[1] = blk_corner_a[31:16];
  assign corner_b[0] = blk_corner_b[15:0];
  assign corner_b[1] = blk_corner_b[31:16];
  assign corner_c[0] = blk_corner_c[15:0];
  assign corner_c[1] = blk_corner_c[31:16];
  assign corner_d[0] = blk_corner_d[15:0];
  assign corner_d[1] = blk_corner_d[31:16];

  assign blk_ready  = ~stage_full;
  assign take_block = blk_valid & ~stage_full;

  assign advance    = ~pix_valid | pix_ready;
  assign row_end    = u == 4'd15;
  assign block_end  = row_end & (v == last_row);
  assign next_pixel = advance & pix_valid & ~block_end;
  assign load_block = advance & (~pix_valid | block_end) & stage_ready;

  // stage control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_full  <= 1'b0;
      stage_ready <= 1'b0;
    end else if (take_block) begin
      stage_full  <= 1'b1;
      stage_ready <= 1'b0;
    end else if (load_block) begin
      stage_full  <= 1'b0;
      stage_ready <= 1'b0;
    end else if (stage_full) begin
      stage_ready <= 1'b1;
    end
  end

  // stage datapath: differences first, then the second row's start values
  always_ff @(posedge clk) begin
    if (take_block) begin
      for (int c = 0; c < 2; c++) begin
        stage_a[c]        <= corner_a[c];
        stage_b[c]        <= corner_b[c];
        stage_delta_ba[c] <= $signed({1'b0, corner_b[c]}) - $signed({1'b0, corner_a[c]});
        stage_delta_ca[c] <= $signed({1'b0, corner_c[c]}) - $signed({1'b0, corner_a[c]});
        stage_delta_db[c] <= $signed({1'b0, corner_d[c]}) - $signed({1'b0, corner_b[c]});
      end
      stage_last_row     <= blk_last_row;
      stage_end_of_strip <= blk_end_of_strip;
      stage_end_of_frame <= blk_end_of_frame;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_full & ~stage_ready) begin
      for (int c = 0; c < 2; c++) begin
        stage_left[c]  <= {stage_a[c], 4'b1000} + 20'(stage_delta_ca[c]);
        stage_right[c] <= {stage_b[c], 4'b1000} + 20'(stage_delta_db[c]);
      end
    end
  end

  // pixel counters and output flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pix_valid <= 1'b0;
      u         <= 4'd0;
      v         <= 4'd0;
    end else if (load_block) begin
      pix_valid <= 1'b1;
      u         <= 4'd0;
      v         <= 4'd0;
    end else if (next_pixel) begin
      u <= u + 4'd1;
      if (row_end)
        v <= v + 4'd1;
    end else if (advance) begin
      pix_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load_block) begin
      last_row     <= stage_last_row;
      end_of_strip <= stage_end_of_strip;
      end_of_frame <= stage_end_of_frame;
    end
  end

  assign pix_flags = {block_end & end_of_frame, block_end & end_of_strip, block_end, row_end};

  // Accumulators hold S + 128: a block starts at 256A + 128 and steps by 16(B - A) along row 0.
  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      if (load_block) begin
        accum[c]    <= {stage_a[c], 8'h80};
        step[c]     <= {stage_delta_ba[c], 4'b0000};
        left[c]     <= stage_left[c];
        right[c]    <= stage_right[c];
        delta_ca[c] <= stage_delta_ca[c];
        delta_db[c] <= stage_delta_db[c];
      end else if (next_pixel & row_end) begin
        accum[c] <= {left[c], 4'b0000};
        step[c]  <= next_step[c];
        left[c]  <= left[c] + 20'(delta_ca[c]);
        right[c] <= right[c] + 20'(delta_db[c]);
      end else if (next_pixel) begin
        accum[c] <= accum[c] + 24'(step[c]);
      end
    end
  end

  // The next row's step is ready one cycle after its L and R move, well before the row ends.
  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++)
      next_step[c] <= $signed({1'b0, right[c]}) - $signed({1'b0, left[c]});
  end

  assign pix_x = accum[0][23:8];
  assign pix_y = accum[1][23:8];

  // next_step follows left and right, which change only while a pixel is valid.
  assign work = blk_valid | stage_full | pix_valid;

endmodule
