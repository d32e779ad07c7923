// Scope of the partition's checks: a node cache invalidation with a ray in the cache,
// in functional operation, during and after a scan shift, and after the reset that
// follows a shift.
module tb_check_scope;

  import part_test_pkg::*;

  localparam bit [25:0] ROOT = 26'd16;
  localparam int MAX_RAYS = 64;
  localparam int RUN_RAYS = 8;
  localparam int SHIFT_CYCLES = 200;
  localparam longint WATCHDOG_CYCLES = 20000;

  reg          clk = 1'b0;
  reg          rst_n = 1'b0;
  reg          scan_en = 1'b0;
  reg  [3:0]   scan_in = 4'd0;
  reg  [25:0]  root_line = ROOT;
  reg          inv_pulse = 1'b0;
  reg          inv_noise = 1'b0;
  wire         cache_inv = inv_pulse | inv_noise;

  reg          ray_valid = 1'b0;
  wire         ray_ready;
  reg  [287:0] ray_data = '0;
  wire         res_valid;
  reg          res_ready = 1'b0;
  wire [31:0]  res_data;
  wire         leaf_valid;
  reg          leaf_ready = 1'b0;
  wire [60:0]  leaf_data;
  reg          upd_valid = 1'b0;
  wire         upd_ready;
  reg  [44:0]  upd_data = '0;
  wire         nreq_valid;
  reg          nreq_ready = 1'b0;
  wire [28:0]  nreq_data;
  reg          fill_valid = 1'b0;
  wire         fill_ready;
  reg  [516:0] fill_data = '0;
  wire         idle;
  wire         ev_node_test;
  wire         ev_miss;
  wire         ev_fill_drop;
  wire         ev_upd_drop;
  wire [3:0]   scan_out;

  rt_part dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .root_line    (root_line),
    .cache_inv    (cache_inv),
    .ray_valid    (ray_valid),
    .ray_ready    (ray_ready),
    .ray_data     (ray_data),
    .res_valid    (res_valid),
    .res_ready    (res_ready),
    .res_data     (res_data),
    .leaf_valid   (leaf_valid),
    .leaf_ready   (leaf_ready),
    .leaf_data    (leaf_data),
    .upd_valid    (upd_valid),
    .upd_ready    (upd_ready),
    .upd_data     (upd_data),
    .nreq_valid   (nreq_valid),
    .nreq_ready   (nreq_ready),
    .nreq_data    (nreq_data),
    .fill_valid   (fill_valid),
    .fill_ready   (fill_ready),
    .fill_data    (fill_data),
    .idle         (idle),
    .ev_node_test (ev_node_test),
    .ev_miss      (ev_miss),
    .ev_fill_drop (ev_fill_drop),
    .ev_upd_drop  (ev_upd_drop)
  );

  always #5 clk = ~clk;

  // scene
  // Root 16 holds leaf 64 and internal node 65, which holds leaves 128 and 129. Every
  // ray runs along +x through the band y, z 0..40, so it reports 64, 128, 129 in order.
  bit [511:0] memory [int];

  function automatic child_t box(input real x0, input real x1, input bit [1:0] kind, input bit [3:0] count);
    child_t c;
    c.lo[0] = x0;
    c.hi[0] = x1;
    c.lo[1] = 0.0;
    c.hi[1] = 40.0;
    c.lo[2] = 0.0;
    c.hi[2] = 40.0;
    c.kind = kind;
    c.count = count;
    return c;
  endfunction

  task automatic build_scene();
    real    frame [3] = '{0.0, 0.0, 0.0};
    int     exponent [3] = '{0, 0, 0};
    child_t child [6];

    child[0] = box(10, 20, 2'd2, 4'd1);
    child[1] = box(30, 60, 2'd1, 4'd0);
    for (int c = 2; c < 6; c++) child[c] = box(0, 0, 2'd0, 4'd0);
    memory[16] = make_node(frame, exponent, child, 26'd64, 26'd0);

    child[0] = box(32, 40, 2'd2, 4'd2);
    child[1] = box(44, 52, 2'd2, 4'd3);
    memory[65] = make_node(frame, exponent, child, 26'd128, 26'd16);
  endtask

  localparam int LEAVES = 3;
  localparam int EXPECT_LINE [LEAVES] = '{64, 128, 129};

  // rays
  function automatic bit [287:0] ray_word(input int index);
    real oy;
    real oz;
    oy = 4.125 + 4.0 * real'(index % 8);
    oz = 35.875 - 3.0 * real'(index % 11);
    return {real_to_f32(1000.0), real_to_f32(0.0), 32'h7f800000, 32'h7f800000, real_to_f32(1.0),
            real_to_f32(oz), real_to_f32(oy), real_to_f32(-5.0), 8'd0, 24'(1000 + index)};
  endfunction

  int     results [MAX_RAYS];
  bit     [31:0] result_word [MAX_RAYS];
  int     leaf_count [MAX_RAYS];
  int     leaf_line [MAX_RAYS * LEAVES];

  // traffic modes: the memory and primitive-unit models, random inputs for a shift,
  // or every input idle
  typedef enum {RUN, NOISE, QUIET} mode_t;

  mode_t  mode = RUN;
  bit     hold_fills = 1'b0;
  bit     noise_fills = 1'b1;
  int     ray_limit = 0;
  int     next_ray = 0;
  int     requests_taken = 0;
  int     errors = 0;
  longint cycle = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  typedef struct {
    longint    due;
    bit [25:0] line;
    bit [2:0]  slot;
  } request_t;

  typedef struct {
    longint    due;
    bit [44:0] data;
  } update_t;

  request_t requests [$];
  update_t  updates [$];

  function automatic bit [543:0] noise();
    bit [543:0] bits;
    for (int i = 0; i < 17; i++) bits[32 * i +: 32] = $urandom;
    return bits;
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    inv_noise <= 1'b0;
    if (mode == NOISE) begin
      bit [543:0] bits;
      bits = noise();
      ray_valid <= bits[0];
      res_ready <= bits[1];
      leaf_ready <= bits[2];
      upd_valid <= bits[3];
      nreq_ready <= bits[4];
      fill_valid <= bits[5] & noise_fills;
      inv_noise <= bits[6];
      scan_in <= bits[11:8];
      root_line <= bits[63:38];
      upd_data <= bits[108:64];
      ray_data <= noise();
      fill_data <= noise();
      requests.delete();
      updates.delete();
    end else if (mode == QUIET || !rst_n) begin
      ray_valid <= 1'b0;
      upd_valid <= 1'b0;
      fill_valid <= 1'b0;
      nreq_ready <= 1'b0;
      res_ready <= 1'b1;
      leaf_ready <= 1'b1;
      scan_in <= 4'd0;
      root_line <= ROOT;
      requests.delete();
      updates.delete();
    end else begin
      // rays in
      if (ray_valid && ray_ready) begin
        next_ray = next_ray + 1;
      end
      if (next_ray < ray_limit) begin
        ray_valid <= 1'b1;
        ray_data <= ray_word(next_ray);
      end else begin
        ray_valid <= 1'b0;
      end

      // node requests and fills
      if (nreq_valid && nreq_ready) begin
        request_t q;
        q.due = cycle + 4 + ($urandom % 12);
        q.line = nreq_data[25:0];
        q.slot = nreq_data[28:26];
        requests.push_back(q);
        requests_taken++;
        if (!memory.exists(int'(q.line))) fail($sformatf("request for line %0d outside the scene", q.line));
      end
      nreq_ready <= ($urandom % 4) != 0;
      if (fill_valid && fill_ready) begin
        fill_valid <= 1'b0;
      end
      if (!(fill_valid && !fill_ready)) begin
        if (!hold_fills && requests.size() > 0 && requests[0].due <= cycle) begin
          request_t q;
          q = requests.pop_front();
          fill_valid <= 1'b1;
          fill_data <= {q.slot, 2'b00, memory.exists(int'(q.line)) ? memory[int'(q.line)] : 512'd0};
        end else begin
          fill_valid <= 1'b0;
        end
      end

      // leaf references, each answered by an update with leaf done and no hit
      if (leaf_valid && leaf_ready) begin
        int ray;
        update_t u;
        ray = int'(leaf_data[23:0]) - 1000;
        if (ray < 0 || ray >= MAX_RAYS) begin
          fail($sformatf("leaf reference for unknown ray id %0d", leaf_data[23:0]));
        end else begin
          if (leaf_count[ray] < LEAVES) leaf_line[ray * LEAVES + leaf_count[ray]] = int'(leaf_data[55:30]);
          leaf_count[ray]++;
          u.due = cycle + 2 + ($urandom % 6);
          u.data = {leaf_data[3:0], 1'b0, 1'b1, 1'b0, 32'd0, leaf_data[29:24]};
          updates.push_back(u);
        end
      end
      leaf_ready <= ($urandom % 4) != 0;
      if (upd_valid && upd_ready) begin
        upd_valid <= 1'b0;
      end
      if (!(upd_valid && !upd_ready)) begin
        if (updates.size() > 0 && updates[0].due <= cycle) begin
          update_t u;
          u = updates.pop_front();
          upd_valid <= 1'b1;
          upd_data <= u.data;
        end else begin
          upd_valid <= 1'b0;
        end
      end

      // results
      if (res_valid && res_ready) begin
        int ray;
        ray = int'(res_data[23:0]) - 1000;
        if (ray < 0 || ray >= MAX_RAYS) begin
          fail($sformatf("result for unknown ray id %0d", res_data[23:0]));
        end else begin
          results[ray]++;
          result_word[ray] = res_data;
        end
      end
      res_ready <= ($urandom % 3) != 0;
      if (ev_fill_drop) fail("fill dropped");
    end
  end

  // steps
  task automatic reset_partition();
    @(negedge clk);
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    mode = RUN;
    next_ray = ray_limit;
    rst_n = 1'b1;
  endtask

  // Every invalidation that the harness raises must meet a busy node cache, or the
  // case shows nothing. The cache state is read from the partition for that alone, at
  // the falling edge before the check samples it, once scan_en and cache_inv have
  // settled.
  int inv_raised = 0;
  int inv_idle = 0;

  task automatic raise_inv();
    bit busy;
    if ($test$plusargs("no_inv")) return;
    inv_pulse = 1'b1;
    #1;
    busy = dut.u_node_cache.entry_used != 8'd0 || dut.u_node_cache.t_valid || dut.u_node_cache.c_valid;
    inv_raised++;
    if (!busy) inv_idle++;
    $display("cycle %0d: cache_inv with scan_en %b, miss entries %b, lookup %b%b, checks off %b",
             cycle, scan_en, dut.u_node_cache.entry_used, dut.u_node_cache.t_valid, dut.u_node_cache.c_valid,
             dut.checks_off);
  endtask

  task automatic invalidate();
    @(negedge clk);
    raise_inv();
    @(negedge clk);
    inv_pulse = 1'b0;
  endtask

  // One ray that misses on the root and stays parked in the miss queue, its fill held
  task automatic park_ray();
    int taken;
    hold_fills = 1'b1;
    taken = requests_taken;
    ray_limit = ray_limit + 1;
    do @(posedge clk); while (!(requests_taken > taken && dut.u_node_cache.entry_used != 8'd0));
    repeat (3) @(posedge clk);
  endtask

  task automatic run_rays(input int count, output int first);
    bit done;
    first = ray_limit;
    hold_fills = 1'b0;
    ray_limit = ray_limit + count;
    do begin
      @(posedge clk);
      done = idle && updates.size() == 0 && next_ray == ray_limit;
      for (int r = first; r < ray_limit; r++) if (results[r] == 0) done = 1'b0;
    end while (!done);
  endtask

  task automatic check_rays(input int first, input int last);
    for (int r = first; r < last; r++) begin
      string got;
      got = "";
      for (int i = 0; i < leaf_count[r] && i < LEAVES; i++) got = {got, $sformatf(" %0d", leaf_line[r * LEAVES + i])};
      if (results[r] != 1) fail($sformatf("ray %0d: %0d results", r, results[r]));
      else if (result_word[r][26:24] != 3'd0) fail($sformatf("ray %0d: end code %0d", r, result_word[r][26:24]));
      if (leaf_count[r] != LEAVES) begin
        fail($sformatf("ray %0d: leaf references%s", r, got));
      end else begin
        for (int i = 0; i < LEAVES; i++) begin
          if (leaf_line[r * LEAVES + i] != EXPECT_LINE[i]) fail($sformatf("ray %0d: leaf references%s", r, got));
        end
      end
    end
  endtask

  task automatic shift(input int cycles, input bit with_inv);
    @(negedge clk);
    scan_en = 1'b1;
    mode = NOISE;
    for (int i = 0; i < cycles; i++) begin
      if (with_inv && (i == 0 || i == cycles / 2)) raise_inv();
      @(negedge clk);
      inv_pulse = 1'b0;
    end
    scan_en = 1'b0;
    mode = QUIET;
  endtask

  // A bad invalidation must stop the run at the node cache's check. Reaching the end of
  // this task means that it did not.
  task automatic expect_check();
    repeat (20) @(posedge clk);
    $display("BENCH FAIL: no check fired on cache_inv (%0d raised, %0d with the node cache idle)", inv_raised, inv_idle);
    $fatal(1, "check did not fire");
  endtask

  initial begin
    #(WATCHDOG_CYCLES * 10);
    $display("BENCH FAIL: watchdog at cycle %0d", cycle);
    $fatal(1, "watchdog");
  end

  string test_case;
  int    seed = 1;

  initial begin
    int first;
    if (!$value$plusargs("case=%s", test_case)) test_case = "";
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("case %s, seed %0d", test_case, seed);
    if ($test$plusargs("no_inv")) $display("cache_inv left low");
    build_scene();
    for (int r = 0; r < MAX_RAYS; r++) begin
      results[r] = 0;
      leaf_count[r] = 0;
    end

    reset_partition();

    case (test_case)
      // functional operation
      "inv_busy": begin
        park_ray();
        invalidate();
        expect_check();
      end

      // the reset after a shift brings the checks back
      "inv_after_shift": begin
        run_rays(4, first);
        check_rays(first, ray_limit);
        ray_limit = ray_limit + 4;
        repeat (20) @(posedge clk);
        shift(SHIFT_CYCLES, 1'b0);
        repeat (10) @(posedge clk);
        reset_partition();
        park_ray();
        invalidate();
        expect_check();
      end

      // No check during a shift or between a shift and the next reset. The shift's
      // noise leaves fills out, so the parked ray stays in the miss queue throughout.
      "inv_in_shift": begin
        park_ray();
        noise_fills = 1'b0;
        shift(SHIFT_CYCLES, 1'b1);
        repeat (10) @(posedge clk);
        invalidate();
        repeat (10) @(posedge clk);
        reset_partition();
        run_rays(RUN_RAYS, first);
        check_rays(first, ray_limit);
        if (inv_raised != 3) fail($sformatf("%0d invalidations raised, 3 planned", inv_raised));
        $display("rays %0d to %0d done at cycle %0d", first, ray_limit - 1, cycle);
      end

      default: begin
        $display("BENCH FAIL: +case=inv_busy, inv_after_shift or inv_in_shift");
        $fatal(1, "no case");
      end
    endcase

    if (inv_idle != 0) fail($sformatf("%0d of %0d invalidations met an idle node cache", inv_idle, inv_raised));
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
