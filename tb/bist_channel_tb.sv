`timescale 1ns/1ps
// March C- on every macro of one channel, driven by collar commands at its ports
module bist_channel_tb;

  localparam real PERIOD_NS = 1.0;
  localparam int ADDRESSES = 256;
  localparam int SETTLE_CYCLES = 8;
  localparam int DRAIN_CYCLES = 16;
  localparam int CYCLE_LIMIT = 10000;
  localparam int WATCHDOG_CYCLES = 20000;

  localparam logic [2:0] OP_CLEAR = 3'd0;
  localparam logic [2:0] OP_NONE = 3'd1;
  localparam logic [2:0] OP_W0 = 3'd2;
  localparam logic [2:0] OP_W1 = 3'd3;
  localparam logic [2:0] OP_R0 = 3'd4;
  localparam logic [2:0] OP_R1 = 3'd5;

  logic        clk;
  logic        rst_n;
  logic        bist_mode;
  logic        bist_cmd_valid;
  logic [2:0]  bist_cmd_op;
  logic [7:0]  bist_cmd_addr;
  logic        bist_cmd_bg;
  logic [9:0]  bist_fail;
  int          cycles;
  int          started;
  int          run_cycles;
  string       view;

  // Everything but the clock, reset and BIST ports is held idle.
  dwp_channel dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .cfg_req        (1'b0),
    .cfg_we         (1'b0),
    .cfg_addr       (10'd0),
    .cfg_wdata      (32'd0),
    .cfg_ack        (),
    .cfg_rdata      (),
    .rdreq_valid    (),
    .rdreq_ready    (1'b0),
    .rdreq_addr     (),
    .rdreq_tag      (),
    .rdrsp_valid    (1'b0),
    .rdrsp_tag      (4'd0),
    .rdrsp_last     (1'b0),
    .rdrsp_err      (1'b0),
    .rdrsp_data     (128'd0),
    .wr_valid       (),
    .wr_ready       (1'b0),
    .wr_addr        (),
    .wr_data        (),
    .wr_done        (1'b0),
    .wr_err         (1'b0),
    .irq            (),
    .busy           (),
    .bist_mode      (bist_mode),
    .bist_cmd_valid (bist_cmd_valid),
    .bist_cmd_op    (bist_cmd_op),
    .bist_cmd_addr  (bist_cmd_addr),
    .bist_cmd_bg    (bist_cmd_bg),
    .bist_fail      (bist_fail),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (4'd0),
    .scan_out       ()
  );

  initial begin
    clk = 1'b0;
    forever #(PERIOD_NS / 2.0) clk = ~clk;
  end

  always @(posedge clk) begin
    cycles <= cycles + 1;
    if (cycles > WATCHDOG_CYCLES) begin
      $display("bist run dwp_channel: FAIL cannot run: no end after %0d cycles", WATCHDOG_CYCLES);
      $finish;
    end
  end

  function automatic string setting(string name);
    if (name == "rtl")
      return "RTL, four-state, zero delay, no corner";
    if (name == "netlist")
      return {"netlist on the kit's cell models, four-state from X, no SDF and specify blocks off ",
              "(zero delay, 10 ps clock to output on flops and latches), no corner"};
    return {"view ", name, ", not rtl or netlist"};
  endfunction

  function automatic string failing(logic [9:0] bits);
    string list;
    if ($isunknown(bits))
      return "unknown";
    list = "";
    for (int macro = 0; macro < 10; macro++)
      if (bits[macro])
        list = {list, list == "" ? "macro " : ", ", $sformatf("%0d", macro)};
    return list == "" ? "none" : list;
  endfunction

  // one command a cycle, applied after the falling edge
  task automatic command(input logic [2:0] op, input int address, input logic background);
    @(negedge clk);
    bist_cmd_valid = op != OP_NONE;
    bist_cmd_op = op;
    bist_cmd_addr = address[7:0];
    bist_cmd_bg = background;
  endtask

  task automatic pause(input int count);
    repeat (count) command(OP_NONE, 0, 1'b0);
  endtask

  // March C-: up(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); up(r0)
  task automatic march(input logic background);
    for (int a = 0; a < ADDRESSES; a++) command(OP_W0, a, background);
    for (int a = 0; a < ADDRESSES; a++) begin
      command(OP_R0, a, background);
      command(OP_W1, a, background);
    end
    for (int a = 0; a < ADDRESSES; a++) begin
      command(OP_R1, a, background);
      command(OP_W0, a, background);
    end
    for (int a = ADDRESSES - 1; a >= 0; a--) begin
      command(OP_R0, a, background);
      command(OP_W1, a, background);
    end
    for (int a = ADDRESSES - 1; a >= 0; a--) begin
      command(OP_R1, a, background);
      command(OP_W0, a, background);
    end
    for (int a = 0; a < ADDRESSES; a++) command(OP_R0, a, background);
  endtask

  initial begin
    logic [9:0] expected;
    int         expected_macro;

    if (!$value$plusargs("view=%s", view))
      view = "not given";
    if (!$value$plusargs("expect_fail=%d", expected_macro))
      expected_macro = -1;
    $display("bist run dwp_channel setting: %s", setting(view));

    cycles = 0;
    rst_n = 1'b0;
    bist_mode = 1'b0;
    bist_cmd_valid = 1'b0;
    bist_cmd_op = OP_NONE;
    bist_cmd_addr = '0;
    bist_cmd_bg = 1'b0;
    repeat (16) @(negedge clk);
    rst_n = 1'b1;
    repeat (16) @(negedge clk);

    // The run counts from bist_mode to the cycle in which bist_fail is read.
    started = cycles;
    bist_mode = 1'b1;
    pause(SETTLE_CYCLES);
    command(OP_CLEAR, 0, 1'b0);
    march(1'b0);
    march(1'b1);
    pause(DRAIN_CYCLES);
    run_cycles = cycles - started;

    // The channel has no register for its fail bits, so bist_fail is the only path.
    expected = expected_macro >= 0 ? 10'd1 << expected_macro : 10'd0;
    if ($isunknown(bist_fail) || bist_fail !== expected || expected_macro >= 10 || run_cycles > CYCLE_LIMIT)
      $display("bist run dwp_channel: FAIL fail bits 0x%03x (%s) where 0x%03x (%s) was expected, %0d cycles (limit %0d)",
               bist_fail, failing(bist_fail), expected, failing(expected), run_cycles, CYCLE_LIMIT);
    else
      $display("bist run dwp_channel: PASS fail bits 0x%03x (%s) as expected, %0d cycles (limit %0d)", bist_fail,
               failing(bist_fail), run_cycles, CYCLE_LIMIT);
    $finish;
  end

endmodule
