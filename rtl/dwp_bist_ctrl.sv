// Memory BIST controller
//
// A start request from BIST_CTRL or the TAP is checked for one cycle, during which channel
// register accesses wait, and is accepted only with every channel idle, no AXI transfer or
// register access in flight and no run going. A run raises bist_mode, lets the channel clocks
// settle, clears the collars, broadcasts March C- over addresses 0 to 255 with the solid and then
// the checkerboard background, one operation a cycle, and waits for the fail bits to drain back.
// It then takes the 80-bit map, counts it channel by channel while every channel gets a
// synchronous reset, and ends when that reset has run out.
module dwp_bist_ctrl (
  input  logic                clk,
  input  logic                rst_n,

  // start requests and the conditions for accepting them
  input  logic                register_request,
  input  logic                tap_request,
  input  logic [7:0]          channel_busy,
  input  logic                axi_idle,
  input  logic [1:0]          hub_idle,
  input  logic                cfg_pending,
  output logic                hold,

  // broadcast to the hubs
  output logic                bist_mode,
  output logic                cmd_valid,
  output logic [2:0]          cmd_op,
  output logic [7:0]          cmd_addr,
  output logic                cmd_bg,
  input  logic [79:0]         fail,
  output logic                channel_reset_n,
  output logic                channel_reset_active,

  // {map, first failing macro, count, RUNNING, REFUSED, PASS, DONE}
  output logic [97:0]         status
);

  // collar operations
  localparam logic [2:0] OP_CLEAR = 3'd0;
  localparam logic [2:0] OP_WRITE = 3'd2;
  localparam logic [2:0] OP_WRITE_INVERTED = 3'd3;
  localparam logic [2:0] OP_READ = 3'd4;
  localparam logic [2:0] OP_READ_INVERTED = 3'd5;

  // cycles given to the channel clocks before the first command, and to the fail bits after the last
  localparam logic [4:0] SETTLE_CYCLES = 5'd7;
  localparam logic [4:0] DRAIN_CYCLES = 5'd23;
  localparam logic [6:0] NO_FAILURE = 7'd127;

  typedef enum logic [2:0] {
    BIST_IDLE,
    BIST_CHECK,
    BIST_SETTLE,
    BIST_MARCH,
    BIST_DRAIN,
    BIST_FINISH
  } bist_state_t;

  logic           reset_n_q;
  bist_state_t    state_q;
  logic           request;
  logic           start_allowed;
  logic [4:0]     wait_q;

  // march position
  logic           background_q;
  logic [2:0]     element_q;
  logic [7:0]     address_q;
  logic           second_q;
  logic           two_operations;
  logic           element_end;
  logic           march_end;
  logic [2:0]     operation;

  logic           cmd_valid_q;
  logic [2:0]     cmd_op_q;
  logic [7:0]     cmd_addr_q;
  logic           cmd_bg_q;

  // channel reset: 16 cycles low, then with the clock gates held open until the count runs out
  logic [4:0]     reset_count_q;

  // result
  logic           mode_q;
  logic           done_q;
  logic           pass_q;
  logic           refused_q;
  logic [6:0]     count_q;
  logic [6:0]     first_q;
  logic [79:0]    map_q;

  // map scan, one channel a cycle in three stages
  logic [3:0]     scan_channel_q;
  logic           slice_valid_q;
  logic [9:0]     slice_bits_q;
  logic [2:0]     slice_channel_q;
  logic           sum_valid_q;
  logic [3:0]     sum_ones_q;
  logic           sum_hit_q;
  logic [3:0]     sum_first_q;
  logic [2:0]     sum_channel_q;

  function automatic logic [3:0] count_ones(input logic [9:0] bits);
    logic [3:0] total;
    total = '0;
    for (int index = 0; index < 10; index++)
      total = total + 4'(bits[index]);
    return total;
  endfunction

  function automatic logic [3:0] lowest_one(input logic [9:0] bits);
    logic [3:0] index_found;
    index_found = '0;
    for (int index = 9; index >= 0; index--) begin
      if (bits[index])
        index_found = 4'(index);
    end
    return index_found;
  endfunction

  always_ff @(posedge clk)
    reset_n_q <= rst_n;

  assign request = register_request || tap_request;
  assign start_allowed = channel_busy == '0 && axi_idle && hub_idle == 2'b11 && !cfg_pending;

  // March C-: up(w0); up(r0, w1); up(r1, w0); down(r0, w1); down(r1, w0); up(r0)
  assign two_operations = element_q != 3'd0 && element_q != 3'd5;
  assign element_end = (!two_operations || second_q) && address_q == 8'hFF;
  assign march_end = element_end && element_q == 3'd5 && background_q;

  always_comb begin
    case (element_q)
      3'd0: operation = OP_WRITE;
      3'd1, 3'd3: operation = second_q ? OP_WRITE_INVERTED : OP_READ;
      3'd2, 3'd4: operation = second_q ? OP_WRITE : OP_READ_INVERTED;
      default: operation = OP_READ;
    endcase
  end

  // run sequence
  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      state_q <= BIST_IDLE;
      mode_q <= 1'b0;
      done_q <= 1'b0;
      pass_q <= 1'b0;
      refused_q <= 1'b0;
      wait_q <= '0;
      background_q <= 1'b0;
      element_q <= '0;
      address_q <= '0;
      second_q <= 1'b0;
      cmd_valid_q <= 1'b0;
      reset_count_q <= '1;
    end else begin
      cmd_valid_q <= 1'b0;
      if (reset_count_q != '0)
        reset_count_q <= reset_count_q - 5'd1;
      if (request && state_q != BIST_IDLE && state_q != BIST_CHECK)
        refused_q <= 1'b1;
      case (state_q)
        BIST_IDLE: begin
          if (request)
            state_q <= BIST_CHECK;
        end
        BIST_CHECK: begin
          if (start_allowed) begin
            mode_q <= 1'b1;
            done_q <= 1'b0;
            pass_q <= 1'b0;
            refused_q <= 1'b0;
            wait_q <= SETTLE_CYCLES;
            state_q <= BIST_SETTLE;
          end else begin
            refused_q <= 1'b1;
            state_q <= BIST_IDLE;
          end
        end
        BIST_SETTLE: begin
          wait_q <= wait_q - 5'd1;
          if (wait_q == '0) begin
            cmd_valid_q <= 1'b1;
            background_q <= 1'b0;
            element_q <= '0;
            address_q <= '0;
            second_q <= 1'b0;
            state_q <= BIST_MARCH;
          end
        end
        BIST_MARCH: begin
          cmd_valid_q <= 1'b1;
          if (two_operations && !second_q) begin
            second_q <= 1'b1;
          end else begin
            second_q <= 1'b0;
            address_q <= address_q + 8'd1;
          end
          if (element_end && element_q == 3'd5) begin
            element_q <= '0;
            background_q <= !background_q;
          end else if (element_end) begin
            element_q <= element_q + 3'd1;
          end
          if (march_end) begin
            wait_q <= DRAIN_CYCLES;
            state_q <= BIST_DRAIN;
          end
        end
        BIST_DRAIN: begin
          wait_q <= wait_q - 5'd1;
          if (wait_q == '0) begin
            reset_count_q <= '1;
            state_q <= BIST_FINISH;
          end
        end
        BIST_FINISH: begin
          if (reset_count_q == '0) begin
            mode_q <= 1'b0;
            done_q <= 1'b1;
            pass_q <= count_q == '0;
            state_q <= BIST_IDLE;
          end
        end
        default: state_q <= BIST_IDLE;
      endcase
    end
  end

  // Commands: CLEAR first, then one march operation a cycle. The address runs down in
  // elements 3 and 4 by inverting the up count.
  always_ff @(posedge clk) begin
    if (state_q == BIST_SETTLE) begin
      cmd_op_q <= OP_CLEAR;
      cmd_addr_q <= '0;
      cmd_bg_q <= 1'b0;
    end else begin
      cmd_op_q <= operation;
      cmd_addr_q <= element_q == 3'd3 || element_q == 3'd4 ? ~address_q : address_q;
      cmd_bg_q <= background_q;
    end
  end

  // result: map taken after the drain, then counted one channel a cycle
  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      map_q <= '0;
      count_q <= '0;
      first_q <= NO_FAILURE;
      scan_channel_q <= 4'd8;
      slice_valid_q <= 1'b0;
      sum_valid_q <= 1'b0;
    end else begin
      slice_valid_q <= !scan_channel_q[3];
      sum_valid_q <= slice_valid_q;
      if (state_q == BIST_CHECK && start_allowed) begin
        map_q <= '0;
        count_q <= '0;
        first_q <= NO_FAILURE;
      end else if (state_q == BIST_DRAIN && wait_q == '0) begin
        map_q <= fail;
        scan_channel_q <= 4'd0;
      end else if (!scan_channel_q[3]) begin
        scan_channel_q <= scan_channel_q + 4'd1;
      end
      if (sum_valid_q) begin
        count_q <= count_q + 7'(sum_ones_q);
        if (sum_hit_q && first_q == NO_FAILURE)
          first_q <= 7'(sum_channel_q) * 7'd10 + 7'(sum_first_q);
      end
    end
  end

  always_ff @(posedge clk) begin
    slice_bits_q <= map_q[10 * scan_channel_q[2:0] +: 10];
    slice_channel_q <= scan_channel_q[2:0];
    sum_ones_q <= count_ones(slice_bits_q);
    sum_hit_q <= slice_bits_q != '0;
    sum_first_q <= lowest_one(slice_bits_q);
    sum_channel_q <= slice_channel_q;
  end

  assign hold = state_q == BIST_CHECK;
  assign bist_mode = mode_q;
  assign cmd_valid = cmd_valid_q;
  assign cmd_op = cmd_op_q;
  assign cmd_addr = cmd_addr_q;
  assign cmd_bg = cmd_bg_q;
  assign channel_reset_n = !reset_count_q[4];
  assign channel_reset_active = reset_count_q != '0;
  assign status = {map_q, first_q, count_q, mode_q, refused_q, pass_q, done_q};

endmodule
