// Channel partition: one camera's dewarp pipeline with its port registers, clock gates and resets.
// Pixels flow from the block sequencer and grid interpolator through the tag stage, reorder
// buffer, bank array and crossbar to the bicubic filter and the output packer. Every register and
// every SRAM clock pin sits behind exactly one of seventeen gates side by side. Each gate opens on
// the edges on which its part has work, and always in BIST and while any unit is in reset.
module dwp_channel #(
  parameter int WAYS = dwp_pkg::WAYS
) (
  input  logic         clk,
  input  logic         rst_n,

  // registers
  input  logic         cfg_req,
  input  logic         cfg_we,
  input  logic [9:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata,

  // read requests and beats
  output logic         rdreq_valid,
  input  logic         rdreq_ready,
  output logic [31:0]  rdreq_addr,
  output logic [3:0]   rdreq_tag,
  input  logic         rdrsp_valid,
  input  logic [3:0]   rdrsp_tag,
  input  logic         rdrsp_last,
  input  logic         rdrsp_err,
  input  logic [127:0] rdrsp_data,

  // output writes
  output logic         wr_valid,
  input  logic         wr_ready,
  output logic [31:0]  wr_addr,
  output logic [127:0] wr_data,
  input  logic         wr_done,
  input  logic         wr_err,

  // status
  output logic         irq,
  output logic         busy,

  // BIST
  input  logic         bist_mode,
  input  logic         bist_cmd_valid,
  input  logic [2:0]   bist_cmd_op,
  input  logic [7:0]   bist_cmd_addr,
  input  logic         bist_cmd_bg,
  output logic [9:0]   bist_fail,

  // test
  input  logic         test_mode,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   scan_out
);

  // gated clocks
  logic       clk_regs;
  logic       clk_config;
  logic       clk_front;
  logic       clk_mesh_fifo;
  logic       clk_mesh_sram;
  logic       clk_cache;
  logic [7:0] clk_bank;
  logic       clk_rob_write;
  logic       clk_rob_read;
  logic       clk_back;

  // gate enables
  logic       gate_force;
  logic [4:0] config_settle;
  logic       config_write;
  logic       front_enable;
  logic       cache_enable;
  logic       back_enable;
  logic       block_seq_work;
  logic       mesh_buffer_work;
  logic       grid_interp_work;
  logic       tag_stage_work;
  logic       miss_queue_work;
  logic       rob_work;
  logic       bank_array_work;
  logic       window_xbar_work;
  logic       bicubic_work;
  logic       out_pack_work;
  logic       mesh_fifo_write;
  logic       mesh_sram_access;
  logic [7:0] bank_access;
  logic       rob_sram_write;
  logic       rob_sram_read;

  // reset pipeline
  logic rst_pin_q;
  logic rst_gate_n;
  logic rst_port_n;
  logic rst_regs_n;
  logic rst_block_seq_n;
  logic rst_mesh_buffer_n;
  logic rst_grid_interp_n;
  logic rst_tag_stage_n;
  logic rst_miss_queue_n;
  logic rst_rob_n;
  logic rst_bank_array_n;
  logic rst_window_xbar_n;
  logic rst_bicubic_n;
  logic rst_out_pack_n;

  // input registers
  logic         cfg_req_q;
  logic         cfg_we_q;
  logic [9:0]   cfg_addr_q;
  logic [31:0]  cfg_wdata_q;
  logic         beat_valid;
  logic [3:0]   beat_tag;
  logic         beat_last;
  logic         beat_err;
  logic [127:0] beat_data;
  logic         wr_done_q;
  logic         wr_err_q;
  logic         bist_mode_q;
  logic         bist_cmd_valid_q;
  logic [2:0]   bist_cmd_op_q;
  logic [7:0]   bist_cmd_addr_q;
  logic         bist_cmd_bg_q;

  // configuration
  logic         frame_start;
  logic [31:6]  src_base;
  logic [15:6]  src_stride;
  logic [12:0]  src_width;
  logic [12:0]  src_height;
  logic [31:4]  dst_base;
  logic [15:4]  dst_stride;
  logic [7:0]   dst_blocks;
  logic [11:0]  dst_height;
  logic [31:6]  mesh_base;
  logic [15:6]  mesh_stride;
  logic [639:0] coef_table;

  // front end
  logic         mesh_req_valid;
  logic         mesh_req_ready;
  logic [31:0]  mesh_req_addr;
  logic         mesh_reads_outstanding;
  logic         mesh_burst_written;
  logic         mesh_row_written;
  logic         node_read;
  logic [7:0]   node_addr;
  logic [63:0]  node_data;
  logic         blk_valid;
  logic         blk_ready;
  logic [31:0]  blk_corner_a;
  logic [31:0]  blk_corner_b;
  logic [31:0]  blk_corner_c;
  logic [31:0]  blk_corner_d;
  logic [3:0]   blk_last_row;
  logic         blk_end_of_strip;
  logic         blk_end_of_frame;
  logic         la_valid;
  logic         la_ready;
  logic [15:0]  la_x;
  logic [15:0]  la_y;
  logic         lookahead_busy;
  logic         pix_valid;
  logic         pix_ready;
  logic [15:0]  pix_x;
  logic [15:0]  pix_y;
  logic [3:0]   pix_flags;

  // cache
  logic         alloc_valid;
  logic [4:0]   alloc_slot;
  logic [5:0]   alloc_tx;
  logic [8:0]   alloc_ty;
  logic         mq_full;
  logic         refill_done_valid;
  logic [4:0]   refill_done_slot;
  logic         mq_req_valid;
  logic         mq_req_ready;
  logic [31:0]  mq_req_addr;
  logic [2:0]   mq_req_tag;
  logic         miss_reads_outstanding;
  logic         fill_valid;
  logic [4:0]   fill_slot;
  logic [2:0]   fill_row;
  logic [1:0]   fill_beat;
  logic [127:0] fill_data;
  logic         park_valid;
  logic [45:0]  park_entry;
  logic         rob_full;
  logic         rob_empty;
  logic [31:0]  slot_pending;
  logic         unlock_valid;
  logic [31:0]  unlock_slots;
  logic         read_valid;
  logic [45:0]  read_entry;

  // back end
  logic         bank_valid;
  logic [511:0] bank_words;
  logic [3:0]   bank_x;
  logic [1:0]   bank_y;
  logic [3:0]   bank_fx;
  logic [3:0]   bank_fy;
  logic [3:0]   bank_flags;
  logic         win_valid;
  logic [127:0] win_pixels;
  logic [3:0]   win_fx;
  logic [3:0]   win_fy;
  logic [3:0]   win_flags;
  logic         px_valid;
  logic [7:0]   px_data;
  logic [3:0]   px_flags;
  logic         back_ready;
  logic         frame_writes_done;

  // BIST fail bits
  logic [7:0]   bank_fail;
  logic         mesh_fail;
  logic         rob_fail;

  // Gate enables. Every register gate opens in BIST and while any unit is held in reset, since
  // rst_gate_n is loaded with the unit resets. The tag stage's clamp constants and the filter's
  // tap stages follow the configuration on every edge, so a register write keeps the cache and
  // back-end gates open for the five edges after it. An SRAM gate takes its collar's enable
  // alone, which in BIST is the March operation: forced open by bist_mode, a stuck enable would
  // pass BIST and scan alike.
  assign gate_force   = bist_mode_q | ~rst_gate_n;
  assign front_enable = block_seq_work | mesh_buffer_work | grid_interp_work;
  assign cache_enable = tag_stage_work | miss_queue_work | rob_work | bank_array_work | (config_settle != 5'd0);
  assign back_enable  = window_xbar_work | bicubic_work | out_pack_work | (config_settle != 5'd0);

  always_ff @(posedge clk_regs) begin
    config_settle <= {config_settle[3:0], config_write};
  end

  dwp_clock_gate u_gate_regs (
    .clk         (clk),
    .enable      (1'b1),
    .test_enable (scan_en),
    .gated_clk   (clk_regs)
  );

  dwp_clock_gate u_gate_config (
    .clk         (clk),
    .enable      (config_write | gate_force),
    .test_enable (scan_en),
    .gated_clk   (clk_config)
  );

  dwp_clock_gate u_gate_front (
    .clk         (clk),
    .enable      (front_enable | gate_force),
    .test_enable (scan_en),
    .gated_clk   (clk_front)
  );

  dwp_clock_gate u_gate_mesh_fifo (
    .clk         (clk),
    .enable      (mesh_fifo_write | gate_force),
    .test_enable (scan_en),
    .gated_clk   (clk_mesh_fifo)
  );

  dwp_clock_gate u_gate_mesh_sram (
    .clk         (clk),
    .enable      (mesh_sram_access),
    .test_enable (scan_en),
    .gated_clk   (clk_mesh_sram)
  );

  dwp_clock_gate u_gate_cache (
    .clk         (clk),
    .enable      (cache_enable | gate_force),
    .test_enable (scan_en),
    .gated_clk   (clk_cache)
  );

  for (genvar b = 0; b < 8; b++) begin : u_gate_bank
    dwp_clock_gate u_gate (
      .clk         (clk),
      .enable      (bank_access[b]),
      .test_enable (scan_en),
      .gated_clk   (clk_bank[b])
    );
  end

  dwp_clock_gate u_gate_rob_write (
    .clk         (clk),
    .enable      (rob_sram_write),
    .test_enable (scan_en),
    .gated_clk   (clk_rob_write)
  );

  dwp_clock_gate u_gate_rob_read (
    .clk         (clk),
    .enable      (rob_sram_read),
    .test_enable (scan_en),
    .gated_clk   (clk_rob_read)
  );

  dwp_clock_gate u_gate_back (
    .clk         (clk),
    .enable      (back_enable | gate_force),
    .test_enable (scan_en),
    .gated_clk   (clk_back)
  );

  // Reset pipeline: the pin flop, then one copy per unit. Two stages keep a register
  // request that arrives with the reset from being acknowledged.
  always_ff @(posedge clk_regs) begin
    rst_pin_q         <= rst_n;
    rst_gate_n        <= rst_pin_q;
    rst_port_n        <= rst_pin_q;
    rst_regs_n        <= rst_pin_q;
    rst_block_seq_n   <= rst_pin_q;
    rst_mesh_buffer_n <= rst_pin_q;
    rst_grid_interp_n <= rst_pin_q;
    rst_tag_stage_n   <= rst_pin_q;
    rst_miss_queue_n  <= rst_pin_q;
    rst_rob_n         <= rst_pin_q;
    rst_bank_array_n  <= rst_pin_q;
    rst_window_xbar_n <= rst_pin_q;
    rst_bicubic_n     <= rst_pin_q;
    rst_out_pack_n    <= rst_pin_q;
  end

  // input registers
  always_ff @(posedge clk_regs) begin
    cfg_req_q        <= cfg_req;
    cfg_we_q         <= cfg_we;
    cfg_addr_q       <= cfg_addr;
    cfg_wdata_q      <= cfg_wdata;
    beat_valid       <= rdrsp_valid;
    beat_tag         <= rdrsp_tag;
    beat_last        <= rdrsp_last;
    beat_err         <= rdrsp_err;
    beat_data        <= rdrsp_data;
    wr_done_q        <= wr_done;
    wr_err_q         <= wr_err;
    bist_mode_q      <= bist_mode;
    bist_cmd_valid_q <= bist_cmd_valid;
    bist_cmd_op_q    <= bist_cmd_op;
    bist_cmd_addr_q  <= bist_cmd_addr;
    bist_cmd_bg_q    <= bist_cmd_bg;
  end

  // BIST fail output
  always_ff @(posedge clk_regs) begin
    bist_fail <= {rob_fail, mesh_fail, bank_fail};
  end

  assign scan_out = 4'b0000;

  // registers
  dwp_channel_regs u_regs (
    .clk                    (clk_regs),
    .config_clk             (clk_config),
    .rst_n                  (rst_regs_n),
    .req                    (cfg_req_q),
    .we                     (cfg_we_q),
    .addr                   (cfg_addr_q),
    .wdata                  (cfg_wdata_q),
    .cfg_ack                (cfg_ack),
    .cfg_rdata              (cfg_rdata),
    .frame_writes_done      (frame_writes_done),
    .miss_reads_outstanding (miss_reads_outstanding | lookahead_busy),
    .mesh_reads_outstanding (mesh_reads_outstanding),
    .read_error             (beat_valid & beat_err),
    .write_error            (wr_done_q & wr_err_q),
    .irq                    (irq),
    .busy                   (busy),
    .frame_start            (frame_start),
    .src_base               (src_base),
    .src_stride             (src_stride),
    .src_width              (src_width),
    .src_height             (src_height),
    .dst_base               (dst_base),
    .dst_stride             (dst_stride),
    .dst_blocks             (dst_blocks),
    .dst_height             (dst_height),
    .mesh_base              (mesh_base),
    .mesh_stride            (mesh_stride),
    .coef_table             (coef_table),
    .config_write           (config_write)
  );

  // read requests
  dwp_read_arbiter u_read_arbiter (
    .clk            (clk_regs),
    .rst_n          (rst_port_n),
    .mesh_req_valid (mesh_req_valid),
    .mesh_req_ready (mesh_req_ready),
    .mesh_req_addr  (mesh_req_addr),
    .mq_req_valid   (mq_req_valid),
    .mq_req_ready   (mq_req_ready),
    .mq_req_addr    (mq_req_addr),
    .mq_req_tag     (mq_req_tag),
    .rdreq_valid    (rdreq_valid),
    .rdreq_ready    (rdreq_ready),
    .rdreq_addr     (rdreq_addr),
    .rdreq_tag      (rdreq_tag)
  );

  // front end
  dwp_block_seq u_block_seq (
    .clk                    (clk_front),
    .rst_n                  (rst_block_seq_n),
    .frame_start            (frame_start),
    .dst_blocks             (dst_blocks),
    .dst_height             (dst_height),
    .mesh_base              (mesh_base),
    .mesh_stride            (mesh_stride),
    .mesh_req_valid         (mesh_req_valid),
    .mesh_req_ready         (mesh_req_ready),
    .mesh_req_addr          (mesh_req_addr),
    .mesh_reads_outstanding (mesh_reads_outstanding),
    .burst_written          (mesh_burst_written),
    .row_written            (mesh_row_written),
    .node_read              (node_read),
    .node_addr              (node_addr),
    .node_data              (node_data),
    .blk_valid              (blk_valid),
    .blk_ready              (blk_ready),
    .blk_corner_a           (blk_corner_a),
    .blk_corner_b           (blk_corner_b),
    .blk_corner_c           (blk_corner_c),
    .blk_corner_d           (blk_corner_d),
    .blk_last_row           (blk_last_row),
    .blk_end_of_strip       (blk_end_of_strip),
    .blk_end_of_frame       (blk_end_of_frame),
    .la_valid               (la_valid),
    .la_ready               (la_ready),
    .la_x                   (la_x),
    .la_y                   (la_y),
    .work                   (block_seq_work)
  );

  dwp_mesh_buffer u_mesh_buffer (
    .clk            (clk_front),
    .fifo_clk       (clk_mesh_fifo),
    .sram_clk       (clk_mesh_sram),
    .rst_n          (rst_mesh_buffer_n),
    .test_mode      (test_mode),
    .bist_mode      (bist_mode_q),
    .bist_cmd_valid (bist_cmd_valid_q),
    .bist_cmd_op    (bist_cmd_op_q),
    .bist_cmd_addr  (bist_cmd_addr_q),
    .bist_cmd_bg    (bist_cmd_bg_q),
    .bist_fail      (mesh_fail),
    .frame_start    (frame_start),
    .last_burst     (dst_blocks[7:4]),
    .beat_valid     (beat_valid),
    .beat_tag       (beat_tag),
    .beat_last      (beat_last),
    .beat_data      (beat_data),
    .node_read      (node_read),
    .node_addr      (node_addr),
    .node_data      (node_data),
    .burst_written  (mesh_burst_written),
    .row_written    (mesh_row_written),
    .work           (mesh_buffer_work),
    .fifo_write     (mesh_fifo_write),
    .sram_access    (mesh_sram_access)
  );

  dwp_grid_interp u_grid_interp (
    .clk              (clk_front),
    .rst_n            (rst_grid_interp_n),
    .blk_valid        (blk_valid),
    .blk_ready        (blk_ready),
    .blk_corner_a     (blk_corner_a),
    .blk_corner_b     (blk_corner_b),
    .blk_corner_c     (blk_corner_c),
    .blk_corner_d     (blk_corner_d),
    .blk_last_row     (blk_last_row),
    .blk_end_of_strip (blk_end_of_strip),
    .blk_end_of_frame (blk_end_of_frame),
    .pix_valid        (pix_valid),
    .pix_ready        (pix_ready),
    .pix_x            (pix_x),
    .pix_y            (pix_y),
    .pix_flags        (pix_flags),
    .work             (grid_interp_work)
  );

  // cache
  dwp_tag_stage #(
    .WAYS (WAYS)
  ) u_tag_stage (
    .clk               (clk_cache),
    .rst_n             (rst_tag_stage_n),
    .frame_start       (frame_start),
    .src_width         (src_width),
    .src_height        (src_height),
    .pix_valid         (pix_valid),
    .pix_ready         (pix_ready),
    .pix_x             (pix_x),
    .pix_y             (pix_y),
    .pix_flags         (pix_flags),
    .la_valid          (la_valid),
    .la_ready          (la_ready),
    .la_x              (la_x),
    .la_y              (la_y),
    .lookahead_busy    (lookahead_busy),
    .alloc_valid       (alloc_valid),
    .alloc_slot        (alloc_slot),
    .alloc_tx          (alloc_tx),
    .alloc_ty          (alloc_ty),
    .mq_full           (mq_full),
    .refill_done_valid (refill_done_valid),
    .refill_done_slot  (refill_done_slot),
    .park_valid        (park_valid),
    .park_entry        (park_entry),
    .rob_full          (rob_full),
    .slot_pending      (slot_pending),
    .unlock_valid      (unlock_valid),
    .unlock_slots      (unlock_slots),
    .work              (tag_stage_work)
  );

  dwp_miss_queue u_miss_queue (
    .clk                 (clk_cache),
    .rst_n               (rst_miss_queue_n),
    .src_base            (src_base),
    .src_stride          (src_stride),
    .src_height          (src_height),
    .alloc_valid         (alloc_valid),
    .alloc_slot          (alloc_slot),
    .alloc_tx            (alloc_tx),
    .alloc_ty            (alloc_ty),
    .mq_full             (mq_full),
    .refill_done_valid   (refill_done_valid),
    .refill_done_slot    (refill_done_slot),
    .mq_req_valid        (mq_req_valid),
    .mq_req_ready        (mq_req_ready),
    .mq_req_addr         (mq_req_addr),
    .mq_req_tag          (mq_req_tag),
    .beat_valid          (beat_valid),
    .beat_tag            (beat_tag),
    .beat_last           (beat_last),
    .beat_data           (beat_data),
    .fill_valid          (fill_valid),
    .fill_slot           (fill_slot),
    .fill_row            (fill_row),
    .fill_beat           (fill_beat),
    .fill_data           (fill_data),
    .outstanding_reads   (miss_reads_outstanding),
    .work                (miss_queue_work)
  );

  dwp_rob u_rob (
    .clk            (clk_cache),
    .write_clk      (clk_rob_write),
    .read_clk       (clk_rob_read),
    .rst_n          (rst_rob_n),
    .test_mode      (test_mode),
    .bist_mode      (bist_mode_q),
    .bist_cmd_valid (bist_cmd_valid_q),
    .bist_cmd_op    (bist_cmd_op_q),
    .bist_cmd_addr  (bist_cmd_addr_q),
    .bist_cmd_bg    (bist_cmd_bg_q),
    .bist_fail      (rob_fail),
    .park_valid     (park_valid),
    .park_entry     (park_entry),
    .rob_full       (rob_full),
    .rob_empty      (rob_empty),
    .slot_pending   (slot_pending),
    .unlock_valid   (unlock_valid),
    .unlock_slots   (unlock_slots),
    .fill_valid     (fill_valid),
    .back_ready     (back_ready),
    .read_valid     (read_valid),
    .read_entry     (read_entry),
    .work           (rob_work),
    .sram_write     (rob_sram_write),
    .sram_read      (rob_sram_read)
  );

  dwp_bank_array u_bank_array (
    .clk            (clk_cache),
    .bank_clk       (clk_bank),
    .rst_n          (rst_bank_array_n),
    .test_mode      (test_mode),
    .bist_mode      (bist_mode_q),
    .bist_cmd_valid (bist_cmd_valid_q),
    .bist_cmd_op    (bist_cmd_op_q),
    .bist_cmd_addr  (bist_cmd_addr_q),
    .bist_cmd_bg    (bist_cmd_bg_q),
    .bist_fail      (bank_fail),
    .fill_valid     (fill_valid),
    .fill_slot      (fill_slot),
    .fill_row       (fill_row),
    .fill_beat      (fill_beat),
    .fill_data      (fill_data),
    .read_valid     (read_valid),
    .read_entry     (read_entry),
    .bank_valid     (bank_valid),
    .bank_words     (bank_words),
    .bank_x         (bank_x),
    .bank_y         (bank_y),
    .bank_fx        (bank_fx),
    .bank_fy        (bank_fy),
    .bank_flags     (bank_flags),
    .work           (bank_array_work),
    .bank_access    (bank_access)
  );

  // back end
  dwp_window_xbar u_window_xbar (
    .clk        (clk_back),
    .rst_n      (rst_window_xbar_n),
    .bank_valid (bank_valid),
    .bank_words (bank_words),
    .bank_x     (bank_x),
    .bank_y     (bank_y),
    .bank_fx    (bank_fx),
    .bank_fy    (bank_fy),
    .bank_flags (bank_flags),
    .win_valid  (win_valid),
    .win_pixels (win_pixels),
    .win_fx     (win_fx),
    .win_fy     (win_fy),
    .win_flags  (win_flags),
    .work       (window_xbar_work)
  );

  dwp_bicubic u_bicubic (
    .clk        (clk_back),
    .rst_n      (rst_bicubic_n),
    .coef_table (coef_table),
    .win_valid  (win_valid),
    .win_pixels (win_pixels),
    .win_fx     (win_fx),
    .win_fy     (win_fy),
    .win_flags  (win_flags),
    .px_valid   (px_valid),
    .px_data    (px_data),
    .px_flags   (px_flags),
    .work       (bicubic_work)
  );

  // A pixel counts as issued when its window read goes to the banks, which a refill beat delays.
  dwp_out_pack u_out_pack (
    .clk               (clk_back),
    .rst_n             (rst_out_pack_n),
    .frame_start       (frame_start),
    .dst_base          (dst_base),
    .dst_stride        (dst_stride),
    .px_valid          (px_valid),
    .px_data           (px_data),
    .px_flags          (px_flags),
    .issue_valid       (read_valid & ~fill_valid),
    .back_ready        (back_ready),
    .wr_valid          (wr_valid),
    .wr_ready          (wr_ready),
    .wr_addr           (wr_addr),
    .wr_data           (wr_data),
    .wr_done           (wr_done_q),
    .frame_writes_done (frame_writes_done),
    .work              (out_pack_work)
  );

  // Hit latency: the pixel that completes a write must show its write at the port at most 16
  // cycles after it leaves the grid interpolator. We follow one such pixel at a time by its row
  // number. Every pixel parks, and at one pixel a cycle the buffer still holds the three before
  // it on their way to the banks, so the buffer counts as empty for the check when it holds at
  // most three pixels and no tile is pending. The check is void when a refill beat, an allocation,
  // a low back_ready or a refused write comes on the way.
  localparam logic [5:0] ROB_TRANSIT = 6'd3;

  logic       row_launch;
  logic       row_park;
  logic       row_write;
  logic       wr_valid_d;
  logic [5:0] rows_launched;
  logic [5:0] rows_parked;
  logic [5:0] rows_written;
  logic [5:0] rob_held;
  logic       track_active;
  logic       track_parked;
  logic       track_qualified;
  logic [5:0] track_row;
  logic [4:0] track_age;

  assign row_launch = pix_valid & pix_ready & pix_flags[0];
  assign row_park   = park_valid & park_entry[37];
  assign row_write  = wr_valid & ~wr_valid_d;

  always_ff @(posedge clk_regs) begin
    if (!rst_port_n) begin
      wr_valid_d    <= 1'b0;
      rows_launched <= 6'd0;
      rows_parked   <= 6'd0;
      rows_written  <= 6'd0;
      rob_held      <= 6'd0;
      track_active  <= 1'b0;
    end else begin
      wr_valid_d    <= wr_valid;
      rows_launched <= rows_launched + {5'd0, row_launch};
      rows_parked   <= rows_parked + {5'd0, row_park};
      rows_written  <= rows_written + {5'd0, row_write};
      rob_held      <= rob_held + {5'd0, park_valid} - {5'd0, read_valid};
      if (~track_active & row_launch)
        track_active <= 1'b1;
      else if (row_write & (rows_written == track_row))
        track_active <= 1'b0;
    end
  end

  always_ff @(posedge clk_regs) begin
    if (~track_active) begin
      track_row       <= rows_launched;
      track_age       <= 5'd0;
      track_parked    <= 1'b0;
      track_qualified <= 1'b1;
    end else begin
      if (track_age != 5'd31)
        track_age <= track_age + 5'd1;
      if (row_park & (rows_parked == track_row))
        track_parked <= 1'b1;
      if ((beat_valid & ~beat_tag[3]) | (alloc_valid & ~track_parked) | ~back_ready | (wr_valid & ~wr_ready))
        track_qualified <= 1'b0;
      else if (row_park & (rows_parked == track_row) & ((rob_held > ROB_TRANSIT) | (slot_pending != 32'd0)))
        track_qualified <= 1'b0;
    end
  end

  // Checks start after four cycles of reset: from a random power-up state they would judge
  // registers that no reset has set yet. The counter exists for the checks alone.
  logic [1:0] reset_cycles_seen;
  logic       checks_armed;

  initial reset_cycles_seen = 2'd0;

  always @(posedge clk_regs) begin
    if (!rst_port_n) begin
      if (reset_cycles_seen != 2'd3)
        reset_cycles_seen <= reset_cycles_seen + 2'd1;
    end else if (reset_cycles_seen != 2'd3) begin
      reset_cycles_seen <= 2'd0;
    end
  end

  assign checks_armed = reset_cycles_seen == 2'd3;

  // The occupancy above must agree with the buffer's own.
  rob_occupancy: assert property (@(posedge clk_regs) disable iff (!checks_armed || rst_port_n !== 1'b1)
    (rob_held == 6'd0) == rob_empty);

  hit_latency: assert property (@(posedge clk_regs) disable iff (!checks_armed || rst_port_n !== 1'b1)
    !(track_active & track_qualified & row_write & (rows_written == track_row) & (track_age > 5'd15)))
    else $error("hit latency of %0d cycles", track_age + 5'd1);

endmodule
