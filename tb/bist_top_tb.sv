`timescale 1ns/1ps
// BIST run of the whole engine, requested through AHB or the TAP and read back through both
module bist_top_tb;

  localparam real CLK_PERIOD_NS = 1.0;
  localparam real HCLK_PERIOD_NS = 2.5;
  localparam real TCK_HALF_NS = 10.0;
  localparam int CYCLE_LIMIT = 10000;
  localparam int WATCHDOG_CYCLES = 40000;
  localparam int TAP_READS = 4;
  localparam int MACROS = 80;
  localparam int START_CYCLES = 64;

  localparam logic [15:0] BIST_CTRL = 16'h0010;
  localparam logic [15:0] BIST_STATUS = 16'h0014;
  localparam logic [15:0] BIST_MAP0 = 16'h0018;

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_BIST_CTRL = 4'b0100;
  localparam logic [3:0] IR_BIST_STATUS = 4'b0101;
  localparam logic [31:0] IDCODE = 32'h1D3E_0001;

  // BIST_STATUS of the TAP: [17:0] as the AHB register, [97:18] the fail map
  typedef logic [97:0] bist_word_t;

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
  logic         tap_tck;
  logic         tap_trst_n;
  logic         tap_tms;
  logic         tap_tdi;
  logic         tap_tdo;
  int           cycles;
  int           tck_rise_cycle;
  string        view;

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
    .tap_tck       (tap_tck),
    .tap_trst_n    (tap_trst_n),
    .tap_tms       (tap_tms),
    .tap_tdi       (tap_tdi),
    .tap_tdo       (tap_tdo),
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

  function automatic string setting(string name);
    if (name == "rtl")
      return "RTL, four-state, zero delay, no corner";
    if (name == "netlist")
      return {"netlist on the kit's cell models, four-state from X, no SDF and specify blocks off ",
              "(zero delay, 10 ps clock to output on flops and latches), no corner"};
    return {"view ", name, ", not rtl or netlist"};
  endfunction

  function automatic string describe(bist_word_t word);
    return $sformatf({"status 0x%05x (DONE %b, PASS %b, REFUSED %b, RUNNING %b, count %0d, first failing %0d), ",
                      "map 0x%04x_%08x_%08x"}, word[17:0], word[0], word[1], word[2], word[3], word[10:4],
                     word[17:11], word[97:82], word[81:50], word[49:18]);
  endfunction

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

  // TAP master: TMS and TDI change with TCK low, TDO is sampled before the rising edge
  task automatic tap_step(input logic tms, input logic tdi, output logic tdo);
    tap_tms = tms;
    tap_tdi = tdi;
    #(TCK_HALF_NS);
    tdo = tap_tdo;
    tap_tck = 1'b1;
    tck_rise_cycle = cycles;
    #(TCK_HALF_NS);
    tap_tck = 1'b0;
  endtask

  task automatic tap_move(input logic tms);
    logic unused;
    tap_step(tms, 1'b0, unused);
  endtask

  // from Run-Test/Idle back to it, through Update-IR
  task automatic tap_shift_ir(input logic [3:0] value, output logic [3:0] captured);
    tap_move(1'b1);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    for (int i = 0; i < 4; i++)
      tap_step(i == 3, value[i], captured[i]);
    tap_move(1'b1);
    tap_move(1'b0);
  endtask

  // from Run-Test/Idle back to it, through Update-DR, shifting LSB first
  task automatic tap_shift_dr(input int length, input bist_word_t value, output bist_word_t captured);
    captured = '0;
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    for (int i = 0; i < length; i++)
      tap_step(i == length - 1, value[i], captured[i]);
    tap_move(1'b1);
    tap_move(1'b0);
  endtask

  initial begin
    logic [31:0] status;
    logic [31:0] map [3];
    logic [3:0]  instruction;
    logic [3:0]  control_instruction;
    bist_word_t  control_capture;
    bist_word_t  ahb_word;
    bist_word_t  tap_word;
    bist_word_t  expected;
    logic        response;
    int          errors;
    int          expected_macro;
    int          requested;
    int          run_cycles;
    int          tap_reads;
    string       faults;
    string       outcome;
    string       start;
    string       request;

    if (!$value$plusargs("view=%s", view))
      view = "not given";
    if (!$value$plusargs("expect_fail=%d", expected_macro))
      expected_macro = -1;
    if (!$value$plusargs("start=%s", start))
      start = "ahb";

    cycles = 0;
    rst_n = 1'b0;
    hresetn = 1'b0;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = '0;
    tap_tck = 1'b0;
    tap_trst_n = 1'b0;
    tap_tms = 1'b1;
    tap_tdi = 1'b0;
    $display("bist run dwp_top setting: %s", setting(view));
    if (start != "ahb" && start != "tap") begin
      $display("bist run dwp_top: FAIL cannot run: +start=%s, not ahb or tap", start);
      $finish;
    end

    repeat (8) @(posedge hclk);
    @(posedge hclk);
    hresetn <= 1'b1;
    repeat (24) @(negedge clk);
    rst_n = 1'b1;
    tap_trst_n = 1'b1;
    repeat (64) @(negedge clk);

    // The TAP must answer before its BIST_STATUS can be believed.
    repeat (5) tap_move(1'b1);
    tap_move(1'b0);
    tap_shift_ir(IR_IDCODE, instruction);
    tap_shift_dr(32, '0, tap_word);
    if (instruction !== 4'b0001 || tap_word[31:0] !== IDCODE) begin
      $display("bist run dwp_top: FAIL cannot run: the TAP captures IR %b and IDCODE 0x%08x, expected 0001 and 0x%08x",
               instruction, tap_word[31:0], IDCODE);
      $finish;
    end

    // run requested through AHB or the TAP, polled through AHB to DONE or REFUSED
    control_instruction = 4'b0001;
    control_capture = '0;
    if (start == "tap") begin
      tap_shift_ir(IR_BIST_CTRL, control_instruction);
      tap_shift_dr(1, 98'd1, control_capture);
      requested = tck_rise_cycle;
      request = "TAP BIST_CTRL update";
    end else begin
      ahb_access(1'b1, BIST_CTRL, 32'd1, status, response);
      requested = cycles;
      request = "AHB BIST_CTRL write";
      if (response !== 1'b0) begin
        $display("bist run dwp_top: FAIL cannot run: BIST_CTRL write answered ERROR");
        $finish;
      end
    end

    // Either request reaches the controller within a few engine cycles, so a status without
    // RUNNING after START_CYCLES means that no run was started.
    do ahb_access(1'b0, BIST_STATUS, 32'd0, status, response);
    while (status[0] !== 1'b1 && status[2] !== 1'b1 && !$isunknown(status[3:0]) && response === 1'b0
           && (status[3] === 1'b1 || cycles - requested <= START_CYCLES));
    run_cycles = cycles - requested;
    errors = response !== 1'b0;
    for (int word = 0; word < 3; word++) begin
      ahb_access(1'b0, BIST_MAP0 + 16'(4 * word), 32'd0, map[word], response);
      errors += response !== 1'b0;
    end
    ahb_word = {map[2][15:0], map[1], map[0], status[17:0]};

    // The TAP's copy may lag the engine by a few TCK cycles, so it is read until DONE shows.
    tap_shift_ir(IR_BIST_STATUS, instruction);
    tap_reads = 0;
    do begin
      tap_shift_dr(98, '0, tap_word);
      tap_reads++;
    end while (tap_word[0] !== 1'b1 && tap_reads < TAP_READS);

    $display("bist run dwp_top AHB: %s", describe(ahb_word));
    $display("bist run dwp_top TAP: %s, read %0d of at most %0d", describe(tap_word), tap_reads, TAP_READS);

    // DONE alone, PASS without a fault; count, first failing macro (127 for none) and map
    expected = '0;
    expected[0] = 1'b1;
    if (expected_macro < 0) begin
      expected[1] = 1'b1;
      expected[17:11] = 7'd127;
      outcome = "no failing macro";
    end else begin
      expected[10:4] = 7'd1;
      expected[17:11] = expected_macro[6:0];
      if (expected_macro < MACROS)
        expected[18 + expected_macro] = 1'b1;
      outcome = $sformatf("macro %0d (channel %0d, macro %0d) failing alone", expected_macro, expected_macro / 10,
                          expected_macro % 10);
    end

    faults = "";
    if (status[3:0] === 4'b0000)
      faults = {faults, $sformatf("; no run within %0d cycles of the %s (status 0x%05x)", START_CYCLES, request,
                                  status[17:0])};
    if (errors > 0)
      faults = {faults, $sformatf("; %0d AHB reads answered ERROR", errors)};
    if (control_instruction !== 4'b0001 || control_capture[0] !== 1'b0)
      faults = {faults, $sformatf("; BIST_CTRL captures IR %b and DR %b on the TAP, expected 0001 and 0",
                                  control_instruction, control_capture[0])};
    if (instruction !== 4'b0001)
      faults = {faults, $sformatf("; the TAP captures IR %b", instruction)};
    if (expected_macro >= MACROS)
      faults = {faults, $sformatf("; no macro %0d", expected_macro)};
    if (ahb_word !== expected)
      faults = {faults, "; AHB shows other than ", outcome};
    if (tap_word !== expected)
      faults = {faults, "; TAP shows other than ", outcome};
    if (tap_word !== ahb_word)
      faults = {faults, "; TAP and AHB differ"};
    if (tap_word[0] !== 1'b1)
      faults = {faults, $sformatf("; TAP shows no DONE in %0d reads", tap_reads)};
    if (run_cycles > CYCLE_LIMIT)
      faults = {faults, $sformatf("; over %0d cycles", CYCLE_LIMIT)};

    if (faults == "")
      $display("bist run dwp_top: PASS %s through AHB and TAP alike, %0d cycles from the %s to DONE (limit %0d)",
               outcome, run_cycles, request, CYCLE_LIMIT);
    else
      $display("bist run dwp_top: FAIL %s, %0d cycles from the %s to %s (limit %0d)",
               faults.substr(2, faults.len() - 1), run_cycles, request,
               status[0] === 1'b1 ? "DONE" : "the last status read", CYCLE_LIMIT);
    $finish;
  end

endmodule
