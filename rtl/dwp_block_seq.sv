// Block sequencer: walks the frame in strips of 16 rows and blocks left to right, fetches the
// mesh rows and hands each block's corner nodes to the grid interpolator. The mesh fetch keeps at
// most two bursts in flight until the mesh buffer has written them, and fetches row j only once
// strip j - 2 has read its last corners. A block that is not the first of its strip gets eight
// lookahead lookups from the grid formula when it is handed over, and those still waiting for a
// gap in the pixel stream when the block starts are dropped.
module dwp_block_seq (
  input  logic        clk,
  input  logic        rst_n,

  // configuration
  input  logic        frame_start,
  input  logic [7:0]  dst_blocks,
  input  logic [11:0] dst_height,
  input  logic [31:6] mesh_base,
  input  logic [15:6] mesh_stride,

  // mesh fetch
  output logic        mesh_req_valid,
  input  logic        mesh_req_ready,
  output logic [31:0] mesh_req_addr,
  output logic        mesh_reads_outstanding,
  input  logic        burst_written,
  input  logic        row_written,

  // node reads
  output logic        node_read,
  output logic [7:0]  node_addr,
  input  logic [63:0] node_data,

  // block descriptor
  output logic        blk_valid,
  input  logic        blk_ready,
  output logic [31:0] blk_corner_a,
  output logic [31:0] blk_corner_b,
  output logic [31:0] blk_corner_c,
  output logic [31:0] blk_corner_d,
  output logic [3:0]  blk_last_row,
  output logic        blk_end_of_strip,
  output logic        blk_end_of_frame,

  // lookahead
  output logic        la_valid,
  input  logic        la_ready,
  output logic [15:0] la_x,
  output logic [15:0] la_y,

  // clock gate
  output logic        work
);

  typedef enum logic [2:0] {
    BLOCK_IDLE,
    BLOCK_WAIT_ROWS,
    BLOCK_READ,
    BLOCK_COLLECT,
    BLOCK_OFFER
  } block_state_t;

  typedef enum logic [1:0] {
    LOOK_IDLE,
    LOOK_STEP,
    LOOK_LEFT,
    LOOK_RIGHT
  } look_state_t;

  // frame geometry
  logic [11:0] height_m1;
  logic [7:0]  last_block;
  logic [7:0]  last_strip;
  logic [3:0]  last_burst;
  logic [8:0]  last_fetch_row;

  // mesh fetch
  logic        fetch_active;
  logic [8:0]  fetch_row;
  logic [3:0]  fetch_burst;
  logic [25:0] fetch_row_base;
  logic [8:0]  released_rows;
  logic [1:0]  bursts_in_flight;
  logic [8:0]  rows_ready;
  logic        fetch_issue;

  // block walk
  block_state_t block_state;
  logic [7:0]  bx;
  logic [7:0]  by;
  logic [1:0]  read_index;
  logic [1:0]  return_valid;
  logic [1:0]  return_index [3];
  logic [2:0]  return_half;
  logic [31:0] corner [4];
  logic        strip_end;
  logic        frame_end;
  logic        rows_present;
  logic        handoff;
  logic        corners_read;
  logic [7:0]  read_node;
  logic        read_slot;
  logic [31:0] return_node;

  // lookahead
  look_state_t look_state;
  logic [19:0]        look_left [2];
  logic [19:0]        look_right [2];
  logic signed [19:0] look_step_left [2];
  logic signed [19:0] look_step_right [2];
  logic signed [20:0] look_diff [2];
  logic [3:0]         look_v;
  logic [3:0]         look_last_row;
  logic               look_start;
  logic               look_free;
  logic               look_load;
  logic               look_done;
  logic [4:0]         look_next_v;
  logic [23:0]        look_far [2];

  // geometry
  assign height_m1      = dst_height - 12'd1;
  assign last_block     = dst_blocks - 8'd1;
  assign last_strip     = height_m1[11:4];
  assign last_burst     = dst_blocks[7:4];
  assign last_fetch_row = {1'b0, last_strip} + 9'd1;

  // mesh fetch: bursts in row order, each row into the slot its row j - 2 has left
  assign fetch_issue = fetch_active & (fetch_row < released_rows) & (bursts_in_flight != 2'd2) & (~mesh_req_valid | mesh_req_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_active     <= 1'b0;
      fetch_row        <= 9'd0;
      fetch_burst      <= 4'd0;
      released_rows    <= 9'd2;
      rows_ready       <= 9'd0;
      bursts_in_flight <= 2'd0;
      mesh_req_valid   <= 1'b0;
    end else begin
      if (frame_start) begin
        fetch_active <= 1'b1;
        fetch_row    <= 9'd0;
        fetch_burst  <= 4'd0;
      end else if (fetch_issue) begin
        if (fetch_burst == last_burst) begin
          fetch_burst <= 4'd0;
          fetch_row   <= fetch_row + 9'd1;
          if (fetch_row == last_fetch_row)
            fetch_active <= 1'b0;
        end else begin
          fetch_burst <= fetch_burst + 4'd1;
        end
      end

      if (fetch_issue)
        mesh_req_valid <= 1'b1;
      else if (mesh_req_ready)
        mesh_req_valid <= 1'b0;

      if (fetch_issue & ~burst_written)
        bursts_in_flight <= bursts_in_flight + 2'd1;
      else if (burst_written & ~fetch_issue)
        bursts_in_flight <= bursts_in_flight - 2'd1;

      if (frame_start)
        released_rows <= 9'd2;
      else if (corners_read & strip_end)
        released_rows <= released_rows + 9'd1;

      if (frame_start)
        rows_ready <= 9'd0;
      else if (row_written)
        rows_ready <= rows_ready + 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (frame_start)
      fetch_row_base <= mesh_base;
    else if (fetch_issue & (fetch_burst == last_burst))
      fetch_row_base <= fetch_row_base + 26'(mesh_stride);
  end

  always_ff @(posedge clk) begin
    if (fetch_issue)
      mesh_req_addr <= {fetch_row_base + 26'(fetch_burst), 6'd0};
  end

  assign mesh_reads_outstanding = bursts_in_flight != 2'd0;

  // block walk
  assign strip_end    = bx == last_block;
  assign frame_end    = strip_end & (by == last_strip);
  assign rows_present = rows_ready >= {1'b0, by} + 9'd2;
  assign handoff      = blk_valid & blk_ready;

  assign corners_read = (block_state == BLOCK_COLLECT) & ~node_read & (return_valid == 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_state <= BLOCK_IDLE;
      bx          <= 8'd0;
      by          <= 8'd0;
      read_index  <= 2'd0;
      blk_valid   <= 1'b0;
    end else begin
      case (block_state)
        BLOCK_IDLE: begin
          if (frame_start) begin
            bx          <= 8'd0;
            by          <= 8'd0;
            block_state <= BLOCK_WAIT_ROWS;
          end
        end
        BLOCK_WAIT_ROWS: begin
          if (rows_present) begin
            read_index  <= 2'd0;
            block_state <= BLOCK_READ;
          end
        end
        BLOCK_READ: begin
          read_index <= read_index + 2'd1;
          if (read_index == 2'd3)
            block_state <= BLOCK_COLLECT;
        end
        BLOCK_COLLECT: begin
          if (corners_read) begin
            blk_valid   <= 1'b1;
            block_state <= BLOCK_OFFER;
          end
        end
        BLOCK_OFFER: begin
          if (blk_ready) begin
            blk_valid <= 1'b0;
            if (frame_end) begin
              block_state <= BLOCK_IDLE;
            end else begin
              block_state <= BLOCK_WAIT_ROWS;
              if (strip_end) begin
                bx <= 8'd0;
                by <= by + 8'd1;
              end else begin
                bx <= bx + 8'd1;
              end
            end
          end
        end
        default: begin
          block_state <= BLOCK_IDLE;
        end
      endcase
    end
  end

  // Corner reads: A and B from row by, then C and D from row by + 1.
  assign read_node = bx + {7'd0, read_index[0]};
  assign read_slot = by[0] ^ read_index[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      node_read    <= 1'b0;
      return_valid <= 2'd0;
    end else begin
      node_read    <= block_state == BLOCK_READ;
      return_valid <= {return_valid[0], node_read};
    end
  end

  always_ff @(posedge clk) begin
    node_addr       <= {read_slot, read_node[7:1]};
    return_index[0] <= read_index;
    return_index[1] <= return_index[0];
    return_index[2] <= return_index[1];
    return_half     <= {return_half[1:0], read_node[0]};
  end

  // Node data arrives two cycles after the read strobe, which is itself registered.
  assign return_node = return_half[2] ? node_data[63:32] : node_data[31:0];

  always_ff @(posedge clk) begin
    if (return_valid[1])
      corner[return_index[2]] <= return_node;
  end

  assign blk_corner_a     = corner[0];
  assign blk_corner_b     = corner[1];
  assign blk_corner_c     = corner[2];
  assign blk_corner_d     = corner[3];
  assign blk_last_row     = (by == last_strip) ? height_m1[3:0] : 4'd15;
  assign blk_end_of_strip = strip_end;
  assign blk_end_of_frame = frame_end;

  // lookahead: (0, v) and (15, v) for v = 0, 5, 10, 15 within the block's rows
  assign look_start  = handoff & (bx != 8'd0);
  assign look_free   = ~la_valid | la_ready;
  assign look_load   = look_free & ~blk_ready & ((look_state == LOOK_LEFT) | (look_state == LOOK_RIGHT));
  assign look_next_v = {1'b0, look_v} + 5'd5;
  assign look_done   = (look_v == 4'd15) | (look_next_v > {1'b0, look_last_row});

  always_comb begin
    for (int c = 0; c < 2; c++)
      look_far[c] = {look_right[c], 4'b0000} + 24'(look_diff[c]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      look_state <= LOOK_IDLE;
      la_valid   <= 1'b0;
    end else begin
      la_valid <= look_load | (la_valid & ~la_ready & ~blk_ready);
      if (look_start) begin
        look_state <= LOOK_STEP;
      end else if (blk_ready) begin
        look_state <= LOOK_IDLE;
      end else begin
        case (look_state)
          LOOK_IDLE: begin
          end
          LOOK_STEP: begin
            look_state <= LOOK_LEFT;
          end
          LOOK_LEFT: begin
            if (look_load)
              look_state <= LOOK_RIGHT;
          end
          LOOK_RIGHT: begin
            if (look_load)
              look_state <= look_done ? LOOK_IDLE : LOOK_LEFT;
          end
          default: begin
            look_state <= LOOK_IDLE;
          end
        endcase
      end
    end
  end

  // Positions carry +8 in L and R: u = 0 gives (L + 8) >> 4, u = 15 gives (L + 15R + 128) >> 8.
  always_ff @(posedge clk) begin
    if (look_start) begin
      for (int c = 0; c < 2; c++) begin
        look_left[c]       <= {corner[0][16*c +: 16], 4'b1000};
        look_right[c]      <= {corner[1][16*c +: 16], 4'b1000};
        look_step_left[c]  <= $signed({4'b0000, corner[2][16*c +: 16]}) - $signed({4'b0000, corner[0][16*c +: 16]});
        look_step_right[c] <= $signed({4'b0000, corner[3][16*c +: 16]}) - $signed({4'b0000, corner[1][16*c +: 16]});
      end
      look_v        <= 4'd0;
      look_last_row <= blk_last_row;
    end else if (look_state == LOOK_STEP) begin
      for (int c = 0; c < 2; c++) begin
        look_step_left[c]  <= (look_step_left[c] <<< 2) + look_step_left[c];
        look_step_right[c] <= (look_step_right[c] <<< 2) + look_step_right[c];
      end
    end else if (look_load & (look_state == LOOK_LEFT)) begin
      la_x <= look_left[0][19:4];
      la_y <= look_left[1][19:4];
      for (int c = 0; c < 2; c++)
        look_diff[c] <= $signed({1'b0, look_left[c]}) - $signed({1'b0, look_right[c]});
    end else if (look_load) begin
      la_x   <= look_far[0][23:8];
      la_y   <= look_far[1][23:8];
      look_v <= look_next_v[3:0];
      for (int c = 0; c < 2; c++) begin
        look_left[c]  <= look_left[c] + 20'(look_step_left[c]);
        look_right[c] <= look_right[c] + 20'(look_step_right[c]);
      end
    end
  end

  // Every register here changes only in a frame's fetch or block states, on a mesh write report,
  // or while a node read or a lookahead is on its way.
  assign work = frame_start | fetch_active | mesh_req_valid | (bursts_in_flight != 2'd0) |
                burst_written | row_written | (block_state != BLOCK_IDLE) | node_read |
                (return_valid != 2'd0) | (look_state != LOOK_IDLE) | la_valid;

endmodule
