`timescale 1ns/1ps
// Top-level testbench: AXI4 memory, AHB-Lite master and TAP master around dwp_top
module top_tb;

  import dwp_ref_model::*;
  import dwp_bench_pkg::*;

  localparam int CHANNELS = 8;
  localparam real HCLK_PERIOD = 2.5;
  localparam real TCK_HALF = 10.0;
  localparam int RESET_SETTLE = 6;
  localparam int AHB_TIMEOUT = 2000;
  localparam int BIST_LIMIT = 10000;

  localparam logic [1:0] HTRANS_IDLE = 2'b00;
  localparam logic [1:0] HTRANS_BUSY = 2'b01;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [1:0] HTRANS_SEQ = 2'b11;

  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CHAN_EN = 16'h0004;
  localparam logic [15:0] ADDR_IRQ_STATUS = 16'h0008;
  localparam logic [15:0] ADDR_BUSY_STATUS = 16'h000C;
  localparam logic [15:0] ADDR_BIST_CTRL = 16'h0010;
  localparam logic [15:0] ADDR_BIST_STATUS = 16'h0014;
  localparam logic [15:0] ADDR_BIST_MAP0 = 16'h0018;

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_BIST_CTRL = 4'b0100;
  localparam logic [3:0] IR_BIST_STATUS = 4'b0101;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam logic [31:0] IDCODE = {4'h1, 16'hD3E0, 11'h000, 1'b1};

  localparam int REG_CTRL = 0;
  localparam int REG_STATUS = 1;
  localparam int REG_COEF = 'h100;
  localparam logic [31:0] STATUS_BUSY = 32'h1;
  localparam logic [31:0] STATUS_DONE = 32'h2;
  localparam logic [31:0] STATUS_RD_ERR = 32'h4;
  localparam logic [31:0] STATUS_WR_ERR = 32'h8;
  localparam logic [31:0] STATUS_CFG_IGNORED = 32'h10;

  logic         clk;
  logic         rst_n;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [31:0]  axi_araddr;
  logic [6:0]   axi_arid;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [127:0] axi_rdata;
  logic [6:0]   axi_rid;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [31:0]  axi_awaddr;
  logic [6:0]   axi_awid;
  logic [7:0]   axi_awlen;
  logic [2:0]   axi_awsize;
  logic [1:0]   axi_awburst;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [127:0] axi_wdata;
  logic [15:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [6:0]   axi_bid;
  logic [1:0]   axi_bresp;
  logic         hclk;
  logic         hresetn;
  logic         ahb_hsel;
  logic [15:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [2:0]   ahb_hburst;
  logic [3:0]   ahb_hprot;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic         irq;
  logic         tap_tck;
  logic         tap_trst_n;
  logic         tap_tms;
  logic         tap_tdi;
  logic         tap_tdo;
  logic         tap_tdo_en;
  logic         test_mode;
  logic         scan_en;
  logic [31:0]  scan_in;
  logic [31:0]  scan_out;

  // one slave on the bus
  assign ahb_hready = ahb_hreadyout;

  dwp_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_araddr    (axi_araddr),
    .axi_arid      (axi_arid),
    .axi_arlen     (axi_arlen),
    .axi_arsize    (axi_arsize),
    .axi_arburst   (axi_arburst),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (axi_rready),
    .axi_rdata     (axi_rdata),
    .axi_rid       (axi_rid),
    .axi_rresp     (axi_rresp),
    .axi_rlast     (axi_rlast),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (axi_awready),
    .axi_awaddr    (axi_awaddr),
    .axi_awid      (axi_awid),
    .axi_awlen     (axi_awlen),
    .axi_awsize    (axi_awsize),
    .axi_awburst   (axi_awburst),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (axi_wready),
    .axi_wdata     (axi_wdata),
    .axi_wstrb     (axi_wstrb),
    .axi_wlast     (axi_wlast),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (axi_bready),
    .axi_bid       (axi_bid),
    .axi_bresp     (axi_bresp),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .irq           (irq),
    .tap_tck       (tap_tck),
    .tap_trst_n    (tap_trst_n),
    .tap_tms       (tap_tms),
    .tap_tdi       (tap_tdi),
    .tap_tdo       (tap_tdo),
    .tap_tdo_en    (tap_tdo_en),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  typedef struct {
    bit done;
    bit pass;
    bit refused;
    bit running;
    int count;
    int first;
    logic [79:0] map;
  } bist_status_t;

  typedef struct {
    bit write;
    logic [15:0] address;
    logic [31:0] wdata;
    logic [2:0] size;
    logic [1:0] trans;
    logic [2:0] burst;
    logic [31:0] rdata;
    bit error;
    bit done;
    int waits;
  } ahb_transfer_t;

  real period_ns;
  string test;
  int seed;
  longint cycle;
  random_stream random;
  read_scheduler reads;
  frame_setup frames [CHANNELS];
  longint start_cycle [CHANNELS];
  longint done_cycle [CHANNELS];

  // AXI slave state
  longint response_due[$];
  logic [6:0] response_id[$];
  bit response_error[$];
  logic [31:0] aw_address[$];
  logic [6:0] aw_id[$];
  logic [127:0] w_data[$];
  longint w_cycle[$];
  int unsigned write_error_low[$];
  int unsigned write_error_high[$];
  bit r_active;
  bit r_taken;
  bit b_active;
  bit b_taken;
  int reads_accepted;
  int refill_bursts [CHANNELS];
  int writes_accepted;
  int reset_cycles;
  int hreset_cycles;
  longint write_cycles [CHANNELS][$];
  longint refill_beats [CHANNELS][$];
  longint last_response_due;
  int slow_mesh_row;
  int slow_mesh_cycles;
  longint slow_mesh_due [CHANNELS];

  // AXI slave back-pressure, for the stalls run
  random_stream stall_random;
  bit read_stalls;
  bit write_stalls;
  longint write_hold_until;
  int write_holds;
  int aw_wait_cycles;
  int w_wait_cycles;
  int ar_wait_cycles;
  bit ar_held;
  bit aw_held;
  bit w_held;
  logic [31:0] ar_held_address;
  logic [6:0] ar_held_id;
  logic [31:0] aw_held_address;
  logic [6:0] aw_held_id;
  logic [127:0] w_held_data;

  // AHB master state
  ahb_transfer_t ahb_list[$];
  bit ahb_cut;
  longint ahb_start_cycle;

  // TAP master state
  bit tap_check_enable;

  // clocks
  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    hclk = 1'b0;
    #0.3;
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // AXI memory: bench processes sample and drive at the falling edge of clk
  always @(negedge clk) if ($time > 0) begin
    int unsigned address;
    int id;
    bit last;
    bit error;

    if (!rst_n) begin
      reset_cycles++;
      reads.clear();
      response_due.delete();
      response_id.delete();
      response_error.delete();
      aw_address.delete();
      aw_id.delete();
      w_data.delete();
      w_cycle.delete();
      axi_arready = 1'b0;
      axi_awready = 1'b0;
      axi_wready = 1'b0;
      axi_rvalid = 1'b0;
      axi_rlast = 1'b0;
      axi_bvalid = 1'b0;
      r_active = 1'b0;
      b_active = 1'b0;
      ar_held = 1'b0;
      aw_held = 1'b0;
      w_held = 1'b0;
      if (axi_arvalid !== 1'b0 || axi_awvalid !== 1'b0 || axi_wvalid !== 1'b0 || axi_rready !== 1'b0 ||
          axi_bready !== 1'b0)
        bench_error("AXI valid or ready high during rst_n");
    end else begin
      reset_cycles = 0;

      // Readies for the coming edge. The stalls run drops each at random, and both write readies also for
      // long stretches, so that the channels' write ports and packer FIFOs fill up.
      if (write_stalls && cycle >= write_hold_until && stall_random.next() % 500 == 0) begin
        write_hold_until = cycle + stall_random.range(150, 400);
        write_holds++;
      end
      axi_arready = !read_stalls || stall_random.next() % 3 != 0;
      axi_awready = !write_stalls || (cycle >= write_hold_until && stall_random.next() % 4 != 0);
      axi_wready = !write_stalls || (cycle >= write_hold_until && stall_random.next() % 4 != 0);

      // read addresses, held until taken
      if (axi_arvalid === 1'b1) begin
        if (ar_held && (axi_araddr !== ar_held_address || axi_arid !== ar_held_id))
          bench_error("read address changed before it was accepted");
        ar_held = !axi_arready;
        ar_held_address = axi_araddr;
        ar_held_id = axi_arid;
        if (axi_arready)
          accept_read();
        else
          ar_wait_cycles++;
      end else if (ar_held) begin
        bench_error("axi_arvalid withdrawn before the read address was accepted");
        ar_held = 1'b0;
      end

      // read data, one beat a cycle; a beat offered while rready is low stays
      if (!(r_active && !r_taken)) begin
        if (reads.next_beat(cycle, address, id, last, error)) begin
          r_active = 1'b1;
          axi_rvalid = 1'b1;
          axi_rid = id[6:0];
          axi_rlast = last;
          axi_rresp = error ? (address[6] ? 2'b11 : 2'b10) : 2'b00;
          axi_rdata = read_beat(address);
          if (id[3:0] < 8)
            refill_beats[id[6:4]].push_back(cycle);
        end else begin
          r_active = 1'b0;
          axi_rvalid = 1'b0;
          axi_rid = random.next();
          axi_rlast = 1'b0;
          axi_rresp = random.next();
          axi_rdata = {random.next(), random.next(), random.next(), random.next()};
        end
      end
      r_taken = axi_rready;
      if (r_active && axi_rready !== 1'b1)
        bench_error("axi_rready low with a read beat waiting");

      // writes; address and data each held until taken
      if (axi_awvalid === 1'b1) begin
        if (axi_awlen != 0 || axi_awsize != 3'd4 || axi_awburst != 2'b01 || axi_awaddr[3:0] != 0 || axi_awid[3:0] != 0)
          bench_error($sformatf("bad write address: addr 0x%08x id 0x%02x len %0d size %0d burst %0d", axi_awaddr,
                                axi_awid, axi_awlen, axi_awsize, axi_awburst));
        if (aw_held && (axi_awaddr !== aw_held_address || axi_awid !== aw_held_id))
          bench_error("write address changed before it was accepted");
        aw_held = !axi_awready;
        aw_held_address = axi_awaddr;
        aw_held_id = axi_awid;
        if (axi_awready) begin
          aw_address.push_back(axi_awaddr);
          aw_id.push_back(axi_awid);
        end else begin
          aw_wait_cycles++;
        end
      end else if (aw_held) begin
        bench_error("axi_awvalid withdrawn before the write address was accepted");
        aw_held = 1'b0;
      end
      if (axi_wvalid === 1'b1) begin
        if (axi_wstrb !== 16'hFFFF || axi_wlast !== 1'b1)
          bench_error("write beat without all strobes or WLAST");
        if (w_held && axi_wdata !== w_held_data)
          bench_error("write data changed before it was accepted");
        w_held = !axi_wready;
        w_held_data = axi_wdata;
        if (axi_wready) begin
          w_data.push_back(axi_wdata);
          w_cycle.push_back(cycle);
        end else begin
          w_wait_cycles++;
        end
      end else if (w_held) begin
        bench_error("axi_wvalid withdrawn before the write data was accepted");
        w_held = 1'b0;
      end
      while (aw_address.size() > 0 && w_data.size() > 0)
        accept_write(aw_address.pop_front(), aw_id.pop_front(), w_data.pop_front(), w_cycle.pop_front());

      // write responses, in order, 32 cycles after the data (up to 40 more in the stalls run)
      if (!(b_active && !b_taken)) begin
        if (response_due.size() > 0 && response_due[0] <= cycle) begin
          b_active = 1'b1;
          axi_bvalid = 1'b1;
          axi_bid = response_id.pop_front();
          axi_bresp = response_error.pop_front() ? (axi_bid[4] ? 2'b11 : 2'b10) : 2'b00;
          void'(response_due.pop_front());
        end else begin
          b_active = 1'b0;
          axi_bvalid = 1'b0;
          axi_bid = random.next();
          axi_bresp = random.next();
        end
      end
      b_taken = axi_bready;
      if (b_active && axi_bready !== 1'b1)
        bench_error("axi_bready low with a write response waiting");
    end
  end

  function automatic void accept_read();
    int channel;
    int tag;
    int delay;
    channel = axi_arid[6:4];
    tag = axi_arid[3:0];
    if (axi_arlen != 3 || axi_arsize != 3'd4 || axi_arburst != 2'b01 || axi_araddr[5:0] != 0 || tag > 8)
      bench_error($sformatf("bad read address: addr 0x%08x id 0x%02x len %0d size %0d burst %0d", axi_araddr, axi_arid,
                            axi_arlen, axi_arsize, axi_arburst));
    if (frames[channel] == null)
      bench_error($sformatf("read of 0x%08x for channel %0d, which runs no frame", axi_araddr, channel));
    else if (tag == 8 && !frames[channel].mesh_read_ok(axi_araddr))
      bench_error($sformatf("channel %0d mesh read of 0x%08x outside its mesh", channel, axi_araddr));
    else if (tag < 8 && !frames[channel].source_read_ok(axi_araddr))
      bench_error($sformatf("channel %0d refill read of 0x%08x outside its source plane", channel, axi_araddr));
    delay = 0;
    if (tag == 8 && frames[channel] != null && slow_mesh_row >= 0 &&
        axi_araddr == frames[channel].mesh_base + slow_mesh_row * frames[channel].mesh_stride) begin
      delay = slow_mesh_cycles;
      slow_mesh_due[channel] = cycle + 1 + delay;
    end
    reads.push(axi_araddr, axi_arid, cycle + 1 + delay);
    reads_accepted++;
    if (tag < 8)
      refill_bursts[channel]++;
  endfunction

  function automatic void accept_write(logic [31:0] address, logic [6:0] id, logic [127:0] data, longint data_cycle);
    int channel;
    bit error;
    longint due;
    channel = id[6:4];
    if (frames[channel] == null)
      bench_error($sformatf("write to 0x%08x from channel %0d, which runs no frame", address, channel));
    else
      frames[channel].check_write(address, data, 1'b1);
    error = 1'b0;
    foreach (write_error_low[k])
      if (address >= write_error_low[k] && address < write_error_high[k])
        error = 1'b1;
    due = data_cycle + 32;
    if (write_stalls)
      due += stall_random.range(0, 40);
    if (due < last_response_due)
      due = last_response_due;
    last_response_due = due;
    response_due.push_back(due);
    response_id.push_back(id);
    write_cycles[channel].push_back(data_cycle);
    response_error.push_back(error);
    writes_accepted++;
  endfunction

  // AXI valids fall with rst_n, without a clock edge
  always @(negedge rst_n) if ($time > 0) begin
    #0.001;
    if (axi_arvalid !== 1'b0 || axi_awvalid !== 1'b0 || axi_wvalid !== 1'b0 || axi_rready !== 1'b0 ||
        axi_bready !== 1'b0)
      bench_error("AXI valid or ready did not fall at once with rst_n");
  end

  // TAP output enable only while shifting, never in reset
  always @(negedge tap_trst_n) if ($time > 0) begin
    #0.001;
    if (tap_tdo_en !== 1'b0 || tap_tdo !== 1'b0)
      bench_error("tap_tdo or tap_tdo_en high with tap_trst_n asserted");
  end

  always @(posedge tap_tck)
    if ($time > 0 && tap_trst_n === 1'b0 && (tap_tdo_en !== 1'b0 || tap_tdo !== 1'b0))
      bench_error("tap_tdo or tap_tdo_en high with tap_trst_n asserted");

  // AHB slave rests ready during hresetn, once the internal reset has been taken
  always @(negedge hclk) if ($time > 0) begin
    if (hresetn === 1'b0) begin
      hreset_cycles++;
      if (hreset_cycles >= 4 && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0 || irq !== 1'b0))
        bench_error("AHB slave not ready and OKAY, or irq high, during hresetn");
    end else begin
      hreset_cycles = 0;
    end
  end

  // AHB-Lite master: runs the list of transfers, address and data phases overlapped as the protocol allows
  task automatic ahb_drive_address(input int index);
    if (index < 0) begin
      ahb_hsel = 1'b0;
      ahb_htrans = HTRANS_IDLE;
      ahb_hwrite = 1'b0;
      ahb_haddr = random.next();
      ahb_hsize = 3'd2;
      ahb_hburst = 3'd0;
    end else begin
      ahb_hsel = 1'b1;
      ahb_htrans = ahb_list[index].trans;
      ahb_hwrite = ahb_list[index].write;
      ahb_haddr = ahb_list[index].address;
      ahb_hsize = ahb_list[index].size;
      ahb_hburst = ahb_list[index].burst;
    end
    ahb_hprot = 4'b0011;
  endtask

  task automatic ahb_run();
    int address_index;
    int data_index;
    int steps;
    bit ready;
    bit error_first;
    ahb_cut = 1'b0;
    address_index = 0;
    data_index = -1;
    steps = 0;
    error_first = 1'b0;
    @(negedge hclk);
    if (hresetn !== 1'b1) begin
      ahb_cut = 1'b1;
      return;
    end
    ahb_start_cycle = cycle;
    ahb_drive_address(address_index);
    forever begin
      ready = ahb_hreadyout;
      if (data_index >= 0) begin
        if (ready) begin
          ahb_list[data_index].rdata = ahb_hrdata;
          ahb_list[data_index].error = ahb_hresp;
          ahb_list[data_index].done = 1'b1;
          if (ahb_hresp && !error_first)
            bench_error("ERROR response without its first cycle");
          if (ahb_list[data_index].trans[1] && ahb_list[data_index].waits == 0)
            bench_error("NONSEQ or SEQ transfer without a wait state");
          error_first = 1'b0;
        end else begin
          ahb_list[data_index].waits++;
          error_first = ahb_hresp;
        end
      end
      @(negedge hclk);
      if (hresetn !== 1'b1) begin
        ahb_cut = 1'b1;
        ahb_drive_address(-1);
        return;
      end
      steps++;
      if (steps > AHB_TIMEOUT) begin
        bench_error($sformatf("AHB transfer to 0x%04x not finished", ahb_list[0].address));
        ahb_drive_address(-1);
        return;
      end
      if (ready) begin
        data_index = address_index;
        address_index = (address_index >= 0 && address_index + 1 < ahb_list.size()) ? address_index + 1 : -1;
        ahb_drive_address(address_index);
        ahb_hwdata = (data_index >= 0) ? ahb_list[data_index].wdata : random.next();
        if (data_index < 0)
          break;
      end
    end
  endtask

  function automatic ahb_transfer_t ahb_item(bit write, logic [15:0] address, logic [31:0] data,
                                             logic [2:0] size = 3'd2, logic [1:0] trans = HTRANS_NONSEQ);
    ahb_transfer_t item;
    item.write = write;
    item.address = address;
    item.wdata = data;
    item.size = size;
    item.trans = trans;
    item.burst = 3'd0;
    item.rdata = '0;
    item.error = 1'b0;
    item.done = 1'b0;
    item.waits = 0;
    return item;
  endfunction

  task automatic ahb_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit error,
                            input logic [2:0] size = 3'd2, input logic [1:0] trans = HTRANS_NONSEQ);
    ahb_list.delete();
    ahb_list.push_back(ahb_item(write, address, data, size, trans));
    ahb_run();
    read_data = ahb_list[0].rdata;
    error = ahb_list[0].error;
    if (!ahb_list[0].done && !ahb_cut)
      error = 1'b1;
  endtask

  task automatic ahb_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit error;
    ahb_access(1'b1, address, data, unused, error);
    if (error)
      bench_error($sformatf("AHB write to 0x%04x answered ERROR", address));
  endtask

  task automatic ahb_read(input logic [15:0] address, output logic [31:0] data);
    bit error;
    ahb_access(1'b0, address, 32'h0, data, error);
    if (error)
      bench_error($sformatf("AHB read of 0x%04x answered ERROR", address));
  endtask

  task automatic ahb_expect(input logic [15:0] address, input logic [31:0] mask, input logic [31:0] expected,
                            input string what);
    logic [31:0] value;
    ahb_read(address, value);
    if ((value & mask) !== (expected & mask))
      bench_error($sformatf("%s: 0x%04x reads 0x%08x, expected 0x%08x under mask 0x%08x", what, address, value,
                            expected, mask));
  endtask

  task automatic ahb_expect_error(input bit write, input logic [15:0] address, input string what,
                                  input logic [2:0] size = 3'd2);
    logic [31:0] unused;
    bit error;
    ahb_access(write, address, 32'hFFFF_FFFF, unused, error, size);
    if (!error)
      bench_error($sformatf("%s: %s of 0x%04x answered OKAY, expected ERROR", what, write ? "write" : "read", address));
  endtask

  // bits that the channel's configuration registers hold
  function automatic logic [31:0] field_mask(int index);
    case (index)
      2, 8: return 32'hFFFF_FFC0;
      3, 9: return 32'h0000_FFC0;
      4: return 32'h1FFF_1FFF;
      5: return 32'hFFFF_FFF0;
      6: return 32'h0000_FFF0;
      7: return 32'h0FFF_0FF0;
      default: return 32'h0;
    endcase
  endfunction

  function automatic logic [15:0] channel_address(int channel, int index);
    return 16'h8000 + 16'h1000 * channel + 4 * index;
  endfunction

  // TAP master: one TCK period per step, TDO sampled before the rising edge
  task automatic tap_step(input bit tms, input bit tdi, input int expect_enable, output bit tdo);
    tap_tms = tms;
    tap_tdi = tdi;
    #(TCK_HALF);
    tdo = tap_tdo;
    if (tap_check_enable && expect_enable >= 0 && tap_tdo_en !== expect_enable[0])
      bench_error($sformatf("tap_tdo_en is %b, expected %0d", tap_tdo_en, expect_enable));
    tap_tck = 1'b1;
    #(TCK_HALF);
    tap_tck = 1'b0;
  endtask

  task automatic tap_move(input bit tms);
    bit unused;
    tap_step(tms, 1'b0, 0, unused);
  endtask

  task automatic tap_reset();
    repeat (5) tap_move(1'b1);
    tap_move(1'b0);
  endtask

  task automatic tap_shift_ir(input logic [3:0] value, output logic [3:0] captured);
    bit tdo;
    tap_move(1'b1);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, value[i], 1, tdo);
      captured[i] = tdo;
    end
    tap_move(1'b1);
    tap_move(1'b0);
  endtask

  // Leaves the TAP in Exit1-DR when stop_before_update is set.
  task automatic tap_shift_dr(input logic [127:0] value, input int length, output logic [127:0] captured,
                              input bit stop_before_update = 1'b0);
    bit tdo;
    captured = '0;
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, value[i], 1, tdo);
      captured[i] = tdo;
    end
    if (!stop_before_update) begin
      tap_move(1'b1);
      tap_move(1'b0);
    end
  endtask

  task automatic tap_expect_ir_capture(input logic [3:0] value);
    logic [3:0] captured;
    tap_shift_ir(value, captured);
    if (captured !== 4'b0001)
      bench_error($sformatf("IR captures %b, expected 0001", captured));
  endtask

  task automatic tap_read_idcode();
    logic [127:0] captured;
    tap_expect_ir_capture(IR_IDCODE);
    tap_shift_dr('0, 32, captured);
    if (captured[31:0] !== IDCODE)
      bench_error($sformatf("IDCODE reads 0x%08x, expected 0x%08x", captured[31:0], IDCODE));
  endtask

  task automatic tap_bist_request();
    logic [127:0] captured;
    tap_expect_ir_capture(IR_BIST_CTRL);
    tap_shift_dr(128'h1, 1, captured);
  endtask

  task automatic tap_bist_status(output bist_status_t status);
    logic [127:0] captured;
    tap_expect_ir_capture(IR_BIST_STATUS);
    tap_shift_dr('0, 98, captured);
    status.done = captured[0];
    status.pass = captured[1];
    status.refused = captured[2];
    status.running = captured[3];
    status.count = captured[10:4];
    status.first = captured[17:11];
    status.map = captured[97:18];
  endtask

  task automatic ahb_bist_status(output bist_status_t status, input bit with_map = 1'b1);
    logic [31:0] value;
    ahb_read(ADDR_BIST_STATUS, value);
    status.done = value[0];
    status.pass = value[1];
    status.refused = value[2];
    status.running = value[3];
    status.count = value[10:4];
    status.first = value[17:11];
    status.map = '0;
    if (with_map) begin
      ahb_read(ADDR_BIST_MAP0, value);
      status.map[31:0] = value;
      ahb_read(ADDR_BIST_MAP0 + 4, value);
      status.map[63:32] = value;
      ahb_read(ADDR_BIST_MAP0 + 8, value);
      status.map[79:64] = value[15:0];
    end
  endtask

  function automatic void compare_bist(bist_status_t status, bit done, bit pass, bit refused, bit running, int count,
                                       int first, logic [79:0] map, string what);
    if (status.done !== done || status.pass !== pass || status.refused !== refused || status.running !== running ||
        status.count != count || status.first != first || status.map !== map)
      bench_error($sformatf("%s: BIST status done %b pass %b refused %b running %b count %0d first %0d map 0x%020x, expected %b %b %b %b %0d %0d 0x%020x",
                            what, status.done, status.pass, status.refused, status.running, status.count, status.first,
                            status.map, done, pass, refused, running, count, first, map));
  endfunction

  // flags only, for the refusal checks
  function automatic void compare_bist_flags(bist_status_t status, bit done, bit refused, bit running, string what);
    if (status.done !== done || status.refused !== refused || status.running !== running)
      bench_error($sformatf("%s: BIST done %b refused %b running %b, expected %b %b %b", what, status.done,
                            status.refused, status.running, done, refused, running));
  endfunction

  task automatic wait_bist_done(input longint request_cycle, output longint cycles);
    bist_status_t status;
    do begin
      ahb_bist_status(status, 1'b0);
    end while (!status.done && cycle - request_cycle < 3 * BIST_LIMIT);
    cycles = cycle - request_cycle;
    if (!status.done)
      bench_error("BIST run never finished");
    if (status.running)
      bench_error("RUNNING still set with DONE");
  endtask

  // frames
  function automatic frame_setup channel_frame(int channel, string name, int sw, int sh, int dw, int dh);
    frame_setup setup;
    setup = new($sformatf("ch%0d_%s", channel, name), sw, sh, dw, dh);
    smooth_image(setup.model, random);
    setup.place(channel * 32'h4_0000, channel * 32'h4_0000 + 32'h3_0000, channel * 32'h4_0000 + 32'h2_0000, 64, 32, 64);
    return setup;
  endfunction

  task automatic program_channel(input int channel, input frame_setup setup);
    frames[channel] = null;
    setup.store(random);
    for (int index = 2; index <= 9; index++)
      ahb_write(channel_address(channel, index), setup.register_value(index));
    frames[channel] = setup;
  endtask

  task automatic start_channel(input int channel, input bit irq_enable);
    ahb_write(channel_address(channel, REG_CTRL), {30'b0, irq_enable, 1'b1});
    start_cycle[channel] = ahb_start_cycle;
    done_cycle[channel] = -1;
  endtask

  // Polls BUSY_STATUS; a channel's end is the first poll that finds it idle.
  task automatic wait_channels(input logic [7:0] mask, input longint limit);
    logic [31:0] value;
    longint begin_cycle;
    begin_cycle = cycle;
    do begin
      ahb_read(ADDR_BUSY_STATUS, value);
      for (int c = 0; c < CHANNELS; c++)
        if (mask[c] && !value[c] && done_cycle[c] < 0)
          done_cycle[c] = cycle;
    end while ((value[7:0] & mask) != 0 && cycle - begin_cycle < limit);
    if ((value[7:0] & mask) != 0)
      bench_error($sformatf("channels 0x%02x still busy after %0d cycles", value[7:0] & mask, limit));
  endtask

  task automatic check_frames(input logic [7:0] mask, input logic [31:0] status_bits [CHANNELS]);
    for (int c = 0; c < CHANNELS; c++)
      if (mask[c]) begin
        if (frames[c].missing_writes() != 0)
          bench_error($sformatf("%s: %0d block rows never written", frames[c].name, frames[c].missing_writes()));
        ahb_expect(channel_address(c, REG_STATUS), 32'h1F, status_bits[c], $sformatf("channel %0d status", c));
        ahb_write(channel_address(c, REG_STATUS), 32'h1F);
      end
  endtask

  task automatic start_frames(input logic [7:0] mask, input string name, input int sw, input int sh, input int dw,
                              input int dh, input bit irq_enable = 1'b0);
    frame_setup setup;
    real scale_x;
    real scale_y;
    // Source positions run from 10% before the plane to 10% past it, so every channel clamps at each edge.
    for (int c = 0; c < CHANNELS; c++)
      if (mask[c]) begin
        setup = channel_frame(c, name, sw, sh, dw, dh);
        scale_x = 1.2 * sw / dw;
        scale_y = 1.2 * sh / (16 * (setup.model.node_rows - 1));
        affine_mesh(setup.model, -0.1 * sw, -0.1 * sh, scale_x, scale_y, 0.01 * c, 1.5);
        program_channel(c, setup);
      end
    for (int c = 0; c < CHANNELS; c++)
      if (mask[c])
        start_channel(c, irq_enable);
  endtask

  task automatic run_frames(input logic [7:0] mask, input string name, input int sw, input int sh, input int dw,
                            input int dh);
    start_frames(mask, name, sw, sh, dw, dh);
    finish_frames(mask);
  endtask

  task automatic finish_frames(input logic [7:0] mask);
    logic [31:0] done_bits [CHANNELS];
    wait_channels(mask, 200000);
    for (int c = 0; c < CHANNELS; c++)
      done_bits[c] = STATUS_DONE;
    check_frames(mask, done_bits);
  endtask

  task automatic wait_clk(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  // runs
  task automatic test_workload();
    real pixels_per_cycle;
    real lowest;
    logic [31:0] done_bits [CHANNELS];
    int lowest_channel;
    ahb_write(ADDR_CHAN_EN, 32'hFF);
    for (int c = 0; c < CHANNELS; c++) begin
      frames[c] = channel_frame(c, "workload", 256, 72, 256, 72);
      barrel_mesh(frames[c].model, 0.08 + 0.005 * c);
      program_channel(c, frames[c]);
    end
    foreach (refill_bursts[c])
      refill_bursts[c] = 0;
    for (int c = 0; c < CHANNELS; c++)
      start_channel(c, 1'b1);
    wait_channels(8'hFF, 400000);
    lowest = 1.0e9;
    lowest_channel = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      pixels_per_cycle = real'(frames[c].model.dst_width * frames[c].model.dst_height) /
                         real'(done_cycle[c] - start_cycle[c]);
      $display("channel %0d: %0d cycles from START to DONE, %0.3f pixels a cycle, %0d refill bursts (%0d for the tiles touched)",
               c, done_cycle[c] - start_cycle[c], pixels_per_cycle, refill_bursts[c], frames[c].tile_bursts());
      if (refill_bursts[c] > frames[c].tile_bursts())
        bench_error($sformatf("channel %0d: %0d refill bursts, more than the %0d of the tiles its frame touches", c,
                              refill_bursts[c], frames[c].tile_bursts()));
      if (pixels_per_cycle < lowest) begin
        lowest = pixels_per_cycle;
        lowest_channel = c;
      end
    end
    $display("%0d read bursts, %0d writes", reads_accepted, writes_accepted);
    $display("FIGURE pixels_per_cycle %0.3f", lowest);
    if (lowest < 0.6)
      bench_error($sformatf("channel %0d gives %0.3f pixels a cycle, below 0.6", lowest_channel, lowest));

    // The specification asks for 0.6. This run has measured 0.864 on its slowest channel, and a floor a
    // little below it catches the lookahead and replacement faults that cost cycles but no pixel value.
    if (lowest < 0.82)
      bench_error($sformatf("channel %0d gives %0.3f pixels a cycle, below the bench's regression bound of 0.82",
                            lowest_channel, lowest));

    // every channel interrupts, and clearing DONE lowers irq
    ahb_expect(ADDR_IRQ_STATUS, 32'hFF, 32'hFF, "IRQ_STATUS after the workload");
    wait_hclk(8);
    if (irq !== 1'b1)
      bench_error("irq low with every channel done");
    for (int c = 0; c < CHANNELS; c++)
      done_bits[c] = STATUS_DONE;
    check_frames(8'hFF, done_bits);
    wait_hclk(12);
    if (irq !== 1'b0)
      bench_error("irq still high after DONE was cleared");
    ahb_expect(ADDR_IRQ_STATUS, 32'hFF, 32'h00, "IRQ_STATUS after clearing DONE");
  endtask

  task automatic wait_hclk(input int cycles);
    repeat (cycles) @(negedge hclk);
  endtask

  // requests during frames are refused, requests after them run; a frame after each run is checked
  task automatic test_bist();
    bist_status_t status;
    bist_status_t tap_status;
    logic [31:0] value;
    longint request_cycle;
    longint cycles;
    bit error;
    ahb_write(ADDR_CHAN_EN, 32'hFF);

    // TAP request during a frame
    start_frames(8'b0010_0001, "bist_a", 96, 40, 64, 32);
    tap_bist_request();
    ahb_read(ADDR_BUSY_STATUS, value);
    if (value[7:0] == 0)
      bench_error("frames ended before the TAP request could be judged");
    ahb_bist_status(status, 1'b0);
    compare_bist_flags(status, 1'b0, 1'b1, 1'b0, "TAP request during a frame");
    tap_bist_status(tap_status);
    compare_bist_flags(tap_status, 1'b0, 1'b1, 1'b0, "TAP request during a frame, read by TAP");
    finish_frames(8'b0010_0001);

    // AHB request after it runs; a channel register access meanwhile is refused
    ahb_write(ADDR_BIST_CTRL, 32'h1);
    request_cycle = ahb_start_cycle;
    ahb_access(1'b0, channel_address(2, REG_STATUS), 32'h0, value, error);
    if (!error)
      bench_error("channel register read during a BIST run answered OKAY");
    ahb_expect(ADDR_BIST_CTRL, 32'hFFFF_FFFF, 32'h0, "BIST_CTRL reads 0");
    ahb_bist_status(status, 1'b0);
    compare_bist_flags(status, 1'b0, 1'b0, 1'b1, "BIST run in progress");
    wait_bist_done(request_cycle, cycles);
    $display("FIGURE bist_cycles %0d", cycles);
    if (cycles > BIST_LIMIT)
      bench_error($sformatf("BIST took %0d cycles, more than %0d", cycles, BIST_LIMIT));
    ahb_bist_status(status);
    compare_bist(status, 1'b1, 1'b1, 1'b0, 1'b0, 0, 127, '0, "AHB run");
    tap_bist_status(tap_status);
    compare_bist(tap_status, 1'b1, 1'b1, 1'b0, 1'b0, 0, 127, '0, "AHB run, read by TAP");


    // AHB request during the frame after the run
    start_frames(8'b1000_0100, "bist_b", 96, 40, 64, 32);
    ahb_write(ADDR_BIST_CTRL, 32'h1);
    ahb_read(ADDR_BUSY_STATUS, value);
    if (value[7:0] == 0)
      bench_error("frames ended before the AHB request could be judged");
    ahb_bist_status(status);
    compare_bist(status, 1'b1, 1'b1, 1'b1, 1'b0, 0, 127, '0, "AHB request during a frame");
    tap_bist_status(tap_status);
    compare_bist(tap_status, 1'b1, 1'b1, 1'b1, 1'b0, 0, 127, '0, "AHB request during a frame, read by TAP");
    finish_frames(8'b1000_0100);

    // TAP request after it runs; an AHB request during that run is refused and the run goes on
    request_cycle = cycle;
    tap_bist_request();
    ahb_bist_status(status, 1'b0);
    compare_bist_flags(status, 1'b0, 1'b0, 1'b1, "TAP run in progress");
    ahb_write(ADDR_BIST_CTRL, 32'h1);
    ahb_bist_status(status, 1'b0);
    compare_bist_flags(status, 1'b0, 1'b1, 1'b1, "AHB request during a run");
    wait_bist_done(request_cycle, cycles);
    $display("TAP request to DONE: %0d cycles", cycles);
    ahb_bist_status(status);
    compare_bist(status, 1'b1, 1'b1, 1'b1, 1'b0, 0, 127, '0, "TAP run");
    tap_bist_status(tap_status);
    compare_bist(tap_status, 1'b1, 1'b1, 1'b1, 1'b0, 0, 127, '0, "TAP run, read by TAP");
    run_frames(8'hFF, "bist_c", 96, 40, 64, 32);
  endtask

  // Disabled channels keep their macros in the run; blocked writes during the second background fail every macro.
  task automatic test_bist_disabled();
    bist_status_t status;
    bist_status_t tap_status;
    logic [31:0] value;
    logic [127:0] captured;
    longint request_cycle;
    longint cycles;
    bit error;
    bit refused_seen;
    real offsets[8];
    real offset;
    logic [31:0] read_value;
    bit write_error;
    frame_setup setup;
    ahb_write(ADDR_CHAN_EN, 32'h5A);
    ahb_expect(ADDR_CHAN_EN, 32'hFF, 32'h5A, "CHAN_EN");
    ahb_expect_error(1'b0, channel_address(0, 2), "disabled channel");
    ahb_expect_error(1'b1, channel_address(7, 2), "disabled channel");

    // A TAP request placed inside an AHB START write is refused; placed before it, the run goes and the write gets ERROR.
    offsets = '{10.0, 6.0, 14.0, 3.0, 18.0, 8.0, 12.0, 22.0};
    refused_seen = 1'b0;
    foreach (offsets[k]) begin
      if (refused_seen)
        break;
      offset = offsets[k];
      setup = channel_frame(1, $sformatf("race_%0d", k), 64, 24, 64, 16);
      barrel_mesh(setup.model, 0.05);
      program_channel(1, setup);
      tap_expect_ir_capture(IR_BIST_CTRL);
      tap_shift_dr(128'h1, 1, captured, 1'b1);
      fork
        begin
          // Update-DR takes effect at the falling edge that ends this step
          tap_move(1'b1);
          tap_move(1'b0);
        end
        begin
          #(2.0 * TCK_HALF - offset);
          ahb_access(1'b1, channel_address(1, REG_CTRL), 32'h1, read_value, write_error);
          start_cycle[1] = ahb_start_cycle;
          done_cycle[1] = -1;
        end
      join
      wait_clk(40);
      ahb_bist_status(status, 1'b0);
      if (status.refused) begin
        refused_seen = 1'b1;
        $display("BIST request %0.1f ns into a START write: refused", offset);
        if (write_error)
          bench_error("START write that held off a BIST request answered ERROR");
        finish_frames(8'b0000_0010);
      end else if (status.running || status.done) begin
        $display("BIST request %0.1f ns into a START write: ran", offset);
        if (!write_error)
          bench_error("START write answered OKAY and a BIST run was accepted as well");
        wait_bist_done(cycle, cycles);
        ahb_bist_status(status);
        compare_bist(status, 1'b1, 1'b1, 1'b0, 1'b0, 0, 127, '0, "run beside a START write");
        if (setup.checked_writes != 0)
          bench_error("channel wrote output after a START answered ERROR");
      end else begin
        bench_error("BIST request neither refused nor run");
      end
    end
    if (!refused_seen)
      bench_error("no BIST request landed inside a register access");

    // run with test_mode raised over the second background
    ahb_write(ADDR_BIST_CTRL, 32'h1);
    request_cycle = ahb_start_cycle;
    ahb_expect_error(1'b0, channel_address(3, REG_STATUS), "channel register during BIST");
    ahb_expect_error(1'b1, channel_address(4, 2), "channel register during BIST");
    ahb_expect(ADDR_CHAN_EN, 32'hFF, 32'h5A, "CHAN_EN during BIST");
    while (cycle - request_cycle < 2700)
      @(negedge clk);
    test_mode = 1'b1;
    wait_bist_done(request_cycle, cycles);
    wait_clk(20);
    test_mode = 1'b0;
    ahb_bist_status(status);
    compare_bist(status, 1'b1, 1'b0, 1'b0, 1'b0, 80, 0, {80{1'b1}}, "run with blocked macros");
    tap_bist_status(tap_status);
    compare_bist(tap_status, 1'b1, 1'b0, 1'b0, 1'b0, 80, 0, {80{1'b1}}, "run with blocked macros, read by TAP");

    // a clean run with the same channels disabled passes and clears the map
    ahb_write(ADDR_BIST_CTRL, 32'h1);
    request_cycle = ahb_start_cycle;
    wait_bist_done(request_cycle, cycles);
    ahb_bist_status(status);
    compare_bist(status, 1'b1, 1'b1, 1'b0, 1'b0, 0, 127, '0, "clean run with channels disabled");

    // the disabled channels work once enabled
    ahb_write(ADDR_CHAN_EN, 32'hFF);
    run_frames(8'hFF, "after_bist", 96, 40, 64, 32);
  endtask

  // rst_n alone, in mid-traffic
  task automatic test_reset_engine();
    bist_status_t status;
    logic [31:0] value;
    bit error;
    int attempts;
    longint release_cycle;
    logic [15:0] addresses[4];
    ahb_write(ADDR_CHAN_EN, 32'hFF);
    start_frames(8'hFF, "cut", 256, 56, 256, 48);
    ahb_write(ADDR_BIST_CTRL, 32'h1);
    ahb_bist_status(status, 1'b0);
    compare_bist_flags(status, 1'b0, 1'b1, 1'b0, "request before the reset");
    wait_clk(2000);
    ahb_write(channel_address(1, 2), 32'h00AB_C000);
    attempts = 0;
    while ((reads.outstanding() == 0 || response_due.size() == 0) && attempts < 20000) begin
      @(negedge clk);
      attempts++;
    end
    if (reads.outstanding() == 0 || response_due.size() == 0)
      bench_error("no read and write in flight to cut with the reset");

    // assertion at a time unrelated to either clock
    #(0.137 + 0.001 * random.range(0, 900));
    rst_n = 1'b0;
    for (int c = 0; c < CHANNELS; c++)
      frames[c] = null;
    wait_clk(RESET_SETTLE);

    // every AHB access gets ERROR; the TAP works and drops its request
    addresses[0] = channel_address(1, 2);
    addresses[1] = channel_address(6, REG_STATUS);
    addresses[2] = ADDR_ID;
    addresses[3] = ADDR_BIST_CTRL;
    foreach (addresses[k]) begin
      ahb_access(k % 2 == 0, addresses[k], 32'h0DEA_D000 | k, value, error);
      if (!error)
        bench_error($sformatf("access to 0x%04x during rst_n answered OKAY", addresses[k]));
    end
    tap_read_idcode();
    tap_bist_request();
    tap_bist_status(status);
    compare_bist(status, 1'b0, 1'b0, 1'b0, 1'b0, 0, 127, '0, "TAP BIST_STATUS during rst_n");
    wait_clk(100);

    // release, then an access in the first hclk cycle, and one 64 cycles later that must be performed
    rst_n = 1'b1;
    release_cycle = cycle;
    @(posedge hclk);
    ahb_access(1'b0, channel_address(1, 2), 32'h0, value, error);
    if (!error && value !== 32'h0)
      bench_error($sformatf("first read after rst_n gives 0x%08x, expected the reset value", value));
    $display("first access after rst_n: %s", error ? "ERROR" : "OKAY");
    while (cycle < release_cycle + 64)
      @(negedge clk);
    ahb_expect(ADDR_CHAN_EN, 32'hFFFF_FFFF, 32'h0, "CHAN_EN after rst_n");
    ahb_write(ADDR_CHAN_EN, 32'hFF);
    ahb_expect(channel_address(1, 2), 32'hFFFF_FFFF, 32'h0, "SRC_BASE after rst_n");
    ahb_expect(channel_address(3, REG_STATUS), 32'hFFFF_FFFF, 32'h0, "STATUS after rst_n");
    ahb_expect(ADDR_BUSY_STATUS, 32'hFF, 32'h0, "BUSY_STATUS after rst_n");
    wait_clk(200);
    ahb_expect(ADDR_BIST_STATUS, 32'hFFFF_FFFF, 32'h0003_F800, "no BIST run from requests during rst_n");
    run_frames(8'hFF, "after_reset", 96, 40, 64, 32);
  endtask

  // hresetn alone, in mid-traffic and mid-access
  task automatic test_reset_ahb();
    logic [31:0] value;
    bit error;
    real delay;
    int traffic_before;
    ahb_write(ADDR_CHAN_EN, 32'hFF);
    start_frames(8'b0000_1000, "irq_source", 64, 24, 64, 16, 1'b1);
    wait_channels(8'b0000_1000, 100000);
    wait_hclk(8);
    if (irq !== 1'b1)
      bench_error("irq low with a channel done and IRQ_EN set");
    ahb_write(channel_address(3, 2), 32'h0000_1000);
    ahb_write(channel_address(3, 8), 32'h0000_2000);
    start_frames(8'b0100_0010, "across_hresetn", 192, 40, 128, 40);
    wait_clk(1000);

    // hresetn falls inside the wait states of a write
    delay = 3.0 + 0.001 * random.range(0, 4000);
    fork
      ahb_access(1'b1, channel_address(3, 2), 32'h0000_5000, value, error);
      begin
        #(delay);
        hresetn = 1'b0;
      end
    join
    if (!ahb_cut)
      $display("write finished before hresetn fell");
    ahb_drive_address(-1);
    traffic_before = writes_accepted + reads_accepted;

    // A transfer presented during the reset must not be taken.
    wait_hclk(4);
    ahb_hsel = 1'b1;
    ahb_htrans = HTRANS_NONSEQ;
    ahb_hwrite = 1'b1;
    ahb_haddr = channel_address(3, 8);
    ahb_hsize = 3'd2;
    wait_hclk(3);
    ahb_hwdata = 32'hBAD0_0000;
    wait_hclk(3);
    ahb_drive_address(-1);
    wait_hclk(40);
    if (writes_accepted + reads_accepted == traffic_before)
      bench_error("no AXI traffic during hresetn");

    // release at a falling hclk edge with the first transfer in the same cycle
    @(negedge hclk);
    ahb_list.delete();
    ahb_list.push_back(ahb_item(1'b1, channel_address(3, 5), 32'h0012_3450));
    hresetn = 1'b1;
    ahb_run_now();
    if (!ahb_list[0].done || ahb_list[0].error)
      bench_error("write in the first cycle after hresetn not answered OKAY");
    ahb_expect(channel_address(3, 5), 32'hFFFF_FFFF, 32'h0012_3450, "write in the first cycle after hresetn");
    ahb_read(channel_address(3, 2), value);
    if (value !== 32'h0000_1000 && value !== 32'h0000_5000)
      bench_error($sformatf("write cut by hresetn left 0x%08x", value));
    ahb_expect(channel_address(3, 8), 32'hFFFF_FFFF, 32'h0000_2000, "transfer offered during hresetn");
    if (irq !== 1'b1)
      bench_error("irq not back after hresetn");
    finish_frames(8'b0100_0010);
    if (frames[3].missing_writes() != 0)
      bench_error("irq source frame incomplete");
  endtask

  // starts the queued transfers at the current falling edge
  task automatic ahb_run_now();
    int address_index;
    int data_index;
    int steps;
    bit ready;
    ahb_cut = 1'b0;
    address_index = 0;
    data_index = -1;
    steps = 0;
    ahb_start_cycle = cycle;
    ahb_drive_address(address_index);
    forever begin
      ready = ahb_hreadyout;
      if (data_index >= 0 && ready) begin
        ahb_list[data_index].rdata = ahb_hrdata;
        ahb_list[data_index].error = ahb_hresp;
        ahb_list[data_index].done = 1'b1;
      end
      @(negedge hclk);
      steps++;
      if (steps > AHB_TIMEOUT) begin
        bench_error("AHB transfer not finished");
        ahb_drive_address(-1);
        return;
      end
      if (ready) begin
        data_index = address_index;
        address_index = -1;
        ahb_drive_address(-1);
        ahb_hwdata = (data_index >= 0) ? ahb_list[data_index].wdata : random.next();
        if (data_index < 0)
          break;
      end
    end
  endtask

  // tap_trst_n alone, in mid-shift
  task automatic test_reset_tap();
    bist_status_t status;
    longint request_cycle;
    longint cycles;
    logic [127:0] captured;
    logic [3:0] ir;
    real delay;
    ahb_write(ADDR_CHAN_EN, 32'hFF);
    tap_reset();
    tap_read_idcode();
    start_frames(8'b0001_0100, "across_trst", 192, 40, 128, 40);

    // trst falls during a BIST_STATUS shift, and a BIST request is clocked in while it is low
    tap_expect_ir_capture(IR_BIST_STATUS);
    delay = 300.0 + 0.001 * random.range(0, 20000);
    tap_check_enable = 1'b0;
    fork
      tap_shift_dr('0, 98, captured);
      begin
        #(delay);
        tap_trst_n = 1'b0;
      end
    join
    tap_shift_ir(IR_BIST_CTRL, ir);
    tap_shift_dr(128'h1, 1, captured);
    tap_reset();
    tap_shift_ir(IR_BIST_CTRL, ir);
    tap_shift_dr(128'h1, 1, captured);
    tap_check_enable = 1'b1;
    ahb_bist_status(status, 1'b0);
    compare_bist_flags(status, 1'b0, 1'b0, 1'b0, "BIST request clocked during tap_trst_n");

    // release between edges, then IDCODE from the first TCK cycle
    #(3.3);
    tap_trst_n = 1'b1;
    #(4.1);
    tap_move(1'b0);
    tap_shift_dr('0, 32, captured);
    if (captured[31:0] !== IDCODE)
      bench_error($sformatf("IDCODE after tap_trst_n reads 0x%08x", captured[31:0]));
    tap_read_idcode();
    finish_frames(8'b0001_0100);
    ahb_bist_status(status, 1'b0);
    compare_bist_flags(status, 1'b0, 1'b0, 1'b0, "after the TAP reset");
    tap_bist_status(status);
    compare_bist_flags(status, 1'b0, 1'b0, 1'b0, "after the TAP reset, read by TAP");

    // a run already accepted goes on through a TAP reset
    request_cycle = cycle;
    tap_bist_request();
    ahb_bist_status(status, 1'b0);
    compare_bist_flags(status, 1'b0, 1'b0, 1'b1, "TAP run in progress");
    #(1.7);
    tap_trst_n = 1'b0;
    wait_clk(500);
    tap_trst_n = 1'b1;
    wait_bist_done(request_cycle, cycles);
    ahb_bist_status(status);
    compare_bist(status, 1'b1, 1'b1, 1'b0, 1'b0, 0, 127, '0, "run across a TAP reset");
  endtask

  // Every channel runs a frame with heavy cache pressure, on a memory whose latency runs from 0 to 128 cycles
  // so that both back-to-back beats and a full miss queue occur; three channels see error responses.
  task automatic test_errors();
    logic [31:0] expected_bits [CHANNELS];
    ahb_write(ADDR_CHAN_EN, 32'hFF);
    reads.latency_min = 0;
    reads.latency_max = 128;
    for (int c = 0; c < CHANNELS; c++) begin
      expected_bits[c] = STATUS_DONE;
      frames[c] = channel_frame(c, "errors", 320, 112, 64, 32);
      affine_mesh(frames[c].model, 8.0 + 3.0 * c, 4.0, 2.4, 1.9, 0.1, 5.0);
    end
    reads.error_low.push_back(frames[0].src_base + 12 * frames[0].src_stride);
    reads.error_high.push_back(frames[0].src_base + 14 * frames[0].src_stride);
    reads.error_low.push_back(frames[6].mesh_base + frames[6].mesh_stride);
    reads.error_high.push_back(frames[6].mesh_base + frames[6].mesh_stride + 128);
    write_error_low.push_back(frames[0].dst_base + 20 * frames[0].dst_stride);
    write_error_high.push_back(frames[0].dst_base + 20 * frames[0].dst_stride + 16);
    write_error_low.push_back(frames[3].dst_base + 7 * frames[3].dst_stride);
    write_error_high.push_back(frames[3].dst_base + 9 * frames[3].dst_stride);
    expected_bits[0] = STATUS_DONE | STATUS_RD_ERR | STATUS_WR_ERR;
    expected_bits[3] = STATUS_DONE | STATUS_WR_ERR;
    expected_bits[6] = STATUS_DONE | STATUS_RD_ERR;
    for (int c = 0; c < CHANNELS; c++)
      program_channel(c, frames[c]);
    for (int c = 0; c < CHANNELS; c++)
      start_channel(c, 1'b0);
    wait_channels(8'hFF, 400000);
    if (reads.error_bursts < 2)
      bench_error("read errors not injected");
    check_frames(8'hFF, expected_bits);
  endtask

  // TCK stopped and tap_trst_n low from time zero: no run may start
  task automatic test_tap_boot();
    bist_status_t status;
    logic [127:0] captured;
    logic [3:0] ir;
    for (int k = 0; k < 6; k++) begin
      wait_clk(500);
      ahb_bist_status(status, 1'b0);
      compare_bist_flags(status, 1'b0, 1'b0, 1'b0, "TAP held in reset");
      if (tap_tdo_en !== 1'b0)
        bench_error("tap_tdo_en high with the TAP held in reset");
    end
    ahb_write(ADDR_CHAN_EN, 32'hFF);
    run_frames(8'b0000_0001, "tap_boot", 96, 40, 64, 32);

    // release the TAP and use it
    tap_trst_n = 1'b1;
    #(7.0);
    tap_move(1'b0);
    tap_shift_dr('0, 32, captured);
    if (captured[31:0] !== IDCODE)
      bench_error($sformatf("IDCODE after power-up reads 0x%08x", captured[31:0]));
    tap_read_idcode();

    // BYPASS, and an unused code selecting it
    tap_expect_ir_capture(IR_BYPASS);
    tap_shift_dr(128'hB5, 9, captured);
    if (captured[8:1] !== 8'hB5 || captured[0] !== 1'b0)
      bench_error($sformatf("BYPASS shifts 0x%03x", captured[8:0]));
    tap_expect_ir_capture(4'b0111);
    tap_shift_dr(128'h5A, 9, captured);
    if (captured[8:1] !== 8'h5A)
      bench_error($sformatf("unused instruction shifts 0x%03x, expected BYPASS", captured[8:0]));
    tap_bist_status(status);
    compare_bist_flags(status, 1'b0, 1'b0, 1'b0, "TAP status after boot");
    tap_reset();
    tap_shift_dr('0, 32, captured);
    if (captured[31:0] !== IDCODE)
      bench_error("Test-Logic-Reset does not select IDCODE");
  endtask

  task automatic test_registers();
    int coef[COEFS];
    logic [31:0] value;
    logic [31:0] done_bits [CHANNELS];
    bit error;
    reset_table(coef);
    ahb_expect(ADDR_ID, 32'hFFFF_FFFF, 32'h4457_0100, "ID");
    ahb_expect(ADDR_CHAN_EN, 32'hFF, 32'h00, "CHAN_EN reset");
    ahb_expect(ADDR_IRQ_STATUS, 32'hFF, 32'h00, "IRQ_STATUS reset");
    ahb_expect(ADDR_BUSY_STATUS, 32'hFF, 32'h00, "BUSY_STATUS reset");
    ahb_expect(ADDR_BIST_STATUS, 32'hFFFF_FFFF, 32'h0003_F800, "BIST_STATUS reset");
    for (int k = 0; k < 3; k++)
      ahb_expect(ADDR_BIST_MAP0 + 4 * k, 32'hFFFF_FFFF, 32'h0, "BIST map reset");
    ahb_expect(ADDR_BIST_CTRL, 32'hFFFF_FFFF, 32'h0, "BIST_CTRL reads 0");

    // writes to read-only registers are answered OKAY and change nothing
    ahb_write(ADDR_ID, 32'h0);
    ahb_write(ADDR_IRQ_STATUS, 32'hFF);
    ahb_write(ADDR_BUSY_STATUS, 32'hFF);
    ahb_write(ADDR_BIST_STATUS, 32'hFFFF_FFFF);
    ahb_write(ADDR_BIST_MAP0 + 8, 32'hFFFF_FFFF);
    ahb_expect(ADDR_ID, 32'hFFFF_FFFF, 32'h4457_0100, "ID after a write");
    ahb_expect(ADDR_BIST_STATUS, 32'hFFFF_FFFF, 32'h0003_F800, "BIST_STATUS after a write");
    ahb_expect(ADDR_BIST_MAP0 + 8, 32'hFFFF_FFFF, 32'h0, "BIST_MAP2 after a write");
    ahb_expect(ADDR_BUSY_STATUS, 32'hFFFF_FFFF, 32'h0, "BUSY_STATUS after a write");
    ahb_expect_error(1'b0, channel_address(0, 2), "channel with CHAN_EN 0");
    ahb_write(ADDR_CHAN_EN, 32'hFFFF_FF3C);
    ahb_expect(ADDR_CHAN_EN, 32'hFF, 32'h3C, "CHAN_EN");
    ahb_expect_error(1'b1, channel_address(6, 2), "channel with CHAN_EN 0");
    ahb_write(ADDR_CHAN_EN, 32'hFF);

    // bad transfers
    ahb_expect_error(1'b0, 16'h0024, "unmapped");
    ahb_expect_error(1'b1, 16'h0100, "unmapped");
    ahb_expect_error(1'b0, 16'h7FFC, "unmapped");
    ahb_expect_error(1'b0, 16'h0006, "unaligned");
    ahb_expect_error(1'b0, 16'h0004, "byte transfer", 3'd0);
    ahb_expect_error(1'b1, channel_address(2, 2), "halfword transfer", 3'd1);
    ahb_expect(channel_address(2, 2), 32'hFFFF_FFFF, 32'h0, "after a refused halfword write");
    ahb_list.delete();
    ahb_list.push_back(ahb_item(1'b1, channel_address(2, 3), 32'hFFFF_FFFF, 3'd2, HTRANS_IDLE));
    ahb_list.push_back(ahb_item(1'b0, channel_address(2, 3), 32'h0, 3'd2, HTRANS_BUSY));
    ahb_run();
    foreach (ahb_list[k])
      if (ahb_list[k].error || ahb_list[k].waits != 0)
        bench_error("IDLE or BUSY transfer not answered with zero-wait OKAY");
    ahb_expect(channel_address(2, 3), 32'hFFFF_FFFF, 32'h0, "after an IDLE write");

    // incrementing burst: NONSEQ then SEQ, pipelined
    for (int index = 2; index <= 5; index++)
      ahb_write(channel_address(5, index), 32'h40 * index);
    ahb_list.delete();
    for (int index = 2; index <= 5; index++) begin
      ahb_list.push_back(ahb_item(1'b0, channel_address(5, index), 32'h0, 3'd2,
                                  (index == 2) ? HTRANS_NONSEQ : HTRANS_SEQ));
      ahb_list[ahb_list.size() - 1].burst = 3'd3;
    end
    ahb_run();
    foreach (ahb_list[k])
      if (ahb_list[k].error || ahb_list[k].rdata !== 32'h40 * (k + 2))
        bench_error($sformatf("burst beat %0d reads 0x%08x", k, ahb_list[k].rdata));

    // reset values through the bridge
    for (int c = 0; c < CHANNELS; c++)
      for (int index = 0; index <= 9; index++)
        if (!(c == 5 && index >= 2 && index <= 5))
          ahb_expect(channel_address(c, index), 32'hFFFF_FFFF, 32'h0, $sformatf("channel %0d reset value", c));
    for (int c = 0; c < CHANNELS; c++)
      for (int k = 0; k < COEFS; k++)
        ahb_expect(channel_address(c, REG_COEF + k), 32'hFFFF_FFFF, coef[k] & 32'h3FF,
                   $sformatf("channel %0d reset coefficient", c));

    // every configuration register of every channel holds its own pattern
    for (int c = 0; c < CHANNELS; c++)
      for (int index = 2; index <= 9; index++)
        if (c != 5)
          ahb_write(channel_address(c, index), 32'hA5C3_9E70 ^ (32'h0101_0110 * index) ^ (32'h1000_2040 * c));
    for (int c = 0; c < CHANNELS; c++)
      for (int index = 2; index <= 9; index++)
        if (c != 5)
          ahb_expect(channel_address(c, index), 32'hFFFF_FFFF, (32'hA5C3_9E70 ^ (32'h0101_0110 * index) ^
                     (32'h1000_2040 * c)) & field_mask(index), $sformatf("channel %0d register pattern", c));

    // a busy channel ignores configuration and START, and a START alone sets CFG_IGNORED
    start_frames(8'b0001_0000, "busy_writes", 96, 40, 96, 40);
    ahb_expect(ADDR_BUSY_STATUS, 32'hFF, 32'h10, "BUSY_STATUS");
    ahb_write(channel_address(4, REG_CTRL), 32'h1);
    ahb_expect(channel_address(4, REG_STATUS), 32'h1F, STATUS_BUSY | STATUS_CFG_IGNORED, "status after a START while busy");
    ahb_write(channel_address(4, REG_STATUS), STATUS_CFG_IGNORED);
    ahb_expect(channel_address(4, REG_STATUS), 32'h1F, STATUS_BUSY, "status after clearing CFG_IGNORED");
    ahb_write(channel_address(4, 2), 32'h0007_0000);
    ahb_write(channel_address(4, REG_COEF + 9), 32'h0000_0100);
    ahb_write(channel_address(4, REG_CTRL), 32'h3);
    ahb_expect(channel_address(4, 2), 32'hFFFF_FFFF, frames[4].src_base, "SRC_BASE after an ignored write");
    ahb_expect(channel_address(4, REG_STATUS), 32'h1F, STATUS_BUSY | STATUS_CFG_IGNORED, "status of a busy channel");
    wait_channels(8'b0001_0000, 100000);
    for (int c = 0; c < CHANNELS; c++)
      done_bits[c] = STATUS_DONE | STATUS_CFG_IGNORED;
    check_frames(8'b0001_0000, done_bits);
    ahb_expect(channel_address(4, REG_STATUS), 32'h1F, 32'h0, "status after clearing");

    // irq follows IRQ_EN and DONE
    run_frames_irq(3);
  endtask

  task automatic run_frames_irq(input int channel);
    start_frames(8'b1 << channel, "irq", 64, 40, 64, 32);
    ahb_write(channel_address(channel, REG_CTRL), 32'h2);
    wait_channels(8'b1 << channel, 100000);
    wait_hclk(8);
    if (irq !== 1'b1)
      bench_error("irq low after a frame with IRQ_EN");
    ahb_expect(ADDR_IRQ_STATUS, 32'hFF, 32'h1 << channel, "IRQ_STATUS");
    ahb_write(channel_address(channel, REG_CTRL), 32'h0);
    wait_hclk(12);
    if (irq !== 1'b0)
      bench_error("irq high after IRQ_EN was cleared");
    ahb_write(channel_address(channel, REG_CTRL), 32'h2);
    wait_hclk(12);
    if (irq !== 1'b1)
      bench_error("irq low after IRQ_EN was set again");
    ahb_write(channel_address(channel, REG_STATUS), STATUS_DONE);
    wait_hclk(12);
    if (irq !== 1'b0)
      bench_error("irq high after DONE was cleared");
    if (frames[channel].missing_writes() != 0)
      bench_error($sformatf("%s: %0d block rows never written", frames[channel].name, frames[channel].missing_writes()));
  endtask

  // Every AXI ready of the memory drops at random, the write readies also for stretches of 150 to 400 cycles,
  // and write responses come up to 40 cycles late. Each channel then runs two frames over the same planes,
  // the second on a new image, so a tile kept from the first frame would show in its pixels.
  task automatic test_stalls();
    ahb_write(ADDR_CHAN_EN, 32'hFF);
    read_stalls = 1'b1;
    write_stalls = 1'b1;
    run_frames(8'hFF, "stalls_a", 192, 40, 128, 40);
    run_frames(8'hFF, "stalls_b", 192, 40, 128, 40);
    $display("%0d long write stalls; cycles waited: %0d read address, %0d write address, %0d write data", write_holds,
             ar_wait_cycles, aw_wait_cycles, w_wait_cycles);
    if (write_holds < 4 || ar_wait_cycles == 0 || aw_wait_cycles == 0 || w_wait_cycles == 0)
      bench_error("too few AXI stalls to judge");
    read_stalls = 1'b0;
    write_stalls = 1'b0;
  endtask

  // One block a strip, so no lookahead, with every window on both tiles of a column pair (0 and 1, or 2 and 3).
  // Tile rows k, k + 4 and k + 8 of a column share a set. The path runs from row k down to row k + 5, back up
  // to row k, down to row k + 7, on to row k + 8, whose tiles need victims, and back up to row k + 4. Row k
  // is then the least recently used, and evicting row k + 4 instead would read it twice. Mesh row 3 comes
  // late, so the tag stage waits after strip 1 with that strip's last pixel, on row k, in its lookup register.
  function automatic frame_setup replacement_frame(int channel, int variant);
    frame_setup setup;
    real x;
    real y[6];
    x = 64.0 * (2 * (variant % 2) + 1) - 1.0;
    y = '{2.0, 46.0, 2.0, 60.0, 68.0, 36.0};
    setup = channel_frame(channel, $sformatf("replacement_%0d", variant), 256, 104, 16, 80);
    for (int j = 0; j < setup.model.node_rows; j++)
      for (int i = 0; i < setup.model.nodes_per_row; i++)
        setup.model.set_node(i, j, node_value(x), node_value(y[j] + 8.0 * (variant / 2)));
    return setup;
  endfunction

  // LRU update at a lookahead hit, as in the channel bench's cache run. Tiles A (2, 4), B (2, 0) and C (6, 4) share a
  // set. Block 0 reads A first and B last, so A is the older. The lookahead of block 3 at (15, 0) hits A and misses
  // D (2, 5), so it takes a lookup, which makes A the most recently used way. Its lookahead at (15, 5) then misses C,
  // which must take B. Row 0 of block 3 reads A again, so a lost LRU update shows as a second refill of A. A variant
  // moves the frame right by variant / 4 tile columns and down by variant % 4 tile rows, so 16 variants try every set.
  function automatic frame_setup lru_frame(int channel, int variant);
    frame_setup setup;
    real dx;
    real dy;
    dx = 64.0 * (variant / 4);
    dy = 8.0 * (variant % 4);
    setup = channel_frame(channel, $sformatf("lru_%0d", variant), 448 + int'(dx), 48 + int'(dy), 64, 16);
    setup.model.set_node(0, 0, node_value(130.0 + dx), node_value(34.0 + dy));
    setup.model.set_node(0, 1, node_value(210.0 + dx), node_value(dy));
    setup.model.set_node(1, 0, node_value(224.0 + dx), node_value(34.0 + dy));
    setup.model.set_node(1, 1, node_value(224.0 + dx), node_value(dy));
    for (int i = 2; i <= 3; i++) begin
      setup.model.set_node(i, 0, node_value(224.0 + dx), node_value(38.0 + dy));
      setup.model.set_node(i, 1, node_value(224.0 + dx), node_value(34.0 + dy));
    end
    setup.model.set_node(4, 0, node_value(160.0 + dx), node_value(38.0 + dy));
    setup.model.set_node(4, 1, node_value(1120.0 + dx), node_value(34.0 + dy));
    return setup;
  endfunction

  // A block covers 32 source columns from 32 bx + 16 and 16 rows from 16 by + 17. Every odd block enters a new
  // tile column halfway along its rows, and its last three pixel rows reach a new tile row, so only the right
  // windows and the windows of v = 15 of its lookahead find all its tiles before its pixels need them.
  function automatic frame_setup lookahead_frame(int channel);
    frame_setup setup;
    setup = channel_frame(channel, "lookahead", 512, 72, 240, 32);
    for (int j = 0; j < setup.model.node_rows; j++)
      for (int i = 0; i < setup.model.nodes_per_row; i++)
        setup.model.set_node(i, j, node_value(16.0 + 32.0 * i), node_value(17.0 + 16.0 * j));
    return setup;
  endfunction

  // A single strip of five pixel rows, eight source rows apart. Its lookaheads take row 0 alone, because
  // their next row would be v = 5, below the frame, in a tile row that no pixel reads.
  function automatic frame_setup short_frame(int channel);
    frame_setup setup;
    setup = channel_frame(channel, "short_strip", 256, 64, 64, 5);
    for (int j = 0; j < setup.model.node_rows; j++)
      for (int i = 0; i < setup.model.nodes_per_row; i++)
        setup.model.set_node(i, j, node_value(16.0 + 16.0 * i), node_value(4.0 + 128.0 * j));
    return setup;
  endfunction

  task automatic check_refills(input logic [7:0] mask);
    for (int c = 0; c < CHANNELS; c++)
      if (mask[c]) begin
        $display("%s: %0d refill bursts, %0d for the tiles touched", frames[c].name, refill_bursts[c],
                 frames[c].tile_bursts());
        if (refill_bursts[c] > frames[c].tile_bursts())
          bench_error($sformatf("%s: %0d refill bursts, more than the %0d of the tiles its windows touch",
                                frames[c].name, refill_bursts[c], frames[c].tile_bursts()));
      end
  endtask

  // Writes of one strip from the first row of block 1 to its end: 16 cycles a row, and one more for each refill
  // beat of the channel meanwhile, since a beat takes the banks from the reorder buffer for a cycle.
  task automatic check_write_spacing(input int channel, input int limit);
    int blocks;
    int strips;
    int first;
    int last;
    int beats;
    longint span;
    blocks = frames[channel].model.dst_width / 16;
    strips = frames[channel].model.dst_height / 16;
    if (write_cycles[channel].size() != blocks * strips * 16) begin
      bench_error($sformatf("%s: %0d writes timed, expected %0d", frames[channel].name, write_cycles[channel].size(),
                            blocks * strips * 16));
      return;
    end
    for (int s = 0; s < strips; s++) begin
      first = (s * blocks + 1) * 16;
      last = (s + 1) * blocks * 16 - 1;
      span = write_cycles[channel][last] - write_cycles[channel][first];
      beats = 0;
      foreach (refill_beats[channel][k])
        if (refill_beats[channel][k] >= write_cycles[channel][first] &&
            refill_beats[channel][k] < write_cycles[channel][last])
          beats++;
      $display("%s: strip %0d: %0d cycles for %0d rows with %0d refill beats, %0d over", frames[channel].name, s,
               span, last - first, beats, span - 16 * (last - first) - beats);
      if (span > 16 * (last - first) + beats + limit)
        bench_error($sformatf("%s: strip %0d took %0d cycles from block 1 on, over 16 a row, 1 a refill beat and %0d",
                              frames[channel].name, s, span, limit));
    end
  endtask

  task automatic run_cache_frames(input logic [7:0] mask, input string kind, input int variant = 0);
    logic [31:0] done_bits [CHANNELS];
    foreach (refill_bursts[c])
      refill_bursts[c] = 0;
    for (int c = 0; c < CHANNELS; c++)
      if (mask[c]) begin
        case (kind)
          "replacement": program_channel(c, replacement_frame(c, variant));
          "lookahead":   program_channel(c, lookahead_frame(c));
          "lru":         program_channel(c, lru_frame(c, (variant + c) % 16));
          default:       program_channel(c, short_frame(c));
        endcase
        write_cycles[c].delete();
        refill_beats[c].delete();
      end
    for (int c = 0; c < CHANNELS; c++)
      if (mask[c])
        start_channel(c, 1'b0);
    wait_channels(mask, 100000);
    for (int c = 0; c < CHANNELS; c++)
      done_bits[c] = STATUS_DONE;
    check_frames(mask, done_bits);
    check_refills(mask);
    if (kind == "lookahead")
      for (int c = 0; c < CHANNELS; c++)
        if (mask[c])
          check_write_spacing(c, 24);
  endtask

  // Replacement, short strip and LRU frames on every channel, then lookahead frames on one channel of each hub at a
  // time, so that the spine never holds back a write. Over the 16 rounds of LRU frames every channel tries every set.
  task automatic test_lookahead();
    ahb_write(ADDR_CHAN_EN, 32'hFF);
    slow_mesh_row = 3;
    slow_mesh_cycles = 6000;
    for (int variant = 0; variant < 8; variant++)
      run_cache_frames(8'hFF, "replacement", variant);
    slow_mesh_row = -1;
    run_cache_frames(8'hFF, "short_strip");
    for (int round = 0; round < 16; round++)
      run_cache_frames(8'hFF, "lru", round);
    run_cache_frames(8'b0000_0101, "lookahead");
    run_cache_frames(8'b0000_1010, "lookahead");
    run_cache_frames(8'b0101_0000, "lookahead");
    run_cache_frames(8'b1010_0000, "lookahead");
  endtask

  // One block a strip, so no lookahead keeps the front end's clock running for a frame's last block. In the first
  // frames the last mesh row comes 5,000 cycles late, so the last block is staged only after the block before it
  // has been written and the pixel stream has run dry. In the single block frames no pixel comes before it.
  task automatic test_last_block();
    logic [31:0] done_bits [CHANNELS];
    ahb_write(ADDR_CHAN_EN, 32'hFF);
    for (int c = 0; c < CHANNELS; c++) begin
      done_bits[c] = STATUS_DONE;
      write_cycles[c].delete();
      slow_mesh_due[c] = -1;
    end
    slow_mesh_row = 3;
    slow_mesh_cycles = 5000;
    start_frames(8'hFF, "late_row", 48, 72, 16, 40);
    wait_channels(8'hFF, 20000);
    check_frames(8'hFF, done_bits);
    slow_mesh_row = -1;

    // strip 1 must be written before the held mesh row is sent
    for (int c = 0; c < CHANNELS; c++) begin
      if (slow_mesh_due[c] < 0 || write_cycles[c].size() != 40) begin
        bench_error($sformatf("%s: mesh row 3 not held back, or %0d writes timed, expected 40", frames[c].name,
                              write_cycles[c].size()));
        continue;
      end
      $display("%s: strip 1 written by cycle %0d, mesh row 3 sent from cycle %0d, last strip written from %0d",
               frames[c].name, write_cycles[c][31], slow_mesh_due[c], write_cycles[c][32]);
      if (write_cycles[c][31] >= slow_mesh_due[c])
        bench_error($sformatf("%s: strip 1 still written when the last mesh row arrived", frames[c].name));
    end

    start_frames(8'hFF, "single_block", 48, 40, 16, 16);
    wait_channels(8'hFF, 20000);
    check_frames(8'hFF, done_bits);
  endtask

  // watchdog
  initial begin
    #(3_000_000.0);
    bench_error("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    error_count = 0;
    cycle = 0;
    reads_accepted = 0;
    writes_accepted = 0;
    reset_cycles = 0;
    hreset_cycles = 0;
    r_active = 1'b0;
    r_taken = 1'b0;
    b_active = 1'b0;
    b_taken = 1'b0;
    ahb_cut = 1'b0;
    ahb_start_cycle = 0;
    tap_check_enable = 1'b1;
    foreach (frames[c]) begin
      frames[c] = null;
      start_cycle[c] = 0;
      done_cycle[c] = -1;
    end
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random = new(seed);
    reads = new(seed * 13 + 5, 64, 128);
    stall_random = new(seed * 7 + 3);
    read_stalls = 1'b0;
    write_stalls = 1'b0;
    write_hold_until = 0;
    write_holds = 0;
    aw_wait_cycles = 0;
    w_wait_cycles = 0;
    ar_wait_cycles = 0;
    ar_held = 1'b0;
    aw_held = 1'b0;
    w_held = 1'b0;
    last_response_due = 0;
    slow_mesh_row = -1;
    slow_mesh_cycles = 0;

    // tap_trst_n starts high for a moment so that its fall resets the TAP even from a random start.
    rst_n = 1'b0;
    hresetn = 1'b0;
    tap_trst_n = 1'b1;
    tap_tck = 1'b0;
    tap_tms = 1'b1;
    tap_tdi = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    axi_arready = 1'b0;
    axi_rvalid = 1'b0;
    axi_rdata = '0;
    axi_rid = '0;
    axi_rresp = '0;
    axi_rlast = 1'b0;
    axi_awready = 1'b0;
    axi_wready = 1'b0;
    axi_bvalid = 1'b0;
    axi_bid = '0;
    axi_bresp = '0;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = HTRANS_IDLE;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hburst = 3'd0;
    ahb_hprot = 4'b0011;
    ahb_hwdata = '0;
    if (dwp_ref_model::self_test() != 0)
      bench_error("reference model self-test fails");
    #(0.1);
    tap_trst_n = 1'b0;

    // Resets: the engine's at an odd time, hresetn at a falling hclk edge, and the TAP's except in tap_boot.
    #(41.2);
    rst_n = 1'b1;
    @(negedge hclk);
    hresetn = 1'b1;
    if (test != "tap_boot") begin
      #(5.0);
      tap_trst_n = 1'b1;
      tap_reset();
    end
    wait_clk(20);

    case (test)
      "workload":      test_workload();
      "bist":          test_bist();
      "bist_disabled": test_bist_disabled();
      "reset_engine":  test_reset_engine();
      "reset_ahb":     test_reset_ahb();
      "reset_tap":     test_reset_tap();
      "errors":        test_errors();
      "tap_boot":      test_tap_boot();
      "registers":     test_registers();
      "stalls":        test_stalls();
      "lookahead":     test_lookahead();
      "last_block":    test_last_block();
      default:         bench_error($sformatf("unknown test %s", test));
    endcase

    wait_clk(50);
    $display("%s: %0d errors", test, error_count);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
