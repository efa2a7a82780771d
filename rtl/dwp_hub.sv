// Spine hub for four channel partitions
//
// Everything between the spine and the four partitions around the hub passes one register here:
// read beats, write responses, register accesses, BIST commands, resets and clock gate enables
// on the way out, and register answers, status and BIST fail bits on the way back. Read requests
// and writes of the four channels are merged in turn into one output register each, which carries
// the local channel number ({row, column}) and waits for the AXI master's accept pulse.
// A channel gets ready as a one-cycle pulse, and its valid is then ignored for three cycles,
// until the channel's input register has seen the pulse and a new request could have arrived.
module dwp_hub (
  input  logic                clk,
  input  logic                rst_n,

  // from the spine
  input  logic [3:0]          beat_valid,
  input  logic [3:0]          beat_tag,
  input  logic                beat_last,
  input  logic                beat_err,
  input  logic [127:0]        beat_data,
  input  logic [3:0]          write_done,
  input  logic                write_err,
  input  logic [3:0]          cfg_req,
  input  logic                cfg_we,
  input  logic [9:0]          cfg_addr,
  input  logic [31:0]         cfg_wdata,
  input  logic                bist_mode,
  input  logic                bist_cmd_valid,
  input  logic [2:0]          bist_cmd_op,
  input  logic [7:0]          bist_cmd_addr,
  input  logic                bist_cmd_bg,
  input  logic                channel_reset_n,
  input  logic                channel_reset_active,
  input  logic [3:0]          channel_enable,

  // to the spine
  output logic                cfg_ack,
  output logic [31:0]         cfg_rdata,
  output logic [3:0]          busy,
  output logic [3:0]          irq,
  output logic [3:0][9:0]     bist_fail,
  output logic                idle,
  output logic [3:0]          gate_enable,

  // merged read requests and writes to the AXI master
  output logic                read_valid,
  output logic [25:0]         read_addr,
  output logic [3:0]          read_tag,
  output logic [1:0]          read_channel,
  input  logic                read_accept,
  output logic                write_valid,
  output logic [27:0]         write_addr,
  output logic [127:0]        write_data,
  output logic [1:0]          write_channel,
  input  logic                write_accept,

  // channel ports
  output logic [3:0]          ch_rst_n,
  output logic [3:0]          ch_cfg_req,
  output logic                ch_cfg_we,
  output logic [9:0]          ch_cfg_addr,
  output logic [31:0]         ch_cfg_wdata,
  input  logic [3:0]          ch_cfg_ack,
  input  logic [3:0][31:0]    ch_cfg_rdata,
  input  logic [3:0]          ch_rdreq_valid,
  output logic [3:0]          ch_rdreq_ready,
  input  logic [3:0][25:0]    ch_rdreq_addr,
  input  logic [3:0][3:0]     ch_rdreq_tag,
  output logic [3:0]          ch_rdrsp_valid,
  output logic [3:0]          ch_rdrsp_tag,
  output logic                ch_rdrsp_last,
  output logic                ch_rdrsp_err,
  output logic [127:0]        ch_rdrsp_data,
  input  logic [3:0]          ch_wr_valid,
  output logic [3:0]          ch_wr_ready,
  input  logic [3:0][27:0]    ch_wr_addr,
  input  logic [3:0][127:0]   ch_wr_data,
  output logic [3:0]          ch_wr_done,
  output logic                ch_wr_err,
  input  logic [3:0]          ch_irq,
  input  logic [3:0]          ch_busy,
  output logic                ch_bist_mode,
  output logic                ch_bist_cmd_valid,
  output logic [2:0]          ch_bist_cmd_op,
  output logic [7:0]          ch_bist_cmd_addr,
  output logic                ch_bist_cmd_bg,
  input  logic [3:0][9:0]     ch_bist_fail
);

  logic           reset_n_q;

  logic [3:0]     channel_reset_n_q;
  logic [3:0]     channel_enable_q;
  logic [3:0]     gate_enable_q;

  logic [3:0]     rdrsp_valid_q;
  logic [3:0]     rdrsp_tag_q;
  logic           rdrsp_last_q;
  logic           rdrsp_err_q;
  logic [127:0]   rdrsp_data_q;
  logic [3:0]     wr_done_q;
  logic           wr_err_q;

  logic [3:0]     cfg_req_q;
  logic           cfg_we_q;
  logic [9:0]     cfg_addr_q;
  logic [31:0]    cfg_wdata_q;
  logic           cfg_ack_q;
  logic [31:0]    cfg_rdata_q;
  logic [31:0]    cfg_answer;

  logic           bist_mode_q;
  logic           bist_cmd_valid_q;
  logic [2:0]     bist_cmd_op_q;
  logic [7:0]     bist_cmd_addr_q;
  logic           bist_cmd_bg_q;
  logic [3:0]     busy_q;
  logic [3:0]     irq_q;
  logic [3:0][9:0] bist_fail_q;

  logic [3:0]     read_seen_q;
  logic [3:0]     read_ready_q;
  logic [3:0]     read_wait_q;
  logic [3:0]     read_wait_late_q;
  logic [3:0]     read_offer;
  logic [3:0]     read_grant;
  logic [1:0]     read_pick;
  logic [1:0]     read_last_q;
  logic           read_valid_q;
  logic [25:0]    read_addr_q;
  logic [3:0]     read_tag_q;
  logic [1:0]     read_channel_q;

  logic [3:0]     write_seen_q;
  logic [3:0]     write_ready_q;
  logic [3:0]     write_wait_q;
  logic [3:0]     write_wait_late_q;
  logic [3:0]     write_offer;
  logic [3:0]     write_grant;
  logic [1:0]     write_pick;
  logic [1:0]     write_last_q;
  logic           write_valid_q;
  logic [27:0]    write_addr_q;
  logic [127:0]   write_data_q;
  logic [1:0]     write_channel_q;

  // next requester after the one served last
  function automatic logic [3:0] next_grant(input logic [3:0] offer, input logic [1:0] last);
    logic [3:0] grant;
    logic [1:0] index;
    grant = '0;
    for (int step = 1; step <= 4; step++) begin
      index = last + 2'(step);
      if (offer[index] && grant == '0)
        grant[index] = 1'b1;
    end
    return grant;
  endfunction

  function automatic logic [1:0] grant_index(input logic [3:0] grant);
    logic [1:0] index;
    index = '0;
    for (int channel = 0; channel < 4; channel++) begin
      if (grant[channel])
        index = 2'(channel);
    end
    return index;
  endfunction

  always_ff @(posedge clk)
    reset_n_q <= rst_n;

  // Channel resets and clock gate enables. The gates stay open while the engine is in reset,
  // and a busy channel keeps its clock until its frame ends even if its enable is cleared.
  always_ff @(posedge clk)
    channel_reset_n_q <= {4{channel_reset_n}};

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      channel_enable_q <= '0;
      gate_enable_q <= '1;
    end else begin
      channel_enable_q <= channel_enable;
      gate_enable_q <= channel_enable_q | busy_q | {4{bist_mode | channel_reset_active}};
    end
  end

  assign ch_rst_n = channel_reset_n_q;
  assign gate_enable = gate_enable_q;

  // read beats and write responses
  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      rdrsp_valid_q <= '0;
      wr_done_q <= '0;
    end else begin
      rdrsp_valid_q <= beat_valid;
      wr_done_q <= write_done;
    end
  end

  always_ff @(posedge clk) begin
    rdrsp_tag_q <= beat_tag;
    rdrsp_last_q <= beat_last;
    rdrsp_err_q <= beat_err;
    rdrsp_data_q <= beat_data;
    wr_err_q <= write_err;
  end

  assign ch_rdrsp_valid = rdrsp_valid_q;
  assign ch_rdrsp_tag = rdrsp_tag_q;
  assign ch_rdrsp_last = rdrsp_last_q;
  assign ch_rdrsp_err = rdrsp_err_q;
  assign ch_rdrsp_data = rdrsp_data_q;
  assign ch_wr_done = wr_done_q;
  assign ch_wr_err = wr_err_q;

  // register access, out and back; one access is in flight at a time
  always_comb begin
    cfg_answer = '0;
    for (int channel = 0; channel < 4; channel++) begin
      if (ch_cfg_ack[channel])
        cfg_answer = cfg_answer | ch_cfg_rdata[channel];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      cfg_req_q <= '0;
      cfg_ack_q <= 1'b0;
    end else begin
      cfg_req_q <= cfg_req;
      cfg_ack_q <= |ch_cfg_ack;
    end
  end

  always_ff @(posedge clk) begin
    cfg_we_q <= cfg_we;
    cfg_addr_q <= cfg_addr;
    cfg_wdata_q <= cfg_wdata;
    if (|ch_cfg_ack)
      cfg_rdata_q <= cfg_answer;
  end

  assign ch_cfg_req = cfg_req_q;
  assign ch_cfg_we = cfg_we_q;
  assign ch_cfg_addr = cfg_addr_q;
  assign ch_cfg_wdata = cfg_wdata_q;
  assign cfg_ack = cfg_ack_q;
  assign cfg_rdata = cfg_rdata_q;

  // BIST commands out, status and fail bits back
  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      bist_mode_q <= 1'b0;
      bist_cmd_valid_q <= 1'b0;
      busy_q <= '0;
      irq_q <= '0;
    end else begin
      bist_mode_q <= bist_mode;
      bist_cmd_valid_q <= bist_cmd_valid;
      busy_q <= ch_busy;
      irq_q <= ch_irq;
    end
  end

  always_ff @(posedge clk) begin
    bist_cmd_op_q <= bist_cmd_op;
    bist_cmd_addr_q <= bist_cmd_addr;
    bist_cmd_bg_q <= bist_cmd_bg;
    bist_fail_q <= ch_bist_fail;
  end

  assign ch_bist_mode = bist_mode_q;
  assign ch_bist_cmd_valid = bist_cmd_valid_q;
  assign ch_bist_cmd_op = bist_cmd_op_q;
  assign ch_bist_cmd_addr = bist_cmd_addr_q;
  assign ch_bist_cmd_bg = bist_cmd_bg_q;
  assign busy = busy_q;
  assign irq = irq_q;
  assign bist_fail = bist_fail_q;

  // Read requests, channels in turn. A channel whose clock gate closes next cycle is not served,
  // because it could not see its ready.
  assign read_offer = read_seen_q & (channel_enable_q | busy_q) & ~(read_ready_q | read_wait_q | read_wait_late_q);
  assign read_grant = read_valid_q ? 4'b0000 : next_grant(read_offer, read_last_q);
  assign read_pick = grant_index(read_grant);

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      read_seen_q <= '0;
      read_ready_q <= '0;
      read_wait_q <= '0;
      read_wait_late_q <= '0;
      read_last_q <= '0;
      read_valid_q <= 1'b0;
    end else begin
      read_seen_q <= ch_rdreq_valid;
      read_ready_q <= read_grant;
      read_wait_q <= read_ready_q;
      read_wait_late_q <= read_wait_q;
      if (|read_grant)
        read_last_q <= read_pick;
      if (|read_grant)
        read_valid_q <= 1'b1;
      else if (read_accept)
        read_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (|read_grant) begin
      read_addr_q <= ch_rdreq_addr[read_pick];
      read_tag_q <= ch_rdreq_tag[read_pick];
      read_channel_q <= read_pick;
    end
  end

  assign ch_rdreq_ready = read_ready_q;
  assign read_valid = read_valid_q;
  assign read_addr = read_addr_q;
  assign read_tag = read_tag_q;
  assign read_channel = read_channel_q;

  // writes, channels in turn
  assign write_offer = write_seen_q & (channel_enable_q | busy_q) & ~(write_ready_q | write_wait_q | write_wait_late_q);
  assign write_grant = write_valid_q ? 4'b0000 : next_grant(write_offer, write_last_q);
  assign write_pick = grant_index(write_grant);

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      write_seen_q <= '0;
      write_ready_q <= '0;
      write_wait_q <= '0;
      write_wait_late_q <= '0;
      write_last_q <= '0;
      write_valid_q <= 1'b0;
    end else begin
      write_seen_q <= ch_wr_valid;
      write_ready_q <= write_grant;
      write_wait_q <= write_ready_q;
      write_wait_late_q <= write_wait_q;
      if (|write_grant)
        write_last_q <= write_pick;
      if (|write_grant)
        write_valid_q <= 1'b1;
      else if (write_accept)
        write_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (|write_grant) begin
      write_addr_q <= ch_wr_addr[write_pick];
      write_data_q <= ch_wr_data[write_pick];
      write_channel_q <= write_pick;
    end
  end

  assign ch_wr_ready = write_ready_q;
  assign write_valid = write_valid_q;
  assign write_addr = write_addr_q;
  assign write_data = write_data_q;
  assign write_channel = write_channel_q;

  assign idle = !read_valid_q && !write_valid_q;

endmodule
