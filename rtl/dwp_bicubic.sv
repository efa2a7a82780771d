// Separable bicubic filter: four vertical 4-tap passes, then one horizontal pass.
// Stage 1 selects the two phases' taps, stages 2 and 3 form the column sums and round them to
// 18 bits, stages 4 and 5 form the row sum, round it and clamp it to a pixel. The pipeline has
// no stall, so every window leaves exactly five cycles after it enters.
module dwp_bicubic (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [639:0] coef_table,

  input  logic         win_valid,
  input  logic [127:0] win_pixels,
  input  logic [3:0]   win_fx,
  input  logic [3:0]   win_fy,
  input  logic [3:0]   win_flags,

  output logic         px_valid,
  output logic [7:0]   px_data,
  output logic [3:0]   px_flags,

  // clock gate
  output logic         work
);

  logic [4:0]              valid_pipe;
  logic [3:0]              flags_pipe [4];

  // stage 1: phase taps, and three times each vertical tap
  logic [7:0]              pixel_s1 [4][4];
  logic signed [9:0]       tap_y_s1 [4];
  logic signed [11:0]      triple_y_s1 [4];
  logic signed [9:0]       tap_x_s1 [4];

  // stage 2: vertical products
  logic signed [17:0]      product_v_s2 [4][4];
  logic signed [9:0]       tap_x_s2 [4];

  // stage 3: rounded column sums
  logic signed [17:0]      column_s3 [4];
  logic signed [9:0]       tap_x_s3 [4];

  // stage 4: horizontal products
  logic signed [27:0]      product_h_s4 [4];

  logic signed [9:0]       tap_y [4];
  logic signed [17:0]      product_v [4][4];
  logic signed [19:0]      column_sum [4];
  logic signed [29:0]      row_sum;
  logic signed [15:0]      rounded;

  // valid and flags, the only reset state
  always_ff @(posedge clk) begin
    if (!rst_n)
      valid_pipe <= '0;
    else
      valid_pipe <= {valid_pipe[3:0], win_valid};
  end

  always_ff @(posedge clk) begin
    flags_pipe[0] <= win_flags;
    flags_pipe[1] <= flags_pipe[0];
    flags_pipe[2] <= flags_pipe[1];
    flags_pipe[3] <= flags_pipe[2];
    px_flags      <= flags_pipe[3];
  end

  assign px_valid = valid_pipe[4];

  // stage 1
  always_comb begin
    for (int i = 0; i < 4; i++)
      tap_y[i] = coef_table[10*(4*win_fy+i) +: 10];
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++)
        pixel_s1[i][j] <= win_pixels[8*(4*i+j) +: 8];
      tap_y_s1[i]    <= tap_y[i];
      triple_y_s1[i] <= 12'(tap_y[i]) + (12'(tap_y[i]) <<< 1);
      tap_x_s1[i]    <= coef_table[10*(4*win_fx+i) +: 10];
    end
  end

  // Stage 2 builds each product from four rows, one per pixel bit pair, each a multiple of the
  // tap from 0 to 3, so no multiplier array sits between the registers.
  function automatic logic signed [17:0] tap_multiple(input logic signed [9:0] tap, input logic signed [11:0] triple, input logic [1:0] digit);
    case (digit)
      2'd0: tap_multiple = 18'sd0;
      2'd1: tap_multiple = 18'(tap);
      2'd2: tap_multiple = 18'(tap) <<< 1;
      default: tap_multiple = 18'(triple);
    endcase
  endfunction

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++)
        product_v[i][j] = tap_multiple(tap_y_s1[i], triple_y_s1[i], pixel_s1[i][j][1:0]) + (tap_multiple(tap_y_s1[i], triple_y_s1[i], pixel_s1[i][j][3:2]) <<< 2) + (tap_multiple(tap_y_s1[i], triple_y_s1[i], pixel_s1[i][j][5:4]) <<< 4) + (tap_multiple(tap_y_s1[i], triple_y_s1[i], pixel_s1[i][j][7:6]) <<< 6);
    end
  end

  always_ff @(posedge clk) begin
    product_v_s2 <= product_v;
    tap_x_s2     <= tap_x_s1;
  end

  // stage 3
  always_comb begin
    for (int j = 0; j < 4; j++)
      column_sum[j] = 20'(product_v_s2[0][j]) + 20'(product_v_s2[1][j]) + 20'(product_v_s2[2][j]) + 20'(product_v_s2[3][j]) + 20'sd2;
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++)
      column_s3[j] <= 18'(column_sum[j] >>> 2);
    tap_x_s3 <= tap_x_s2;
  end

  // stage 4
  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++)
      product_h_s4[j] <= tap_x_s3[j] * column_s3[j];
  end

  // stage 5
  assign row_sum = 30'(product_h_s4[0]) + 30'(product_h_s4[1]) + 30'(product_h_s4[2]) + 30'(product_h_s4[3]) + 30'sd8192;
  assign rounded = 16'(row_sum >>> 14);

  always_ff @(posedge clk) begin
    if (rounded < 0)
      px_data <= 8'd0;
    else if (rounded > 16'sd255)
      px_data <= 8'd255;
    else
      px_data <= rounded[7:0];
  end

  // The data stages follow their inputs on every edge. A window's inputs are held after it, so
  // they settle while its valid runs down the pipe; after a coefficient write the channel opens
  // the gate for five edges.
  assign work = win_valid | (valid_pipe != 5'd0);

endmodule
