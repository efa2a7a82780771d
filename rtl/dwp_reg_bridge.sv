// Register bridge from the AHB clock to the engine clock
//
// One access crosses at a time with a four-phase request and acknowledge; the host side holds
// address and data until the acknowledge, and the engine side holds the answer until the request
// falls. Each side also passes on its reset state: after hresetn the host lowers host_ready and
// waits until the engine has dropped link and raised it again, which the engine does only when
// idle, so an access cut off by hresetn never answers a later one. After an engine reset, link
// rises only once the request has been seen low, so a request from before the reset is never
// carried out. While rst_n is low at the pin an access gets ERROR, and a request already raised
// is withdrawn first.
module dwp_reg_bridge (
  // host side
  input  logic                hclk,
  input  logic                hrst_n,
  input  logic                host_start,
  input  logic [13:0]         host_addr,
  input  logic                host_write,
  input  logic [31:0]         host_wdata,
  output logic                host_done,
  output logic                host_error,

  // engine side
  input  logic                clk,
  input  logic                rst_n,
  input  logic                rst_pin_n,
  output logic                access_valid,
  output logic                access_write,
  output logic [13:0]         access_addr,
  output logic [31:0]         access_wdata,
  input  logic                access_done,
  input  logic                access_error
);

  typedef enum logic [2:0] {
    HOST_DOWN,
    HOST_UP,
    HOST_IDLE,
    HOST_REQUEST,
    HOST_WITHDRAW
  } host_state_t;

  typedef enum logic [1:0] {
    ENGINE_IDLE,
    ENGINE_BUSY,
    ENGINE_ACK
  } engine_state_t;

  // host side
  host_state_t    host_state_q;
  logic           host_ready_q;
  logic           request_q;
  logic           pending_q;
  logic [13:0]    held_addr_q;
  logic           held_write_q;
  logic [31:0]    held_wdata_q;
  logic           engine_up_sync;
  logic           link_sync;
  logic           ack_sync;
  logic           refuse;
  logic           raise;
  logic           complete;
  logic           withdrawn;

  // engine side
  logic           reset_n_q;
  engine_state_t  engine_state_q;
  logic           link_q;
  logic           ack_q;
  logic           orphan_q;
  logic           access_valid_q;
  logic           access_write_q;
  logic [13:0]    access_addr_q;
  logic [31:0]    access_wdata_q;
  logic           host_ready_sync;
  logic           request_sync;
  logic           capture;

  // host side: engine state, and rst_n as it arrives at the pin
  dwp_sync #(
    .WIDTH (3)
  ) u_engine_sync (
    .clk (hclk),
    .d   ({rst_pin_n, link_q, ack_q}),
    .q   ({engine_up_sync, link_sync, ack_sync})
  );

  // An access is refused while rst_n is seen low. Once rst_n is seen high an access waits for
  // the link, so an access just after the engine reset ends is carried out.
  assign refuse = pending_q && !engine_up_sync
                  && host_state_q != HOST_REQUEST && host_state_q != HOST_WITHDRAW;
  assign raise = host_state_q == HOST_IDLE && pending_q && engine_up_sync && link_sync && !ack_sync;
  assign complete = host_state_q == HOST_REQUEST && ack_sync;
  assign withdrawn = host_state_q == HOST_WITHDRAW && !ack_sync;
  assign host_done = refuse || complete || withdrawn;
  assign host_error = !complete || access_error;

  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      host_state_q <= HOST_DOWN;
      host_ready_q <= 1'b0;
      request_q <= 1'b0;
      pending_q <= 1'b0;
    end else begin
      if (host_start)
        pending_q <= 1'b1;
      else if (refuse || raise)
        pending_q <= 1'b0;
      case (host_state_q)
        HOST_DOWN: begin
          if (!link_sync) begin
            host_ready_q <= 1'b1;
            host_state_q <= HOST_UP;
          end
        end
        HOST_UP: begin
          if (link_sync)
            host_state_q <= HOST_IDLE;
        end
        HOST_IDLE: begin
          if (raise) begin
            request_q <= 1'b1;
            host_state_q <= HOST_REQUEST;
          end
        end
        HOST_REQUEST: begin
          if (ack_sync) begin
            request_q <= 1'b0;
            host_state_q <= HOST_IDLE;
          end else if (!link_sync) begin
            request_q <= 1'b0;
            host_state_q <= HOST_WITHDRAW;
          end
        end
        HOST_WITHDRAW: begin
          if (!ack_sync)
            host_state_q <= HOST_IDLE;
        end
        default: host_state_q <= HOST_DOWN;
      endcase
    end
  end

  // held access, no reset
  always_ff @(posedge hclk) begin
    if (host_start) begin
      held_addr_q <= host_addr;
      held_write_q <= host_write;
      held_wdata_q <= host_wdata;
    end
  end

  // engine side: host state
  dwp_sync #(
    .WIDTH (2)
  ) u_host_sync (
    .clk (clk),
    .d   ({host_ready_q, request_q}),
    .q   ({host_ready_sync, request_sync})
  );

  always_ff @(posedge clk)
    reset_n_q <= rst_n;

  assign capture = engine_state_q == ENGINE_IDLE && link_q && host_ready_sync && request_sync;

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      engine_state_q <= ENGINE_IDLE;
      link_q <= 1'b0;
      ack_q <= 1'b0;
      orphan_q <= 1'b0;
      access_valid_q <= 1'b0;
    end else begin
      access_valid_q <= capture;
      if (!host_ready_sync)
        link_q <= 1'b0;
      else if (engine_state_q == ENGINE_IDLE && !request_sync)
        link_q <= 1'b1;
      case (engine_state_q)
        ENGINE_IDLE: begin
          orphan_q <= 1'b0;
          if (capture)
            engine_state_q <= ENGINE_BUSY;
        end
        ENGINE_BUSY: begin
          if (!host_ready_sync)
            orphan_q <= 1'b1;
          if (access_done && (orphan_q || !host_ready_sync)) begin
            engine_state_q <= ENGINE_IDLE;
          end else if (access_done) begin
            ack_q <= 1'b1;
            engine_state_q <= ENGINE_ACK;
          end
        end
        ENGINE_ACK: begin
          if (!request_sync) begin
            ack_q <= 1'b0;
            engine_state_q <= ENGINE_IDLE;
          end
        end
        default: engine_state_q <= ENGINE_IDLE;
      endcase
    end
  end

  // engine copy of the access, taken when the synchronized request is seen
  always_ff @(posedge clk) begin
    if (capture) begin
      access_addr_q <= held_addr_q;
      access_write_q <= held_write_q;
      access_wdata_q <= held_wdata_q;
    end
  end

  assign access_valid = access_valid_q;
  assign access_write = access_write_q;
  assign access_addr = access_addr_q;
  assign access_wdata = access_wdata_q;

endmodule
