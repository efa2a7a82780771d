// IEEE 1149.1 test access port with the BIST instructions
//
// The controller, the instruction register and the BIST request flop reset asynchronously on
// tap_trst_n, so a TAP whose TCK has stopped can never start a run. BIST_STATUS, BIST_CTRL, IDCODE
// and BYPASS share one data shift register whose length follows the instruction. The BIST status
// reaches TCK as a held copy passed with a toggle and an acknowledge, and a BIST request reaches
// the engine clock as a level that is acknowledged back before it falls.
module dwp_tap (
  // TAP pins
  input  logic                tap_tck,
  input  logic                tap_trst_n,
  input  logic                tap_tms,
  input  logic                tap_tdi,
  output logic                tap_tdo,
  output logic                tap_tdo_en,

  // engine side
  input  logic                clk,
  input  logic                rst_n,
  input  logic [97:0]         bist_status,
  output logic                bist_request
);

  localparam logic [31:0] IDCODE_VALUE = {4'h1, 16'hD3E0, 11'h000, 1'b1};

  // instructions
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_BIST_CTRL = 4'b0100;
  localparam logic [3:0] IR_BIST_STATUS = 4'b0101;

  typedef enum logic [3:0] {
    TAP_RESET,
    TAP_IDLE,
    TAP_SELECT_DR,
    TAP_CAPTURE_DR,
    TAP_SHIFT_DR,
    TAP_EXIT1_DR,
    TAP_PAUSE_DR,
    TAP_EXIT2_DR,
    TAP_UPDATE_DR,
    TAP_SELECT_IR,
    TAP_CAPTURE_IR,
    TAP_SHIFT_IR,
    TAP_EXIT1_IR,
    TAP_PAUSE_IR,
    TAP_EXIT2_IR,
    TAP_UPDATE_IR
  } tap_state_t;

  // TCK side
  tap_state_t     state_q;
  tap_state_t     next_state;
  logic           in_reset_q;
  logic [3:0]     instruction_q;
  logic [3:0]     ir_shift_q;
  logic [97:0]    dr_q;
  logic           select_idcode;
  logic           select_control;
  logic           select_status;
  logic           tdo_q;
  logic           tdo_enable_q;
  logic           request_q;
  logic           request_ack;
  logic           status_toggle_tck;
  logic           status_seen_q;
  logic           status_take;
  logic [97:0]    status_tck_q;

  // engine side
  logic           reset_n_q;
  logic           request_clk;
  logic           request_seen_q;
  logic           request_pulse_q;
  logic           status_ack;
  logic           status_send;
  logic           status_toggle_q;
  logic [97:0]    status_copy_q;

  // controller
  always_comb begin
    case (state_q)
      TAP_RESET:      next_state = tap_tms ? TAP_RESET : TAP_IDLE;
      TAP_IDLE:       next_state = tap_tms ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_DR:  next_state = tap_tms ? TAP_SELECT_IR : TAP_CAPTURE_DR;
      TAP_CAPTURE_DR: next_state = tap_tms ? TAP_EXIT1_DR : TAP_SHIFT_DR;
      TAP_SHIFT_DR:   next_state = tap_tms ? TAP_EXIT1_DR : TAP_SHIFT_DR;
      TAP_EXIT1_DR:   next_state = tap_tms ? TAP_UPDATE_DR : TAP_PAUSE_DR;
      TAP_PAUSE_DR:   next_state = tap_tms ? TAP_EXIT2_DR : TAP_PAUSE_DR;
      TAP_EXIT2_DR:   next_state = tap_tms ? TAP_UPDATE_DR : TAP_SHIFT_DR;
      TAP_UPDATE_DR:  next_state = tap_tms ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_IR:  next_state = tap_tms ? TAP_RESET : TAP_CAPTURE_IR;
      TAP_CAPTURE_IR: next_state = tap_tms ? TAP_EXIT1_IR : TAP_SHIFT_IR;
      TAP_SHIFT_IR:   next_state = tap_tms ? TAP_EXIT1_IR : TAP_SHIFT_IR;
      TAP_EXIT1_IR:   next_state = tap_tms ? TAP_UPDATE_IR : TAP_PAUSE_IR;
      TAP_PAUSE_IR:   next_state = tap_tms ? TAP_EXIT2_IR : TAP_PAUSE_IR;
      TAP_EXIT2_IR:   next_state = tap_tms ? TAP_UPDATE_IR : TAP_SHIFT_IR;
      TAP_UPDATE_IR:  next_state = tap_tms ? TAP_SELECT_DR : TAP_IDLE;
      default:        next_state = TAP_RESET;
    endcase
  end

  // in_reset_q marks Test-Logic-Reset on a flop of its own. It holds TDO and its enable off after
  // tap_trst_n even while TCK is stopped and the falling-edge flops have no value yet, and unlike a
  // decode of the state it cannot glitch.
  always_ff @(posedge tap_tck or negedge tap_trst_n) begin
    if (!tap_trst_n) begin
      state_q <= TAP_RESET;
      in_reset_q <= 1'b1;
    end else begin
      state_q <= next_state;
      in_reset_q <= next_state == TAP_RESET;
    end
  end

  // instruction register
  always_ff @(posedge tap_tck or negedge tap_trst_n) begin
    if (!tap_trst_n)
      instruction_q <= IR_IDCODE;
    else if (state_q == TAP_RESET)
      instruction_q <= IR_IDCODE;
    else if (state_q == TAP_UPDATE_IR)
      instruction_q <= ir_shift_q;
  end

  always_ff @(posedge tap_tck) begin
    if (state_q == TAP_CAPTURE_IR)
      ir_shift_q <= 4'b0001;
    else if (state_q == TAP_SHIFT_IR)
      ir_shift_q <= {tap_tdi, ir_shift_q[3:1]};
  end

  // data registers; every other code selects BYPASS
  assign select_idcode = instruction_q == IR_IDCODE;
  assign select_control = instruction_q == IR_BIST_CTRL;
  assign select_status = instruction_q == IR_BIST_STATUS;

  always_ff @(posedge tap_tck) begin
    if (state_q == TAP_CAPTURE_DR) begin
      if (select_status)
        dr_q <= status_tck_q;
      else if (select_idcode)
        dr_q[31:0] <= IDCODE_VALUE;
      else
        dr_q[0] <= 1'b0;
    end else if (state_q == TAP_SHIFT_DR) begin
      if (select_status)
        dr_q <= {tap_tdi, dr_q[97:1]};
      else if (select_idcode)
        dr_q[31:0] <= {tap_tdi, dr_q[31:1]};
      else
        dr_q[0] <= tap_tdi;
    end
  end

  // TDO on the falling edge
  always_ff @(negedge tap_tck) begin
    if (state_q == TAP_SHIFT_IR)
      tdo_q <= ir_shift_q[0];
    else if (state_q == TAP_SHIFT_DR)
      tdo_q <= dr_q[0];
    else
      tdo_q <= 1'b0;
    tdo_enable_q <= state_q == TAP_SHIFT_IR || state_q == TAP_SHIFT_DR;
  end

  assign tap_tdo = tdo_q && !in_reset_q;
  assign tap_tdo_en = tdo_enable_q && !in_reset_q;

  // BIST request, held until the engine side has seen it
  always_ff @(posedge tap_tck or negedge tap_trst_n) begin
    if (!tap_trst_n)
      request_q <= 1'b0;
    else if (request_ack)
      request_q <= 1'b0;
    else if (state_q == TAP_UPDATE_DR && select_control && dr_q[0])
      request_q <= 1'b1;
  end

  dwp_sync u_request_sync (
    .clk (clk),
    .d   (request_q),
    .q   (request_clk)
  );

  always_ff @(posedge clk)
    reset_n_q <= rst_n;

  // A request that meets an engine reset is dropped: the seen flag resets high.
  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      request_seen_q <= 1'b1;
      request_pulse_q <= 1'b0;
    end else begin
      request_seen_q <= request_clk;
      request_pulse_q <= request_clk && !request_seen_q;
    end
  end

  dwp_sync u_request_ack_sync (
    .clk (tap_tck),
    .d   (request_seen_q),
    .q   (request_ack)
  );

  assign bist_request = request_pulse_q;

  // BIST status: a new copy is sent whenever the last one has been taken
  assign status_send = reset_n_q && status_ack == status_toggle_q;

  always_ff @(posedge clk) begin
    if (!reset_n_q)
      status_toggle_q <= 1'b0;
    else if (status_send)
      status_toggle_q <= !status_toggle_q;
  end

  always_ff @(posedge clk) begin
    if (status_send)
      status_copy_q <= bist_status;
  end

  dwp_sync u_status_toggle_sync (
    .clk (tap_tck),
    .d   (status_toggle_q),
    .q   (status_toggle_tck)
  );

  // The seen flag restarts in Test-Logic-Reset, so the exchange starts cleanly after power-up.
  assign status_take = state_q != TAP_RESET && status_toggle_tck != status_seen_q;

  always_ff @(posedge tap_tck) begin
    if (state_q == TAP_RESET)
      status_seen_q <= 1'b0;
    else if (status_take)
      status_seen_q <= status_toggle_tck;
  end

  always_ff @(posedge tap_tck) begin
    if (status_take)
      status_tck_q <= status_copy_q;
  end

  dwp_sync u_status_ack_sync (
    .clk (clk),
    .d   (status_seen_q),
    .q   (status_ack)
  );

endmodule
