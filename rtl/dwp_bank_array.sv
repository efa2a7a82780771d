// Tile cache data: eight 256x64 banks, refill writes and 4x4 window reads.
// Bank {row[1:0], word[0]} holds the 8-pixel words of its row and word parity at address
// {slot, row[2], word[2:1]}, so a window's four rows and two words meet every bank exactly once.
// Both requests are registered in front of the macros; a refill beat writes two banks and wins
// over a window read in the same cycle. Read data leaves straight from the macro outputs.
module dwp_bank_array (
  input  logic         clk,
  input  logic [7:0]   bank_clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         bist_mode,
  input  logic         bist_cmd_valid,
  input  logic [2:0]   bist_cmd_op,
  input  logic [7:0]   bist_cmd_addr,
  input  logic         bist_cmd_bg,
  output logic [7:0]   bist_fail,
  input  logic         fill_valid,
  input  logic [4:0]   fill_slot,
  input  logic [2:0]   fill_row,
  input  logic [1:0]   fill_beat,
  input  logic [127:0] fill_data,
  input  logic         read_valid,
  input  logic [45:0]  read_entry,
  output logic         bank_valid,
  output logic [511:0] bank_words,
  output logic [3:0]   bank_x,
  output logic [1:0]   bank_y,
  output logic [3:0]   bank_fx,
  output logic [3:0]   bank_fy,
  output logic [3:0]   bank_flags,

  // clock gates
  output logic         work,
  output logic [7:0]   bank_access
);

  logic [5:0]  entry_x;
  logic [2:0]  entry_y;
  logic [4:0]  entry_slot [4];
  /* verilator lint_off UNUSEDSIGNAL */
  logic [4:0]  entry_spare;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        read_go;
  logic [1:0]  even_word;
  logic        even_right;
  logic [7:0]  read_addr [8];

  logic        write_pending;
  logic [7:0]  write_banks;
  logic [7:0]  write_addr;
  logic [127:0] write_data;
  logic        read_pending;
  logic [7:0]  read_addr_q [8];
  logic [3:0]  issue_x;
  logic [1:0]  issue_y;
  logic [3:0]  issue_fx;
  logic [3:0]  issue_fy;
  logic [3:0]  issue_flags;

  // entry fields
  assign entry_x       = read_entry[5:0];
  assign entry_y       = read_entry[8:6];
  assign entry_slot[0] = read_entry[13:9];
  assign entry_slot[1] = read_entry[18:14];
  assign entry_slot[2] = read_entry[23:19];
  assign entry_slot[3] = read_entry[28:24];
  assign entry_spare   = read_entry[45:41];

  assign read_go = read_valid & ~fill_valid;

  // The even word of the window is the next word when the first one is odd, and word 8 is word 0
  // of the tile to the right.
  assign even_word  = entry_x[5:4] + {1'b0, entry_x[3]};
  assign even_right = entry_x[3] & (entry_x[5:4] == 2'd3);

  // window read address of each bank
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      logic [1:0] bank_row;
      logic       wrap;
      logic       row_high;
      logic       bottom;
      logic       right;
      logic [1:0] word;

      bank_row = 2'(b >> 1);
      wrap     = bank_row < entry_y[1:0];
      row_high = entry_y[2] ^ wrap;
      bottom   = entry_y[2] & wrap;
      right    = b[0] ? 1'b0 : even_right;
      word     = b[0] ? entry_x[5:4] : even_word;

      read_addr[b] = {entry_slot[{bottom, right}], row_high, word};
    end
  end

  // request registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
      read_pending  <= 1'b0;
    end else begin
      write_pending <= fill_valid;
      read_pending  <= read_go;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_valid) begin
      write_addr <= {fill_slot, fill_row[2], fill_beat};
      write_data <= fill_data;
      for (int b = 0; b < 8; b++) begin
        write_banks[b] <= (2'(b >> 1) == fill_row[1:0]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_go) begin
      read_addr_q <= read_addr;
      issue_x     <= entry_x[3:0];
      issue_y     <= entry_y[1:0];
      issue_fx    <= read_entry[32:29];
      issue_fy    <= read_entry[36:33];
      issue_flags <= read_entry[40:37];
    end
  end

  // banks
  for (genvar b = 0; b < 8; b++) begin : u_bank
    logic        mem_read;
    logic [7:0]  mem_raddr;
    logic        mem_write;
    logic [7:0]  mem_waddr;
    logic [63:0] mem_wdata;
    logic [63:0] mem_rdata;

    dwp_bist_collar #(
      .ADDR_BITS (8),
      .DATA_BITS (64),
      .DEPTH     (256),
      .MACRO     (b)
    ) u_collar (
      .clk        (clk),
      .rst_n      (rst_n),
      .test_mode  (test_mode),
      .bist_mode  (bist_mode),
      .cmd_valid  (bist_cmd_valid),
      .cmd_op     (bist_cmd_op),
      .cmd_addr   (bist_cmd_addr),
      .cmd_bg     (bist_cmd_bg),
      .func_read  (read_pending),
      .func_raddr (read_addr_q[b]),
      .func_write (write_pending & write_banks[b]),
      .func_waddr (write_addr),
      .func_wdata (write_data[64*(b%2)+:64]),
      .mem_read   (mem_read),
      .mem_raddr  (mem_raddr),
      .mem_write  (mem_write),
      .mem_waddr  (mem_waddr),
      .mem_wdata  (mem_wdata),
      .mem_rdata  (mem_rdata),
      .fail       (bist_fail[b])
    );

    dwp_sram_256x64 u_sram (
      .clk   (bank_clk[b]),
      .ce    (mem_read | mem_write),
      .we    (mem_write),
      .addr  (mem_write ? mem_waddr : mem_raddr),
      .wdata (mem_wdata),
      .rdata (mem_rdata)
    );

    assign bank_words[64*b+:64] = mem_rdata;
    assign bank_access[b]       = mem_read | mem_write;
  end

  // fields that travel with the read data
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_valid <= 1'b0;
    end else begin
      bank_valid <= read_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      bank_x     <= issue_x;
      bank_y     <= issue_y;
      bank_fx    <= issue_fx;
      bank_fy    <= issue_fy;
      bank_flags <= issue_flags;
    end
  end

  assign work = fill_valid | read_valid | write_pending | read_pending | bank_valid;

endmodule
