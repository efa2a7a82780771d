// Top register map on the engine clock
//
// Each access from the register bridge is answered here, either from the top registers or by
// forwarding it to one channel through its hub and waiting for the channel's acknowledge.
// Unmapped top addresses, disabled channels and channel registers during a BIST run get ERROR
// without reaching a channel. While the BIST controller checks a start request, a channel
// access waits, so that the check and the access can never overlap.
module dwp_top_regs (
  input  logic                clk,
  input  logic                rst_n,

  // accesses from the register bridge
  input  logic                access_valid,
  input  logic                access_write,
  input  logic [13:0]         access_addr,
  input  logic [31:0]         access_wdata,
  output logic                access_done,
  output logic                access_error,
  output logic [31:0]         access_rdata,

  // channel register port, through the hubs
  output logic [7:0]          cfg_req,
  output logic                cfg_we,
  output logic [9:0]          cfg_addr,
  output logic [31:0]         cfg_wdata,
  input  logic [1:0]          cfg_ack,
  input  logic [1:0][31:0]    cfg_rdata,
  output logic                cfg_pending,

  // channel status and enables
  input  logic [7:0]          channel_irq,
  input  logic [7:0]          channel_busy,
  output logic [7:0]          channel_enable,
  output logic                irq_any,

  // BIST controller
  output logic                bist_request,
  input  logic                bist_hold,
  input  logic                bist_running,
  input  logic                channel_reset_active,
  input  logic [97:0]         bist_status
);

  localparam logic [31:0] ID_VALUE = 32'h4457_0100;

  typedef enum logic [1:0] {
    REGS_IDLE,
    REGS_HOLD,
    REGS_CHANNEL
  } regs_state_t;

  logic         reset_n_q;
  regs_state_t  state_q;
  logic [7:0]   channel_enable_q;
  logic         irq_any_q;
  logic         bist_request_q;
  logic         done_q;
  logic         error_q;
  logic [31:0]  rdata_q;
  logic [7:0]   cfg_req_q;
  logic         cfg_we_q;
  logic [9:0]   cfg_addr_q;
  logic [31:0]  cfg_wdata_q;

  logic         is_channel;
  logic [2:0]   channel;
  logic [3:0]   word;
  logic         top_mapped;
  logic [31:0]  top_value;
  logic         local_answer;
  logic         channel_refused;
  logic         channel_try;
  logic         channel_start;
  logic         channel_error;
  logic         channel_answer;

  always_ff @(posedge clk)
    reset_n_q <= rst_n;

  // address decode; the bridge holds the access until it is answered
  assign is_channel = access_addr[13];
  assign channel = access_addr[12:10];
  assign word = access_addr[3:0];
  assign top_mapped = access_addr[12:4] == '0 && (!word[3] || word[2:0] == 3'd0);

  always_comb begin
    case (word)
      4'd0: top_value = ID_VALUE;
      4'd1: top_value = {24'b0, channel_enable_q};
      4'd2: top_value = {24'b0, channel_irq};
      4'd3: top_value = {24'b0, channel_busy};
      4'd5: top_value = {14'b0, bist_status[17:0]};
      4'd6: top_value = bist_status[49:18];
      4'd7: top_value = bist_status[81:50];
      4'd8: top_value = {16'b0, bist_status[97:82]};
      default: top_value = '0;
    endcase
  end

  assign local_answer = state_q == REGS_IDLE && access_valid && !is_channel;
  // A channel still in its reset pipeline would drop the request without an ack, so the
  // access is refused until the channel reset has ended, after rst_n as after a BIST run.
  assign channel_refused = !channel_enable_q[channel] || bist_running || channel_reset_active;
  assign channel_try = is_channel && ((state_q == REGS_IDLE && access_valid) || state_q == REGS_HOLD);
  assign channel_start = channel_try && !channel_refused && !bist_hold;
  assign channel_error = channel_try && channel_refused;
  assign channel_answer = state_q == REGS_CHANNEL && |cfg_ack;

  // access sequencing
  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      state_q <= REGS_IDLE;
      channel_enable_q <= '0;
      bist_request_q <= 1'b0;
      done_q <= 1'b0;
      cfg_req_q <= '0;
    end else begin
      done_q <= local_answer || channel_error || channel_answer;
      bist_request_q <= local_answer && access_write && top_mapped && word == 4'd4 && access_wdata[0];
      if (local_answer && access_write && top_mapped && word == 4'd1)
        channel_enable_q <= access_wdata[7:0];
      for (int index = 0; index < 8; index++)
        cfg_req_q[index] <= channel_start && channel == 3'(index);
      if (channel_start)
        state_q <= REGS_CHANNEL;
      else if (channel_try && !channel_refused)
        state_q <= REGS_HOLD;
      else if (channel_error || channel_answer)
        state_q <= REGS_IDLE;
    end
  end

  // Answer data and error are held until the next answer, without reset, because the host
  // side of the bridge may still be taking them when an engine reset arrives.
  always_ff @(posedge clk) begin
    if (local_answer) begin
      error_q <= !top_mapped;
      rdata_q <= top_mapped && !access_write ? top_value : '0;
    end else if (channel_error) begin
      error_q <= 1'b1;
      rdata_q <= '0;
    end else if (channel_answer) begin
      error_q <= 1'b0;
      rdata_q <= cfg_ack[0] ? cfg_rdata[0] : cfg_rdata[1];
    end
  end

  // forwarded access
  always_ff @(posedge clk) begin
    if (channel_start) begin
      cfg_we_q <= access_write;
      cfg_addr_q <= access_addr[9:0];
      cfg_wdata_q <= access_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n_q)
      irq_any_q <= 1'b0;
    else
      irq_any_q <= |channel_irq;
  end

  assign access_done = done_q;
  assign access_error = error_q;
  assign access_rdata = rdata_q;
  assign cfg_req = cfg_req_q;
  assign cfg_we = cfg_we_q;
  assign cfg_addr = cfg_addr_q;
  assign cfg_wdata = cfg_wdata_q;
  assign cfg_pending = state_q == REGS_CHANNEL;
  assign channel_enable = channel_enable_q;
  assign irq_any = irq_any_q;
  assign bist_request = bist_request_q;

endmodule
