`timescale 1ns/1ps
// BIST run of the whole engine, requested and read back through AHB
module bist_top_tb;

  localparam real CLK_PERIOD_NS = 1.0;
  localparam real HCLK_PERIOD_NS = 2.5;
  localparam int CYCLE_LIMIT = 10000;
  localparam int WATCHDOG_CYCLES = 40000;

  localparam logic [15:0] BIST_CTRL = 16'h0010;
  localparam logic [15:0] BIST_STATUS = 16'h0014;
  localparam logic [15:0] BIST_MAP0 = 16'h0018;
  localparam logic [15:0] BIST_MAP1 = 16'h001C;
  localparam logic [15:0] BIST_MAP2 = 16'h0020;

  logic         clk;
  logic         rst_n;
  logic         hclk;
  logic         hresetn;
  logic         ahb_hsel;
  logic [15:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  int           cycles;

  dwp_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .axi_arvalid   (),
    .axi_arready   (1'b1),
    .axi_araddr    (),
    .axi_arid      (),
    .axi_arlen     (),
    .axi_arsize    (),
    .axi_arburst   (),
    .axi_rvalid    (1'b0),
    .axi_rready    (),
    .axi_rdata     (128'd0),
    .axi_rid       (7'd0),
    .axi_rresp     (2'd0),
    .axi_rlast     (1'b0),
    .axi_awvalid   (),
    .axi_awready   (1'b1),
    .axi_awaddr    (),
    .axi_awid      (),
    .axi_awlen     (),
    .axi_awsize    (),
    .axi_awburst   (),
    .axi_wvalid    (),
    .axi_wready    (1'b1),
    .axi_wdata     (),
    .axi_wstrb     (),
    .axi_wlast     (),
    .axi_bvalid    (1'b0),
    .axi_bready    (),
    .axi_bid       (7'd0),
    .axi_bresp     (2'd0),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (3'd2),
    .ahb_hburst    (3'd0),
    .ahb_hprot     (4'd3),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .irq           (),
    .tap_tck       (1'b0),
    .tap_trst_n    (1'b0),
    .tap_tms       (1'b0),
    .tap_tdi       (1'b0),
    .tap_tdo       (),
    .tap_tdo_en    (),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (32'd0),
    .scan_out      ()
  );

  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD_NS / 2.0) clk = ~clk;
  end

  initial begin
    hclk = 1'b0;
    forever #(HCLK_PERIOD_NS / 2.0) hclk = ~hclk;
  end

  always @(posedge clk) begin
    cycles <= cycles + 1;
    if (cycles > WATCHDOG_CYCLES) begin
      $display("bist run dwp_top: FAIL cannot run: no end after %0d cycles", WATCHDOG_CYCLES);
      $finish;
    end
  end

  // one single AHB transfer, with hready looped back from the slave
  task automatic ahb_access(input logic write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic response);
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    do @(posedge hclk); while (ahb_hreadyout !== 1'b1);
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = write ? data : 32'd0;
    do @(posedge hclk); while (ahb_hreadyout !== 1'b1);
    read_data = ahb_hrdata;
    response = ahb_hresp;
  endtask

  initial begin
    logic [31:0] status;
    logic [31:0] map [3];
    logic        response;
    logic        failed;
    int          requested;
    int          run_cycles;

    cycles = 0;
    rst_n = 1'b0;
    hresetn = 1'b0;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = '0;
    repeat (8) @(posedge hclk);
    @(posedge hclk);
    hresetn <= 1'b1;
    repeat (24) @(negedge clk);
    rst_n = 1'b1;
    repeat (64) @(negedge clk);

    ahb_access(1'b1, BIST_CTRL, 32'd1, status, response);
    requested = cycles;
    if (response !== 1'b0) begin
      $display("bist run dwp_top: FAIL cannot run: BIST_CTRL write answered ERROR");
      $finish;
    end
    do ahb_access(1'b0, BIST_STATUS, 32'd0, status, response);
    while (status[0] !== 1'b1 && !$isunknown(status));
    run_cycles = cycles - requested;
    ahb_access(1'b0, BIST_MAP0, 32'd0, map[0], response);
    ahb_access(1'b0, BIST_MAP1, 32'd0, map[1], response);
    ahb_access(1'b0, BIST_MAP2, 32'd0, map[2], response);

    // DONE and PASS, not refused, no count, first failing macro 127 and an empty map
    failed = $isunknown({status, map[0], map[1], map[2][15:0]}) || status[3:0] !== 4'b0011 ||
             status[17:4] !== {7'd127, 7'd0} || {map[2][15:0], map[1], map[0]} !== 80'd0 ||
             run_cycles > CYCLE_LIMIT;
    $display("bist run dwp_top: %s status 0x%05x (count %0d, first failing %0d), map 0x%04x_%08x_%08x, %0d cycles",
             failed ? "FAIL" : "PASS", status[17:0], status[10:4], status[17:11], map[2][15:0], map[1], map[0],
             run_cycles);
    $finish;
  end

endmodule
