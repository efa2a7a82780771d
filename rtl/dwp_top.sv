// Klondike-DWP top level
//
// Eight channel partitions sit around two spine hubs, each behind its own clock gate, and the hubs
// connect them to the AXI4 master, the register path from AHB and the BIST controller. The engine
// reset is synchronized once here and fanned out as a registered synchronous reset; each channel
// gets its own reset from its hub, which also carries the BIST run's final channel reset.
module dwp_top (
  // engine clock and reset
  input  logic         clk,
  input  logic         rst_n,

  // AXI4 master
  output logic         axi_arvalid,
  input  logic         axi_arready,
  output logic [31:0]  axi_araddr,
  output logic [6:0]   axi_arid,
  output logic [7:0]   axi_arlen,
  output logic [2:0]   axi_arsize,
  output logic [1:0]   axi_arburst,
  input  logic         axi_rvalid,
  output logic         axi_rready,
  input  logic [127:0] axi_rdata,
  input  logic [6:0]   axi_rid,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,
  output logic         axi_awvalid,
  input  logic         axi_awready,
  output logic [31:0]  axi_awaddr,
  output logic [6:0]   axi_awid,
  output logic [7:0]   axi_awlen,
  output logic [2:0]   axi_awsize,
  output logic [1:0]   axi_awburst,
  output logic         axi_wvalid,
  input  logic         axi_wready,
  output logic [127:0] axi_wdata,
  output logic [15:0]  axi_wstrb,
  output logic         axi_wlast,
  input  logic         axi_bvalid,
  output logic         axi_bready,
  input  logic [6:0]   axi_bid,
  input  logic [1:0]   axi_bresp,

  // AHB-Lite slave
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         ahb_hsel,
  input  logic [15:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,
  output logic         irq,

  // TAP
  input  logic         tap_tck,
  input  logic         tap_trst_n,
  input  logic         tap_tms,
  input  logic         tap_tdi,
  output logic         tap_tdo,
  output logic         tap_tdo_en,

  // test
  input  logic         test_mode,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]  scan_out
);

  // engine reset
  logic                 engine_reset_sync_n;
  logic                 engine_rst_n_q;

  // register path
  logic                 hrst_n;
  logic                 host_start;
  logic [13:0]          host_addr;
  logic                 host_write;
  logic [31:0]          host_wdata;
  logic                 host_done;
  logic                 host_error;
  logic                 access_valid;
  logic                 access_write;
  logic [13:0]          access_addr;
  logic [31:0]          access_wdata;
  logic                 access_done;
  logic                 access_error;
  logic [31:0]          access_rdata;
  logic [7:0]           regs_cfg_req;
  logic                 regs_cfg_we;
  logic [9:0]           regs_cfg_addr;
  logic [31:0]          regs_cfg_wdata;
  logic                 cfg_pending;
  logic [7:0]           channel_enable;
  logic                 irq_any;

  // BIST
  logic                 register_bist_request;
  logic                 tap_bist_request;
  logic                 bist_hold;
  logic                 bist_mode;
  logic                 bist_cmd_valid;
  logic [2:0]           bist_cmd_op;
  logic [7:0]           bist_cmd_addr;
  logic                 bist_cmd_bg;
  logic [79:0]          bist_fail;
  logic                 bist_channel_reset_n;
  logic                 bist_channel_reset_active;
  logic [97:0]          bist_status;

  // AXI master to and from the hubs
  logic [1:0]           hub_read_valid;
  logic [1:0][25:0]     hub_read_addr;
  logic [1:0][3:0]      hub_read_tag;
  logic [1:0][1:0]      hub_read_channel;
  logic [1:0]           hub_read_accept;
  logic [1:0]           hub_write_valid;
  logic [1:0][27:0]     hub_write_addr;
  logic [1:0][127:0]    hub_write_data;
  logic [1:0][1:0]      hub_write_channel;
  logic [1:0]           hub_write_accept;
  logic [7:0]           beat_valid;
  logic [3:0]           beat_tag;
  logic                 beat_last;
  logic                 beat_err;
  logic [127:0]         beat_data;
  logic [7:0]           write_done;
  logic                 write_err;
  logic                 axi_idle;

  // hub spine ports, by hub and local channel {row, column}
  logic [1:0][3:0]      hub_beat_valid;
  logic [1:0][3:0]      hub_write_done;
  logic [1:0][3:0]      hub_cfg_req;
  logic [1:0]           hub_cfg_ack;
  logic [1:0][31:0]     hub_cfg_rdata;
  logic [1:0][3:0]      hub_busy;
  logic [1:0][3:0]      hub_irq;
  logic [1:0][3:0][9:0] hub_bist_fail;
  logic [1:0]           hub_idle;
  logic [1:0][3:0]      hub_gate_enable;
  logic [1:0][3:0]      hub_channel_enable;

  // hub channel ports, by hub and local channel
  logic [1:0][3:0]      hub_ch_rst_n;
  logic [1:0][3:0]      hub_ch_cfg_req;
  logic [1:0]           hub_ch_cfg_we;
  logic [1:0][9:0]      hub_ch_cfg_addr;
  logic [1:0][31:0]     hub_ch_cfg_wdata;
  logic [1:0][3:0]      hub_ch_cfg_ack;
  logic [1:0][3:0][31:0] hub_ch_cfg_rdata;
  logic [1:0][3:0]      hub_ch_rdreq_valid;
  logic [1:0][3:0]      hub_ch_rdreq_ready;
  logic [1:0][3:0][25:0] hub_ch_rdreq_addr;
  logic [1:0][3:0][3:0] hub_ch_rdreq_tag;
  logic [1:0][3:0]      hub_ch_rdrsp_valid;
  logic [1:0][3:0]      hub_ch_rdrsp_tag;
  logic [1:0]           hub_ch_rdrsp_last;
  logic [1:0]           hub_ch_rdrsp_err;
  logic [1:0][127:0]    hub_ch_rdrsp_data;
  logic [1:0][3:0]      hub_ch_wr_valid;
  logic [1:0][3:0]      hub_ch_wr_ready;
  logic [1:0][3:0][27:0] hub_ch_wr_addr;
  logic [1:0][3:0][127:0] hub_ch_wr_data;
  logic [1:0][3:0]      hub_ch_wr_done;
  logic [1:0]           hub_ch_wr_err;
  logic [1:0][3:0]      hub_ch_irq;
  logic [1:0][3:0]      hub_ch_busy;
  logic [1:0]           hub_ch_bist_mode;
  logic [1:0]           hub_ch_bist_cmd_valid;
  logic [1:0][2:0]      hub_ch_bist_cmd_op;
  logic [1:0][7:0]      hub_ch_bist_cmd_addr;
  logic [1:0]           hub_ch_bist_cmd_bg;
  logic [1:0][3:0][9:0] hub_ch_bist_fail;

  // channel ports, by channel number
  logic [7:0]           channel_clk;
  logic [7:0]           channel_gate_enable;
  logic [7:0]           channel_rst_n;
  logic [7:0]           channel_cfg_req;
  logic [7:0]           channel_cfg_ack;
  logic [7:0][31:0]     channel_cfg_rdata;
  logic [7:0]           channel_rdreq_valid;
  logic [7:0]           channel_rdreq_ready;
  logic [7:0][31:0]     channel_rdreq_addr;
  logic [7:0][3:0]      channel_rdreq_tag;
  logic [7:0]           channel_rdrsp_valid;
  logic [7:0]           channel_wr_valid;
  logic [7:0]           channel_wr_ready;
  logic [7:0][31:0]     channel_wr_addr;
  logic [7:0][127:0]    channel_wr_data;
  logic [7:0]           channel_wr_done;
  logic [7:0]           channel_irq_line;
  logic [7:0]           channel_busy_line;
  logic [7:0][9:0]      channel_bist_fail;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0][3:0]      channel_scan_out;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [7:0]           channel_irq;
  logic [7:0]           channel_busy;

  // engine reset: asynchronous assertion at the synchronizer, then one register before the units
  dwp_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (engine_reset_sync_n)
  );

  always_ff @(posedge clk)
    engine_rst_n_q <= engine_reset_sync_n;

  // AHB slave and register bridge
  dwp_ahb_slave u_ahb_slave (
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .irq           (irq),
    .hrst_n        (hrst_n),
    .host_start    (host_start),
    .host_addr     (host_addr),
    .host_write    (host_write),
    .host_wdata    (host_wdata),
    .host_done     (host_done),
    .host_error    (host_error),
    .host_rdata    (access_rdata),
    .irq_any       (irq_any)
  );

  dwp_reg_bridge u_reg_bridge (
    .hclk         (hclk),
    .hrst_n       (hrst_n),
    .host_start   (host_start),
    .host_addr    (host_addr),
    .host_write   (host_write),
    .host_wdata   (host_wdata),
    .host_done    (host_done),
    .host_error   (host_error),
    .clk          (clk),
    .rst_n        (engine_rst_n_q),
    .rst_pin_n    (rst_n),
    .access_valid (access_valid),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .access_done  (access_done),
    .access_error (access_error)
  );

  // top registers
  dwp_top_regs u_top_regs (
    .clk            (clk),
    .rst_n          (engine_rst_n_q),
    .access_valid   (access_valid),
    .access_write   (access_write),
    .access_addr    (access_addr),
    .access_wdata   (access_wdata),
    .access_done    (access_done),
    .access_error   (access_error),
    .access_rdata   (access_rdata),
    .cfg_req        (regs_cfg_req),
    .cfg_we         (regs_cfg_we),
    .cfg_addr       (regs_cfg_addr),
    .cfg_wdata      (regs_cfg_wdata),
    .cfg_ack        (hub_cfg_ack),
    .cfg_rdata      (hub_cfg_rdata),
    .cfg_pending    (cfg_pending),
    .channel_irq    (channel_irq),
    .channel_busy   (channel_busy),
    .channel_enable (channel_enable),
    .irq_any        (irq_any),
    .bist_request   (register_bist_request),
    .bist_hold      (bist_hold),
    .bist_running   (bist_mode),
    .channel_reset_active (bist_channel_reset_active),
    .bist_status    (bist_status)
  );

  // TAP
  dwp_tap u_tap (
    .tap_tck      (tap_tck),
    .tap_trst_n   (tap_trst_n),
    .tap_tms      (tap_tms),
    .tap_tdi      (tap_tdi),
    .tap_tdo      (tap_tdo),
    .tap_tdo_en   (tap_tdo_en),
    .clk          (clk),
    .rst_n        (engine_rst_n_q),
    .bist_status  (bist_status),
    .bist_request (tap_bist_request)
  );

  // BIST controller
  dwp_bist_ctrl u_bist_ctrl (
    .clk                  (clk),
    .rst_n                (engine_rst_n_q),
    .register_request     (register_bist_request),
    .tap_request          (tap_bist_request),
    .channel_busy         (channel_busy),
    .axi_idle             (axi_idle),
    .hub_idle             (hub_idle),
    .cfg_pending          (cfg_pending),
    .hold                 (bist_hold),
    .bist_mode            (bist_mode),
    .cmd_valid            (bist_cmd_valid),
    .cmd_op               (bist_cmd_op),
    .cmd_addr             (bist_cmd_addr),
    .cmd_bg               (bist_cmd_bg),
    .fail                 (bist_fail),
    .channel_reset_n      (bist_channel_reset_n),
    .channel_reset_active (bist_channel_reset_active),
    .status               (bist_status)
  );

  // AXI4 master
  dwp_axi_master u_axi_master (
    .clk               (clk),
    .rst_n             (engine_rst_n_q),
    .rst_async_n       (engine_reset_sync_n),
    .hub_read_valid    (hub_read_valid),
    .hub_read_addr     (hub_read_addr),
    .hub_read_tag      (hub_read_tag),
    .hub_read_channel  (hub_read_channel),
    .hub_read_accept   (hub_read_accept),
    .hub_write_valid   (hub_write_valid),
    .hub_write_addr    (hub_write_addr),
    .hub_write_data    (hub_write_data),
    .hub_write_channel (hub_write_channel),
    .hub_write_accept  (hub_write_accept),
    .beat_valid        (beat_valid),
    .beat_tag          (beat_tag),
    .beat_last         (beat_last),
    .beat_err          (beat_err),
    .beat_data         (beat_data),
    .write_done        (write_done),
    .write_err         (write_err),
    .idle              (axi_idle),
    .axi_arvalid       (axi_arvalid),
    .axi_arready       (axi_arready),
    .axi_araddr        (axi_araddr),
    .axi_arid          (axi_arid),
    .axi_arlen         (axi_arlen),
    .axi_arsize        (axi_arsize),
    .axi_arburst       (axi_arburst),
    .axi_rvalid        (axi_rvalid),
    .axi_rready        (axi_rready),
    .axi_rdata         (axi_rdata),
    .axi_rid           (axi_rid),
    .axi_rresp         (axi_rresp),
    .axi_rlast         (axi_rlast),
    .axi_awvalid       (axi_awvalid),
    .axi_awready       (axi_awready),
    .axi_awaddr        (axi_awaddr),
    .axi_awid          (axi_awid),
    .axi_awlen         (axi_awlen),
    .axi_awsize        (axi_awsize),
    .axi_awburst       (axi_awburst),
    .axi_wvalid        (axi_wvalid),
    .axi_wready        (axi_wready),
    .axi_wdata         (axi_wdata),
    .axi_wstrb         (axi_wstrb),
    .axi_wlast         (axi_wlast),
    .axi_bvalid        (axi_bvalid),
    .axi_bready        (axi_bready),
    .axi_bid           (axi_bid),
    .axi_bresp         (axi_bresp)
  );

  // Channel c sits at hub c[1], local channel {c[2], c[0]}: hub 0 serves channels 0, 1, 4, 5
  // and hub 1 serves 2, 3, 6, 7.
  for (genvar c = 0; c < 8; c++) begin : gen_channel_map
    localparam int HUB = (c / 2) % 2;
    localparam int LOCAL = (c / 4) * 2 + c % 2;

    // spine side
    assign hub_beat_valid[HUB][LOCAL] = beat_valid[c];
    assign hub_write_done[HUB][LOCAL] = write_done[c];
    assign hub_cfg_req[HUB][LOCAL] = regs_cfg_req[c];
    assign hub_channel_enable[HUB][LOCAL] = channel_enable[c];
    assign channel_irq[c] = hub_irq[HUB][LOCAL];
    assign channel_busy[c] = hub_busy[HUB][LOCAL];
    assign bist_fail[10 * c +: 10] = hub_bist_fail[HUB][LOCAL];

    // channel side
    assign channel_gate_enable[c] = hub_gate_enable[HUB][LOCAL];
    assign channel_rst_n[c] = hub_ch_rst_n[HUB][LOCAL];
    assign channel_cfg_req[c] = hub_ch_cfg_req[HUB][LOCAL];
    assign channel_rdreq_ready[c] = hub_ch_rdreq_ready[HUB][LOCAL];
    assign channel_rdrsp_valid[c] = hub_ch_rdrsp_valid[HUB][LOCAL];
    assign channel_wr_ready[c] = hub_ch_wr_ready[HUB][LOCAL];
    assign channel_wr_done[c] = hub_ch_wr_done[HUB][LOCAL];
    assign hub_ch_cfg_ack[HUB][LOCAL] = channel_cfg_ack[c];
    assign hub_ch_cfg_rdata[HUB][LOCAL] = channel_cfg_rdata[c];
    assign hub_ch_rdreq_valid[HUB][LOCAL] = channel_rdreq_valid[c];
    assign hub_ch_rdreq_addr[HUB][LOCAL] = channel_rdreq_addr[c][31:6];
    assign hub_ch_rdreq_tag[HUB][LOCAL] = channel_rdreq_tag[c];
    assign hub_ch_wr_valid[HUB][LOCAL] = channel_wr_valid[c];
    assign hub_ch_wr_addr[HUB][LOCAL] = channel_wr_addr[c][31:4];
    assign hub_ch_wr_data[HUB][LOCAL] = channel_wr_data[c];
    assign hub_ch_irq[HUB][LOCAL] = channel_irq_line[c];
    assign hub_ch_busy[HUB][LOCAL] = channel_busy_line[c];
    assign hub_ch_bist_fail[HUB][LOCAL] = channel_bist_fail[c];
  end

  // spine hubs
  dwp_hub u_hub_0 (
    .clk                  (clk),
    .rst_n                (engine_rst_n_q),
    .beat_valid           (hub_beat_valid[0]),
    .beat_tag             (beat_tag),
    .beat_last            (beat_last),
    .beat_err             (beat_err),
    .beat_data            (beat_data),
    .write_done           (hub_write_done[0]),
    .write_err            (write_err),
    .cfg_req              (hub_cfg_req[0]),
    .cfg_we               (regs_cfg_we),
    .cfg_addr             (regs_cfg_addr),
    .cfg_wdata            (regs_cfg_wdata),
    .bist_mode            (bist_mode),
    .bist_cmd_valid       (bist_cmd_valid),
    .bist_cmd_op          (bist_cmd_op),
    .bist_cmd_addr        (bist_cmd_addr),
    .bist_cmd_bg          (bist_cmd_bg),
    .channel_reset_n      (bist_channel_reset_n),
    .channel_reset_active (bist_channel_reset_active),
    .channel_enable       (hub_channel_enable[0]),
    .cfg_ack              (hub_cfg_ack[0]),
    .cfg_rdata            (hub_cfg_rdata[0]),
    .busy                 (hub_busy[0]),
    .irq                  (hub_irq[0]),
    .bist_fail            (hub_bist_fail[0]),
    .idle                 (hub_idle[0]),
    .gate_enable          (hub_gate_enable[0]),
    .read_valid           (hub_read_valid[0]),
    .read_addr            (hub_read_addr[0]),
    .read_tag             (hub_read_tag[0]),
    .read_channel         (hub_read_channel[0]),
    .read_accept          (hub_read_accept[0]),
    .write_valid          (hub_write_valid[0]),
    .write_addr           (hub_write_addr[0]),
    .write_data           (hub_write_data[0]),
    .write_channel        (hub_write_channel[0]),
    .write_accept         (hub_write_accept[0]),
    .ch_rst_n             (hub_ch_rst_n[0]),
    .ch_cfg_req           (hub_ch_cfg_req[0]),
    .ch_cfg_we            (hub_ch_cfg_we[0]),
    .ch_cfg_addr          (hub_ch_cfg_addr[0]),
    .ch_cfg_wdata         (hub_ch_cfg_wdata[0]),
    .ch_cfg_ack           (hub_ch_cfg_ack[0]),
    .ch_cfg_rdata         (hub_ch_cfg_rdata[0]),
    .ch_rdreq_valid       (hub_ch_rdreq_valid[0]),
    .ch_rdreq_ready       (hub_ch_rdreq_ready[0]),
    .ch_rdreq_addr        (hub_ch_rdreq_addr[0]),
    .ch_rdreq_tag         (hub_ch_rdreq_tag[0]),
    .ch_rdrsp_valid       (hub_ch_rdrsp_valid[0]),
    .ch_rdrsp_tag         (hub_ch_rdrsp_tag[0]),
    .ch_rdrsp_last        (hub_ch_rdrsp_last[0]),
    .ch_rdrsp_err         (hub_ch_rdrsp_err[0]),
    .ch_rdrsp_data        (hub_ch_rdrsp_data[0]),
    .ch_wr_valid          (hub_ch_wr_valid[0]),
    .ch_wr_ready          (hub_ch_wr_ready[0]),
    .ch_wr_addr           (hub_ch_wr_addr[0]),
    .ch_wr_data           (hub_ch_wr_data[0]),
    .ch_wr_done           (hub_ch_wr_done[0]),
    .ch_wr_err            (hub_ch_wr_err[0]),
    .ch_irq               (hub_ch_irq[0]),
    .ch_busy              (hub_ch_busy[0]),
    .ch_bist_mode         (hub_ch_bist_mode[0]),
    .ch_bist_cmd_valid    (hub_ch_bist_cmd_valid[0]),
    .ch_bist_cmd_op       (hub_ch_bist_cmd_op[0]),
    .ch_bist_cmd_addr     (hub_ch_bist_cmd_addr[0]),
    .ch_bist_cmd_bg       (hub_ch_bist_cmd_bg[0]),
    .ch_bist_fail         (hub_ch_bist_fail[0])
  );

  dwp_hub u_hub_1 (
    .clk                  (clk),
    .rst_n                (engine_rst_n_q),
    .beat_valid           (hub_beat_valid[1]),
    .beat_tag             (beat_tag),
    .beat_last            (beat_last),
    .beat_err             (beat_err),
    .beat_data            (beat_data),
    .write_done           (hub_write_done[1]),
    .write_err            (write_err),
    .cfg_req              (hub_cfg_req[1]),
    .cfg_we               (regs_cfg_we),
    .cfg_addr             (regs_cfg_addr),
    .cfg_wdata            (regs_cfg_wdata),
    .bist_mode            (bist_mode),
    .bist_cmd_valid       (bist_cmd_valid),
    .bist_cmd_op          (bist_cmd_op),
    .bist_cmd_addr        (bist_cmd_addr),
    .bist_cmd_bg          (bist_cmd_bg),
    .channel_reset_n      (bist_channel_reset_n),
    .channel_reset_active (bist_channel_reset_active),
    .channel_enable       (hub_channel_enable[1]),
    .cfg_ack              (hub_cfg_ack[1]),
    .cfg_rdata            (hub_cfg_rdata[1]),
    .busy                 (hub_busy[1]),
    .irq                  (hub_irq[1]),
    .bist_fail            (hub_bist_fail[1]),
    .idle                 (hub_idle[1]),
    .gate_enable          (hub_gate_enable[1]),
    .read_valid           (hub_read_valid[1]),
    .read_addr            (hub_read_addr[1]),
    .read_tag             (hub_read_tag[1]),
    .read_channel         (hub_read_channel[1]),
    .read_accept          (hub_read_accept[1]),
    .write_valid          (hub_write_valid[1]),
    .write_addr           (hub_write_addr[1]),
    .write_data           (hub_write_data[1]),
    .write_channel        (hub_write_channel[1]),
    .write_accept         (hub_write_accept[1]),
    .ch_rst_n             (hub_ch_rst_n[1]),
    .ch_cfg_req           (hub_ch_cfg_req[1]),
    .ch_cfg_we            (hub_ch_cfg_we[1]),
    .ch_cfg_addr          (hub_ch_cfg_addr[1]),
    .ch_cfg_wdata         (hub_ch_cfg_wdata[1]),
    .ch_cfg_ack           (hub_ch_cfg_ack[1]),
    .ch_cfg_rdata         (hub_ch_cfg_rdata[1]),
    .ch_rdreq_valid       (hub_ch_rdreq_valid[1]),
    .ch_rdreq_ready       (hub_ch_rdreq_ready[1]),
    .ch_rdreq_addr        (hub_ch_rdreq_addr[1]),
    .ch_rdreq_tag         (hub_ch_rdreq_tag[1]),
    .ch_rdrsp_valid       (hub_ch_rdrsp_valid[1]),
    .ch_rdrsp_tag         (hub_ch_rdrsp_tag[1]),
    .ch_rdrsp_last        (hub_ch_rdrsp_last[1]),
    .ch_rdrsp_err         (hub_ch_rdrsp_err[1]),
    .ch_rdrsp_data        (hub_ch_rdrsp_data[1]),
    .ch_wr_valid          (hub_ch_wr_valid[1]),
    .ch_wr_ready          (hub_ch_wr_ready[1]),
    .ch_wr_addr           (hub_ch_wr_addr[1]),
    .ch_wr_data           (hub_ch_wr_data[1]),
    .ch_wr_done           (hub_ch_wr_done[1]),
    .ch_wr_err            (hub_ch_wr_err[1]),
    .ch_irq               (hub_ch_irq[1]),
    .ch_busy              (hub_ch_busy[1]),
    .ch_bist_mode         (hub_ch_bist_mode[1]),
    .ch_bist_cmd_valid    (hub_ch_bist_cmd_valid[1]),
    .ch_bist_cmd_op       (hub_ch_bist_cmd_op[1]),
    .ch_bist_cmd_addr     (hub_ch_bist_cmd_addr[1]),
    .ch_bist_cmd_bg       (hub_ch_bist_cmd_bg[1]),
    .ch_bist_fail         (hub_ch_bist_fail[1])
  );

  // channel partitions and their clock gates
  dwp_channel u_channel_0 (
    .clk            (channel_clk[0]),
    .rst_n          (channel_rst_n[0]),
    .cfg_req        (channel_cfg_req[0]),
    .cfg_we         (hub_ch_cfg_we[0]),
    .cfg_addr       (hub_ch_cfg_addr[0]),
    .cfg_wdata      (hub_ch_cfg_wdata[0]),
    .cfg_ack        (channel_cfg_ack[0]),
    .cfg_rdata      (channel_cfg_rdata[0]),
    .rdreq_valid    (channel_rdreq_valid[0]),
    .rdreq_ready    (channel_rdreq_ready[0]),
    .rdreq_addr     (channel_rdreq_addr[0]),
    .rdreq_tag      (channel_rdreq_tag[0]),
    .rdrsp_valid    (channel_rdrsp_valid[0]),
    .rdrsp_tag      (hub_ch_rdrsp_tag[0]),
    .rdrsp_last     (hub_ch_rdrsp_last[0]),
    .rdrsp_err      (hub_ch_rdrsp_err[0]),
    .rdrsp_data     (hub_ch_rdrsp_data[0]),
    .wr_valid       (channel_wr_valid[0]),
    .wr_ready       (channel_wr_ready[0]),
    .wr_addr        (channel_wr_addr[0]),
    .wr_data        (channel_wr_data[0]),
    .wr_done        (channel_wr_done[0]),
    .wr_err         (hub_ch_wr_err[0]),
    .irq            (channel_irq_line[0]),
    .busy           (channel_busy_line[0]),
    .bist_mode      (hub_ch_bist_mode[0]),
    .bist_cmd_valid (hub_ch_bist_cmd_valid[0]),
    .bist_cmd_op    (hub_ch_bist_cmd_op[0]),
    .bist_cmd_addr  (hub_ch_bist_cmd_addr[0]),
    .bist_cmd_bg    (hub_ch_bist_cmd_bg[0]),
    .bist_fail      (channel_bist_fail[0]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (4'b0000),
    .scan_out       (channel_scan_out[0])
  );

  dwp_channel u_channel_1 (
    .clk            (channel_clk[1]),
    .rst_n          (channel_rst_n[1]),
    .cfg_req        (channel_cfg_req[1]),
    .cfg_we         (hub_ch_cfg_we[0]),
    .cfg_addr       (hub_ch_cfg_addr[0]),
    .cfg_wdata      (hub_ch_cfg_wdata[0]),
    .cfg_ack        (channel_cfg_ack[1]),
    .cfg_rdata      (channel_cfg_rdata[1]),
    .rdreq_valid    (channel_rdreq_valid[1]),
    .rdreq_ready    (channel_rdreq_ready[1]),
    .rdreq_addr     (channel_rdreq_addr[1]),
    .rdreq_tag      (channel_rdreq_tag[1]),
    .rdrsp_valid    (channel_rdrsp_valid[1]),
    .rdrsp_tag      (hub_ch_rdrsp_tag[0]),
    .rdrsp_last     (hub_ch_rdrsp_last[0]),
    .rdrsp_err      (hub_ch_rdrsp_err[0]),
    .rdrsp_data     (hub_ch_rdrsp_data[0]),
    .wr_valid       (channel_wr_valid[1]),
    .wr_ready       (channel_wr_ready[1]),
    .wr_addr        (channel_wr_addr[1]),
    .wr_data        (channel_wr_data[1]),
    .wr_done        (channel_wr_done[1]),
    .wr_err         (hub_ch_wr_err[0]),
    .irq            (channel_irq_line[1]),
    .busy           (channel_busy_line[1]),
    .bist_mode      (hub_ch_bist_mode[0]),
    .bist_cmd_valid (hub_ch_bist_cmd_valid[0]),
    .bist_cmd_op    (hub_ch_bist_cmd_op[0]),
    .bist_cmd_addr  (hub_ch_bist_cmd_addr[0]),
    .bist_cmd_bg    (hub_ch_bist_cmd_bg[0]),
    .bist_fail      (channel_bist_fail[1]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (4'b0000),
    .scan_out       (channel_scan_out[1])
  );

  dwp_channel u_channel_2 (
    .clk            (channel_clk[2]),
    .rst_n          (channel_rst_n[2]),
    .cfg_req        (channel_cfg_req[2]),
    .cfg_we         (hub_ch_cfg_we[1]),
    .cfg_addr       (hub_ch_cfg_addr[1]),
    .cfg_wdata      (hub_ch_cfg_wdata[1]),
    .cfg_ack        (channel_cfg_ack[2]),
    .cfg_rdata      (channel_cfg_rdata[2]),
    .rdreq_valid    (channel_rdreq_valid[2]),
    .rdreq_ready    (channel_rdreq_ready[2]),
    .rdreq_addr     (channel_rdreq_addr[2]),
    .rdreq_tag      (channel_rdreq_tag[2]),
    .rdrsp_valid    (channel_rdrsp_valid[2]),
    .rdrsp_tag      (hub_ch_rdrsp_tag[1]),
    .rdrsp_last     (hub_ch_rdrsp_last[1]),
    .rdrsp_err      (hub_ch_rdrsp_err[1]),
    .rdrsp_data     (hub_ch_rdrsp_data[1]),
    .wr_valid       (channel_wr_valid[2]),
    .wr_ready       (channel_wr_ready[2]),
    .wr_addr        (channel_wr_addr[2]),
    .wr_data        (channel_wr_data[2]),
    .wr_done        (channel_wr_done[2]),
    .wr_err         (hub_ch_wr_err[1]),
    .irq            (channel_irq_line[2]),
    .busy           (channel_busy_line[2]),
    .bist_mode      (hub_ch_bist_mode[1]),
    .bist_cmd_valid (hub_ch_bist_cmd_valid[1]),
    .bist_cmd_op    (hub_ch_bist_cmd_op[1]),
    .bist_cmd_addr  (hub_ch_bist_cmd_addr[1]),
    .bist_cmd_bg    (hub_ch_bist_cmd_bg[1]),
    .bist_fail      (channel_bist_fail[2]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (4'b0000),
    .scan_out       (channel_scan_out[2])
  );

  dwp_channel u_channel_3 (
    .clk            (channel_clk[3]),
    .rst_n          (channel_rst_n[3]),
    .cfg_req        (channel_cfg_req[3]),
    .cfg_we         (hub_ch_cfg_we[1]),
    .cfg_addr       (hub_ch_cfg_addr[1]),
    .cfg_wdata      (hub_ch_cfg_wdata[1]),
    .cfg_ack        (channel_cfg_ack[3]),
    .cfg_rdata      (channel_cfg_rdata[3]),
    .rdreq_valid    (channel_rdreq_valid[3]),
    .rdreq_ready    (channel_rdreq_ready[3]),
    .rdreq_addr     (channel_rdreq_addr[3]),
    .rdreq_tag      (channel_rdreq_tag[3]),
    .rdrsp_valid    (channel_rdrsp_valid[3]),
    .rdrsp_tag      (hub_ch_rdrsp_tag[1]),
    .rdrsp_last     (hub_ch_rdrsp_last[1]),
    .rdrsp_err      (hub_ch_rdrsp_err[1]),
    .rdrsp_data     (hub_ch_rdrsp_data[1]),
    .wr_valid       (channel_wr_valid[3]),
    .wr_ready       (channel_wr_ready[3]),
    .wr_addr        (channel_wr_addr[3]),
    .wr_data        (channel_wr_data[3]),
    .wr_done        (channel_wr_done[3]),
    .wr_err         (hub_ch_wr_err[1]),
    .irq            (channel_irq_line[3]),
    .busy           (channel_busy_line[3]),
    .bist_mode      (hub_ch_bist_mode[1]),
    .bist_cmd_valid (hub_ch_bist_cmd_valid[1]),
    .bist_cmd_op    (hub_ch_bist_cmd_op[1]),
    .bist_cmd_addr  (hub_ch_bist_cmd_addr[1]),
    .bist_cmd_bg    (hub_ch_bist_cmd_bg[1]),
    .bist_fail      (channel_bist_fail[3]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (4'b0000),
    .scan_out       (channel_scan_out[3])
  );

  dwp_channel u_channel_4 (
    .clk            (channel_clk[4]),
    .rst_n          (channel_rst_n[4]),
    .cfg_req        (channel_cfg_req[4]),
    .cfg_we         (hub_ch_cfg_we[0]),
    .cfg_addr       (hub_ch_cfg_addr[0]),
    .cfg_wdata      (hub_ch_cfg_wdata[0]),
    .cfg_ack        (channel_cfg_ack[4]),
    .cfg_rdata      (channel_cfg_rdata[4]),
    .rdreq_valid    (channel_rdreq_valid[4]),
    .rdreq_ready    (channel_rdreq_ready[4]),
    .rdreq_addr     (channel_rdreq_addr[4]),
    .rdreq_tag      (channel_rdreq_tag[4]),
    .rdrsp_valid    (channel_rdrsp_valid[4]),
    .rdrsp_tag      (hub_ch_rdrsp_tag[0]),
    .rdrsp_last     (hub_ch_rdrsp_last[0]),
    .rdrsp_err      (hub_ch_rdrsp_err[0]),
    .rdrsp_data     (hub_ch_rdrsp_data[0]),
    .wr_valid       (channel_wr_valid[4]),
    .wr_ready       (channel_wr_ready[4]),
    .wr_addr        (channel_wr_addr[4]),
    .wr_data        (channel_wr_data[4]),
    .wr_done        (channel_wr_done[4]),
    .wr_err         (hub_ch_wr_err[0]),
    .irq            (channel_irq_line[4]),
    .busy           (channel_busy_line[4]),
    .bist_mode      (hub_ch_bist_mode[0]),
    .bist_cmd_valid (hub_ch_bist_cmd_valid[0]),
    .bist_cmd_op    (hub_ch_bist_cmd_op[0]),
    .bist_cmd_addr  (hub_ch_bist_cmd_addr[0]),
    .bist_cmd_bg    (hub_ch_bist_cmd_bg[0]),
    .bist_fail      (channel_bist_fail[4]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (4'b0000),
    .scan_out       (channel_scan_out[4])
  );

  dwp_channel u_channel_5 (
    .clk            (channel_clk[5]),
    .rst_n          (channel_rst_n[5]),
    .cfg_req        (channel_cfg_req[5]),
    .cfg_we         (hub_ch_cfg_we[0]),
    .cfg_addr       (hub_ch_cfg_addr[0]),
    .cfg_wdata      (hub_ch_cfg_wdata[0]),
    .cfg_ack        (channel_cfg_ack[5]),
    .cfg_rdata      (channel_cfg_rdata[5]),
    .rdreq_valid    (channel_rdreq_valid[5]),
    .rdreq_ready    (channel_rdreq_ready[5]),
    .rdreq_addr     (channel_rdreq_addr[5]),
    .rdreq_tag      (channel_rdreq_tag[5]),
    .rdrsp_valid    (channel_rdrsp_valid[5]),
    .rdrsp_tag      (hub_ch_rdrsp_tag[0]),
    .rdrsp_last     (hub_ch_rdrsp_last[0]),
    .rdrsp_err      (hub_ch_rdrsp_err[0]),
    .rdrsp_data     (hub_ch_rdrsp_data[0]),
    .wr_valid       (channel_wr_valid[5]),
    .wr_ready       (channel_wr_ready[5]),
    .wr_addr        (channel_wr_addr[5]),
    .wr_data        (channel_wr_data[5]),
    .wr_done        (channel_wr_done[5]),
    .wr_err         (hub_ch_wr_err[0]),
    .irq            (channel_irq_line[5]),
    .busy           (channel_busy_line[5]),
    .bist_mode      (hub_ch_bist_mode[0]),
    .bist_cmd_valid (hub_ch_bist_cmd_valid[0]),
    .bist_cmd_op    (hub_ch_bist_cmd_op[0]),
    .bist_cmd_addr  (hub_ch_bist_cmd_addr[0]),
    .bist_cmd_bg    (hub_ch_bist_cmd_bg[0]),
    .bist_fail      (channel_bist_fail[5]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (4'b0000),
    .scan_out       (channel_scan_out[5])
  );

  dwp_channel u_channel_6 (
    .clk            (channel_clk[6]),
    .rst_n          (channel_rst_n[6]),
    .cfg_req        (channel_cfg_req[6]),
    .cfg_we         (hub_ch_cfg_we[1]),
    .cfg_addr       (hub_ch_cfg_addr[1]),
    .cfg_wdata      (hub_ch_cfg_wdata[1]),
    .cfg_ack        (channel_cfg_ack[6]),
    .cfg_rdata      (channel_cfg_rdata[6]),
    .rdreq_valid    (channel_rdreq_valid[6]),
    .rdreq_ready    (channel_rdreq_ready[6]),
    .rdreq_addr     (channel_rdreq_addr[6]),
    .rdreq_tag      (channel_rdreq_tag[6]),
    .rdrsp_valid    (channel_rdrsp_valid[6]),
    .rdrsp_tag      (hub_ch_rdrsp_tag[1]),
    .rdrsp_last     (hub_ch_rdrsp_last[1]),
    .rdrsp_err      (hub_ch_rdrsp_err[1]),
    .rdrsp_data     (hub_ch_rdrsp_data[1]),
    .wr_valid       (channel_wr_valid[6]),
    .wr_ready       (channel_wr_ready[6]),
    .wr_addr        (channel_wr_addr[6]),
    .wr_data        (channel_wr_data[6]),
    .wr_done        (channel_wr_done[6]),
    .wr_err         (hub_ch_wr_err[1]),
    .irq            (channel_irq_line[6]),
    .busy           (channel_busy_line[6]),
    .bist_mode      (hub_ch_bist_mode[1]),
    .bist_cmd_valid (hub_ch_bist_cmd_valid[1]),
    .bist_cmd_op    (hub_ch_bist_cmd_op[1]),
    .bist_cmd_addr  (hub_ch_bist_cmd_addr[1]),
    .bist_cmd_bg    (hub_ch_bist_cmd_bg[1]),
    .bist_fail      (channel_bist_fail[6]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (4'b0000),
    .scan_out       (channel_scan_out[6])
  );

  dwp_channel u_channel_7 (
    .clk            (channel_clk[7]),
    .rst_n          (channel_rst_n[7]),
    .cfg_req        (channel_cfg_req[7]),
    .cfg_we         (hub_ch_cfg_we[1]),
    .cfg_addr       (hub_ch_cfg_addr[1]),
    .cfg_wdata      (hub_ch_cfg_wdata[1]),
    .cfg_ack        (channel_cfg_ack[7]),
    .cfg_rdata      (channel_cfg_rdata[7]),
    .rdreq_valid    (channel_rdreq_valid[7]),
    .rdreq_ready    (channel_rdreq_ready[7]),
    .rdreq_addr     (channel_rdreq_addr[7]),
    .rdreq_tag      (channel_rdreq_tag[7]),
    .rdrsp_valid    (channel_rdrsp_valid[7]),
    .rdrsp_tag      (hub_ch_rdrsp_tag[1]),
    .rdrsp_last     (hub_ch_rdrsp_last[1]),
    .rdrsp_err      (hub_ch_rdrsp_err[1]),
    .rdrsp_data     (hub_ch_rdrsp_data[1]),
    .wr_valid       (channel_wr_valid[7]),
    .wr_ready       (channel_wr_ready[7]),
    .wr_addr        (channel_wr_addr[7]),
    .wr_data        (channel_wr_data[7]),
    .wr_done        (channel_wr_done[7]),
    .wr_err         (hub_ch_wr_err[1]),
    .irq            (channel_irq_line[7]),
    .busy           (channel_busy_line[7]),
    .bist_mode      (hub_ch_bist_mode[1]),
    .bist_cmd_valid (hub_ch_bist_cmd_valid[1]),
    .bist_cmd_op    (hub_ch_bist_cmd_op[1]),
    .bist_cmd_addr  (hub_ch_bist_cmd_addr[1]),
    .bist_cmd_bg    (hub_ch_bist_cmd_bg[1]),
    .bist_fail      (channel_bist_fail[7]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (4'b0000),
    .scan_out       (channel_scan_out[7])
  );

  dwp_clock_gate u_channel_gate_0 (
    .clk         (clk),
    .enable      (channel_gate_enable[0]),
    .test_enable (scan_en),
    .gated_clk   (channel_clk[0])
  );

  dwp_clock_gate u_channel_gate_1 (
    .clk         (clk),
    .enable      (channel_gate_enable[1]),
    .test_enable (scan_en),
    .gated_clk   (channel_clk[1])
  );

  dwp_clock_gate u_channel_gate_2 (
    .clk         (clk),
    .enable      (channel_gate_enable[2]),
    .test_enable (scan_en),
    .gated_clk   (channel_clk[2])
  );

  dwp_clock_gate u_channel_gate_3 (
    .clk         (clk),
    .enable      (channel_gate_enable[3]),
    .test_enable (scan_en),
    .gated_clk   (channel_clk[3])
  );

  dwp_clock_gate u_channel_gate_4 (
    .clk         (clk),
    .enable      (channel_gate_enable[4]),
    .test_enable (scan_en),
    .gated_clk   (channel_clk[4])
  );

  dwp_clock_gate u_channel_gate_5 (
    .clk         (clk),
    .enable      (channel_gate_enable[5]),
    .test_enable (scan_en),
    .gated_clk   (channel_clk[5])
  );

  dwp_clock_gate u_channel_gate_6 (
    .clk         (clk),
    .enable      (channel_gate_enable[6]),
    .test_enable (scan_en),
    .gated_clk   (channel_clk[6])
  );

  dwp_clock_gate u_channel_gate_7 (
    .clk         (clk),
    .enable      (channel_gate_enable[7]),
    .test_enable (scan_en),
    .gated_clk   (channel_clk[7])
  );

  // Scan chains are stitched in layout; the RTL ties their ends.
  assign scan_out = '0;

endmodule
