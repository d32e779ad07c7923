// Shared by the partition testbench and its behavioural stand-ins: the exact box test
// in double precision, and node and ray encoding.
package part_test_pkg;

  // binary32 conversions through binary64 bits (no shortreal, which one of our
  // simulators does not support); denormals are taken as zero, rounding is toward zero
  function automatic real f32_to_real(input bit [31:0] value);
    bit [63:0] wide;
    if (value[30:23] == 8'd0) begin
      wide = {value[31], 63'd0};
    end else if (value[30:23] == 8'hff) begin
      wide = {value[31], 11'h7ff, value[22:0], 29'd0};
    end else begin
      wide = {value[31], 11'(int'(value[30:23]) - 127 + 1023), value[22:0], 29'd0};
    end
    return $bitstoreal(wide);
  endfunction

  function automatic bit [31:0] real_to_f32(input real value);
    bit [63:0] wide;
    int        exponent;
    wide = $realtobits(value);
    exponent = int'(wide[62:52]) - 1023 + 127;
    if (wide[62:52] == 11'h7ff) return {wide[63], 8'hff, wide[51:29]};
    if (exponent <= 0) return {wide[63], 31'd0};
    if (exponent >= 255) return {wide[63], 8'hff, 23'd0};
    return {wide[63], exponent[7:0], wide[51:29]};
  endfunction

  typedef struct {
    bit [5:0]  hit;
    bit [95:0] key;
    bit [5:0]  close;
    real       entry [6];
    real       margin [6];
  } box_result_t;

  function automatic real plane(input bit [31:0] origin, input bit [7:0] exponent, input bit [7:0] q);
    real scale;
    int  e;
    e = $signed(exponent);
    scale = 1.0;
    if (e >= 0) begin
      repeat (e) scale = scale * 2.0;
    end else begin
      repeat (-e) scale = scale / 2.0;
    end
    return f32_to_real(origin) + real'(q) * scale;
  endfunction

  function automatic bit is_nan(input real value);
    return value != value;
  endfunction

  // Slab test of the six children of a node against a ray segment [t_min, t_max].
  // The key is bits 30:15 of the binary32 entry distance, as the box tester makes it.
  // A child is "close" when its outcome is within the reduced-precision error of the
  // box tester (a quarter of a frame unit per plane and 1/1024 of the reciprocal), so
  // that the real unit may decide it either way; margin is that error in distance.
  function automatic box_result_t box_test(input bit [511:0] node, input bit [255:0] ray, input bit [31:0] t_max_bits);
    box_result_t result;
    real origin [3];
    real inverse [3];
    real t_min;
    real t_max;
    real near;
    real far;
    real lo;
    real hi;
    real t0;
    real t1;
    bit [31:0] entry_bits;
    for (int a = 0; a < 3; a++) begin
      origin[a] = f32_to_real(ray[32 + 32 * a +: 32]);
      inverse[a] = f32_to_real(ray[128 + 32 * a +: 32]);
    end
    t_min = f32_to_real(ray[255:224]);
    t_max = f32_to_real(t_max_bits);
    for (int c = 0; c < 6; c++) begin
      real near_low;
      real near_high;
      real far_low;
      real far_high;
      bit  on_plane;
      near = t_min;
      far = t_max;
      near_low = t_min;
      near_high = t_min;
      far_low = t_max;
      far_high = t_max;
      on_plane = 1'b0;
      for (int a = 0; a < 3; a++) begin
        real unit;
        real slope;
        real margin0;
        real margin1;
        unit = plane(32'd0, node[96 + 8 * a +: 8], 8'd1);
        lo = plane(node[32 * a +: 32], node[96 + 8 * a +: 8], node[120 + 48 * c + 16 * a +: 8]);
        hi = plane(node[32 * a +: 32], node[96 + 8 * a +: 8], node[128 + 48 * c + 16 * a +: 8]);
        slope = inverse[a] < 0.0 ? -inverse[a] : inverse[a];
        if (slope == slope * 2.0) begin
          if (origin[a] - lo < unit && lo - origin[a] < unit) on_plane = 1'b1;
          if (origin[a] - hi < unit && hi - origin[a] < unit) on_plane = 1'b1;
        end
        t0 = (lo - origin[a]) * inverse[a];
        t1 = (hi - origin[a]) * inverse[a];
        if (is_nan(t0) || is_nan(t1)) begin
          continue;
        end
        if (t0 > t1) begin
          real swap;
          swap = t0;
          t0 = t1;
          t1 = swap;
        end
        margin0 = 0.5 * unit * slope + (t0 < 0.0 ? -t0 : t0) / 256.0;
        margin1 = 0.5 * unit * slope + (t1 < 0.0 ? -t1 : t1) / 256.0;
        if (t0 > near) near = t0;
        if (t1 < far) far = t1;
        if (t0 - margin0 > near_low) near_low = t0 - margin0;
        if (t0 + margin0 > near_high) near_high = t0 + margin0;
        if (t1 - margin1 < far_low) far_low = t1 - margin1;
        if (t1 + margin1 < far_high) far_high = t1 + margin1;
      end
      result.hit[c] = near <= far;
      result.close[c] = on_plane || !(near_high <= far_low || near_low > far_high);
      result.entry[c] = near;
      result.margin[c] = (near_high - near_low) / 2.0 + (near < 0.0 ? -near : near) / 256.0;
      entry_bits = real_to_f32(near);
      result.key[16 * c +: 16] = near > 0.0 ? entry_bits[30:15] : 16'd0;
    end
    return result;
  endfunction

  typedef struct {
    real       lo [3];
    real       hi [3];
    bit [1:0]  kind;
    bit [3:0]  count;
  } child_t;

  // A node with its frame origin and exponents; child planes are rounded outward
  function automatic bit [511:0] make_node(input real frame [3], input int exponent [3], input child_t child [6],
                                           input bit [25:0] base_line, input bit [25:0] parent_line);
    bit [511:0] node;
    real scale;
    int  q;
    node = '0;
    for (int a = 0; a < 3; a++) begin
      node[32 * a +: 32] = real_to_f32(frame[a]);
      node[96 + 8 * a +: 8] = exponent[a][7:0];
    end
    for (int c = 0; c < 6; c++) begin
      for (int a = 0; a < 3; a++) begin
        scale = 1.0;
        if (exponent[a] >= 0) begin
          repeat (exponent[a]) scale = scale * 2.0;
        end else begin
          repeat (-exponent[a]) scale = scale / 2.0;
        end
        if (child[c].kind == 2'd1 || child[c].kind == 2'd2 || child[c].kind == 2'd3) begin
          q = $rtoi((child[c].lo[a] - frame[a]) / scale);
          node[120 + 48 * c + 16 * a +: 8] = q[7:0];
          q = $rtoi((child[c].hi[a] - frame[a]) / scale + 0.999);
          node[128 + 48 * c + 16 * a +: 8] = q[7:0];
        end
      end
      node[472 + 6 * c +: 2] = child[c].kind;
      node[474 + 6 * c +: 4] = child[c].count;
    end
    node[439:408] = {base_line, 6'd0};
    node[471:440] = {parent_line, 6'd0};
    return node;
  endfunction

endpackage
