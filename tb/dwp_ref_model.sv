`timescale 1ns/1ps
// Bit-exact reference model of the channel arithmetic
package dwp_ref_model;

  localparam int PHASES = 16;
  localparam int TAPS = 4;
  localparam int COEFS = PHASES * TAPS;

  // cubic convolution kernel, a = -1
  function automatic real kernel(real s);
    real m;
    m = (s < 0.0) ? -s : s;
    if (m < 1.0)
      return 1.0 - 2.0 * m * m + m * m * m;
    if (m < 2.0)
      return 4.0 - 8.0 * m + 5.0 * m * m - m * m * m;
    return 0.0;
  endfunction

  function automatic int round_away(real value);
    if (value >= 0.0)
      return int'($floor(value + 0.5));
    return -int'($floor(-value + 0.5));
  endfunction

  // Reset table: the outer taps are rounded, and the second tap takes the rest so that each phase sums to 256.
  function automatic void reset_table(output int coef[COEFS]);
    real f;
    for (int p = 0; p < PHASES; p++) begin
      f = real'(p) / 16.0;
      coef[4 * p + 0] = round_away(256.0 * kernel(1.0 + f));
      coef[4 * p + 2] = round_away(256.0 * kernel(1.0 - f));
      coef[4 * p + 3] = round_away(256.0 * kernel(2.0 - f));
      coef[4 * p + 1] = 256 - coef[4 * p + 0] - coef[4 * p + 2] - coef[4 * p + 3];
    end
  endfunction

  // signed 10-bit register field
  function automatic int coef_field(int value);
    logic [9:0] bits;
    bits = value[9:0];
    return int'($signed(bits));
  endfunction

  // bilinear expansion of the four corner nodes, one coordinate (12.4)
  function automatic int grid_position(int a, int b, int c, int d, int u, int v);
    int left;
    int right;
    int sum;
    left = 16 * a + v * (c - a);
    right = 16 * b + v * (d - b);
    sum = 16 * left + u * (right - left);
    return (sum + 128) >>> 8;
  endfunction

  // clamped window origin and phase along one axis
  function automatic void window_axis(int position, int size, output int origin, output int phase);
    int clamped;
    clamped = position;
    if (clamped < 16)
      clamped = 16;
    if (clamped > 16 * (size - 3))
      clamped = 16 * (size - 3);
    origin = (clamped >>> 4) - 1;
    phase = clamped & 15;
  endfunction

  // separable bicubic: vertical passes, 18-bit intermediate, horizontal pass
  function automatic int bicubic(input int pixels[4][4], input int fx, input int fy, input int coef[COEFS]);
    int vertical;
    int weighted[4];
    int horizontal;
    int result;
    for (int j = 0; j < 4; j++) begin
      vertical = 0;
      for (int i = 0; i < 4; i++)
        vertical += coef[4 * fy + i] * pixels[i][j];
      weighted[j] = (vertical + 2) >>> 2;
    end
    horizontal = 0;
    for (int j = 0; j < 4; j++)
      horizontal += coef[4 * fx + j] * weighted[j];
    result = (horizontal + 8192) >>> 14;
    if (result < 0)
      result = 0;
    if (result > 255)
      result = 255;
    return result;
  endfunction

  // One frame: source plane, mesh and coefficient table in, output plane out.
  class frame;
    int src_width;
    int src_height;
    int dst_width;
    int dst_height;
    int nodes_per_row;
    int node_rows;
    int src_pixels[];
    int node_x[];
    int node_y[];
    int coef[COEFS];

    function new(int source_width, int source_height, int output_width, int output_height);
      src_width = source_width;
      src_height = source_height;
      dst_width = output_width;
      dst_height = output_height;
      nodes_per_row = output_width / 16 + 1;
      node_rows = (output_height + 15) / 16 + 1;
      src_pixels = new[source_width * source_height];
      node_x = new[nodes_per_row * node_rows];
      node_y = new[nodes_per_row * node_rows];
      reset_table(coef);
    endfunction

    function int source(int x, int y);
      return src_pixels[y * src_width + x];
    endfunction

    function void set_node(int i, int j, int x, int y);
      node_x[j * nodes_per_row + i] = x;
      node_y[j * nodes_per_row + i] = y;
    endfunction

    function void position(int x, int y, output int pos_x, output int pos_y);
      int bx;
      int by;
      int u;
      int v;
      int a;
      bx = x / 16;
      by = y / 16;
      u = x % 16;
      v = y % 16;
      a = by * nodes_per_row + bx;
      pos_x = grid_position(node_x[a], node_x[a + 1], node_x[a + nodes_per_row], node_x[a + nodes_per_row + 1], u, v);
      pos_y = grid_position(node_y[a], node_y[a + 1], node_y[a + nodes_per_row], node_y[a + nodes_per_row + 1], u, v);
    endfunction

    // window origin and phases of output pixel (x, y)
    function void window(int x, int y, output int ox, output int oy, output int fx, output int fy);
      int pos_x;
      int pos_y;
      position(x, y, pos_x, pos_y);
      window_axis(pos_x, src_width, ox, fx);
      window_axis(pos_y, src_height, oy, fy);
    endfunction

    function int pixel(int x, int y);
      int ox;
      int oy;
      int fx;
      int fy;
      int pixels[4][4];
      window(x, y, ox, oy, fx, fy);
      for (int i = 0; i < 4; i++)
        for (int j = 0; j < 4; j++)
          pixels[i][j] = source(ox + j, oy + i);
      return bicubic(pixels, fx, fy, coef);
    endfunction
  endclass

  // Hand-worked cases; returns the number of mismatches.
  function automatic int self_test();
    int errors;
    int coef[COEFS];
    int pixels[4][4];
    int origin;
    int phase;
    int value;
    int expected_phase1[4];
    int expected_phase8[4];
    int expected_phase15[4];
    frame flat;
    frame ramp;
    errors = 0;

    // table rows worked by hand from the kernel
    expected_phase1 = '{-14, 254, 17, -1};
    expected_phase8 = '{-32, 160, 160, -32};
    expected_phase15 = '{-1, 17, 254, -14};
    reset_table(coef);
    for (int t = 0; t < 4; t++) begin
      if (coef[t] != ((t == 1) ? 256 : 0))
        errors++;
      if (coef[4 + t] != expected_phase1[t])
        errors++;
      if (coef[32 + t] != expected_phase8[t])
        errors++;
      if (coef[60 + t] != expected_phase15[t])
        errors++;
    end
    for (int p = 0; p < PHASES; p++)
      if (coef[4 * p] + coef[4 * p + 1] + coef[4 * p + 2] + coef[4 * p + 3] != 256)
        errors++;

    // phase 0 returns the pixel at (1, 1) of the window
    for (int i = 0; i < 4; i++)
      for (int j = 0; j < 4; j++)
        pixels[i][j] = 17 * i + 61 * j + 3;
    if (bicubic(pixels, 0, 0, coef) != pixels[1][1])
      errors++;

    // a flat window returns its value at every phase
    for (int fx = 0; fx < PHASES; fx++)
      for (int fy = 0; fy < PHASES; fy++) begin
        for (int i = 0; i < 4; i++)
          for (int j = 0; j < 4; j++)
            pixels[i][j] = 201;
        if (bicubic(pixels, fx, fy, coef) != 201)
          errors++;
      end

    // row 0, 100, 200, 250 at phase 8: 64 * 40000 / 16384 = 156.25, rounds to 156
    for (int i = 0; i < 4; i++) begin
      pixels[i][0] = 0;
      pixels[i][1] = 100;
      pixels[i][2] = 200;
      pixels[i][3] = 250;
    end
    if (bicubic(pixels, 8, 0, coef) != 156)
      errors++;

    // overshoot clamps: 0, 0, 255, 255 at phase 8 gives -32 * 255 over 256, clamped to 0 on the other side
    for (int i = 0; i < 4; i++) begin
      pixels[i][0] = 255;
      pixels[i][1] = 0;
      pixels[i][2] = 0;
      pixels[i][3] = 255;
    end
    if (bicubic(pixels, 8, 0, coef) != 0)
      errors++;
    for (int i = 0; i < 4; i++) begin
      pixels[i][0] = 0;
      pixels[i][1] = 255;
      pixels[i][2] = 255;
      pixels[i][3] = 0;
    end
    if (bicubic(pixels, 8, 0, coef) != 255)
      errors++;

    // grid corners and midpoints: nodes 0, 256, 512, 768 (12.4)
    if (grid_position(100, 356, 612, 868, 0, 0) != 100)
      errors++;
    if (grid_position(100, 356, 612, 868, 8, 0) != 228)
      errors++;
    if (grid_position(100, 356, 612, 868, 0, 8) != 356)
      errors++;
    if (grid_position(100, 356, 612, 868, 15, 15) != 100 + 240 + 480)
      errors++;
    if (grid_position(0, 1, 0, 1, 8, 0) != 1)
      errors++;
    if (grid_position(0, 1, 0, 1, 7, 0) != 0)
      errors++;

    // clamping to the plane
    window_axis(0, 40, origin, phase);
    if (origin != 0 || phase != 0)
      errors++;
    window_axis(16 * 40, 40, origin, phase);
    if (origin != 36 || phase != 0)
      errors++;
    window_axis(16 * 20 + 5, 40, origin, phase);
    if (origin != 19 || phase != 5)
      errors++;

    // a flat plane through a curved mesh returns itself
    flat = new(40, 24, 32, 20);
    foreach (flat.src_pixels[k])
      flat.src_pixels[k] = 77;
    for (int j = 0; j < flat.node_rows; j++)
      for (int i = 0; i < flat.nodes_per_row; i++)
        flat.set_node(i, j, 16 * (7 * i + j * j), 16 * (5 * j) + 3 * i);
    for (int y = 0; y < 20; y++)
      for (int x = 0; x < 32; x++)
        if (flat.pixel(x, y) != 77)
          errors++;

    // identity mesh on a ramp returns the ramp: node (i, j) at (16i + 5, 16j + 5) pixels
    ramp = new(64, 48, 32, 32);
    for (int y = 0; y < 48; y++)
      for (int x = 0; x < 64; x++)
        ramp.src_pixels[y * 64 + x] = (3 * x + 2 * y) & 255;
    for (int j = 0; j < ramp.node_rows; j++)
      for (int i = 0; i < ramp.nodes_per_row; i++)
        ramp.set_node(i, j, 16 * (16 * i + 5), 16 * (16 * j + 5));
    for (int y = 0; y < 32; y++)
      for (int x = 0; x < 32; x++) begin
        value = ramp.pixel(x, y);
        if (value != ((3 * (x + 5) + 2 * (y + 5)) & 255))
          errors++;
      end
    return errors;
  endfunction

endpackage
