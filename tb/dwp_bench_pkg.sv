`timescale 1ns/1ps
// Bench memory, stimulus and output checking shared by both testbenches
package dwp_bench_pkg;

  import dwp_ref_model::*;

  localparam int MEMORY_BITS = 21;
  localparam int MEMORY_BYTES = 1 << MEMORY_BITS;

  logic [7:0] memory [MEMORY_BYTES];

  int error_count;

  function automatic void bench_error(string message);
    error_count++;
    if (error_count <= 40)
      $display("ERROR: %s (at %0.3f ns)", message, $realtime);
    if (error_count == 40)
      $display("ERROR: further errors are counted, not printed");
  endfunction

  // xorshift32, seeded per run so that runs repeat exactly
  class random_stream;
    int unsigned state;

    function new(int unsigned seed);
      state = seed ^ 32'h9E37_79B9;
      if (state == 0)
        state = 1;
    endfunction

    function int unsigned next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function int range(int low, int high);
      return low + int'(next() % int'(high - low + 1));
    endfunction
  endclass

  // memory access
  function automatic logic [127:0] read_beat(int unsigned address);
    logic [127:0] beat;
    for (int k = 0; k < 16; k++)
      beat[8 * k +: 8] = memory[(address + k) & (MEMORY_BYTES - 1)];
    return beat;
  endfunction

  function automatic void write_word(int unsigned address, logic [31:0] value);
    for (int k = 0; k < 4; k++)
      memory[address + k] = value[8 * k +: 8];
  endfunction

  // One frame as the engine sees it: the model, its place in memory and the expected output.
  class frame_setup;
    frame model;
    int unsigned src_base;
    int unsigned src_stride;
    int unsigned dst_base;
    int unsigned dst_stride;
    int unsigned mesh_base;
    int unsigned mesh_stride;
    int expected[];
    int unsigned write_order[$];
    bit written[];
    int next_write;
    int checked_writes;
    string name;

    function new(string frame_name, int source_width, int source_height, int output_width, int output_height);
      name = frame_name;
      model = new(source_width, source_height, output_width, output_height);
    endfunction

    // strides are the smallest legal ones plus the given padding
    function void place(int unsigned source_base, int unsigned mesh_address, int unsigned output_base,
                        int source_padding = 0, int output_padding = 0, int mesh_padding = 0);
      src_base = source_base;
      src_stride = ((model.src_width + 63) / 64) * 64 + source_padding;
      mesh_base = mesh_address;
      mesh_stride = ((4 * model.nodes_per_row + 63) / 64) * 64 + mesh_padding;
      dst_base = output_base;
      dst_stride = model.dst_width + output_padding;
    endfunction

    function logic [31:0] register_value(int index);
      case (index)
        2: return src_base;
        3: return src_stride;
        4: return (model.src_height << 16) | model.src_width;
        5: return dst_base;
        6: return dst_stride;
        7: return (model.dst_height << 16) | ((model.dst_width / 16) << 4);
        8: return mesh_base;
        9: return mesh_stride;
        default: return 0;
      endcase
    endfunction

    // Source plane and mesh go to memory; the padding of each line gets noise.
    function void store(random_stream random);
      for (int y = 0; y < model.src_height; y++)
        for (int x = 0; x < src_stride; x++)
          memory[src_base + y * src_stride + x] = (x < model.src_width) ? model.source(x, y) : random.next();
      for (int j = 0; j < model.node_rows; j++)
        for (int i = 0; i < mesh_stride / 4; i++)
          if (i < model.nodes_per_row)
            write_word(mesh_base + j * mesh_stride + 4 * i,
                       {model.node_y[j * model.nodes_per_row + i][15:0], model.node_x[j * model.nodes_per_row + i][15:0]});
          else
            write_word(mesh_base + j * mesh_stride + 4 * i, random.next());
      prepare();
    endfunction

    // expected pixels and write order
    function void prepare();
      int strips;
      int blocks;
      expected = new[model.dst_width * model.dst_height];
      for (int y = 0; y < model.dst_height; y++)
        for (int x = 0; x < model.dst_width; x++)
          expected[y * model.dst_width + x] = model.pixel(x, y);
      write_order.delete();
      strips = (model.dst_height + 15) / 16;
      blocks = model.dst_width / 16;
      for (int s = 0; s < strips; s++)
        for (int bx = 0; bx < blocks; bx++)
          for (int v = 0; v < 16; v++)
            if (16 * s + v < model.dst_height)
              write_order.push_back(dst_base + (16 * s + v) * dst_stride + 16 * bx);
      written = new[write_order.size()];
      next_write = 0;
      checked_writes = 0;
    endfunction

    function bit owns_write(int unsigned address);
      return address >= dst_base && address < dst_base + model.dst_height * dst_stride;
    endfunction

    // Checks one output write; ordered writes must follow the strip, block and row order.
    function void check_write(int unsigned address, logic [127:0] data, bit ordered);
      int offset;
      int y;
      int x;
      int index;
      offset = address - dst_base;
      y = offset / dst_stride;
      x = offset % dst_stride;
      if (address[3:0] != 0 || !owns_write(address) || x >= model.dst_width) begin
        bench_error($sformatf("%s: write to 0x%08x lies outside the output plane", name, address));
        return;
      end
      index = y * (model.dst_width / 16) + x / 16;
      if (ordered && (next_write >= write_order.size() || write_order[next_write] != address))
        bench_error($sformatf("%s: write %0d to 0x%08x out of order, expected 0x%08x", name, next_write, address,
                              (next_write < write_order.size()) ? write_order[next_write] : 0));
      next_write++;
      if (written[index])
        bench_error($sformatf("%s: output row %0d block %0d written twice", name, y, x / 16));
      written[index] = 1;
      for (int k = 0; k < 16; k++)
        if (data[8 * k +: 8] != expected[y * model.dst_width + x + k][7:0])
          bench_error($sformatf("%s: pixel (%0d, %0d) is %0d, model gives %0d", name, x + k, y, data[8 * k +: 8],
                                expected[y * model.dst_width + x + k]));
      checked_writes++;
    endfunction

    function int missing_writes();
      int missing;
      missing = 0;
      foreach (written[k])
        if (!written[k])
          missing++;
      return missing;
    endfunction

    // Source rows the engine may read: whole 64-byte pieces of rows below the plane height.
    function bit source_read_ok(int unsigned address);
      int offset;
      if (address < src_base)
        return 0;
      offset = address - src_base;
      return (offset / src_stride) < model.src_height && (offset % src_stride) % 64 == 0 &&
             (offset % src_stride) < ((model.src_width + 63) / 64) * 64;
    endfunction

    // Refill bursts of the tiles that the frame's windows touch, each tile read once: the least a
    // frame can cost, with rows at or below the plane height skipped.
    function int tile_bursts();
      bit seen[int];
      int ox;
      int oy;
      int fx;
      int fy;
      int bursts;
      bursts = 0;
      for (int y = 0; y < model.dst_height; y++)
        for (int x = 0; x < model.dst_width; x++) begin
          model.window(x, y, ox, oy, fx, fy);
          for (int ty = oy / 8; ty <= (oy + 3) / 8; ty++)
            for (int tx = ox / 64; tx <= (ox + 3) / 64; tx++)
              if (!seen.exists(ty * 64 + tx)) begin
                seen[ty * 64 + tx] = 1;
                bursts += (model.src_height - 8 * ty < 8) ? model.src_height - 8 * ty : 8;
              end
        end
      return bursts;
    endfunction

    function bit mesh_read_ok(int unsigned address);
      int offset;
      if (address < mesh_base)
        return 0;
      offset = address - mesh_base;
      return (offset / mesh_stride) < model.node_rows && (offset % mesh_stride) < 4 * model.nodes_per_row;
    endfunction
  endclass

  // smooth pseudo-random plane: two products of sines plus a little noise
  function automatic void smooth_image(frame f, random_stream random);
    real a;
    real b;
    real c;
    real phase;
    real value;
    a = 0.05 + 0.01 * (random.next() % 8);
    b = 0.07 + 0.01 * (random.next() % 8);
    c = 0.021 + 0.003 * (random.next() % 8);
    phase = 0.1 * (random.next() % 60);
    for (int y = 0; y < f.src_height; y++)
      for (int x = 0; x < f.src_width; x++) begin
        value = 128.0 + 70.0 * $sin(a * x + phase) * $cos(b * y) + 45.0 * $sin(c * (x + 2 * y) + phase)
                + real'(random.range(-12, 12));
        if (value < 0.0)
          value = 0.0;
        if (value > 255.0)
          value = 255.0;
        f.src_pixels[y * f.src_width + x] = int'($floor(value));
      end
  endfunction

  function automatic int node_value(real position_pixels);
    int value;
    value = int'($floor(16.0 * position_pixels + 0.5));
    if (value < 0)
      value = 0;
    if (value > 65535)
      value = 65535;
    return value;
  endfunction

  // Barrel distortion: source = centre + (1 + k r^2) offset, with the output corners pulled in by the given share.
  function automatic void barrel_mesh(frame f, real pull);
    real cx_out;
    real cy_out;
    real cx_src;
    real cy_src;
    real k;
    real ox;
    real oy;
    real scale;
    cx_out = f.dst_width / 2.0;
    cy_out = f.dst_height / 2.0;
    cx_src = f.src_width / 2.0;
    cy_src = f.src_height / 2.0;
    k = -pull / (cx_out * cx_out + cy_out * cy_out);
    for (int j = 0; j < f.node_rows; j++)
      for (int i = 0; i < f.nodes_per_row; i++) begin
        ox = 16.0 * i - cx_out;
        oy = 16.0 * j - cy_out;
        scale = 1.0 + k * (ox * ox + oy * oy);
        f.set_node(i, j, node_value(cx_src + scale * ox), node_value(cy_src + scale * oy));
      end
  endfunction

  // affine map with a gentle wave, so that every node differs
  function automatic void affine_mesh(frame f, real x0, real y0, real scale_x, real scale_y, real shear, real wave);
    for (int j = 0; j < f.node_rows; j++)
      for (int i = 0; i < f.nodes_per_row; i++)
        f.set_node(i, j, node_value(x0 + scale_x * 16.0 * i + shear * 16.0 * j + wave * $sin(0.9 * i + 0.4 * j)),
                   node_value(y0 + scale_y * 16.0 * j + shear * 8.0 * i + wave * $cos(0.7 * i + 1.3 * j)));
  endfunction

  // Nodes at random inside a window, so that neighbouring blocks share few tiles. Simulators differ in the
  // order in which they evaluate a call's arguments, so x and y are drawn in statements of their own.
  function automatic void scatter_mesh(frame f, random_stream random, int x_low, int x_high, int y_low, int y_high);
    int x;
    int y;
    for (int j = 0; j < f.node_rows; j++)
      for (int i = 0; i < f.nodes_per_row; i++) begin
        x = random.range(16 * x_low, 16 * x_high);
        y = random.range(16 * y_low, 16 * y_high);
        f.set_node(i, j, x, y);
      end
  endfunction

  function automatic void constant_mesh(frame f, int x, int y);
    for (int j = 0; j < f.node_rows; j++)
      for (int i = 0; i < f.nodes_per_row; i++)
        f.set_node(i, j, x, y);
  endfunction

  // Read bursts in flight: a burst becomes ready after its latency, and of one ID only the oldest may send.
  typedef struct {
    int unsigned address;
    int id;
    longint ready;
    int beat;
    bit error;
  } burst_t;

  class read_scheduler;
    burst_t bursts[$];
    random_stream random;
    int latency_min;
    int latency_max;
    int unsigned error_low[$];
    int unsigned error_high[$];
    int error_bursts;
    int slow_id;
    int slow_latency;

    function new(int unsigned seed, int low, int high);
      random = new(seed);
      latency_min = low;
      latency_max = high;
      error_bursts = 0;
      slow_id = -1;
      slow_latency = 0;
    endfunction

    function void push(int unsigned address, int id, longint now);
      burst_t burst;
      burst.address = address;
      burst.id = id;
      burst.ready = now + ((id == slow_id) ? slow_latency : random.range(latency_min, latency_max));
      burst.beat = 0;
      burst.error = 0;
      foreach (error_low[k])
        if (address >= error_low[k] && address < error_high[k])
          burst.error = 1;
      if (burst.error)
        error_bursts++;
      bursts.push_back(burst);
    endfunction

    // Picks one ready burst at random, so that bursts of different IDs interleave beat by beat.
    function bit next_beat(longint now, output int unsigned address, output int id, output bit last, output bit error);
      int eligible[$];
      bit older;
      int pick;
      foreach (bursts[k]) begin
        if (bursts[k].ready > now)
          continue;
        older = 0;
        for (int m = 0; m < k; m++)
          if (bursts[m].id == bursts[k].id)
            older = 1;
        if (!older)
          eligible.push_back(k);
      end
      if (eligible.size() == 0)
        return 0;
      pick = eligible[random.next() % eligible.size()];
      address = bursts[pick].address + 16 * bursts[pick].beat;
      id = bursts[pick].id;
      error = bursts[pick].error;
      last = (bursts[pick].beat == 3);
      bursts[pick].beat++;
      if (last)
        bursts.delete(pick);
      return 1;
    endfunction

    function int outstanding(int id = -1);
      int count;
      count = 0;
      foreach (bursts[k])
        if (id < 0 || bursts[k].id == id)
          count++;
      return count;
    endfunction

    function void clear();
      bursts.delete();
    endfunction
  endclass

endpackage
