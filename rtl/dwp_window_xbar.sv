// Alignment crossbar from the eight bank words to the 16 window pixels.
// The first stage rotates every bank word so that byte j holds window column j of that word,
// which keeps the logic behind the macro outputs to one 8:1 byte select. The second stage picks,
// for each window row and column, the bank of that row and of that column's word parity.
module dwp_window_xbar (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         bank_valid,
  input  logic [511:0] bank_words,
  input  logic [3:0]   bank_x,
  input  logic [1:0]   bank_y,
  input  logic [3:0]   bank_fx,
  input  logic [3:0]   bank_fy,
  input  logic [3:0]   bank_flags,
  output logic         win_valid,
  output logic [127:0] win_pixels,
  output logic [3:0]   win_fx,
  output logic [3:0]   win_fy,
  output logic [3:0]   win_flags,

  // clock gate
  output logic         work
);

  logic [31:0] rotated [8];
  logic [31:0] rotated_q [8];
  logic        rotated_valid;
  logic [3:0]  rotated_x;
  logic [1:0]  rotated_y;
  logic [3:0]  rotated_fx;
  logic [3:0]  rotated_fy;
  logic [3:0]  rotated_flags;
  logic [3:0]  column_parity;
  logic [127:0] pixels;

  // byte rotation of each bank word
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      for (int j = 0; j < 4; j++) begin
        logic [2:0] offset;
        offset = bank_x[2:0] + 3'(j);
        rotated[b][8*j+:8] = bank_words[64*b+8*offset+:8];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rotated_valid <= 1'b0;
    end else begin
      rotated_valid <= bank_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (bank_valid) begin
      rotated_q     <= rotated;
      rotated_x     <= bank_x;
      rotated_y     <= bank_y;
      rotated_fx    <= bank_fx;
      rotated_fy    <= bank_fy;
      rotated_flags <= bank_flags;
    end
  end

  // Column j lies in the next word once x[2:0] + j passes 7, and that word has the other parity.
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      column_parity[j] = rotated_x[3] ^ ({1'b0, rotated_x[2:0]} + 4'(j) > 4'd7);
    end
  end

  // bank select per window pixel
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        logic [1:0] row;
        row = rotated_y + 2'(i);
        pixels[8*(4*i+j)+:8] = rotated_q[{row, column_parity[j]}][8*j+:8];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      win_valid <= 1'b0;
    end else begin
      win_valid <= rotated_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rotated_valid) begin
      win_pixels <= pixels;
      win_fx     <= rotated_fx;
      win_fy     <= rotated_fy;
      win_flags  <= rotated_flags;
    end
  end

  assign work = bank_valid | rotated_valid | win_valid;

endmodule
