// Special ray and node inputs of the box tester, included in rt_tile_tb

  localparam bit [31:0] F32_NAN = 32'h7fc0_0000;
  localparam bit [31:0] F32_POS_INF = 32'h7f80_0000;
  localparam bit [31:0] F32_NEG_INF = 32'hff80_0000;
  localparam bit [31:0] F32_SUBNORMAL = 32'h0040_0000;
  localparam bit [31:0] F32_MIN_NORMAL = 32'h0080_0000;

  function automatic bit [287:0] ray_bits(bit [31:0] ox, bit [31:0] oy, bit [31:0] oz, bit [31:0] rx,
                                          bit [31:0] ry, bit [31:0] rz, bit [31:0] tmin, bit [31:0] tmax);
    bit [287:0] r = '0;
    r[31:28] = 4'($urandom);
    r[63:32] = ox;
    r[95:64] = oy;
    r[127:96] = oz;
    r[159:128] = rx;
    r[191:160] = ry;
    r[223:192] = rz;
    r[255:224] = tmin;
    r[287:256] = tmax;
    return r;
  endfunction

  // A root whose only child is a leaf, so a ray either references that leaf once and
  // finishes after two node tests, or finishes after one with no reference.
  function automatic void expect_single_leaf(int id, int root, bit enters);
    bit [287:0] r = rt_tb_pkg::ray_data[id];
    bit [511:0] n = node_mem[root];
    int line = int'(n[439:408] >> 6);
    ray_first_entry[id] = entry_count;
    ray_entries[id] = enters ? 1 : 0;
    ray_lower_entries[id] = enters ? 1 : 0;
    ray_ordered[id] = 1'b1;
    ray_node_tests[id] = enters ? 2 : 1;
    if (enters) begin
      int e = entry_count++;
      entry_ref[e] = {r[24], n[474 +: 4], 26'(line), 9'h0, 24'(id)};
      entry_dist[e] = 32'h0;
      entry_hit[e] = 1'b0;
      entry_lower[e] = 1'b1;
      entry_near[e] = 0.0;
      entry_of[{32'(id), 32'(line)}] = e;
    end
    ray_codes_plain[id] = 8'(1 << CODE_FINISHED);
    ray_codes_table[id] = ray_codes_plain[id];
    ray_expect_plain[id] = {r[31:28], 1'b0, 3'(CODE_FINISHED), 24'(id)};
    ray_expect_table[id] = ray_expect_plain[id];
  endfunction

  int special_enter = 0;
  int special_miss = 0;

  function automatic void queue_special(int root, bit [287:0] data, bit enters);
    int id = next_bench_id();
    rt_tb_pkg::ray_data[id] = data;
    expect_single_leaf(id, root, enters);
    queue_ray(id);
    if (enters) special_enter++;
    else special_miss++;
  endfunction

  // one leaf from x = 1 to 2 in a frame with planes 1/16 apart on x
  function automatic int scene_fine_x();
    int root = alloc_lines(1);
    int base = alloc_lines(6);
    make_node(root, 0.0, 0.0, 0.0, -4, 0, 0, base, 0);
    make_child(root, 0, 2, 4, 1.0, 2.0, 30.0, 70.0, 30.0, 70.0);
    return root;
  endfunction

  // one leaf whose node has a NaN frame origin on x, so that x constrains nothing
  function automatic int scene_free_frame();
    int root = alloc_lines(1);
    int base = alloc_lines(6);
    bit [511:0] n;
    make_node(root, 0.0, 0.0, 0.0, 0, 0, 0, base, 0);
    make_child(root, 0, 2, 5, 30.0, 70.0, 30.0, 70.0, 30.0, 70.0);
    n = node_mem[root];
    n[31:0] = F32_NAN;
    node_mem[root] = n;
    return root;
  endfunction

  task automatic run_scene(int root);
    disp.enable = 1'b0;
    dispatch_off(8'h01);
    dispatch_on(root, 8'h01);
    disp.enable = 1'b1;
    wait_rays_done(5000);
    wait_links_quiet(1000);
  endtask

  // -------------------------------------------------------------------------
  // special_inputs: NaN, infinite and subnormal origins, directions, frames and
  // distances, with the outcome that the box tester's special-input rules give

  task automatic run_special_inputs();
    int root;
    bit [31:0] inf = F32_POS_INF;
    bit [31:0] sign = 32'h8000_0000;
    watchdog_cycles = 20000;
    apply_table = 1'b0;
    prim.delay_min = 2;
    prim.delay_max = 6;

    // Box 30 to 70 on every axis. Rays run along x with y and z parallel to their
    // slabs, inside them unless noted.
    root = scene_one_leaf();
    tile_on(8'h01);

    // free x: NaN or infinite origin, NaN direction
    queue_special(root, ray_bits(F32_NAN, f32(50.0), f32(50.0), f32(1.0), inf, inf, 0, f32(1000.0)), 1'b1);
    queue_special(root, ray_bits(F32_NAN, f32(10.0), f32(50.0), f32(1.0), inf, inf, 0, f32(1000.0)), 1'b0);
    queue_special(root, ray_bits(F32_POS_INF, f32(50.0), f32(50.0), f32(-1.0), inf, inf, 0, f32(1000.0)), 1'b1);
    queue_special(root, ray_bits(F32_NEG_INF, f32(50.0), f32(50.0), f32(1.0), inf, inf, 0, f32(1000.0)), 1'b1);
    queue_special(root, ray_bits(f32(10.0), f32(50.0), f32(50.0), F32_NAN, inf, inf, 0, f32(1000.0)), 1'b1);
    queue_special(root, ray_bits(f32(10.0), f32(50.0), f32(90.0), F32_NAN, inf, inf, 0, f32(1000.0)), 1'b0);

    // Subnormal reciprocal: every plane distance on x lies between 0 and 2^-126 ahead,
    // so the box is entered from t_min 0 and not from t_min 1.
    queue_special(root, ray_bits(f32(10.0), f32(50.0), f32(50.0), F32_SUBNORMAL, inf, inf, 0, f32(1000.0)), 1'b1);
    queue_special(root, ray_bits(f32(10.0), f32(50.0), f32(50.0), F32_SUBNORMAL, inf, inf, f32(1.0), f32(1000.0)), 1'b0);
    queue_special(root, ray_bits(f32(90.0), f32(50.0), f32(50.0), F32_SUBNORMAL | sign, inf, inf, 0, f32(1000.0)), 1'b1);
    queue_special(root, ray_bits(f32(90.0), f32(50.0), f32(50.0), F32_SUBNORMAL | sign, inf, inf, f32(1.0), f32(1000.0)), 1'b0);

    // t_min NaN counts as -inf, so a box behind the origin is entered; with t_min 0 it is not
    queue_special(root, ray_bits(f32(90.0), f32(50.0), f32(50.0), f32(1.0), inf, inf, F32_NAN, f32(1000.0)), 1'b1);
    queue_special(root, ray_bits(f32(90.0), f32(50.0), f32(50.0), f32(1.0), inf, inf, F32_NAN | sign, f32(1000.0)), 1'b1);
    queue_special(root, ray_bits(f32(90.0), f32(50.0), f32(50.0), f32(1.0), inf, inf, 0, f32(1000.0)), 1'b0);

    // t_min negative subnormal, from inside the box
    queue_special(root, ray_bits(f32(50.0), f32(50.0), f32(50.0), f32(1.0), inf, inf, F32_SUBNORMAL | sign, f32(1000.0)), 1'b1);

    // t_max NaN counts as +inf; t_max 5 stops short of the box
    queue_special(root, ray_bits(f32(10.0), f32(50.0), f32(50.0), f32(1.0), inf, inf, 0, F32_NAN), 1'b1);
    queue_special(root, ray_bits(f32(10.0), f32(50.0), f32(50.0), f32(1.0), inf, inf, 0, f32(5.0)), 1'b0);

    // t_max subnormal becomes 2^-126: enough from inside the box, too short from outside
    queue_special(root, ray_bits(f32(50.0), f32(50.0), f32(50.0), f32(1.0), inf, inf, 0, F32_SUBNORMAL), 1'b1);
    queue_special(root, ray_bits(f32(10.0), f32(50.0), f32(50.0), f32(1.0), inf, inf, 0, F32_SUBNORMAL), 1'b0);
    run_scene(root);

    // Planes 1/16 apart and a reciprocal of 2^-126 (or subnormal) give plane distances
    // below 2^-126, which saturate outward to 0 or 2^-126. From x = 1/2 the box lies 8 to
    // 24 planes ahead, from 15/16 one to 17.
    root = scene_fine_x();
    queue_special(root, ray_bits(f32(0.5), f32(50.0), f32(50.0), F32_MIN_NORMAL, inf, inf, 0, f32(1000.0)), 1'b1);
    queue_special(root, ray_bits(f32(0.5), f32(50.0), f32(50.0), F32_MIN_NORMAL, inf, inf, f32(1.0), f32(1000.0)), 1'b0);
    queue_special(root, ray_bits(f32(2.5), f32(50.0), f32(50.0), F32_MIN_NORMAL | sign, inf, inf, 0, f32(1000.0)), 1'b1);
    queue_special(root, ray_bits(f32(2.5), f32(50.0), f32(50.0), F32_MIN_NORMAL, inf, inf, f32(1.0), f32(1000.0)), 1'b0);
    queue_special(root, ray_bits(f32(0.5), f32(50.0), f32(50.0), F32_SUBNORMAL, inf, inf, 0, f32(1000.0)), 1'b1);
    queue_special(root, ray_bits(f32(1.5), f32(50.0), f32(50.0), F32_MIN_NORMAL, inf, inf, 0, f32(1000.0)), 1'b1);
    queue_special(root, ray_bits(f32(1.25), f32(50.0), f32(50.0), F32_MIN_NORMAL, inf, inf, 0, f32(1000.0)), 1'b1);
    queue_special(root, ray_bits(f32(0.9375), f32(50.0), f32(50.0), F32_MIN_NORMAL, inf, inf, 0, f32(1000.0)), 1'b1);
    queue_special(root, ray_bits(f32(2.0625), f32(50.0), f32(50.0), F32_MIN_NORMAL | sign, inf, inf, 0, f32(1000.0)), 1'b1);
    run_scene(root);

    // NaN frame origin on x: only y and z decide
    root = scene_free_frame();
    queue_special(root, ray_bits(f32(10.0), f32(50.0), f32(50.0), f32(1.0), inf, inf, 0, f32(1000.0)), 1'b1);
    queue_special(root, ray_bits(f32(-500.0), f32(50.0), f32(50.0), f32(-1.0), inf, inf, 0, f32(2.0)), 1'b1);
    queue_special(root, ray_bits(f32(10.0), f32(50.0), f32(90.0), f32(1.0), inf, inf, 0, f32(1000.0)), 1'b0);
    run_scene(root);

    info($sformatf("special inputs: %0d rays expected to enter the box, %0d to miss it", special_enter, special_miss));
    if (count_leaves != special_enter) fail($sformatf("%0d leaf references for %0d rays that enter", count_leaves, special_enter));
    check_counters();
  endtask
