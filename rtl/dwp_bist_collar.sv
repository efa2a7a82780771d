// Memory BIST collar: functional pass-through, March operations and a sticky fail bit per macro.
// In functional mode the macro ports follow the func_* inputs, blocked while test_mode is high.
// In bist_mode each broadcast command is registered and applied to the macro in the next cycle,
// and a read is compared with its expected background one cycle later, when the macro's data is out.
// A CLEAR is applied at that compare stage too, one cycle after it arrives and ahead of a compare in
// the same cycle, so that it follows the compare of a READ received in the cycle before it.
module dwp_bist_collar #(
  parameter int ADDR_BITS = 8,
  parameter int DATA_BITS = 64,
  parameter int DEPTH     = 256,
  // MACRO only labels the instance with its place in the fail map.
  /* verilator lint_off UNUSEDPARAM */
  parameter int MACRO     = 0
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_mode,
  input  logic                 bist_mode,
  input  logic                 cmd_valid,
  input  logic [2:0]           cmd_op,
  input  logic [7:0]           cmd_addr,
  input  logic                 cmd_bg,
  input  logic                 func_read,
  input  logic [ADDR_BITS-1:0] func_raddr,
  input  logic                 func_write,
  input  logic [ADDR_BITS-1:0] func_waddr,
  input  logic [DATA_BITS-1:0] func_wdata,
  output logic                 mem_read,
  output logic [ADDR_BITS-1:0] mem_raddr,
  output logic                 mem_write,
  output logic [ADDR_BITS-1:0] mem_waddr,
  output logic [DATA_BITS-1:0] mem_wdata,
  input  logic [DATA_BITS-1:0] mem_rdata,
  output logic                 fail
);

  localparam logic [8:0] DEPTH_WORDS = 9'(DEPTH);

  logic                 command;
  logic                 in_range;
  logic                 op_clear;
  logic                 op_write;
  logic                 op_read;
  logic                 bist_write;
  logic                 bist_read;
  logic [ADDR_BITS-1:0] bist_addr;
  logic                 bist_bg;
  logic                 bist_invert;
  logic [DATA_BITS-1:0] bist_pattern;
  logic                 check_valid;
  logic                 check_bg;
  logic                 check_odd;
  logic                 check_invert;
  logic [DATA_BITS-1:0] check_expect;
  logic                 mismatch;
  logic                 clear_pending;

  // command decode
  assign command  = bist_mode & cmd_valid;
  assign in_range = {1'b0, cmd_addr} < DEPTH_WORDS;
  assign op_clear = command & (cmd_op == 3'd0);
  assign op_write = command & in_range & (cmd_op[2:1] == 2'b01);
  assign op_read  = command & in_range & (cmd_op[2:1] == 2'b10);

  // registered operation
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_write <= 1'b0;
      bist_read  <= 1'b0;
    end else begin
      bist_write <= op_write;
      bist_read  <= op_read;
    end
  end

  always_ff @(posedge clk) begin
    if (command) begin
      bist_addr   <= cmd_addr[ADDR_BITS-1:0];
      bist_bg     <= cmd_bg;
      bist_invert <= cmd_op[0];
    end
  end

  // Checkerboard bit i of word a is (i + a) mod 2.
  always_comb begin
    for (int i = 0; i < DATA_BITS; i++) begin
      bist_pattern[i] = (bist_bg & (bist_addr[0] ^ i[0])) ^ bist_invert;
    end
  end

  // macro ports
  assign mem_read  = ~test_mode & (bist_mode ? bist_read : func_read);
  assign mem_write = ~test_mode & (bist_mode ? bist_write : func_write);
  assign mem_raddr = bist_mode ? bist_addr : func_raddr;
  assign mem_waddr = bist_mode ? bist_addr : func_waddr;
  assign mem_wdata = bist_mode ? bist_pattern : func_wdata;

  // read check, one cycle behind the read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= bist_read;
    end
  end

  always_ff @(posedge clk) begin
    if (bist_read) begin
      check_bg     <= bist_bg;
      check_odd    <= bist_addr[0];
      check_invert <= bist_invert;
    end
  end

  always_comb begin
    for (int i = 0; i < DATA_BITS; i++) begin
      check_expect[i] = (check_bg & (check_odd ^ i[0])) ^ check_invert;
    end
  end

  assign mismatch = |(mem_rdata ^ check_expect);

  // A CLEAR waits one cycle, so that it comes after the compare of a READ received just before it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_pending <= 1'b0;
    end else begin
      clear_pending <= op_clear;
    end
  end

  // sticky fail bit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fail <= 1'b0;
    end else if (clear_pending) begin
      fail <= 1'b0;
    end else if (check_valid & mismatch) begin
      fail <= 1'b1;
    end
  end

endmodule
