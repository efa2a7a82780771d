// AXI4 master of the engine
//
// Row requests and output writes arrive from the two hubs, which take turns. Each request becomes
// a four-beat read burst with ARID = {channel, tag}, and each write a one-beat burst with
// AWID = {channel, 0}. Read beats and write responses are decoded by ID into a valid for one
// channel and sent back through the hubs. A hub holds its request until our accept pulse reaches
// it, so we ignore its valid for the two cycles after the pulse, while it still shows the old one.
module dwp_axi_master (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                rst_async_n,

  // merged requests from the hubs
  input  logic [1:0]          hub_read_valid,
  input  logic [1:0][25:0]    hub_read_addr,
  input  logic [1:0][3:0]     hub_read_tag,
  input  logic [1:0][1:0]     hub_read_channel,
  output logic [1:0]          hub_read_accept,
  input  logic [1:0]          hub_write_valid,
  input  logic [1:0][27:0]    hub_write_addr,
  input  logic [1:0][127:0]   hub_write_data,
  input  logic [1:0][1:0]     hub_write_channel,
  output logic [1:0]          hub_write_accept,

  // read beats and write responses, one valid per channel
  output logic [7:0]          beat_valid,
  output logic [3:0]          beat_tag,
  output logic                beat_last,
  output logic                beat_err,
  output logic [127:0]        beat_data,
  output logic [7:0]          write_done,
  output logic                write_err,
  output logic                idle,

  // AXI4 read
  output logic                axi_arvalid,
  input  logic                axi_arready,
  output logic [31:0]         axi_araddr,
  output logic [6:0]          axi_arid,
  output logic [7:0]          axi_arlen,
  output logic [2:0]          axi_arsize,
  output logic [1:0]          axi_arburst,
  input  logic                axi_rvalid,
  output logic                axi_rready,
  input  logic [127:0]        axi_rdata,
  input  logic [6:0]          axi_rid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]          axi_rresp,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                axi_rlast,

  // AXI4 write
  output logic                axi_awvalid,
  input  logic                axi_awready,
  output logic [31:0]         axi_awaddr,
  output logic [6:0]          axi_awid,
  output logic [7:0]          axi_awlen,
  output logic [2:0]          axi_awsize,
  output logic [1:0]          axi_awburst,
  output logic                axi_wvalid,
  input  logic                axi_wready,
  output logic [127:0]        axi_wdata,
  output logic [15:0]         axi_wstrb,
  output logic                axi_wlast,
  input  logic                axi_bvalid,
  output logic                axi_bready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [6:0]          axi_bid,
  input  logic [1:0]          axi_bresp
  /* verilator lint_on UNUSEDSIGNAL */
);

  logic         reset_n_q;

  logic [1:0]   read_seen_q;
  logic [1:0]   read_accept_q;
  logic [1:0]   read_blind_q;
  logic [1:0]   read_offer;
  logic [1:0]   read_take;
  logic         read_hub;
  logic         read_last_hub_q;
  logic         ar_valid_q;
  logic [25:0]  ar_addr_q;
  logic [6:0]   ar_id_q;
  logic         rready_q;

  logic [1:0]   write_seen_q;
  logic [1:0]   write_accept_q;
  logic [1:0]   write_blind_q;
  logic [1:0]   write_offer;
  logic [1:0]   write_take;
  logic         write_hub;
  logic         write_last_hub_q;
  logic         aw_valid_q;
  logic         w_valid_q;
  logic [27:0]  aw_addr_q;
  logic [2:0]   aw_channel_q;
  logic [127:0] w_data_q;
  logic         bready_q;

  logic [7:0]   beat_valid_q;
  logic [3:0]   beat_tag_q;
  logic         beat_last_q;
  logic         beat_err_q;
  logic [127:0] beat_data_q;
  logic [7:0]   write_done_q;
  logic         write_err_q;

  logic         read_issued_q;
  logic         read_finished_q;
  logic         write_issued_q;
  logic         write_finished_q;
  logic [9:0]   reads_pending_q;
  logic [9:0]   writes_pending_q;
  logic         idle_q;

  always_ff @(posedge clk)
    reset_n_q <= rst_n;

  // read requests, hubs in turn
  assign read_offer = read_seen_q & ~read_accept_q & ~read_blind_q;
  assign read_take[0] = !ar_valid_q && read_offer[0] && (!read_offer[1] || read_last_hub_q);
  assign read_take[1] = !ar_valid_q && read_offer[1] && (!read_offer[0] || !read_last_hub_q);

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      read_seen_q <= '0;
      read_accept_q <= '0;
      read_blind_q <= '0;
      read_last_hub_q <= 1'b0;
      ar_valid_q <= 1'b0;
    end else begin
      read_seen_q <= hub_read_valid;
      read_accept_q <= read_take;
      read_blind_q <= read_accept_q;
      if (|read_take)
        read_last_hub_q <= read_hub;
      if (|read_take)
        ar_valid_q <= 1'b1;
      else if (axi_arready)
        ar_valid_q <= 1'b0;
    end
  end

  assign read_hub = read_take[1];

  always_ff @(posedge clk) begin
    if (|read_take) begin
      ar_addr_q <= hub_read_addr[read_hub];
      ar_id_q <= {hub_read_channel[read_hub][1], read_hub, hub_read_channel[read_hub][0], hub_read_tag[read_hub]};
    end
  end

  assign hub_read_accept = read_accept_q;

  // writes, hubs in turn; AW and W leave together and each waits for its own ready
  assign write_offer = write_seen_q & ~write_accept_q & ~write_blind_q;
  assign write_take[0] = !aw_valid_q && !w_valid_q && write_offer[0] && (!write_offer[1] || write_last_hub_q);
  assign write_take[1] = !aw_valid_q && !w_valid_q && write_offer[1] && (!write_offer[0] || !write_last_hub_q);

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      write_seen_q <= '0;
      write_accept_q <= '0;
      write_blind_q <= '0;
      write_last_hub_q <= 1'b0;
      aw_valid_q <= 1'b0;
      w_valid_q <= 1'b0;
    end else begin
      write_seen_q <= hub_write_valid;
      write_accept_q <= write_take;
      write_blind_q <= write_accept_q;
      if (|write_take)
        write_last_hub_q <= write_hub;
      if (|write_take)
        aw_valid_q <= 1'b1;
      else if (axi_awready)
        aw_valid_q <= 1'b0;
      if (|write_take)
        w_valid_q <= 1'b1;
      else if (axi_wready)
        w_valid_q <= 1'b0;
    end
  end

  assign write_hub = write_take[1];

  always_ff @(posedge clk) begin
    if (|write_take) begin
      aw_addr_q <= hub_write_addr[write_hub];
      aw_channel_q <= {hub_write_channel[write_hub][1], write_hub, hub_write_channel[write_hub][0]};
      w_data_q <= hub_write_data[write_hub];
    end
  end

  assign hub_write_accept = write_accept_q;

  // read beats and write responses, decoded by ID at the pins
  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      rready_q <= 1'b0;
      bready_q <= 1'b0;
      beat_valid_q <= '0;
      write_done_q <= '0;
    end else begin
      rready_q <= 1'b1;
      bready_q <= 1'b1;
      for (int channel = 0; channel < 8; channel++) begin
        beat_valid_q[channel] <= axi_rvalid && axi_rready && axi_rid[6:4] == 3'(channel);
        write_done_q[channel] <= axi_bvalid && axi_bready && axi_bid[6:4] == 3'(channel);
      end
    end
  end

  always_ff @(posedge clk) begin
    beat_tag_q <= axi_rid[3:0];
    beat_last_q <= axi_rlast;
    beat_err_q <= axi_rresp[1];
    beat_data_q <= axi_rdata;
    write_err_q <= axi_bresp[1];
  end

  assign beat_valid = beat_valid_q;
  assign beat_tag = beat_tag_q;
  assign beat_last = beat_last_q;
  assign beat_err = beat_err_q;
  assign beat_data = beat_data_q;
  assign write_done = write_done_q;
  assign write_err = write_err_q;

  // Outstanding bursts, for the BIST start check. Reads are bounded by the tags (at most 66 a
  // channel); writes are bounded only by the slave, and 1,023 in flight would wrap the count.
  // The handshakes are registered first so that the ready pins feed only their valid flops.
  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      read_issued_q <= 1'b0;
      read_finished_q <= 1'b0;
      write_issued_q <= 1'b0;
      write_finished_q <= 1'b0;
      reads_pending_q <= '0;
      writes_pending_q <= '0;
      idle_q <= 1'b0;
    end else begin
      read_issued_q <= ar_valid_q && axi_arready;
      read_finished_q <= axi_rvalid && axi_rready && axi_rlast;
      write_issued_q <= aw_valid_q && axi_awready;
      write_finished_q <= axi_bvalid && axi_bready;
      if (read_issued_q && !read_finished_q)
        reads_pending_q <= reads_pending_q + 10'd1;
      else if (read_finished_q && !read_issued_q)
        reads_pending_q <= reads_pending_q - 10'd1;
      if (write_issued_q && !write_finished_q)
        writes_pending_q <= writes_pending_q + 10'd1;
      else if (write_finished_q && !write_issued_q)
        writes_pending_q <= writes_pending_q - 10'd1;
      idle_q <= reads_pending_q == '0 && writes_pending_q == '0 && !read_issued_q && !write_issued_q
                && !ar_valid_q && !aw_valid_q && !w_valid_q && read_seen_q == '0 && write_seen_q == '0;
    end
  end

  assign idle = idle_q;

  // AXI outputs; the valids and readies fall as soon as rst_n is asserted
  assign axi_arvalid = ar_valid_q && rst_async_n;
  assign axi_araddr = {ar_addr_q, 6'b0};
  assign axi_arid = ar_id_q;
  assign axi_arlen = 8'd3;
  assign axi_arsize = 3'd4;
  assign axi_arburst = 2'b01;
  assign axi_rready = rready_q && rst_async_n;

  assign axi_awvalid = aw_valid_q && rst_async_n;
  assign axi_awaddr = {aw_addr_q, 4'b0};
  assign axi_awid = {aw_channel_q, 4'b0000};
  assign axi_awlen = 8'd0;
  assign axi_awsize = 3'd4;
  assign axi_awburst = 2'b01;
  assign axi_wvalid = w_valid_q && rst_async_n;
  assign axi_wdata = w_data_q;
  assign axi_wstrb = 16'hFFFF;
  assign axi_wlast = 1'b1;
  assign axi_bready = bready_q && rst_async_n;

endmodule
