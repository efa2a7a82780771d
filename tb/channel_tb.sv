`timescale 1ns/1ps
// Channel partition testbench
module channel_tb;

  import dwp_ref_model::*;
  import dwp_bench_pkg::*;

  // The reset passes the pin register and one pipeline stage before the output registers, so the outputs are
  // judged from the third rising edge with rst_n low. At power-up the clock gates start random and the reset
  // is only promised after four cycles, so the first reset is judged from the eighth edge.
  localparam int RESET_SETTLE = 3;
  localparam int POWER_UP_SETTLE = 8;
  localparam int CFG_TIMEOUT = 8;

  localparam int OP_CLEAR = 0;
  localparam int OP_WRITE = 2;
  localparam int OP_WRITE_INVERTED = 3;
  localparam int OP_READ = 4;
  localparam int OP_READ_INVERTED = 5;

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
  logic         cfg_req;
  logic         cfg_we;
  logic [9:0]   cfg_addr;
  logic [31:0]  cfg_wdata;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;
  logic         rdreq_valid;
  logic         rdreq_ready;
  logic [31:0]  rdreq_addr;
  logic [3:0]   rdreq_tag;
  logic         rdrsp_valid;
  logic [3:0]   rdrsp_tag;
  logic         rdrsp_last;
  logic         rdrsp_err;
  logic [127:0] rdrsp_data;
  logic         wr_valid;
  logic         wr_ready;
  logic [31:0]  wr_addr;
  logic [127:0] wr_data;
  logic         wr_done;
  logic         wr_err;
  logic         irq;
  logic         busy;
  logic         bist_mode;
  logic         bist_cmd_valid;
  logic [2:0]   bist_cmd_op;
  logic [7:0]   bist_cmd_addr;
  logic         bist_cmd_bg;
  logic [9:0]   bist_fail;
  logic         test_mode;
  logic         scan_en;
  logic [3:0]   scan_in;
  logic [3:0]   scan_out;

  dwp_channel dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .cfg_req        (cfg_req),
    .cfg_we         (cfg_we),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack),
    .cfg_rdata      (cfg_rdata),
    .rdreq_valid    (rdreq_valid),
    .rdreq_ready    (rdreq_ready),
    .rdreq_addr     (rdreq_addr),
    .rdreq_tag      (rdreq_tag),
    .rdrsp_valid    (rdrsp_valid),
    .rdrsp_tag      (rdrsp_tag),
    .rdrsp_last     (rdrsp_last),
    .rdrsp_err      (rdrsp_err),
    .rdrsp_data     (rdrsp_data),
    .wr_valid       (wr_valid),
    .wr_ready       (wr_ready),
    .wr_addr        (wr_addr),
    .wr_data        (wr_data),
    .wr_done        (wr_done),
    .wr_err         (wr_err),
    .irq            (irq),
    .busy           (busy),
    .bist_mode      (bist_mode),
    .bist_cmd_valid (bist_cmd_valid),
    .bist_cmd_op    (bist_cmd_op),
    .bist_cmd_addr  (bist_cmd_addr),
    .bist_cmd_bg    (bist_cmd_bg),
    .bist_fail      (bist_fail),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  real period_ns;
  string test;
  int seed;
  longint cycle;
  random_stream random;
  read_scheduler reads;
  frame_setup current;

  // memory port state: ready held low at random, 0 never, 1 often, 2 mostly
  int stalls;
  int write_stalls;
  longint response_due[$];
  bit response_error[$];
  int unsigned write_error_low[$];
  int unsigned write_error_high[$];
  int mesh_bursts;
  int refill_bursts;
  int tile_refills[int];
  longint tile_first_request[int];
  longint tile_refill_end[int];
  int unsigned last_mesh_address;
  int unsigned last_tag_address [8];
  longint write_cycles[$];
  longint mesh_last_beat[$];
  bit read_held;
  bit read_taken;
  bit write_taken;
  longint irq_due;
  longint busy_fall_cycle;
  bit irq_expected;
  logic [31:0] read_held_address;
  logic [3:0] read_held_tag;
  bit write_held;
  longint write_hold_until;
  logic [31:0] write_held_address;
  logic [127:0] write_held_data;
  bit busy_before;
  bit cfg_waiting;
  int reset_cycles;
  int release_cycles;
  bit powered_up;
  bit expect_no_ack;

  // engine clock
  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // Memory port. Every bench process samples and drives at the falling edge, half a cycle from the DUT's edge,
  // and judges nothing at time zero, where a random start can give the clock a falling edge.
  always @(negedge clk) if ($time > 0) begin
    int unsigned address;
    int id;
    bit last;
    bit error;
    bit ready_now;

    if (!rst_n) begin
      reads.clear();
      response_due.delete();
      response_error.delete();
      rdreq_ready = 1'b0;
      wr_ready = 1'b0;
      rdrsp_valid = 1'b0;
      rdrsp_last = 1'b0;
      rdrsp_err = 1'b0;
      wr_done = 1'b0;
      wr_err = 1'b0;
      read_held = 1'b0;
      write_held = 1'b0;
      read_taken = 1'b0;
      write_taken = 1'b0;
    end else begin
      // read requests
      case (stalls)
        0: ready_now = 1'b1;
        1: ready_now = (random.next() % 4 != 0);
        default: ready_now = (random.next() % 16 == 0);
      endcase
      rdreq_ready = ready_now;
      if (read_taken && rdreq_valid)
        bench_error("rdreq_valid high in the cycle after a transfer");
      read_taken = rdreq_valid && ready_now;
      if (rdreq_valid) begin
        if (read_held && (rdreq_addr !== read_held_address || rdreq_tag !== read_held_tag))
          bench_error("read request changed before it was accepted");
        if (ready_now) begin
          accept_read(rdreq_addr, rdreq_tag);
          read_held = 1'b0;
        end else begin
          read_held = 1'b1;
          read_held_address = rdreq_addr;
          read_held_tag = rdreq_tag;
        end
      end else if (read_held) begin
        bench_error("read request withdrawn before it was accepted");
        read_held = 1'b0;
      end

      // read beats
      if (reads.next_beat(cycle, address, id, last, error)) begin
        rdrsp_valid = 1'b1;
        rdrsp_tag = id[3:0];
        rdrsp_last = last;
        rdrsp_err = error;
        rdrsp_data = read_beat(address);
        if (id == 8 && last)
          mesh_last_beat.push_back(cycle + 1);
        if (id < 8 && last && current != null)
          note_refill_beat(address);
      end else begin
        rdrsp_valid = 1'b0;
        rdrsp_tag = random.next();
        rdrsp_last = 1'b0;
        rdrsp_err = 1'b0;
        rdrsp_data = {random.next(), random.next(), random.next(), random.next()};
      end

      // output writes
      case (write_stalls)
        0: ready_now = 1'b1;
        1: ready_now = (random.next() % 3 != 0);
        default: ready_now = (random.next() % 8 == 0);
      endcase
      if (cycle < write_hold_until)
        ready_now = 1'b0;
      wr_ready = ready_now;
      if (write_taken && wr_valid)
        bench_error("wr_valid high in the cycle after a transfer");
      write_taken = wr_valid && ready_now;
      if (wr_valid) begin
        if (write_held && (wr_addr !== write_held_address || wr_data !== write_held_data))
          bench_error("write changed before it was accepted");
        if (ready_now) begin
          accept_write(wr_addr, wr_data);
          write_held = 1'b0;
        end else begin
          write_held = 1'b1;
          write_held_address = wr_addr;
          write_held_data = wr_data;
        end
      end else if (write_held) begin
        bench_error("write withdrawn before it was accepted");
        write_held = 1'b0;
      end

      // write responses, in order
      if (response_due.size() > 0 && response_due[0] <= cycle) begin
        wr_done = 1'b1;
        wr_err = response_error.pop_front();
        void'(response_due.pop_front());
      end else begin
        wr_done = 1'b0;
        wr_err = 1'b0;
      end
    end
  end

  function automatic void accept_read(logic [31:0] address, logic [3:0] tag);
    int row;
    int tile;
    if (!busy)
      bench_error($sformatf("read of 0x%08x requested by an idle channel", address));
    if (address[5:0] != 0)
      bench_error($sformatf("read address 0x%08x is not 64-byte aligned", address));
    if (tag > 8)
      bench_error($sformatf("read tag %0d is not a miss queue entry or the mesh fetch", tag));
    if (current == null) begin
      bench_error("read request with no frame running");
    end else if (tag == 8) begin
      if (!current.mesh_read_ok(address))
        bench_error($sformatf("mesh read of 0x%08x lies outside the mesh", address));
      if (reads.outstanding(8) >= 2)
        bench_error("third mesh burst in flight");
      if (mesh_bursts > 0 && address <= last_mesh_address)
        bench_error($sformatf("mesh burst 0x%08x not in address order", address));
      last_mesh_address = address;
      mesh_bursts++;
    end else if (tag < 8) begin
      if (!current.source_read_ok(address))
        bench_error($sformatf("refill read of 0x%08x lies outside the source plane", address));
      row = (address - current.src_base) / current.src_stride;
      if (row % 8 != 0 && address != last_tag_address[tag] + current.src_stride)
        bench_error($sformatf("refill row read 0x%08x on tag %0d does not follow 0x%08x", address, tag,
                              last_tag_address[tag]));
      last_tag_address[tag] = address;
      refill_bursts++;
      if (row % 8 == 0) begin
        tile = (row / 8) * 64 + ((address - current.src_base) % current.src_stride) / 64;
        tile_refills[tile]++;
        if (!tile_first_request.exists(tile))
          tile_first_request[tile] = cycle;
      end
    end
    reads.push(address, tag, cycle + 1);
  endfunction

  function automatic void note_refill_beat(int unsigned address);
    int row;
    row = (address - current.src_base) / current.src_stride;
    if (row % 8 == 7 || row == current.model.src_height - 1)
      tile_refill_end[(row / 8) * 64 + ((address - current.src_base) % current.src_stride) / 64] = cycle;
  endfunction

  function automatic void accept_write(logic [31:0] address, logic [127:0] data);
    bit error;
    if (!busy)
      bench_error($sformatf("write to 0x%08x from an idle channel", address));
    if (current == null)
      bench_error($sformatf("write to 0x%08x with no frame running", address));
    else
      current.check_write(address, data, 1'b1);
    error = 1'b0;
    foreach (write_error_low[k])
      if (address >= write_error_low[k] && address < write_error_high[k])
        error = 1'b1;
    response_due.push_back(cycle + 32);
    response_error.push_back(error);
    write_cycles.push_back(cycle);
  endfunction

  // rising edges since rst_n changed, as the channel samples it
  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      reset_cycles <= reset_cycles + 1;
      release_cycles <= 0;
    end else begin
      reset_cycles <= 0;
      release_cycles <= release_cycles + 1;
    end
  end

  // port monitors
  always @(negedge clk) if ($time > 0) begin
    if (reset_cycles > 0) begin
      if (expect_no_ack && cfg_ack === 1'b1)
        bench_error("request in flight at reset was acknowledged");
      if (reset_cycles >= (powered_up ? RESET_SETTLE : POWER_UP_SETTLE) &&
          (rdreq_valid !== 1'b0 || wr_valid !== 1'b0 || cfg_ack !== 1'b0 || irq !== 1'b0 || busy !== 1'b0 || bist_fail !== 10'b0))
        bench_error("an output is not idle during reset");
      busy_before = 1'b0;
    end else begin
      if (release_cycles <= 2) begin
        if (rdreq_valid !== 1'b0 || wr_valid !== 1'b0 || cfg_ack !== 1'b0 || irq !== 1'b0 || busy !== 1'b0 ||
            bist_fail !== 10'b0)
          bench_error("an output is not idle in the two cycles after reset");
      end
      if (cfg_ack && !cfg_waiting)
        bench_error(expect_no_ack ? "request in flight at reset was acknowledged" : "acknowledge without a request");
      if (rdreq_valid && !busy)
        bench_error("read request while not busy");
      if (!busy && reads.outstanding() != 0)
        bench_error("channel idle with a read burst in flight");
      if (busy_before && !busy) begin
        if (reads.outstanding() != 0)
          bench_error("BUSY fell with a read burst in flight");
        if (response_due.size() != 0 || wr_valid)
          bench_error("BUSY fell before the last write response");
        if (irq !== 1'b0)
          bench_error("irq high in the cycle BUSY falls");
        irq_due = cycle + 1;
        busy_fall_cycle = cycle;
      end
      if (cycle == irq_due && irq !== irq_expected)
        bench_error($sformatf("irq is %b one cycle after BUSY fell, IRQ_EN %b", irq, irq_expected));
      busy_before = busy;
    end
  end

  // register access through the cfg port
  task automatic register_access(input bit write, input int index, input logic [31:0] data,
                                 output logic [31:0] read_data, output longint request_cycle);
    int waited;
    @(negedge clk);
    cfg_req = 1'b1;
    cfg_we = write;
    cfg_addr = index[9:0];
    cfg_wdata = data;
    cfg_waiting = 1'b1;
    request_cycle = cycle + 1;
    waited = 0;
    read_data = 'x;
    do begin
      @(negedge clk);
      cfg_req = 1'b0;
      cfg_we = random.next();
      cfg_addr = random.next();
      cfg_wdata = random.next();
      waited++;
      if (cfg_ack) begin
        read_data = cfg_rdata;
        break;
      end
    end while (waited < CFG_TIMEOUT);
    if (!cfg_ack)
      bench_error($sformatf("register %s of index 0x%03x not acknowledged within %0d cycles", write ? "write" : "read",
                            index, CFG_TIMEOUT));
    else if (write && cfg_rdata !== 32'h0)
      bench_error("write acknowledge carries read data");
    @(negedge clk);
    if (cfg_ack)
      bench_error("acknowledge longer than one cycle");
    cfg_waiting = 1'b0;
  endtask

  task automatic register_write(input int index, input logic [31:0] value);
    logic [31:0] unused;
    longint request_cycle;
    register_access(1'b1, index, value, unused, request_cycle);
  endtask

  task automatic register_read(input int index, output logic [31:0] value);
    longint request_cycle;
    register_access(1'b0, index, 32'h0, value, request_cycle);
  endtask

  task automatic expect_register(input int index, input logic [31:0] mask, input logic [31:0] expected, input string what);
    logic [31:0] value;
    register_read(index, value);
    if (value !== (expected & mask))
      bench_error($sformatf("%s: register 0x%03x reads 0x%08x, expected 0x%08x under mask 0x%08x", what, index, value,
                            expected, mask));
  endtask

  task automatic load_coefficients(input int coef[COEFS]);
    for (int k = 0; k < COEFS; k++)
      register_write(REG_COEF + k, coef[k] & 32'h3FF);
  endtask

  // frames
  task automatic start_frame(input frame_setup setup, input bit irq_enable, output longint start_cycle);
    logic [31:0] unused;
    for (int index = 2; index <= 9; index++)
      register_write(index, setup.register_value(index));
    current = setup;
    irq_expected = irq_enable;
    mesh_bursts = 0;
    refill_bursts = 0;
    tile_refills.delete();
    tile_first_request.delete();
    tile_refill_end.delete();
    write_cycles.delete();
    mesh_last_beat.delete();
    register_access(1'b1, REG_CTRL, {30'b0, irq_enable, 1'b1}, unused, start_cycle);
    if (busy !== 1'b1)
      bench_error("BUSY not raised by the START acknowledge");
  endtask

  task automatic wait_frame(input frame_setup setup, input longint start_cycle, input longint limit, output longint cycles);
    int bursts_per_row;
    while (busy === 1'b1 && cycle - start_cycle < limit)
      @(negedge clk);
    if (busy !== 1'b0)
      bench_error($sformatf("%s: frame not finished after %0d cycles", setup.name, limit));
    cycles = cycle - start_cycle;
    if (setup.missing_writes() != 0)
      bench_error($sformatf("%s: %0d output rows of blocks never written", setup.name, setup.missing_writes()));
    bursts_per_row = (4 * setup.model.nodes_per_row + 63) / 64;
    if (mesh_bursts != setup.model.node_rows * bursts_per_row)
      bench_error($sformatf("%s: %0d mesh bursts, expected %0d", setup.name, mesh_bursts,
                            setup.model.node_rows * bursts_per_row));
    $display("%s: %0d pixels in %0d cycles, %0d writes checked, %0d refill (%0d for the tiles touched) and %0d mesh bursts",
             setup.name, setup.model.dst_width * setup.model.dst_height, cycles, setup.checked_writes, refill_bursts,
             setup.tile_bursts(), mesh_bursts);
  endtask

  task automatic run_frame(input frame_setup setup, input bit irq_enable, output longint cycles);
    longint start_cycle;
    start_frame(setup, irq_enable, start_cycle);
    wait_frame(setup, start_cycle, 400000, cycles);
  endtask

  // Refill bursts against those of the tiles the windows touch; margin_percent allows for capacity misses.
  task automatic check_refills(frame_setup setup, int margin_percent);
    int needed;
    needed = setup.tile_bursts();
    if (refill_bursts * 100 > needed * (100 + margin_percent))
      bench_error($sformatf("%s: %0d refill bursts, %0d for the tiles touched plus %0d%%", setup.name, refill_bursts,
                            needed, margin_percent));
  endtask

  // Refill bursts that the specification's cache can need for a frame at any timing, counting a whole refill
  // for every look-up that may miss. A tile leaves its set only when another tile of the set is allocated, and
  // the least recently used way goes first. So a tile is still present if, since the last pixel that used it,
  // no other tile of its set was looked up, or only one was and the other way could be neither locked nor
  // pending then. Only a pixel at most 32 back (the reorder buffer's depth) or a lookahead whose own pixel is
  // still to come can hold that way. A lookahead may be looked up anywhere from a row before the block in
  // front of its own to a row into its own block.
  function automatic int refill_bound(frame_setup setup);
    int tile[$];
    int first[$];
    int last[$];
    int pixel[$];
    bit lookahead[$];
    int members[16][$];
    int position;
    int rows;
    int x;
    int y;
    int ox;
    int oy;
    int fx;
    int fy;
    int cache_set;
    int previous;
    int other;
    int others;
    int m;
    bit exposed;
    int bound;

    // every window's tiles, pixels in issue order and the lookaheads of each block after the first
    position = 0;
    for (int strip = 0; 16 * strip < setup.model.dst_height; strip++) begin
      rows = (setup.model.dst_height - 16 * strip < 16) ? setup.model.dst_height - 16 * strip : 16;
      for (int bx = 0; bx < setup.model.dst_width / 16; bx++) begin
        for (int k = 0; k < 16 * rows + 8; k++) begin
          if (k < 16 * rows) begin
            x = 16 * bx + k % 16;
            y = 16 * strip + k / 16;
          end else begin
            x = 16 * bx + 15 * (k % 2);
            y = 16 * strip + 5 * ((k - 16 * rows) / 2);
            if (bx == 0 || y >= setup.model.dst_height)
              continue;
          end
          setup.model.window(x, y, ox, oy, fx, fy);
          for (int ty = oy / 8; ty <= (oy + 3) / 8; ty++)
            for (int tx = ox / 64; tx <= (ox + 3) / 64; tx++) begin
              cache_set = {ty[1], tx[1], ty[0], tx[0]};
              members[cache_set].push_back(tile.size());
              tile.push_back(ty * 64 + tx);
              pixel.push_back(position + 16 * (y - 16 * strip) + x - 16 * bx);
              lookahead.push_back(k >= 16 * rows);
              first.push_back((k < 16 * rows) ? pixel[$] : position - 16 * rows - 16);
              last.push_back((k < 16 * rows) ? pixel[$] : position + 16);
            end
        end
        position += 16 * rows;
      end
    end

    bound = 0;
    foreach (tile[r]) begin
      cache_set = {tile[r][7], tile[r][1], tile[r][6], tile[r][0]};

      // last pixel surely looked up before this reference that used the same tile
      previous = -1;
      for (int k = 0; k < members[cache_set].size(); k++) begin
        m = members[cache_set][k];
        if (!lookahead[m] && tile[m] == tile[r] && pixel[m] < first[r] && pixel[m] > previous)
          previous = pixel[m];
      end

      // other tiles of the set that may be looked up in between
      others = 0;
      other = -1;
      if (previous >= 0)
        for (int k = 0; k < members[cache_set].size(); k++) begin
          m = members[cache_set][k];
          if (tile[m] != tile[r] && tile[m] != other && first[m] <= last[r] &&
              (lookahead[m] ? last[m] >= previous : first[m] > previous)) begin
            others++;
            other = tile[m];
          end
        end

      // with one, the other way may be held by a parked pixel or a lookahead refill
      exposed = previous < 0 || others >= 2;
      if (others == 1)
        for (int k = 0; k < members[cache_set].size(); k++) begin
          m = members[cache_set][k];
          if (tile[m] != tile[r] && tile[m] != other && pixel[m] >= previous - 32 &&
              (lookahead[m] ? first[m] <= previous : pixel[m] < previous))
            exposed = 1;
        end
      if (exposed)
        bound += (setup.model.src_height - 8 * (tile[r] / 64) < 8) ? setup.model.src_height - 8 * (tile[r] / 64) : 8;
    end
    return bound;
  endfunction

  // The last write response lowers BUSY at the fifth edge after the bench drives it (pin register, write count,
  // packer, status), and a register write acts at the second edge after its request. A START requested three
  // cycles after that response therefore acts at the edge at which BUSY falls, the last one at which BUSY is
  // still high, so the START must be refused.
  task automatic start_at_frame_end(input frame_setup setup, input longint start_cycle);
    logic [31:0] unused;
    longint request_cycle;
    longint last_response;
    while (setup.checked_writes < setup.write_order.size() && cycle - start_cycle < 200000)
      @(negedge clk);
    @(negedge clk);
    if (response_due.size() == 0 || busy !== 1'b1) begin
      bench_error($sformatf("%s: no write response pending at the last write", setup.name));
      return;
    end
    last_response = response_due[response_due.size() - 1];
    while (cycle < last_response + 2)
      @(negedge clk);
    register_access(1'b1, REG_CTRL, 32'h3, unused, request_cycle);
    if (busy_fall_cycle != request_cycle + 1)
      bench_error($sformatf("%s: START acted at cycle %0d, BUSY fell at %0d, not in the frame's last cycle", setup.name,
                            request_cycle + 1, busy_fall_cycle));
    repeat (8) @(negedge clk);
    if (busy !== 1'b0)
      bench_error("START in the frame's last cycle was accepted");
  endtask

  task automatic check_done(input logic [31:0] expected_status, input bit irq_enable);
    expect_register(REG_STATUS, 32'h1F, expected_status, "status after the frame");
    repeat (4) @(negedge clk);
    if (irq !== irq_enable)
      bench_error($sformatf("irq is %b with DONE set and IRQ_EN %b", irq, irq_enable));
  endtask

  function automatic frame_setup new_frame(string name, int sw, int sh, int dw, int dh);
    frame_setup setup;
    setup = new(name, sw, sh, dw, dh);
    smooth_image(setup.model, random);
    return setup;
  endfunction

  task automatic reset_engine(input int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
  endtask

  // March C- through the command port, one operation a cycle
  task automatic bist_command(input int op, input int address, input bit background);
    @(negedge clk);
    bist_cmd_valid = 1'b1;
    bist_cmd_op = op[2:0];
    bist_cmd_addr = address[7:0];
    bist_cmd_bg = background;
  endtask

  task automatic bist_pause(input int cycles);
    @(negedge clk);
    bist_cmd_valid = 1'b0;
    bist_cmd_op = 3'd1;
    repeat (cycles - 1) @(negedge clk);
  endtask

  // Operations held on the command port with bist_cmd_valid low, which must not be applied.
  task automatic bist_offer(input int op, input bit background);
    for (int a = 0; a < 256; a++) begin
      @(negedge clk);
      bist_cmd_valid = 1'b0;
      bist_cmd_op = op[2:0];
      bist_cmd_addr = a[7:0];
      bist_cmd_bg = background;
    end
    bist_pause(16);
  endtask

  task automatic march(input bit background);
    for (int a = 0; a < 256; a++)
      bist_command(OP_WRITE, a, background);
    for (int a = 0; a < 256; a++) begin
      bist_command(OP_READ, a, background);
      bist_command(OP_WRITE_INVERTED, a, background);
    end
    for (int a = 0; a < 256; a++) begin
      bist_command(OP_READ_INVERTED, a, background);
      bist_command(OP_WRITE, a, background);
    end
    for (int a = 255; a >= 0; a--) begin
      bist_command(OP_READ, a, background);
      bist_command(OP_WRITE_INVERTED, a, background);
    end
    for (int a = 255; a >= 0; a--) begin
      bist_command(OP_READ_INVERTED, a, background);
      bist_command(OP_WRITE, a, background);
    end
    for (int a = 0; a < 256; a++)
      bist_command(OP_READ, a, background);
  endtask

  // runs
  task automatic test_workload();
    frame_setup setup;
    longint cycles;
    real pixels_per_cycle;
    setup = new_frame("workload", 256, 72, 256, 72);
    barrel_mesh(setup.model, 0.10);
    setup.place(32'h0001_0000, 32'h0000_8000, 32'h0004_0000);
    setup.store(random);
    run_frame(setup, 1'b1, cycles);
    check_done(STATUS_DONE, 1'b1);
    pixels_per_cycle = real'(setup.model.dst_width * setup.model.dst_height) / real'(cycles);
    $display("FIGURE pixels_per_cycle %0.3f", pixels_per_cycle);
    if (pixels_per_cycle < 0.6)
      bench_error($sformatf("workload gives %0.3f pixels a cycle, below 0.6", pixels_per_cycle));

    // The specification asks for 0.6. This run has measured 0.921, and a floor a little below it catches
    // the lookahead and replacement faults that cost cycles but no pixel value.
    if (pixels_per_cycle < 0.88)
      bench_error($sformatf("workload gives %0.3f pixels a cycle, below the bench's regression bound of 0.88",
                            pixels_per_cycle));
    check_refills(setup, 0);

    // clearing DONE lowers irq
    register_write(REG_STATUS, STATUS_DONE);
    repeat (6) @(negedge clk);
    if (irq !== 1'b0)
      bench_error("irq still high after DONE was cleared");
    expect_register(REG_STATUS, 32'h1F, 32'h0, "status after clearing DONE");
  endtask

  task automatic test_mesh_burst();
    frame_setup setup;
    longint cycles;
    reads.latency_min = 0;
    reads.latency_max = 0;
    setup = new_frame("mesh_burst", 576, 40, 512, 24);
    affine_mesh(setup.model, 20.0, 6.0, 1.05, 1.1, 0.02, 2.5);
    setup.place(32'h0002_0000, 32'h0000_4000, 32'h0008_0000);
    setup.store(random);
    run_frame(setup, 1'b0, cycles);
    check_done(STATUS_DONE, 1'b0);
  endtask

  task automatic test_edges();
    frame_setup setup;
    longint cycles;
    setup = new_frame("edges", 100, 37, 128, 40);
    affine_mesh(setup.model, -8.0, -6.0, 0.95, 1.2, 0.03, 1.5);
    setup.place(32'h0001_2340 & ~32'h3F, 32'h0000_6040, 32'h0005_0010, 64, 32, 64);
    setup.store(random);
    run_frame(setup, 1'b0, cycles);
    check_done(STATUS_DONE, 1'b0);

    // a tall single block column: many mesh rows and strips
    setup = new_frame("edges_tall", 48, 320, 16, 300);
    affine_mesh(setup.model, 12.0, 4.0, 1.1, 1.03, 0.05, 2.0);
    setup.place(32'h0001_8000, 32'h0000_7800, 32'h0005_8000);
    setup.store(random);
    run_frame(setup, 1'b0, cycles);
    check_done(STATUS_DONE, 1'b0);

    // a second frame on a small plane and a single block column, far zoomed out
    setup = new_frame("edges_small", 4, 5, 16, 21);
    affine_mesh(setup.model, 1.0, 0.5, 0.6, 0.3, 0.0, 3.0);
    setup.place(32'h0003_0000, 32'h0000_7000, 32'h0006_0000);
    setup.store(random);
    run_frame(setup, 1'b0, cycles);
    check_done(STATUS_DONE, 1'b0);
  endtask

  // Slow mesh rows let the reorder buffer drain at each strip, so the next strip's pixels hit with resident
  // tiles. Writes of blocks 1 to 3 of a strip must then follow 16 cycles apart, which also holds the
  // lookaheads, whose tiles are all present, to their own probe.
  task automatic hit_frame(frame_setup setup);
    longint cycles;
    int blocks;
    int slow;
    longint interval;
    int base;
    run_frame(setup, 1'b0, cycles);
    check_done(STATUS_DONE, 1'b0);
    register_write(REG_STATUS, STATUS_DONE);
    check_refills(setup, 0);

    blocks = setup.model.dst_width / 16;
    slow = 0;
    for (int s = 0; s < 4; s++) begin
      base = s * blocks * 16;
      for (int k = base + 17; k < base + blocks * 16 && k < write_cycles.size(); k++) begin
        interval = write_cycles[k] - write_cycles[k - 1];
        if (interval > 16) begin
          slow++;
          $display("%s: strip %0d block %0d row %0d written at cycle %0d, %0d cycles after the row before",
                   setup.name, s, (k - base) / 16, k % 16, write_cycles[k], interval);
        end
      end
    end
    if (slow != 0)
      bench_error($sformatf("%s: %0d writes of resident blocks came more than 16 cycles after the previous one",
                            setup.name, slow));

    // from the last mesh beat a strip waits for to the first write of that strip
    for (int s = 1; s < 4; s++)
      foreach (mesh_last_beat[k])
        if (mesh_last_beat[k] < write_cycles[s * blocks * 16] &&
            (k + 1 == mesh_last_beat.size() || mesh_last_beat[k + 1] > write_cycles[s * blocks * 16]))
          $display("%s: strip %0d: first write %0d cycles after the mesh row it waited for", setup.name, s,
                   write_cycles[s * blocks * 16] - mesh_last_beat[k]);
  endtask

  // Every window of the first frame spans the same four tiles, (2, 3), (3, 3), (2, 4) and (3, 4), one in
  // each of four sets. The second frame lies on the left edge of its plane, where the window is clamped
  // to tile column 0 and the lookaheads must not reach column 1.
  task automatic test_hits();
    frame_setup setup;
    reads.slow_id = 8;
    reads.slow_latency = 1500;

    setup = new_frame("hits", 256, 40, 64, 64);
    for (int j = 0; j < setup.model.node_rows; j++)
      for (int i = 0; i < setup.model.nodes_per_row; i++)
        setup.model.set_node(i, j, 16 * 190 + 7 * ((5 * i + 3 * j) % 5), 16 * 30 + 5 * ((i + 2 * j) % 4));
    setup.place(32'h0001_0000, 32'h0000_8000, 32'h0004_0000);
    setup.store(random);
    hit_frame(setup);

    setup = new_frame("hits_left_edge", 128, 24, 64, 64);
    for (int j = 0; j < setup.model.node_rows; j++)
      for (int i = 0; i < setup.model.nodes_per_row; i++)
        setup.model.set_node(i, j, 8 + 3 * ((5 * i + 3 * j) % 5), 16 * 14 + 5 * ((i + 2 * j) % 4));
    setup.place(32'h0002_0000, 32'h0000_9000, 32'h0005_0000);
    setup.store(random);
    hit_frame(setup);
  endtask

  // Each tile that the windows touch must be refilled exactly once, and no other tile at all.
  task automatic check_tile_refills(frame_setup setup);
    int touched[int];
    int ox;
    int oy;
    int fx;
    int fy;
    for (int y = 0; y < setup.model.dst_height; y++)
      for (int x = 0; x < setup.model.dst_width; x++) begin
        setup.model.window(x, y, ox, oy, fx, fy);
        for (int ty = oy / 8; ty <= (oy + 3) / 8; ty++)
          for (int tx = ox / 64; tx <= (ox + 3) / 64; tx++)
            touched[ty * 64 + tx] = 1;
      end
    foreach (tile_refills[key])
      if (!touched.exists(key))
        bench_error($sformatf("%s: tile (%0d, %0d) refilled, but no window touches it", setup.name, key % 64, key / 64));
      else if (tile_refills[key] != 1)
        bench_error($sformatf("%s: tile (%0d, %0d) refilled %0d times, expected once", setup.name, key % 64, key / 64,
                              tile_refills[key]));
    foreach (touched[key])
      if (!tile_refills.exists(key))
        bench_error($sformatf("%s: tile (%0d, %0d) never refilled", setup.name, key % 64, key / 64));
  endtask

  // LRU update at a lookahead hit, in a strip of four blocks. Tiles A (2, 4), B (2, 0) and C (6, 4) share a set.
  // Block 0 reads A in rows 0 and 1 and B last, in row 12, so B is the most recently used. Blocks 1 and 2 stay in
  // tile column 3. During block 2 the lookahead of block 3 at (15, 0) finds A and misses D (2, 5), so it takes a
  // lookup, and its hit on A makes A the most recently used way. Its lookahead at (15, 5) then misses C, which must
  // take B, since A and B are both unlocked and B is now the older. Row 0 of block 3 reads A again. With the LRU
  // update lost, C takes A, and A is refilled a second time. Rows 1 to 15 of block 3 run right into C at the
  // clamped edge, so no window reads B again and every other set holds at most two tiles. A variant moves the frame
  // right by variant / 4 tile columns and down by variant % 4 tile rows, so the 16 variants try every set, and also
  // down by 16 tile rows for each tile column, so that tags differ in their upper row bits.
  function automatic frame_setup lru_frame(int variant);
    frame_setup setup;
    real dx;
    real dy;
    dx = 64.0 * (variant / 4);
    dy = 8.0 * (variant % 4) + 128.0 * (variant / 4);
    setup = new_frame($sformatf("lru_%0d", variant), 448 + int'(dx), 48 + int'(dy), 64, 16);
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

  // Reorder buffer capacity, in one block with no lookahead. The nodes keep rows 0 and 1 and the first pixel of
  // row 2 in tile (1, 2), and the second pixel of row 2 reaches back into tile (0, 2). Pixel 0 misses and waits for
  // the refill, pixels 1 to 31 park behind it and pixel 32 finds the buffer full, so it holds the lookup. Pixel 33
  // is the first to need tile (0, 2), which therefore must not be requested before the refill of (1, 2) has ended.
  task automatic rob_capacity_frame();
    frame_setup setup;
    longint cycles;
    setup = new_frame("rob_capacity", 100, 40, 16, 16);
    setup.model.set_node(0, 0, 1188, 16 * 20);
    setup.model.set_node(1, 0, 1116, 16 * 20);
    setup.model.set_node(0, 1, 16, 16 * 20);
    setup.model.set_node(1, 1, 0, 16 * 20);
    setup.place(32'h0001_0000, 32'h0000_8000, 32'h0010_0000);
    setup.store(random);
    run_frame(setup, 1'b0, cycles);
    check_done(STATUS_DONE, 1'b0);
    register_write(REG_STATUS, STATUS_DONE);
    check_tile_refills(setup);
    if (!tile_first_request.exists(2 * 64) || !tile_refill_end.exists(2 * 64 + 1))
      bench_error("rob_capacity: tiles (0, 2) and (1, 2) not both refilled");
    else if (tile_first_request[2 * 64] <= tile_refill_end[2 * 64 + 1])
      bench_error($sformatf("rob_capacity: tile (0, 2) requested at cycle %0d, before the refill of (1, 2) ended at %0d",
                            tile_first_request[2 * 64], tile_refill_end[2 * 64 + 1]));
  endtask

  // Allocation behind a full miss queue, in five strips of one block. Tiles A (2, 3), B (2, 7) and C (2, 11) share
  // set 14. Node rows 1 and 3 lie far beyond the right and bottom edges, so in strips 0 to 3 only row 0 of strips 0
  // and 2 is not clamped. Clamped rows read tile (3, 11), except row 1 of strip 2, which reads C. Row 0 of strip 0
  // runs down tile column 2 from A to B, so B is the more recently used. Row 0 of strip 2 runs down the boundary of
  // tile columns 0 and 1 over tile rows 4 to 7, and its eight refills fill the miss queue. The first pixel of row 1
  // then needs C while the queue is full and A and B are valid and unlocked, so C must take A once an entry frees.
  // Strip 4 reads only B, and a C that took B shows as a second refill of B. The plane and every tile named here
  // move right by shift / 4 tile columns and down by shift % 4 tile rows, so the 16 shifts put C in every set.
  function automatic frame_setup alloc_wait_frame(int shift, int variant);
    frame_setup setup;
    real dx;
    real dy;
    dx = 64.0 * (shift / 4);
    dy = 8.0 * (shift % 4);
    setup = new_frame($sformatf("alloc_wait_%0d", variant), 256 + int'(dx), 96 + int'(dy), 16, 80);
    setup.model.set_node(0, 0, node_value(150.0 + dx), node_value(28.0 + dy));
    setup.model.set_node(1, 0, node_value(150.0 + dx), node_value(62.125 + dy));
    setup.model.set_node(0, 2, node_value(62.0 + dx), node_value(33.0 + dy));
    setup.model.set_node(1, 2, node_value(62.0 + dx), node_value(61.8 + dy));
    for (int i = 0; i <= 1; i++) begin
      setup.model.set_node(i, 1, node_value(4095.0), node_value(4095.0));
      setup.model.set_node(i, 3, node_value(1600.0 + dx), node_value(4095.0));
      setup.model.set_node(i, 4, node_value(150.0 + dx), node_value(60.0 + dy));
      setup.model.set_node(i, 5, node_value(150.0 + dx), node_value(60.0 + dy));
    end
    return setup;
  endfunction

  task automatic test_cache();
    frame_setup setup;
    longint cycles;
    for (int variant = 0; variant < 16; variant++) begin
      setup = lru_frame(variant);
      setup.place(32'h0001_0000, 32'h0000_8000, 32'h0010_0000);
      setup.store(random);
      run_frame(setup, 1'b0, cycles);
      check_done(STATUS_DONE, 1'b0);
      register_write(REG_STATUS, STATUS_DONE);
      check_tile_refills(setup);
    end
    rob_capacity_frame();

    // The LRU state must not change while the allocation of C waits, however long that is. Refills on tag 0 take
    // 64 cycles in even variants and 65 in odd ones, and all other reads 300 cycles. Strip 2 starts with the miss
    // queue empty, so its first refill goes to tag 0 (the lowest free entry), whose beats then arrive alone, and
    // an odd variant waits exactly one cycle longer than the even one before it.
    reads.latency_min = 300;
    reads.latency_max = 300;
    reads.slow_id = 0;
    for (int variant = 0; variant < 32; variant++) begin
      reads.slow_latency = 64 + variant % 2;
      setup = alloc_wait_frame(variant / 2, variant);
      setup.place(32'h0002_0000, 32'h0000_8000, 32'h0010_0000);
      setup.store(random);
      run_frame(setup, 1'b0, cycles);
      check_done(STATUS_DONE, 1'b0);
      register_write(REG_STATUS, STATUS_DONE);
      check_tile_refills(setup);
    end
    reads.slow_id = -1;
    reads.latency_min = 64;
    reads.latency_max = 128;
  endtask

  task automatic test_errors();
    frame_setup setup;
    longint cycles;
    stalls = 1;
    write_stalls = 1;
    setup = new_frame("errors", 192, 48, 160, 40);
    barrel_mesh(setup.model, 0.08);
    setup.place(32'h0001_0000, 32'h0000_8000, 32'h0004_0000);
    setup.store(random);
    reads.error_low.push_back(setup.src_base + 10 * setup.src_stride);
    reads.error_high.push_back(setup.src_base + 13 * setup.src_stride);
    reads.error_low.push_back(setup.mesh_base + setup.mesh_stride);
    reads.error_high.push_back(setup.mesh_base + setup.mesh_stride + 64);
    write_error_low.push_back(setup.dst_base + 5 * setup.dst_stride);
    write_error_high.push_back(setup.dst_base + 6 * setup.dst_stride);
    write_error_low.push_back(setup.dst_base + 33 * setup.dst_stride + 64);
    write_error_high.push_back(setup.dst_base + 33 * setup.dst_stride + 80);
    run_frame(setup, 1'b0, cycles);
    if (reads.error_bursts == 0)
      bench_error("no read error was injected");
    check_done(STATUS_DONE | STATUS_RD_ERR | STATUS_WR_ERR, 1'b0);

    // a START clears DONE only, and each status bit clears alone
    setup = new_frame("errors_kept", 64, 40, 64, 16);
    barrel_mesh(setup.model, 0.05);
    setup.place(32'h0003_0000, 32'h0000_A000, 32'h0007_0000);
    setup.store(random);
    reads.error_low.delete();
    reads.error_high.delete();
    write_error_low.delete();
    write_error_high.delete();
    run_frame(setup, 1'b0, cycles);
    check_done(STATUS_DONE | STATUS_RD_ERR | STATUS_WR_ERR, 1'b0);

    // only STATUS clears status bits
    for (int index = 2; index <= 9; index++)
      register_write(index, 32'hFFFF_FFFF);
    register_write(REG_CTRL, 32'hFFFF_FFFE);
    register_write(REG_COEF + 3, 32'hFFFF_FFFF);
    register_write('h0FF, 32'hFFFF_FFFF);
    expect_register(REG_STATUS, 32'h1F, STATUS_DONE | STATUS_RD_ERR | STATUS_WR_ERR, "after writes elsewhere");
    register_write(REG_CTRL, 32'h0);
    register_write(REG_COEF + 3, 32'h0);
    register_write(REG_STATUS, STATUS_RD_ERR);
    expect_register(REG_STATUS, 32'h1F, STATUS_DONE | STATUS_WR_ERR, "after clearing RD_ERR");
    register_write(REG_STATUS, STATUS_WR_ERR);
    expect_register(REG_STATUS, 32'h1F, STATUS_DONE, "after clearing WR_ERR");
    register_write(REG_STATUS, STATUS_DONE);
    expect_register(REG_STATUS, 32'h1F, 32'h0, "after clearing DONE");

    // an error-free frame after them leaves the error bits clear
    setup = new_frame("after_errors", 96, 40, 64, 32);
    barrel_mesh(setup.model, 0.05);
    setup.place(32'h0002_0000, 32'h0000_9000, 32'h0006_0000);
    setup.store(random);
    run_frame(setup, 1'b0, cycles);
    check_done(STATUS_DONE, 1'b0);
  endtask

  task automatic test_registers();
    frame_setup setup;
    longint start_cycle;
    longint cycles;
    int coef[COEFS];
    int custom[COEFS];
    logic [31:0] value;
    int unmapped[5];
    logic [31:0] masks[10];

    // reset values, with the table from the kernel formula
    reset_table(coef);
    for (int index = 0; index <= 9; index++)
      expect_register(index, 32'hFFFF_FFFF, 32'h0, "reset value");
    for (int k = 0; k < COEFS; k++)
      expect_register(REG_COEF + k, 32'h3FF, coef[k] & 32'h3FF, "reset coefficient");
    unmapped = '{'h00A, 'h0FF, 'h140, 'h200, 'h3FF};
    foreach (unmapped[k]) begin
      register_write(unmapped[k], 32'hFFFF_FFFF);
      expect_register(unmapped[k], 32'hFFFF_FFFF, 32'h0, "unmapped register");
    end

    // field widths
    masks = '{32'h0000_0002, 32'h0, 32'hFFFF_FFC0, 32'h0000_FFC0, 32'h1FFF_1FFF, 32'hFFFF_FFF0, 32'h0000_FFF0,
              32'h0FFF_0FF0, 32'hFFFF_FFC0, 32'h0000_FFC0};
    for (int index = 2; index <= 9; index++) begin
      register_write(index, 32'hFFFF_FFFF);
      expect_register(index, masks[index], 32'hFFFF_FFFF, "all-ones write");
      register_write(index, 32'h5A5A_A5A5);
      expect_register(index, masks[index], 32'h5A5A_A5A5, "pattern write");
    end
    register_write(REG_COEF + 17, 32'h0000_03FF);
    expect_register(REG_COEF + 17, 32'h3FF, 32'h3FF, "coefficient write");
    register_write(REG_COEF + 17, 32'h0000_0200);
    expect_register(REG_COEF + 17, 32'h3FF, 32'h200, "coefficient write");
    register_write(REG_CTRL, 32'h2);
    expect_register(REG_CTRL, 32'h3, 32'h2, "IRQ_EN without START");

    // a programmed table with strong and extreme taps
    for (int p = 0; p < PHASES; p++) begin
      custom[4 * p + 0] = -(p * 5) - 20;
      custom[4 * p + 3] = -((15 - p) * 5) - 20;
      custom[4 * p + 2] = 16 * p + 40;
      custom[4 * p + 1] = 256 - custom[4 * p] - custom[4 * p + 2] - custom[4 * p + 3];
    end
    custom[4 * 7 + 0] = -512;
    custom[4 * 7 + 1] = 511;
    custom[4 * 9 + 2] = 511;
    custom[4 * 9 + 3] = -512;
    load_coefficients(custom);
    setup = new_frame("coefficients", 96, 48, 96, 40);
    setup.model.coef = custom;
    affine_mesh(setup.model, 3.3, 2.7, 0.93, 0.97, 0.04, 2.0);
    setup.place(32'h0001_0000, 32'h0000_8000, 32'h0004_0000);
    setup.store(random);
    start_frame(setup, 1'b1, start_cycle);

    // while busy: configuration and table writes are ignored, a second START does nothing
    expect_register(REG_STATUS, 32'h1F, STATUS_BUSY, "status while busy");
    register_write(2, 32'h0009_0000);
    register_write(REG_COEF + 5, 32'h0000_0111);
    register_write(REG_CTRL, 32'h3);
    expect_register(2, 32'hFFFF_FFFF, setup.src_base, "SRC_BASE after an ignored write");
    expect_register(REG_COEF + 5, 32'h3FF, custom[5] & 32'h3FF, "coefficient after an ignored write");
    expect_register(REG_STATUS, 32'h1F, STATUS_BUSY | STATUS_CFG_IGNORED, "status after ignored writes");
    if (irq !== 1'b0)
      bench_error("irq high while busy");
    wait_frame(setup, start_cycle, 200000, cycles);
    check_done(STATUS_DONE | STATUS_CFG_IGNORED, 1'b1);
    register_write(REG_STATUS, STATUS_CFG_IGNORED);
    expect_register(REG_STATUS, 32'h1F, STATUS_DONE, "after clearing CFG_IGNORED");
    register_write(REG_CTRL, 32'h0);
    repeat (4) @(negedge clk);
    if (irq !== 1'b0)
      bench_error("irq high with IRQ_EN clear");
    register_write(REG_STATUS, STATUS_DONE);

    // START clears DONE; a frame with the table rewritten to its reset values
    load_coefficients(coef);
    setup = new_frame("coefficients_back", 64, 40, 64, 32);
    barrel_mesh(setup.model, 0.1);
    setup.place(32'h0002_0000, 32'h0000_9000, 32'h0006_0000);
    setup.store(random);
    run_frame(setup, 1'b0, cycles);
    check_done(STATUS_DONE, 1'b0);
    setup = new_frame("restart", 64, 40, 64, 32);
    barrel_mesh(setup.model, 0.02);
    setup.place(32'h0003_0000, 32'h0000_A000, 32'h0007_0000);
    setup.store(random);
    start_frame(setup, 1'b0, start_cycle);
    expect_register(REG_STATUS, 32'h1F, STATUS_BUSY, "DONE cleared by START");
    register_write(REG_CTRL, 32'h3);
    expect_register(REG_CTRL, 32'h3, 32'h2, "IRQ_EN written by a START while busy");
    expect_register(REG_STATUS, 32'h1F, STATUS_BUSY | STATUS_CFG_IGNORED, "START while busy sets CFG_IGNORED");
    irq_expected = 1'b1;
    wait_frame(setup, start_cycle, 200000, cycles);
    check_done(STATUS_DONE | STATUS_CFG_IGNORED, 1'b1);

    // an accepted START keeps CFG_IGNORED, and only its own STATUS bit clears it
    setup = new_frame("last_cycle_start", 64, 40, 64, 32);
    barrel_mesh(setup.model, 0.04);
    setup.place(32'h0001_0000, 32'h0000_8000, 32'h0004_0000);
    setup.store(random);
    start_frame(setup, 1'b0, start_cycle);
    expect_register(REG_STATUS, 32'h1F, STATUS_BUSY | STATUS_CFG_IGNORED, "CFG_IGNORED kept by an accepted START");
    register_write(REG_STATUS, STATUS_DONE | STATUS_RD_ERR | STATUS_WR_ERR);
    expect_register(REG_STATUS, 32'h1F, STATUS_BUSY | STATUS_CFG_IGNORED, "CFG_IGNORED kept by other clears");
    register_write(REG_STATUS, STATUS_CFG_IGNORED);
    expect_register(REG_STATUS, 32'h1F, STATUS_BUSY, "CFG_IGNORED cleared while busy");

    // a START in the frame's last cycle is refused, sets CFG_IGNORED and writes IRQ_EN
    irq_expected = 1'b1;
    start_at_frame_end(setup, start_cycle);
    wait_frame(setup, start_cycle, 200000, cycles);
    expect_register(REG_CTRL, 32'h3, 32'h2, "IRQ_EN written by a START in the frame's last cycle");
    check_done(STATUS_DONE | STATUS_CFG_IGNORED, 1'b1);
    register_write(REG_STATUS, STATUS_CFG_IGNORED);
    expect_register(REG_STATUS, 32'h1F, STATUS_DONE, "after clearing CFG_IGNORED");
    register_write(REG_CTRL, 32'h0);
    register_write(REG_STATUS, STATUS_DONE);
  endtask

  task automatic test_bist();
    frame_setup setup;
    longint cycles;
    setup = new_frame("before_bist", 96, 40, 64, 32);
    barrel_mesh(setup.model, 0.1);
    setup.place(32'h0001_0000, 32'h0000_8000, 32'h0004_0000);
    setup.store(random);
    run_frame(setup, 1'b0, cycles);

    // both backgrounds pass
    @(negedge clk);
    bist_mode = 1'b1;
    bist_pause(4);
    bist_command(OP_CLEAR, 0, 1'b0);
    march(1'b0);
    march(1'b1);
    bist_pause(16);
    if (bist_fail !== 10'b0)
      bench_error($sformatf("March C- fails on good macros: 0x%03x", bist_fail));

    // commands without bist_cmd_valid
    bist_offer(OP_READ_INVERTED, 1'b1);
    bist_offer(OP_WRITE_INVERTED, 1'b1);
    for (int a = 0; a < 256; a++)
      bist_command(OP_READ, a, 1'b1);
    bist_pause(16);
    if (bist_fail !== 10'b0)
      bench_error($sformatf("reads or writes offered without bist_cmd_valid were applied: fail bits 0x%03x", bist_fail));

    // Writes blocked by test_mode leave the old words, so the following reads fail on every macro.
    bist_command(OP_CLEAR, 0, 1'b0);
    for (int a = 0; a < 256; a++)
      bist_command(OP_WRITE, a, 1'b0);
    bist_pause(2);
    test_mode = 1'b1;
    bist_pause(2);
    for (int a = 0; a < 256; a++)
      bist_command(OP_WRITE_INVERTED, a, 1'b0);
    bist_pause(2);
    test_mode = 1'b0;
    bist_pause(2);
    for (int a = 0; a < 256; a++)
      bist_command(OP_READ_INVERTED, a, 1'b0);
    bist_pause(16);
    if (bist_fail !== 10'h3FF)
      bench_error($sformatf("blocked writes show as fail bits 0x%03x, expected 0x3ff", bist_fail));

    // fail bits are sticky through passing reads and cleared by CLEAR
    for (int a = 0; a < 256; a++)
      bist_command(OP_READ, a, 1'b0);
    bist_pause(16);
    if (bist_fail !== 10'h3FF)
      bench_error($sformatf("fail bits 0x%03x not sticky", bist_fail));
    bist_offer(OP_CLEAR, 1'b0);
    if (bist_fail !== 10'h3FF)
      bench_error($sformatf("CLEAR offered without bist_cmd_valid was applied: fail bits 0x%03x", bist_fail));
    bist_command(OP_CLEAR, 0, 1'b0);
    bist_pause(16);
    if (bist_fail !== 10'b0)
      bench_error($sformatf("fail bits 0x%03x after CLEAR", bist_fail));

    // A CLEAR one, two or three cycles after a failing READ comes after it, so it clears the READ's fail
    // bit too. The READ fails in every macro: it expects the inverted solid background of a word just written
    // with the solid one, as the case without a CLEAR shows.
    bist_command(OP_WRITE, 1, 1'b0);
    bist_command(OP_READ_INVERTED, 1, 1'b0);
    bist_pause(16);
    if (bist_fail !== 10'h3FF)
      bench_error($sformatf("READ of an inverted background shows fail bits 0x%03x, expected 0x3ff", bist_fail));
    for (int gap = 1; gap <= 3; gap++) begin
      bist_command(OP_CLEAR, 0, 1'b0);
      bist_command(OP_WRITE, 1, 1'b0);
      bist_command(OP_READ_INVERTED, 1, 1'b0);
      if (gap > 1)
        bist_pause(gap - 1);
      bist_command(OP_CLEAR, random.range(0, 255), random.range(0, 1) != 0);
      bist_pause(16);
      if (bist_fail !== 10'b0)
        bench_error($sformatf("CLEAR %0d cycle(s) after a failing READ leaves fail bits 0x%03x", gap, bist_fail));
    end

    // the run ends with a reset, as at the top, and the channel works again
    bist_mode = 1'b0;
    reset_engine(4);
    setup = new_frame("after_bist", 96, 40, 64, 32);
    barrel_mesh(setup.model, 0.1);
    setup.place(32'h0002_0000, 32'h0000_9000, 32'h0006_0000);
    setup.store(random);
    run_frame(setup, 1'b0, cycles);
    check_done(STATUS_DONE, 1'b0);
  endtask

  task automatic test_reset();
    frame_setup setup;
    longint start_cycle;
    longint cycles;
    int coef[COEFS];
    logic [31:0] unused;
    setup = new_frame("cut_by_reset", 256, 72, 256, 48);
    barrel_mesh(setup.model, 0.1);
    setup.place(32'h0001_0000, 32'h0000_8000, 32'h0004_0000);
    setup.store(random);
    start_frame(setup, 1'b1, start_cycle);
    repeat (2000 + random.range(0, 200)) @(negedge clk);
    if (reads.outstanding() == 0 && response_due.size() == 0)
      bench_error("no traffic in flight when the reset was applied");

    // a register request in the cycle the reset arrives is dropped
    @(negedge clk);
    cfg_req = 1'b1;
    cfg_we = 1'b1;
    cfg_addr = 10'h002;
    cfg_wdata = 32'h0007_0000;
    rst_n = 1'b0;
    expect_no_ack = 1'b1;
    @(negedge clk);
    cfg_req = 1'b0;
    current = null;
    repeat (10) @(negedge clk);
    cfg_req = 1'b1;
    cfg_addr = 10'h003;
    @(negedge clk);
    cfg_req = 1'b0;
    repeat (10) @(negedge clk);
    rst_n = 1'b1;
    cfg_req = 1'b1;
    cfg_addr = 10'h004;
    @(negedge clk);
    cfg_req = 1'b0;
    repeat (20) @(negedge clk);
    expect_no_ack = 1'b0;

    reset_table(coef);
    for (int index = 0; index <= 9; index++)
      expect_register(index, 32'hFFFF_FFFF, 32'h0, "register after the reset");
    for (int k = 0; k < COEFS; k += 5)
      expect_register(REG_COEF + k, 32'h3FF, coef[k] & 32'h3FF, "coefficient after the reset");

    setup = new_frame("after_reset", 128, 40, 128, 40);
    barrel_mesh(setup.model, 0.1);
    setup.place(32'h0002_0000, 32'h0000_9000, 32'h0006_0000);
    setup.store(random);
    run_frame(setup, 1'b0, cycles);
    check_done(STATUS_DONE, 1'b0);
  endtask

  // Cases from the protocol models: requests held in rdreq at the end of a frame, miss queue and set
  // pressure with lookaheads, many pixels parked on one slot, and refill beats back to back.
  task automatic test_findings();
    frame_setup setup;
    longint cycles;
    random_stream mesh_random;
    int bound;

    stalls = 2;
    write_stalls = 1;
    setup = new_frame("held_requests", 160, 48, 128, 40);
    barrel_mesh(setup.model, 0.1);
    setup.place(32'h0001_0000, 32'h0000_8000, 32'h0004_0000);
    setup.store(random);
    run_frame(setup, 1'b0, cycles);
    check_done(STATUS_DONE, 1'b0);
    register_write(REG_STATUS, STATUS_DONE);
    stalls = 0;
    write_stalls = 0;

    setup = new_frame("thrash", 448, 128, 128, 48);
    affine_mesh(setup.model, 10.0, 4.0, 3.0, 2.4, 0.1, 6.0);
    setup.place(32'h0002_0000, 32'h0000_9000, 32'h0006_0000);
    setup.store(random);
    run_frame(setup, 1'b0, cycles);
    check_done(STATUS_DONE, 1'b0);
    register_write(REG_STATUS, STATUS_DONE);

    setup = new_frame("lock_depth", 128, 24, 64, 32);
    for (int j = 0; j < setup.model.node_rows; j++)
      for (int i = 0; i < setup.model.nodes_per_row; i++)
        setup.model.set_node(i, j, 16 * 62 + 5 * ((3 * i + j) % 4), 16 * 6 + 7 * ((i + j) % 3));
    setup.place(32'h0003_0000, 32'h0000_A000, 32'h0007_0000);
    setup.store(random);
    reads.latency_min = 400;
    reads.latency_max = 600;
    run_frame(setup, 1'b0, cycles);
    check_done(STATUS_DONE, 1'b0);
    register_write(REG_STATUS, STATUS_DONE);

    // Scattered nodes: every block needs new tiles, more than the cache holds. Fast refills and output
    // back-pressure keep pixels parked while their sets are refilled.
    reads.latency_min = 0;
    reads.latency_max = 4;
    write_stalls = 2;
    // The mesh has a stream of its own. Drawn from the shared one, it would move with every change in the
    // cycles that the frames before take.
    mesh_random = new(seed * 13 + 5);
    setup = new_frame("scatter", 320, 160, 64, 32);
    scatter_mesh(setup.model, mesh_random, 2, 300, 2, 150);
    setup.place(32'h0005_0000, 32'h0000_C000, 32'h0009_0000);
    setup.store(random);
    run_frame(setup, 1'b0, cycles);
    check_done(STATUS_DONE, 1'b0);

    // a cache fault may show as more refills and no wrong pixel
    bound = refill_bound(setup);
    $display("scatter: %0d refill bursts, at most %0d from the cache's sets and replacement", refill_bursts, bound);
    if (refill_bursts > bound)
      bench_error($sformatf("scatter: %0d refill bursts, above the bound of %0d", refill_bursts, bound));
    register_write(REG_STATUS, STATUS_DONE);
    write_stalls = 0;
    reads.latency_min = 64;
    reads.latency_max = 128;

    // Each block row sweeps five tiles of each of two sets, three pixels a tile, with output back-pressure and
    // fast refills, so that pixels parked on a resident tile meet a miss that needs a victim in its set.
    reads.latency_min = 0;
    reads.latency_max = 4;
    write_stalls = 2;
    setup = new_frame("five_tiles", 64, 96, 16, 48);
    for (int j = 0; j < setup.model.node_rows; j++)
      for (int i = 0; i < setup.model.nodes_per_row; i++)
        setup.model.set_node(i, j, 16 * 30 + 8 * j, 16 * 3 + 8 + 16 * 80 * i);
    setup.place(32'h0006_0000, 32'h0000_C800, 32'h0009_8000);
    setup.store(random);
    run_frame(setup, 1'b0, cycles);
    check_done(STATUS_DONE, 1'b0);
    register_write(REG_STATUS, STATUS_DONE);
    write_stalls = 0;
    reads.latency_min = 64;
    reads.latency_max = 128;

    // Victim check with every way of a set locked. Row v of the block sweeps tile column 2 downwards at
    // 3 + 9v/16 source rows a pixel, so each row touches more tiles of a set than the set has ways. Writes
    // are held back for the first 1,500 cycles: once the first refills are in, parked pixels lock resident
    // ways and a miss must wait for the writes, where taking a locked way would give its parked pixels the
    // new tile's data.
    setup = new_frame("locked_set", 192, 120, 16, 16);
    setup.model.set_node(0, 0, 16 * 150, 16 * 12);
    setup.model.set_node(1, 0, 16 * 150, 16 * 60);
    setup.model.set_node(0, 1, 16 * 150, 16 * 12);
    setup.model.set_node(1, 1, 16 * 150, 16 * 204);
    setup.place(32'h000C_8000, 32'h0000_C600, 32'h000F_0000);
    setup.store(random);
    write_hold_until = cycle + 1500;
    run_frame(setup, 1'b0, cycles);
    check_done(STATUS_DONE, 1'b0);
    register_write(REG_STATUS, STATUS_DONE);

    // wide rows: five mesh bursts a row, their beats among refill beats
    setup = new_frame("wide", 1024, 48, 1024, 40);
    barrel_mesh(setup.model, 0.1);
    setup.place(32'h000A_0000, 32'h0000_D000, 32'h0010_0000);
    setup.store(random);
    run_frame(setup, 1'b0, cycles);
    check_done(STATUS_DONE, 1'b0);
    register_write(REG_STATUS, STATUS_DONE);

    reads.latency_min = 0;
    reads.latency_max = 0;
    setup = new_frame("thrash_fast", 448, 128, 128, 32);
    affine_mesh(setup.model, 30.0, 9.0, 2.6, 2.2, -0.1, 5.0);
    setup.place(32'h0004_0000, 32'h0000_B000, 32'h0008_0000);
    setup.store(random);
    run_frame(setup, 1'b0, cycles);
    check_done(STATUS_DONE, 1'b0);
  endtask

  // watchdog
  initial begin
    #(2_000_000.0);
    bench_error("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    error_count = 0;
    cycle = 0;
    rst_n = 1'b0;
    cfg_req = 1'b0;
    cfg_we = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    rdreq_ready = 1'b0;
    rdrsp_valid = 1'b0;
    rdrsp_tag = '0;
    rdrsp_last = 1'b0;
    rdrsp_err = 1'b0;
    rdrsp_data = '0;
    wr_ready = 1'b0;
    wr_done = 1'b0;
    wr_err = 1'b0;
    bist_mode = 1'b0;
    bist_cmd_valid = 1'b0;
    bist_cmd_op = 3'd1;
    bist_cmd_addr = '0;
    bist_cmd_bg = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    stalls = 0;
    write_stalls = 0;
    write_hold_until = 0;
    current = null;
    busy_before = 1'b0;
    cfg_waiting = 1'b0;
    reset_cycles = 0;
    release_cycles = 0;
    powered_up = 1'b0;
    irq_due = -1;
    busy_fall_cycle = -1;
    irq_expected = 1'b0;
    read_taken = 1'b0;
    write_taken = 1'b0;
    expect_no_ack = 1'b0;
    read_held = 1'b0;
    write_held = 1'b0;
    mesh_bursts = 0;
    refill_bursts = 0;
    last_mesh_address = 0;
    foreach (last_tag_address[k])
      last_tag_address[k] = 0;
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random = new(seed);
    reads = new(seed * 7 + 3, 64, 128);
    if (dwp_ref_model::self_test() != 0)
      bench_error("reference model self-test fails");

    repeat (12) @(negedge clk);
    rst_n = 1'b1;
    powered_up = 1'b1;
    repeat (RESET_SETTLE + 4) @(negedge clk);

    case (test)
      "workload":  test_workload();
      "mesh_burst": test_mesh_burst();
      "edges":     test_edges();
      "hits":      test_hits();
      "cache":     test_cache();
      "errors":    test_errors();
      "registers": test_registers();
      "bist":      test_bist();
      "reset":     test_reset();
      "findings":  test_findings();
      default:     bench_error($sformatf("unknown test %s", test));
    endcase

    repeat (20) @(negedge clk);
    $display("%s: %0d errors", test, error_count);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
