// Channel register map, coefficient table and frame status.
// An access is taken from the pin registers, performed in the next cycle, and acked one cycle
// later, so BUSY is already high when a START write is acked. BUSY falls when the output packer
// reports the frame's last write response and no read burst of the channel is outstanding.
module dwp_channel_regs (
  input  logic         clk,
  input  logic         config_clk,
  input  logic         rst_n,

  // register access
  input  logic         req,
  input  logic         we,
  input  logic [9:0]   addr,
  input  logic [31:0]  wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata,

  // frame events
  input  logic         frame_writes_done,
  input  logic         miss_reads_outstanding,
  input  logic         mesh_reads_outstanding,
  input  logic         read_error,
  input  logic         write_error,

  // status outputs
  output logic         irq,
  output logic         busy,
  output logic         frame_start,

  // configuration
  output logic [31:6]  src_base,
  output logic [15:6]  src_stride,
  output logic [12:0]  src_width,
  output logic [12:0]  src_height,
  output logic [31:4]  dst_base,
  output logic [15:4]  dst_stride,
  output logic [7:0]   dst_blocks,
  output logic [11:0]  dst_height,
  output logic [31:6]  mesh_base,
  output logic [15:6]  mesh_stride,
  output logic [639:0] coef_table,

  // clock gate
  output logic         config_write
);

  // register indices
  localparam logic [9:0] ADDR_CTRL        = 10'h000;
  localparam logic [9:0] ADDR_STATUS      = 10'h001;
  localparam logic [9:0] ADDR_SRC_BASE    = 10'h002;
  localparam logic [9:0] ADDR_SRC_STRIDE  = 10'h003;
  localparam logic [9:0] ADDR_SRC_SIZE    = 10'h004;
  localparam logic [9:0] ADDR_DST_BASE    = 10'h005;
  localparam logic [9:0] ADDR_DST_STRIDE  = 10'h006;
  localparam logic [9:0] ADDR_DST_SIZE    = 10'h007;
  localparam logic [9:0] ADDR_MESH_BASE   = 10'h008;
  localparam logic [9:0] ADDR_MESH_STRIDE = 10'h009;

  // Cubic convolution kernel (a = -1) at 16 phases, taps t0..t3 of each phase in turn.
  localparam logic signed [9:0] KERNEL [64] = '{
      10'sd0,  10'sd256,  10'sd0,    10'sd0,
    -10'sd14,  10'sd254,  10'sd17,  -10'sd1,
    -10'sd25,  10'sd249,  10'sd36,  -10'sd4,
    -10'sd32,  10'sd240,  10'sd55,  -10'sd7,
    -10'sd36,  10'sd228,  10'sd76,  -10'sd12,
    -10'sd38,  10'sd214,  10'sd97,  -10'sd17,
    -10'sd38,  10'sd198,  10'sd119, -10'sd23,
    -10'sd35,  10'sd179,  10'sd140, -10'sd28,
    -10'sd32,  10'sd160,  10'sd160, -10'sd32,
    -10'sd28,  10'sd140,  10'sd179, -10'sd35,
    -10'sd23,  10'sd119,  10'sd198, -10'sd38,
    -10'sd17,  10'sd97,   10'sd214, -10'sd38,
    -10'sd12,  10'sd76,   10'sd228, -10'sd36,
    -10'sd7,   10'sd55,   10'sd240, -10'sd32,
    -10'sd4,   10'sd36,   10'sd249, -10'sd25,
    -10'sd1,   10'sd17,   10'sd254, -10'sd14
  };

  logic        irq_enable;
  logic        done;
  logic        read_error_seen;
  logic        write_error_seen;
  logic        cfg_ignored;
  logic        writes_finished;
  logic        ack_stage;
  logic [31:0] rdata_stage;
  logic [9:0]  coef [64];

  logic write;
  logic read;
  logic coef_access;
  logic config_access;
  logic start_request;
  logic start_ignored;
  logic frame_end;
  logic [31:0] read_word;

  // decode
  assign write         = req & we;
  assign read          = req & ~we;
  assign coef_access   = addr[9:6] == 4'b0100;
  assign config_access = (addr >= ADDR_SRC_BASE) & (addr <= ADDR_MESH_STRIDE);
  assign start_request = write & (addr == ADDR_CTRL) & wdata[0] & ~busy;
  assign start_ignored = write & (addr == ADDR_CTRL) & wdata[0] & busy;
  assign frame_end     = busy & writes_finished & ~miss_reads_outstanding & ~mesh_reads_outstanding;

  // control and status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_enable       <= 1'b0;
      busy             <= 1'b0;
      done             <= 1'b0;
      read_error_seen  <= 1'b0;
      write_error_seen <= 1'b0;
      cfg_ignored      <= 1'b0;
      writes_finished  <= 1'b0;
      frame_start      <= 1'b0;
      irq              <= 1'b0;
    end else begin
      frame_start <= start_request;

      if (write & (addr == ADDR_CTRL))
        irq_enable <= wdata[1];

      if (start_request)
        busy <= 1'b1;
      else if (frame_end)
        busy <= 1'b0;

      if (start_request | frame_end)
        writes_finished <= 1'b0;
      else if (frame_writes_done)
        writes_finished <= 1'b1;

      // Sticky bits: an event in the cycle of a clearing write wins.
      if (frame_end)
        done <= 1'b1;
      else if (start_request | (write & (addr == ADDR_STATUS) & wdata[1]))
        done <= 1'b0;

      if (read_error)
        read_error_seen <= 1'b1;
      else if (write & (addr == ADDR_STATUS) & wdata[2])
        read_error_seen <= 1'b0;

      if (write_error)
        write_error_seen <= 1'b1;
      else if (write & (addr == ADDR_STATUS) & wdata[3])
        write_error_seen <= 1'b0;

      // A START that BUSY refuses counts as an ignored write.
      if ((write & busy & (config_access | coef_access)) | start_ignored)
        cfg_ignored <= 1'b1;
      else if (write & (addr == ADDR_STATUS) & wdata[4])
        cfg_ignored <= 1'b0;

      irq <= done & irq_enable;
    end
  end

  // configuration registers
  always_ff @(posedge config_clk) begin
    if (!rst_n) begin
      src_base    <= '0;
      src_stride  <= '0;
      src_width   <= '0;
      src_height  <= '0;
      dst_base    <= '0;
      dst_stride  <= '0;
      dst_blocks  <= '0;
      dst_height  <= '0;
      mesh_base   <= '0;
      mesh_stride <= '0;
    end else if (write & ~busy) begin
      case (addr)
        ADDR_SRC_BASE: begin
          src_base <= wdata[31:6];
        end
        ADDR_SRC_STRIDE: begin
          src_stride <= wdata[15:6];
        end
        ADDR_SRC_SIZE: begin
          src_width  <= wdata[12:0];
          src_height <= wdata[28:16];
        end
        ADDR_DST_BASE: begin
          dst_base <= wdata[31:4];
        end
        ADDR_DST_STRIDE: begin
          dst_stride <= wdata[15:4];
        end
        ADDR_DST_SIZE: begin
          dst_blocks <= wdata[11:4];
          dst_height <= wdata[27:16];
        end
        ADDR_MESH_BASE: begin
          mesh_base <= wdata[31:6];
        end
        ADDR_MESH_STRIDE: begin
          mesh_stride <= wdata[15:6];
        end
        default: begin
        end
      endcase
    end
  end

  // coefficient table
  always_ff @(posedge config_clk) begin
    if (!rst_n) begin
      for (int i = 0; i < 64; i++)
        coef[i] <= KERNEL[i];
    end else if (write & ~busy & coef_access) begin
      coef[addr[5:0]] <= wdata[9:0];
    end
  end

  always_comb begin
    for (int i = 0; i < 64; i++)
      coef_table[10*i +: 10] = coef[i];
  end

  // read data
  always_comb begin
    read_word = '0;
    if (coef_access) begin
      read_word[9:0] = coef[addr[5:0]];
    end else begin
      case (addr)
        ADDR_CTRL: begin
          read_word[1] = irq_enable;
        end
        ADDR_STATUS: begin
          read_word[4:0] = {cfg_ignored, write_error_seen, read_error_seen, done, busy};
        end
        ADDR_SRC_BASE: begin
          read_word[31:6] = src_base;
        end
        ADDR_SRC_STRIDE: begin
          read_word[15:6] = src_stride;
        end
        ADDR_SRC_SIZE: begin
          read_word[12:0]  = src_width;
          read_word[28:16] = src_height;
        end
        ADDR_DST_BASE: begin
          read_word[31:4] = dst_base;
        end
        ADDR_DST_STRIDE: begin
          read_word[15:4] = dst_stride;
        end
        ADDR_DST_SIZE: begin
          read_word[11:4]  = dst_blocks;
          read_word[27:16] = dst_height;
        end
        ADDR_MESH_BASE: begin
          read_word[31:6] = mesh_base;
        end
        ADDR_MESH_STRIDE: begin
          read_word[15:6] = mesh_stride;
        end
        default: begin
        end
      endcase
    end
  end

  // acknowledge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_stage <= 1'b0;
      cfg_ack   <= 1'b0;
    end else begin
      ack_stage <= req;
      cfg_ack   <= ack_stage;
    end
  end

  always_ff @(posedge clk) begin
    rdata_stage <= read ? read_word : 32'd0;
    cfg_rdata   <= rdata_stage;
  end

  assign config_write = write;

endmodule
