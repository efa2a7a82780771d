`timescale 1ns/1ps
// Four-state reset of the engine with TCK stopped and the TAP held in reset
module reset_x_tb;

  localparam real CLK_PERIOD_NS = 1.0;
  localparam real HCLK_PERIOD_NS = 2.5;
  localparam int SETTLE_CYCLES = 64;
  localparam int WATCH_CYCLES = 400;

  logic        clk;
  logic        rst_n;
  logic        hclk;
  logic        hresetn;
  logic        ahb_hsel;
  logic [15:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic [31:0] ahb_hrdata;
  logic        watching;
  int          unknown;
  string       view;

  // control outputs of the top
  logic axi_arvalid;
  logic axi_rready;
  logic axi_awvalid;
  logic axi_wvalid;
  logic axi_bready;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic irq;
  logic tap_tdo_en;

  dwp_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (1'b1),
    .axi_araddr    (),
    .axi_arid      (),
    .axi_arlen     (),
    .axi_arsize    (),
    .axi_arburst   (),
    .axi_rvalid    (1'b0),
    .axi_rready    (axi_rready),
    .axi_rdata     (128'd0),
    .axi_rid       (7'd0),
    .axi_rresp     (2'd0),
    .axi_rlast     (1'b0),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (1'b1),
    .axi_awaddr    (),
    .axi_awid      (),
    .axi_awlen     (),
    .axi_awsize    (),
    .axi_awburst   (),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (1'b1),
    .axi_wdata     (),
    .axi_wstrb     (),
    .axi_wlast     (),
    .axi_bvalid    (1'b0),
    .axi_bready    (axi_bready),
    .axi_bid       (7'd0),
    .axi_bresp     (2'd0),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hburst    (3'd0),
    .ahb_hprot     (4'd3),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .irq           (irq),
    .tap_tck       (1'b0),
    .tap_trst_n    (1'b0),
    .tap_tms       (1'b0),
    .tap_tdi       (1'b0),
    .tap_tdo       (),
    .tap_tdo_en    (tap_tdo_en),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (32'd0),
    .scan_out      ()
  );

  // The channels' port pins keep their names in the netlist, so both views are probed alike.
  `define EACH_CHANNEL(pin) {dut.u_channel_7.pin, dut.u_channel_6.pin, dut.u_channel_5.pin, dut.u_channel_4.pin, \
                             dut.u_channel_3.pin, dut.u_channel_2.pin, dut.u_channel_1.pin, dut.u_channel_0.pin}

  wire [8:0]  top_controls = {axi_arvalid, axi_rready, axi_awvalid, axi_wvalid, axi_bready, ahb_hreadyout,
                              ahb_hresp, irq, tap_tdo_en};
  wire [39:0] channel_controls = {`EACH_CHANNEL(rdreq_valid), `EACH_CHANNEL(wr_valid), `EACH_CHANNEL(cfg_ack),
                                  `EACH_CHANNEL(busy), `EACH_CHANNEL(irq)};
  wire [15:0] channel_bist = {`EACH_CHANNEL(bist_mode), `EACH_CHANNEL(bist_cmd_valid)};

  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD_NS / 2.0) clk = ~clk;
  end

  initial begin
    hclk = 1'b0;
    forever #(HCLK_PERIOD_NS / 2.0) hclk = ~hclk;
  end

  function automatic string setting(string name);
    if (name == "rtl")
      return "RTL, four-state, zero delay, no corner";
    if (name == "netlist")
      return {"netlist on the kit's cell models, four-state from X, no SDF and specify blocks off ",
              "(zero delay, 10 ps clock to output on flops and latches), no corner"};
    return {"view ", name, ", not rtl or netlist"};
  endfunction

  // Every control output is known, and no channel sees bist_mode or a command, at every edge
  // of either clock once both resets have been released and settled.
  task automatic judge(input string clock);
    if (watching && ($isunknown({top_controls, channel_controls}) || channel_bist !== 16'd0)) begin
      unknown++;
      if (unknown <= 5)
        $display("reset x: at %0t (%s) top %b, channels valid/ack/busy/irq %h, bist_mode/cmd_valid %b",
                 $time, clock, top_controls, channel_controls, channel_bist);
    end
  endtask

  always @(posedge clk) judge("clk");
  always @(posedge hclk) judge("hclk");

  initial begin
    logic [31:0] status;
    if (!$value$plusargs("view=%s", view))
      view = "not given";
    $display("reset x dwp_top %s setting: %s, TCK stopped and tap_trst_n low throughout", view, setting(view));
    watching = 1'b0;
    unknown = 0;
    rst_n = 1'b1;
    hresetn = 1'b1;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;

    // both resets pulsed low, hresetn released on a rising hclk edge
    repeat (4) @(negedge clk);
    rst_n = 1'b0;
    @(posedge hclk);
    hresetn <= 1'b0;
    repeat (8) @(posedge hclk);
    hresetn <= 1'b1;
    repeat (16) @(negedge clk);
    rst_n = 1'b1;
    repeat (SETTLE_CYCLES) @(negedge clk);
    watching = 1'b1;
    repeat (WATCH_CYCLES) @(negedge clk);

    // BIST_STATUS must show no run: neither RUNNING nor DONE
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = 16'h0014;
    do @(posedge hclk); while (ahb_hreadyout !== 1'b1);
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    do @(posedge hclk); while (ahb_hreadyout !== 1'b1);
    status = ahb_hrdata;
    watching = 1'b0;

    if (unknown == 0 && !$isunknown(status[3:0]) && status[3] === 1'b0 && status[0] === 1'b0)
      $display("reset x dwp_top %s: PASS 0 unknown or BIST samples over %0d cycles, BIST_STATUS[3:0] %b",
               view, WATCH_CYCLES, status[3:0]);
    else
      $display("reset x dwp_top %s: FAIL %0d unknown or BIST samples over %0d cycles, BIST_STATUS[3:0] %b",
               view, unknown, WATCH_CYCLES, status[3:0]);
    $finish;
  end

endmodule
