// Runs of the tile testbench, included in rt_tile_tb

  // line that is no node of any image, written to ROOT where the core must not take it
  localparam int POISON_LINE = 'h3ff_ff00;

  function automatic int in_flight_now();
    return count_rays - count_results;
  endfunction

  // -------------------------------------------------------------------------
  // workload: peak load, throughput and leaf share over the steady window

  task automatic run_workload();
    longint c0;
    longint c1;
    bit [31:0] v0;
    bit [31:0] v1;
    int leaves0;
    int leaves1;
    int fills0;
    int fills1;
    int peak = 0;
    real rate;
    real share;
    real fill_rate;
    watchdog_cycles = 40000;
    if (!load_case("workload")) return;
    apply_table = 1'b0;
    l1.latency_min = 20;
    l1.latency_max = 40;
    prim.delay_min = 2;
    prim.delay_max = 8;
    start_tile(case_root);
    queue_case_rays();
    disp.enable = 1'b1;

    // profile of the run, for the record
    if ($test$plusargs("profile")) begin
      fork
        begin
          longint pc;
          bit [31:0] pv;
          longint pc_last = 0;
          bit [31:0] pv_last = 0;
          int req_last = 0;
          while (count_results < case_ray_ids.size()) begin
            sample_counter(NODE_TESTS, pc, pv);
            info($sformatf("profile: %0.2f node tests a cycle, %0d requests, %0d rays in flight",
                           real'(pv - pv_last) / real'(pc - pc_last), l1.requests_total - req_last, in_flight_now()));
            pc_last = pc;
            pv_last = pv;
            req_last = l1.requests_total;
            clocks(400);
          end
        end
      join_none
    end

    // Window opens once every partition is full. The caches hold the upper levels of the
    // tree by then, and the case keeps missing at a steady rate after that.
    while (!(in_flight_now() >= ((case_ray_ids.size() < 512) ? case_ray_ids.size() : 512) - 8)
           && cycle < 6000) begin
      @(posedge clk);
      if (in_flight_now() > peak) peak = in_flight_now();
    end
    sample_counter(NODE_TESTS, c0, v0);
    leaves0 = count_leaves;
    fills0 = l1.fills_total;
    $display("FIGURE window_start_ns %0d", longint'($realtime));

    // and closes when the tile starts to run out of rays
    while (in_flight_now() >= (peak * 7) / 8) begin
      @(posedge clk);
      if (in_flight_now() > peak) peak = in_flight_now();
    end
    sample_counter(NODE_TESTS, c1, v1);
    leaves1 = count_leaves;
    fills1 = l1.fills_total;
    $display("FIGURE window_end_ns %0d", longint'($realtime));

    rate = real'(v1 - v0) / real'(c1 - c0);
    fill_rate = real'(fills1 - fills0) / real'(c1 - c0);
    share = (v1 == v0) ? 1.0 : real'(leaves1 - leaves0) / real'(v1 - v0);
    info($sformatf("steady window: %0d cycles, %0d node tests, %0d leaf references, %0d fills, peak %0d rays in flight",
                   c1 - c0, v1 - v0, leaves1 - leaves0, fills1 - fills0, peak));
    if (c1 - c0 < 1000) fail($sformatf("steady window of %0d cycles is too short to measure", c1 - c0));

    wait_rays_done(30000);
    wait_links_quiet(2000);
    check_counters();
    $display("FIGURE node_tests_per_cycle %0.3f", rate);
    $display("FIGURE fills_per_cycle %0.3f", fill_rate);
    $display("FIGURE leaf_share %0.3f", share);
    $display("FIGURE cycles %0d", cycle);
    if (share > 0.25) fail($sformatf("leaf share %0.3f is above 0.25", share));
    if (rate < 3.95) fail($sformatf("node tests per cycle %0.3f is below the goal of 3.95", rate));
    // A scene that fits the caches leaves about 0.13 fills a cycle in the window, from the
    // first use of each line, so a busy fill bus must clearly exceed that.
    if (fill_rate < 0.2) fail($sformatf("fills per cycle %0.3f is below 0.2, so the fill bus is not busy", fill_rate));
  endtask

  // -------------------------------------------------------------------------
  // offon: one tile off/on cycle inside the workload

  task automatic run_offon();
    bit [31:0] s;
    watchdog_cycles = 30000;
    if (!load_case("workload")) return;
    apply_table = 1'b0;
    l1.latency_min = 20;
    l1.latency_max = 60;
    start_tile(case_root);
    queue_case_rays(0, 600);
    disp.enable = 1'b1;
    clocks(1500);

    ahb.write(CTRL, 32'h0);
    wait_power(PS_OFF, 20000);
    if (rays_in_flight() != 0) fail($sformatf("%0d rays in flight with the tile off:%s", rays_in_flight(), rays_in_flight_list()));
    status(s);
    if (s[6]) fail("dispatch still running with the tile off");
    clocks(300);

    start_tile(case_root);
    wait_rays_done(25000);
    wait_links_quiet(2000);
    check_counters();
    $display("FIGURE offon_cycles %0d", cycle);
  endtask

  // -------------------------------------------------------------------------
  // core_reset: rst_n alone in mid-traffic with misses and updates outstanding

  task automatic run_core_reset();
    longint start;
    int late;
    watchdog_cycles = 40000;
    if (!load_case("updates")) return;
    apply_table = 1'b1;
    l1.latency_min = 40;
    l1.latency_max = 120;
    prim.delay_min = 20;
    prim.delay_max = 60;
    start_tile(case_root);
    queue_case_rays();
    disp.enable = 1'b1;
    start = cycle;
    while (!(count_rays >= 100 && l1.fills_owed() >= 8 && prim.pending() >= 4) && cycle - start < 5000) @(posedge clk);

    // a root written while dispatch runs must not be taken after the reset
    ahb.write(ROOT, 32'(POISON_LINE) << 6);
    info($sformatf("core reset with %0d rays in flight, %0d fills and %0d updates owed",
                   rays_in_flight(), l1.fills_owed(), prim.pending()));
    post_reset_reads('{RAYS});
    core_reset(6);
    check_reset_reads();

    // a ray stays offered through the reset and from its first cycle after it
    wait_power(PS_ON, 20000);
    wait_status(32'hc0, 32'h40, 20000, "dispatch running after the core reset");
    wait_rays_done(20000);
    wait_links_quiet(3000);
    check_counters();

    // late updates and stale fills after a second reset must change nothing
    disp.enable = 1'b0;
    dispatch_off();
    if (!load_case("first_hit")) return;
    ahb.write(ROOT, 32'(case_root) << 6);
    ahb.write(CTRL, {16'h0, partitions, 8'h03});
    wait_status(32'hc0, 32'h40, 20000, "dispatch running");
    queue_case_rays();
    disp.enable = 1'b1;
    start = cycle;
    while (!(count_rays >= 60 && prim.pending() >= 4) && cycle - start < 5000) @(posedge clk);
    disp.enable = 1'b0;
    disp.withdraw();
    // A leaf reference taken at the reset's first edge still adds an update, so the late
    // updates are counted from the reset's end: every one taken after it must be dropped.
    prim.keep_on_reset = 1'b1;
    post_reset_reads('{RESULTS, NODE_TESTS, LEAVES, MISSES});
    core_reset(3);
    late = prim.taken_total;
    check_reset_reads();
    wait_power(PS_ON, 20000);
    wait_status(32'hc0, 32'h40, 20000, "dispatch running after the second core reset");
    wait_links_quiet(3000);
    late = prim.taken_total - late;
    info($sformatf("%0d late updates taken after the second core reset", late));
    count_upd_drops += late;
    prim.keep_on_reset = 1'b0;
    for (int p = 0; p < 8; p++) begin
      for (int k = 0; k < 8; k++) void'(l1.inject_stale(p, k, case_root));
    end
    wait_links_quiet(3000);
    check_counters();
    disp.enable = 1'b1;
    wait_rays_done(20000);
    wait_links_quiet(3000);
    check_counters();
  endtask

  // -------------------------------------------------------------------------
  // fabric_reset: hresetn alone in mid-traffic, and the root against writes and hresetn

  task automatic run_fabric_reset();
    int t;
    bit [31:0] v;
    int root;
    watchdog_cycles = 60000;
    if (!load_case("workload")) return;
    root = case_root;
    apply_table = 1'b0;
    tile_on();
    queue_case_rays(0, 300);
    disp.enable = 1'b1;
    timed_start(root);
    clocks(1500);

    // a read of CTRL is presented through the reset and taken in its first cycle after
    ahb.drive_in_reset = 1'b1;
    t = ahb.post(1'b0, CTRL, 32'h0);
    fabric_reset(3);
    ahb.drive_in_reset = 1'b0;
    ahb.wait_ticket(t);
    if (ahb.result_data[t] !== 32'h0) fail($sformatf("CTRL reads %08h in the first cycle after hresetn", ahb.result_data[t]));

    // CTRL is clear, so the tile drains and goes off without losing a ray
    wait_power(PS_OFF, 30000);
    if (rays_in_flight() != 0) fail($sformatf("%0d rays in flight after the power-down that hresetn started", rays_in_flight()));

    start_tile(root);
    clocks(500);

    // root written in the cycle after the enable, then hresetn at a few offsets
    for (int k = 0; k < 4; k++) begin
      int t_enable;
      disp.enable = 1'b0;
      disp.withdraw();
      dispatch_off();
      wait_rays_done(20000);
      if (k > 0) wait_power(PS_ON, 20000);
      void'(ahb.post(1'b1, ROOT, 32'(root) << 6));
      t_enable = ahb.post(1'b1, CTRL, {16'h0, partitions, 8'h03});
      void'(ahb.post(1'b1, ROOT, 32'(POISON_LINE) << 6));
      ahb.wait_ticket(t_enable);
      if (k > 0) begin
        hclocks(2 * k - 1);
        fabric_reset(2);
        wait_power(PS_OFF, 30000);
        ahb.write(ROOT, 32'(POISON_LINE) << 6);
        tile_on();
        ahb.write(ROOT, 32'(root) << 6);
        ahb.write(CTRL, {16'h0, partitions, 8'h03});
        void'(ahb.post(1'b1, ROOT, 32'(POISON_LINE) << 6));
      end
      wait_status(32'hc0, 32'h40, 20000, "dispatch running");
      disp.enable = 1'b1;
      clocks(600);
    end
    wait_rays_done(30000);
    wait_links_quiet(2000);
    check_counters();

    // restarts with the tile on, each at its own hclk phase
    for (int k = 0; k < 3; k++) begin
      disp.enable = 1'b0;
      dispatch_off();
      wait_status(32'h4f, 32'h0b, 2000, "tile on and idle");
      hclocks(k + 1);
      queue_case_rays(300 + 20 * k, 20);
      disp.enable = 1'b1;
      timed_start(root);
      wait_rays_done(20000);
      wait_links_quiet(2000);
    end
    check_counters();
  endtask

  // -------------------------------------------------------------------------
  // backpressure: every output held back, credits withheld, fills spaced out

  task automatic run_backpressure();
    bit done = 1'b0;
    int leaf_stalls = 0;
    watchdog_cycles = 60000;
    if (!load_case("updates")) return;
    apply_table = 1'b1;
    disp.res_ready_percent = 40;
    prim.leaf_ready_percent = 50;
    prim.delay_min = 1;
    prim.delay_max = 30;
    l1.gap_percent = 50;
    l1.latency_min = 5;
    l1.latency_max = 60;
    ahb.other_wait_percent = 50;
    ahb.poll_enable = 1'b1;
    start_tile(case_root);
    queue_case_rays();
    disp.enable = 1'b1;
    disp.gap_percent = 30;
    fork
      begin
        while (!done) begin
          clocks(300);
          prim.leaf_hold_low = 1'b1;
          clocks(40);
          prim.leaf_hold_low = 1'b0;
          clocks(200);
          l1.credit_hold = 1'b1;
          clocks(150);
          l1.credit_hold = 1'b0;
          disp.res_hold_low = 1'b1;
          clocks(60);
          disp.res_hold_low = 1'b0;
          prim.hold_updates = 1'b1;
          clocks(50);
          prim.hold_updates = 1'b0;
          for (int k = 0; k < 4; k++) void'(ahb.post_other(1'b1, CTRL, 32'h0));
        end
      end
      begin
        wait_rays_done(50000);
        done = 1'b1;
      end
    join
    ahb.poll_enable = 1'b0;
    wait_links_quiet(3000);
    disp.res_ready_percent = 100;
    check_counters();

    // Rays without hits through 40-cycle leaf_ready lows: each must reference exactly its
    // upper set in order, so a leaf that child select drops or repeats fails the ray.
    disp.enable = 1'b0;
    dispatch_off();
    if (!load_case("workload")) return;
    apply_table = 1'b0;
    disp.gap_percent = 0;
    prim.leaf_ready_percent = 100;
    prim.delay_min = 2;
    prim.delay_max = 8;
    l1.gap_percent = 0;
    dispatch_on(case_root);
    queue_case_rays(0, 320);
    disp.enable = 1'b1;
    done = 1'b0;
    fork
      begin
        while (!done) begin
          bit held = 1'b1;
          clocks(60);
          prim.leaf_hold_low = 1'b1;
          @(posedge clk);
          for (int k = 0; k < 40; k++) begin
            @(posedge clk);
            if (leaf_valid !== 1'b1) held = 1'b0;
          end
          prim.leaf_hold_low = 1'b0;
          if (held) leaf_stalls++;
        end
      end
      begin
        wait_rays_done(20000);
        done = 1'b1;
      end
    join
    wait_links_quiet(2000);
    info($sformatf("leaf link held low for 40 cycles %0d times with a reference waiting throughout", leaf_stalls));
    if (leaf_stalls < 4) fail($sformatf("only %0d leaf_ready lows met a waiting reference", leaf_stalls));
    check_counters();
  endtask

  // -------------------------------------------------------------------------
  // misses: cache misses, fill errors, stale fills, credit exhaustion, same-set timelines

  task automatic run_misses();
    bit done = 1'b0;
    int root;
    int errors_planned = 0;
    watchdog_cycles = 60000;
    if (!load_case("misses")) return;
    apply_table = 1'b1;
    l1.latency_min = 5;
    l1.latency_max = 80;
    l1.credit_delay = 1;
    partitions = 8'h7f;
    foreach (line_kind[line]) begin
      if (line_kind[line] == 1 && line != case_root && ($urandom % 200) == 0 && errors_planned < 8) begin
        l1.error_next[line] = 1'b1;
        errors_planned++;
      end
    end
    start_tile(case_root);
    queue_case_rays(0, 160);
    disp.enable = 1'b1;
    fork
      begin
        int k = 0;
        while (!done) begin
          clocks(400);
          l1.credit_hold = 1'b1;
          clocks(200);
          l1.credit_hold = 1'b0;
          // partition 7 holds no ray, so none of its miss slots is live
          void'(l1.inject_stale(7, k % 8, case_root));
          k++;
        end
      end
      begin
        wait_rays_done(50000);
        done = 1'b1;
      end
    join
    wait_links_quiet(3000);
    info($sformatf("misses: %0d node requests, %0d error fills, %0d stale fills, at most %0d outstanding",
                   l1.requests_total, l1.error_fills, l1.stale_fills, l1.max_outstanding));
    if (l1.max_outstanding < 16) fail($sformatf("credits never ran out (at most %0d outstanding)", l1.max_outstanding));
    check_counters();

    // second miss in a set 0 to 10 cycles before the first fill; rays join in the fill cycle
    fill_errors_seen = 1'b0;
    l1.latency_min = 4;
    l1.latency_max = 4;
    for (int pass = 0; pass < 2; pass++)
    for (int k = 0; k <= 10; k++) begin
      int ids [$];
      longint start;
      disp.enable = 1'b0;
      dispatch_off();
      wait_rays_done(5000);
      if (k == 0) root = scene_same_set((pass == 0) ? 128 : (1 << 20));
      dispatch_on(root, 8'h01);
      start = cycle;
      l1.hold_line_until[scene_pair_x] = 64'h7fff_ffff_ffff;
      for (int r = 0; r < 12; r++) begin
        int id = next_bench_id();
        void'(bench_ray(id, (r % 2 == 0) ? ray_plus_x() : ray_minus_x(), root));
        queue_ray(id);
      end
      disp.enable = 1'b1;
      while (!(l1.request_cycle_of.exists(scene_pair_y) && l1.request_cycle_of[scene_pair_y] >= start)
             && cycle - start < 3000) @(posedge clk);
      l1.hold_line_until[scene_pair_x] = cycle + k;
      wait_rays_done(5000);
    end
    l1.hold_line_until.delete();
    wait_links_quiet(2000);
    check_counters();

    // An error fill leaves its way invalid with the data of the line that was there
    // before. One -x ray puts two other lines of the set in both ways. Then +x rays wait
    // on the gate line, and once it fills they look up the third line one after another,
    // so lookups follow its error fill closely. The fill latency moves the error fill
    // against the lookups, and rays that look the line up after it must miss again.
    root = scene_stale_way();
    for (int k = 0; k < 16; k++) begin
      int id = next_bench_id();
      longint start;
      disp.enable = 1'b0;
      dispatch_off();
      wait_rays_done(5000);
      dispatch_on(root, 8'(1 << (k % 8)));
      l1.latency_min = 4 + k / 8;
      l1.latency_max = 4 + k / 8;
      void'(bench_ray(id, ray_minus_x(), root));
      queue_ray(id);
      disp.enable = 1'b1;
      wait_rays_done(3000);
      l1.error_next[scene_stale_x] = 1'b1;
      l1.hold_line_until[scene_stale_gate] = 64'h7fff_ffff_ffff;
      for (int r = 0; r < 40; r++) begin
        id = next_bench_id();
        void'(bench_ray(id, ray_plus_x(), root));
        queue_ray(id);
      end
      start = cycle;
      while ((ray_queue.size() > 0 || disp.current >= 0) && cycle - start < 3000) @(posedge clk);
      clocks(20);
      l1.hold_line_until[scene_stale_gate] = cycle;
      wait_rays_done(5000);
    end
    l1.hold_line_until.delete();
    wait_links_quiet(2000);
    check_counters();

    // A ray woken by a fill must hit when it replays, so its way is kept from victim
    // choice until then. Slots 0 to 59 of one partition wait on the lines of directions
    // 0 to 2, which the L1 holds back, so the ray of direction 3 waits alone in slot 60
    // and miss slot 3, in the set's other way. Three rays of direction 4, the third line
    // of that set, then find both ways taken and retry until that ray has replayed, so
    // its line is not requested again before its leaf reference. Every slot of the
    // partition is then in use, and the leaf-done updates come 1,000 cycles late, after
    // each ray has run out of nodes, so every slot's result waits for its leaf count.
    // The other three lines stay held until the retrying rays have run out of nodes
    // too, as the 60 rays behind them would otherwise delay their last steps.
    begin
      int part = 7;
      int held_id = -1;
      int retry_ids [3];
      longint key [5];
      root = scene_held_way();
      disp.enable = 1'b0;
      dispatch_off();
      wait_rays_done(5000);
      dispatch_on(root, 8'(1 << part));
      l1.latency_min = 4;
      l1.latency_max = 8;
      foreach (key[k]) begin
        int id = next_bench_id();
        key[k] = {32'(part), 32'(scene_held[k])};
        void'(bench_ray(id, ray_held(k, 1'b1), root));
        queue_ray(id);
      end
      disp.enable = 1'b1;
      wait_rays_done(3000);
      foreach (key[k]) begin
        if (l1.part_requests.exists(key[k])) fail($sformatf("a ray beside line %0h requested it", scene_held[k]));
      end

      for (int k = 0; k < 4; k++) l1.hold_line_until[scene_held[k]] = 64'h7fff_ffff_ffff;
      foreach (scene_held_leaf[k]) prim.line_delay[scene_held_leaf[k]] = 1000;
      for (int k = 0; k < 4; k++) begin
        longint start = cycle;
        for (int r = 0; r < ((k < 3) ? 20 : 1); r++) begin
          int id = next_bench_id();
          void'(bench_ray(id, ray_held(k, 1'b0), root));
          queue_ray(id);
          held_id = id;
        end
        while (!l1.part_requests.exists(key[k]) && cycle - start < 2000) @(posedge clk);
      end
      if (!l1.part_requests.exists(key[3]) || l1.part_miss_slot[key[3]] != 3) begin
        fail($sformatf("line %0h of the lone ray was not requested with miss slot 3", scene_held[3]));
      end
      foreach (retry_ids[r]) begin
        retry_ids[r] = next_bench_id();
        void'(bench_ray(retry_ids[r], ray_held(4, 1'b0), root));
        queue_ray(retry_ids[r]);
      end
      while (ray_queue.size() > 0 || disp.current >= 0) @(posedge clk);
      clocks(100);
      if (l1.part_requests.exists(key[4])) fail($sformatf("line %0h requested while both ways of its set wait", scene_held[4]));

      // The ray comes back to the node after its leaf step, when the retrying rays may
      // have taken the way, so a second request is only wrong before the leaf reference.
      l1.hold_line_until[scene_held[3]] = cycle;
      begin
        longint start = cycle;
        while (!prim.last_leaf_cycle.exists(held_id) && cycle - start < 2000) begin
          @(posedge clk);
          if (l1.part_requests[key[3]] > 1) begin
            fail($sformatf("line %0h requested again before the ray woken by its fill referenced its leaf", scene_held[3]));
            break;
          end
        end
      end
      begin
        longint start = cycle;
        while (cycle - start < 2000) begin
          int left = 0;
          foreach (retry_ids[r]) if (!prim.last_leaf_cycle.exists(retry_ids[r])) left++;
          if (left == 0) break;
          @(posedge clk);
        end
      end
      clocks(150);
      l1.hold_line_until.delete();
      wait_rays_done(5000);
      wait_links_quiet(2000);
      prim.line_delay.delete();
      if (!ray_slot.exists(held_id) || ray_slot[held_id] != part * 64 + 60) begin
        fail($sformatf("the lone ray %0h did not run in slot 60 of partition %0d", held_id, part));
      end
    end
    check_counters();

    // A miss entry is free again once every ray woken by its fill has replayed, and a
    // later fill of the entry frees it the same way. In partition 3, slots 0 to 42 wait
    // on two lines that the L1 holds back (miss slots 0 and 1), and a ray alone in slot
    // 43 waits on a third line in miss slot 2 until its fill. Once it has replayed, a
    // ray in slot 44 misses on a fourth line, which takes miss slot 2 again and fills.
    // With every ray back the partition must read idle, and eight rays on eight other
    // lines held back by the L1 must have all eight miss slots outstanding.
    begin
      int part = 3;
      int lone_id;
      int next_id;
      longint key [12];
      root = scene_fan_out();
      disp.enable = 1'b0;
      dispatch_off();
      wait_rays_done(5000);
      dispatch_on(root, 8'(1 << part));
      l1.latency_min = 4;
      l1.latency_max = 8;
      foreach (key[k]) key[k] = {32'(part), 32'(scene_fan[k])};

      // root and gates
      for (int k = 0; k < 12; k += 4) begin
        int id = next_bench_id();
        void'(bench_ray(id, ray_fan(k, 1'b1), root));
        queue_ray(id);
      end
      disp.enable = 1'b1;
      wait_rays_done(3000);

      // slots 0 to 42 on lines 8 and 9, slot 43 on line 10, slot 44 on line 11
      for (int k = 8; k < 11; k++) l1.hold_line_until[scene_fan[k]] = 64'h7fff_ffff_ffff;
      // The lone ray's leaf-done comes late, so that it still holds slot 43 when the ray
      // of line 11 arrives. In slot 43 that ray would be woken by its own fill.
      prim.line_delay[scene_fan_leaf[10]] = 200;
      for (int k = 8; k < 12; k++) begin
        longint start = cycle;
        if (k == 11) begin
          l1.hold_line_until[scene_fan[10]] = cycle;
          while (!prim.last_leaf_cycle.exists(lone_id) && cycle - start < 2000) @(posedge clk);
        end
        for (int r = 0; r < ((k == 8) ? 22 : (k == 9) ? 21 : 1); r++) begin
          int id = next_bench_id();
          void'(bench_ray(id, ray_fan(k, 1'b0), root));
          queue_ray(id);
          if (k == 10) lone_id = id;
          if (k == 11) next_id = id;
        end
        while (!l1.part_requests.exists(key[k]) && cycle - start < 2000) @(posedge clk);
        if (!l1.part_requests.exists(key[k]) || l1.part_miss_slot[key[k]] != ((k == 11) ? 2 : k - 8)) begin
          fail($sformatf("line %0h was not requested with miss slot %0d", scene_fan[k], (k == 11) ? 2 : k - 8));
        end
      end
      l1.hold_line_until.delete();
      wait_rays_done(5000);
      wait_links_quiet(2000);
      prim.line_delay.delete();
      if (!ray_slot.exists(lone_id) || ray_slot[lone_id] != part * 64 + 43 ||
          !ray_slot.exists(next_id) || ray_slot[next_id] != part * 64 + 44) begin
        fail($sformatf("the rays on miss slot 2 did not run in slots 43 and 44 of partition %0d", part));
      end
      check_counters();

      for (int k = 0; k < 8; k++) begin
        int id = next_bench_id();
        l1.hold_line_until[scene_fan[k]] = 64'h7fff_ffff_ffff;
        void'(bench_ray(id, ray_fan(k, 1'b0), root));
        queue_ray(id);
      end
      begin
        longint start = cycle;
        while (l1.live_in_part[part] < 8 && cycle - start < 1000) @(posedge clk);
        info($sformatf("misses: partition %0d, %0d node requests outstanding %0d cycles after the eight rays were queued",
                       part, l1.live_in_part[part], cycle - start));
      end
      if (l1.live_in_part[part] < 8) begin
        string slots = "";
        foreach (l1.live[slot]) if (slot / 8 == part) slots = {slots, $sformatf(" %0d", slot % 8)};
        fail($sformatf("partition %0d holds %0d node requests for eight missing lines, miss slots%s",
                       part, l1.live_in_part[part], slots));
      end
      l1.hold_line_until.delete();
      wait_rays_done(5000);
      wait_links_quiet(2000);
    end
    check_counters();
  endtask

  // -------------------------------------------------------------------------
  // updates: table hits, end-ray updates, wrong check bits, leaf-done timing, end while parked

  task automatic run_updates();
    bit done = 1'b0;
    int root;
    int bad = 0;
    int end_parked = 0;
    int end_in_flight = 0;
    watchdog_cycles = 60000;
    if (!load_case("updates")) return;
    apply_table = 1'b1;
    prim.delay_min = 1;
    prim.delay_max = 40;
    prim.end_ray_percent = 2;
    start_tile(case_root);
    queue_case_rays();
    disp.enable = 1'b1;
    fork
      begin
        // updates with wrong ray check bits for rays in flight
        while (!done) begin
          clocks(40);
          foreach (ray_state[id]) begin
            if (ray_state[id] == ST_TAKEN && ray_slot[id] >= 0 && ($urandom % 4) == 0) begin
              bit [47:0] u = '0;
              u[8:0] = 9'(ray_slot[id]);
              u[40:9] = 32'h3f800000;
              u[43:41] = 3'b111;
              u[47:44] = id[3:0] ^ 4'(1 + $urandom % 15);
              prim.inject(-1, u, 1'b0, 0);
              count_upd_drops++;
              bad++;
              break;
            end
          end
        end
      end
      begin
        wait_rays_done(40000);
        done = 1'b1;
      end
    join
    wait_links_quiet(2000);
    prim.end_ray_percent = 0;
    info($sformatf("updates: %0d updates with wrong check bits", bad));

    // first-hit rays over the same scene
    disp.enable = 1'b0;
    dispatch_off();
    if (load_case("first_hit")) begin
      dispatch_on(case_root);
      queue_case_rays();
      disp.enable = 1'b1;
      wait_rays_done(20000);
      wait_links_quiet(2000);
    end
    check_counters();

    // Last leaf-done moved from before to after the final child select. With both
    // leaf-done updates at once, the result follows the final select by a fixed latency,
    // so the sweep runs from well before that result to past it.
    disp.enable = 1'b0;
    dispatch_off();
    root = scene_two_leaves();
    dispatch_on(root);
    prim.delay_min = 0;
    prim.delay_max = 0;
    // Eight rays at each delay, which dispatch hands to the partitions in turn, so every
    // partition's leaf count is seen to hold its result.
    begin
      int finish = -1;
      string sweep = "";
      bit [7:0] reached = 8'h00;
      for (int d = -1; d <= finish + 8; d++) begin
        int ids [8];
        int latest = 0;
        prim.line_delay[scene_last_line] = (d < 0) ? 0 : d;
        foreach (ids[r]) begin
          ids[r] = next_bench_id();
          void'(bench_ray(ids[r], ray_plus_x(), root));
          queue_ray(ids[r]);
        end
        disp.enable = 1'b1;
        wait_rays_done(2000);
        wait_links_quiet(500);
        foreach (ids[r]) begin
          int id = ids[r];
          if (ray_state[id] != ST_DONE || !prim.last_leaf_cycle.exists(id)) begin
            fail($sformatf("ray %0h of the leaf-done sweep did not finish", id));
          end else begin
            if (int'(ray_result_cycle[id] - prim.last_leaf_cycle[id]) > latest) latest = int'(ray_result_cycle[id] - prim.last_leaf_cycle[id]);
            reached[ray_slot[id] / 64] = 1'b1;
          end
        end
        if (d < 0) begin
          finish = latest;
          if (finish > 40) fail($sformatf("result %0d cycles after the last leaf reference with its leaf-done at once", finish));
        end else begin
          sweep = {sweep, $sformatf(" %0d:%0d", d, latest)};
        end
      end
      info($sformatf("leaf-done sweep: result %0d cycles after the last leaf reference when done at once", finish));
      info($sformatf("leaf-done sweep, delay:latest result after the last leaf reference:%s", sweep));
      if (reached != 8'hff) fail($sformatf("leaf-done sweep reached partitions %08b only", reached));
    end
    prim.line_delay.delete();

    // End-ray update while the step is in flight or the ray is parked on a miss, in every
    // partition; an update taken before the far line's node request leaves the tile
    // counts as in flight.
    root = scene_leaf_then_far();
    prim.end_ray_percent = 100;
    for (int d = 0; d <= 40; d += 2) begin
      int ids [8];
      int nexts [8];
      longint start;
      disp.enable = 1'b0;
      dispatch_off();
      wait_rays_done(5000);
      wait_links_quiet(2000);
      dispatch_on(root);
      start = cycle;
      prim.delay_min = d;
      prim.delay_max = d;
      l1.hold_line_until[scene_far_line] = 64'h7fff_ffff_ffff;
      foreach (ids[r]) begin
        ids[r] = next_bench_id();
        nexts[r] = next_bench_id();
        void'(bench_ray(ids[r], ray_plus_x(), root));
        void'(bench_ray(nexts[r], ray_minus_x(), root));
        queue_ray(ids[r]);
      end
      disp.enable = 1'b1;
      while (!(l1.request_cycle_of.exists(scene_far_line) && l1.request_cycle_of[scene_far_line] >= start)
             && rays_in_flight() + ray_queue.size() > 0 && cycle - start < 2000) @(posedge clk);
      l1.hold_line_until[scene_far_line] = cycle + 120;
      while (rays_in_flight() + ray_queue.size() > 0 && cycle - start < 3000) @(posedge clk);
      prim.end_ray_percent = 0;
      foreach (ids[r]) begin
        int id = ids[r];
        longint key = {32'(ray_slot.exists(id) ? ray_slot[id] / 64 : 0), 32'(scene_far_line)};
        bit requested = l1.part_request_cycle.exists(key) && l1.part_request_cycle[key] >= start;
        queue_ray(nexts[r]);
        if (!ray_end_taken[id]) begin
          fail($sformatf("ray %0h took no end-ray update (end-ray delay %0d)", id, d));
        end else if (requested && l1.part_request_cycle[key] < ray_end_cycle[id]) begin
          end_parked++;
        end else begin
          end_in_flight++;
        end
        if (requested) begin
          if (!l1.part_fill_cycle.exists(key) || l1.part_fill_cycle[key] < start || l1.part_fill_cycle[key] > ray_result_cycle[id]) begin
            fail($sformatf("ray %0h sent its result while its miss on line %0h was live (end-ray delay %0d)", id, scene_far_line, d));
          end
        end
      end
      wait_rays_done(3000);
      wait_links_quiet(2000);
      prim.end_ray_percent = 100;
    end
    prim.end_ray_percent = 0;
    l1.hold_line_until.delete();
    info($sformatf("end-ray sweep: %0d updates taken with the ray parked on its miss, %0d before its request", end_parked, end_in_flight));
    if (end_parked == 0 || end_in_flight == 0) fail("the end-ray sweep missed the parked or the in-flight case");

    // hits prune the far nodes of a row
    root = scene_row();
    disp.enable = 1'b0;
    dispatch_off();
    dispatch_on(root);
    check_late_leaves = 1'b1;
    prim.delay_min = 2;
    prim.delay_max = 4;
    for (int r = 0; r < 24; r++) begin
      int id = next_bench_id();
      void'(bench_ray(id, ray_plus_x((r % 3 == 2) ? 8'h01 : 8'h00), root));
      queue_ray(id);
    end
    disp.enable = 1'b1;
    wait_rays_done(5000);
    wait_links_quiet(1000);
    check_late_leaves = 1'b0;

    // updates to free slots of a partition without rays
    disp.enable = 1'b0;
    dispatch_off();
    ahb.write(CTRL, {16'h0, 8'h7f, 8'h03});
    clocks(200);
    for (int k = 0; k < 4; k++) begin
      bit [47:0] u = '0;
      u[8:0] = {3'd7, 6'(k * 9)};
      u[43:42] = 2'b11;
      u[47:44] = 4'(k);
      prim.inject(-1, u, 1'b0, 0);
      count_upd_drops++;
    end
    wait_links_quiet(1000);
    check_counters();
  endtask

  // -------------------------------------------------------------------------
  // deep: trail overflow, and rays with reserved flags

  localparam bit [31:0] RECIP_INF = 32'h7f80_0000;
  localparam bit [31:0] RECIP_HUGE = 32'h7f00_0000;
  localparam bit [31:0] SIGN = 32'h8000_0000;

  task automatic run_deep();
    int root;
    watchdog_cycles = 40000;
    apply_table = 1'b1;
    if (load_case("deep")) begin
      start_tile(case_root);
      queue_case_rays();
      disp.enable = 1'b1;
      wait_rays_done(20000);
      wait_links_quiet(1000);
      if (count_code[CODE_OVERFLOW] == 0) fail("no ray ended with trail overflow");
    end
    if (load_case("reserved")) begin
      disp.enable = 1'b0;
      dispatch_off();
      if (ahb.ctrl_model[1] == 1'b0) tile_on();
      dispatch_on(case_root);
      queue_case_rays();
      disp.enable = 1'b1;
      wait_rays_done(20000);
      wait_links_quiet(1000);
      if (count_code[CODE_REJECTED] == 0) fail("no ray was rejected");
    end

    // a 14-level chain with a second child at every level, so the way back up reads
    // every trail level from 0 to 13
    root = scene_comb(14);
    disp.enable = 1'b0;
    dispatch_off();
    if (ahb.ctrl_model[1] == 1'b0) tile_on();
    dispatch_on(root);
    for (int r = 0; r < 24; r++) begin
      int id = next_bench_id();
      void'(bench_ray(id, ray_plus_x(), root));
      queue_ray(id);
    end
    disp.enable = 1'b1;
    wait_rays_done(20000);
    wait_links_quiet(1000);

    // Rays parallel to a slab and outside it, with t_max and every other far bound at
    // +inf. Their entry is +inf, so none of the six boxes may be hit.
    root = scene_six_leaves();
    disp.enable = 1'b0;
    dispatch_off();
    dispatch_on(root);
    for (int r = 0; r < 32; r++) begin
      int id = next_bench_id();
      bit [287:0] data;
      case (r % 4)
        0: data = ray_raw(10.0, 50.0, 50.0, RECIP_INF, RECIP_HUGE, RECIP_HUGE, RECIP_INF);
        1: data = ray_raw(90.0, 50.0, 50.0, RECIP_INF | SIGN, RECIP_HUGE, RECIP_HUGE | SIGN, RECIP_INF);
        2: data = ray_raw(50.0, 10.0, 50.0, RECIP_HUGE, RECIP_INF, RECIP_HUGE, RECIP_INF);
        default: data = ray_raw(50.0, 50.0, 90.0, RECIP_HUGE | SIGN, RECIP_HUGE, RECIP_INF | SIGN, RECIP_INF);
      endcase
      void'(bench_ray(id, data, root));
      queue_ray(id);
    end
    disp.enable = 1'b1;
    wait_rays_done(5000);
    wait_links_quiet(1000);

    // Origins 400 to 624 planes away from a frame at 2^20 along one axis. With planes
    // 1/64 apart the difference to the frame has its leading one at bit 8 or 9 of the
    // aligned sum, and with planes 4 apart at bit 16 or 17. t_max lies a tenth past the
    // entry, so an origin moved by a few percent misses the leaf.
    for (int exponent = -6; exponent <= 2; exponent += 8) begin
      int leaves = count_leaves;
      int pair_of [int];
      bit [23:0] pairs [8];
      root = scene_far_frame(exponent);
      disp.enable = 1'b0;
      dispatch_off();
      dispatch_on(root);
      // Dispatch hands the rays to the partitions in turn, so ray r takes its axis from
      // r / 8 and its distance from r / 24, and every partition gets every axis at every
      // distance.
      for (int r = 0; r < 192; r++) begin
        int id = next_bench_id();
        int axis = (r / 8) % 3;
        real distance = 400.0 + 32.0 * real'((r / 24) % 8);
        real o [3];
        bit [31:0] recip [3];
        for (int a = 0; a < 3; a++) begin
          o[a] = FAR_FRAME + 128.0 * pow2(exponent);
          recip[a] = RECIP_INF;
        end
        o[axis] = FAR_FRAME + distance * pow2(exponent);
        recip[axis] = f32(-1.0);
        void'(bench_ray(id, ray_raw(o[0], o[1], o[2], recip[0], recip[1], recip[2],
                                    f32(1.1 * (distance - 192.0) * pow2(exponent))), root));
        queue_ray(id);
        pair_of[id] = r / 8;
      end
      disp.enable = 1'b1;
      wait_rays_done(5000);
      wait_links_quiet(1000);
      if (count_leaves - leaves != 192) fail($sformatf("rays far from the frame made %0d leaf references, expected 192", count_leaves - leaves));
      foreach (pairs[p]) pairs[p] = '0;
      foreach (pair_of[id]) if (ray_slot[id] >= 0) pairs[ray_slot[id] / 64][pair_of[id]] = 1'b1;
      foreach (pairs[p]) begin
        if (pairs[p] != '1) fail($sformatf("partition %0d referenced the leaf for %0d of the 24 axis and distance pairs", p, $countones(pairs[p])));
      end
    end

    // Origins one ulp (2^-3) above or below a frame at 2^20, with planes 2^-11 to 2^-13
    // apart. The difference to the frame is then a single bit at the bottom of the
    // aligned sum, 256 to 1,024 planes out, so the leading-zero count takes its largest
    // values. The other axes start on the leaf's low face and run parallel to it.
    for (int exponent = -13; exponent <= -11; exponent++) begin
      int leaves = count_leaves;
      root = scene_frame_face(exponent);
      disp.enable = 1'b0;
      dispatch_off();
      dispatch_on(root);
      for (int r = 0; r < 48; r++) begin
        int id = next_bench_id();
        int axis = r % 3;
        bit below = r >= 24;
        real entry = below ? 0.125 : 0.125 - 192.0 * pow2(exponent);
        real o [3];
        bit [31:0] recip [3];
        for (int a = 0; a < 3; a++) begin
          o[a] = FAR_FRAME;
          recip[a] = RECIP_INF;
        end
        o[axis] = below ? FAR_FRAME - 0.125 : FAR_FRAME + 0.125;
        recip[axis] = below ? f32(1.0) : f32(-1.0);
        void'(bench_ray(id, ray_raw(o[0], o[1], o[2], recip[0], recip[1], recip[2], f32(1.1 * entry)), root));
        queue_ray(id);
      end
      disp.enable = 1'b1;
      wait_rays_done(5000);
      wait_links_quiet(1000);
      if (count_leaves - leaves != 48) fail($sformatf("rays one ulp from the frame made %0d leaf references, expected 48", count_leaves - leaves));
    end
    check_counters();
  endtask

  // -------------------------------------------------------------------------
  // power: off requests around a ray, held results, on during drain, back-to-back off and on

  task automatic run_power();
    int root;
    int t;
    int stop_latency = 6;
    int offsets_taken = 0;
    int offsets_refused = 0;
    watchdog_cycles = 90000;
    ahb.poll_enable = 1'b1;
    root = scene_one_leaf();
    l1.latency_min = 10;
    l1.latency_max = 20;

    // How long an off request takes to stop dispatch, from a stream of rays. The tile can
    // stop before the manager sees the write complete, so both this and the sweep below
    // count from an hclk edge with the bus idle, where the write is posted, and polling
    // rests meanwhile.
    start_tile(root);
    ahb.poll_enable = 1'b0;
    for (int r = 0; r < 40; r++) begin
      int id = next_bench_id();
      void'(bench_ray(id, ray_plus_x(), root));
      queue_ray(id);
    end
    disp.enable = 1'b1;
    clocks(8);
    ahb.wait_idle();
    @(posedge hclk);
    t = ahb.post(1'b1, CTRL, 32'h0);
    begin
      longint t_off = cycle;
      ahb.wait_ticket(t);
      wait_power(PS_OFF, 20000);
      stop_latency = int'(disp.last_take_cycle - t_off);
    end
    info($sformatf("the last ray was taken %0d cycles after the off request was posted", stop_latency));
    start_tile(root);
    wait_rays_done(5000);
    disp.enable = 1'b0;

    // one ray into an idle tile, offered -4 to +4 cycles from the moment dispatch stops
    for (int offset = -4; offset <= 4; offset++) begin
      int id = next_bench_id();
      longint t_off;
      regulator.rise_ns = 60.0 + real'($urandom % 300);
      regulator.fall_ns = 20.0 + real'($urandom % 150);
      start_tile(root);
      wait_rays_done(3000);
      clocks(50);
      void'(bench_ray(id, ray_plus_x(), root));
      queue_ray(id);
      ahb.wait_idle();
      @(posedge hclk);
      t = ahb.post(1'b1, CTRL, 32'h0);
      t_off = cycle;
      while (cycle < t_off + stop_latency + offset) @(posedge clk);
      disp.enable = 1'b1;
      ahb.wait_ticket(t);
      wait_power(PS_OFF, 20000);
      if (rays_in_flight() != 0) fail($sformatf("ray in flight at power-off (offset %0d, off request at %0d):%s", offset, t_off, rays_in_flight_list()));
      disp.enable = 1'b0;
      if (ray_state[id] == ST_DONE) offsets_taken++;
      else offsets_refused++;
    end
    info($sformatf("off request sweep: %0d rays taken and returned before off, %0d refused", offsets_taken, offsets_refused));
    if (offsets_taken == 0 || offsets_refused == 0) fail("the off request sweep did not straddle the moment dispatch stops");
    ahb.poll_enable = 1'b1;
    disp.enable = 1'b1;
    start_tile(root);
    wait_rays_done(3000);

    // result held in the output register 1,000 cycles, then tile off
    for (int r = 0; r < 16; r++) begin
      int id = next_bench_id();
      void'(bench_ray(id, ray_plus_x(), root));
      queue_ray(id);
    end
    while (count_results < 8) @(posedge clk);
    disp.res_hold_low = 1'b1;
    clocks(1000);
    ahb.write(CTRL, 32'h0);
    clocks(400);
    disp.res_hold_low = 1'b0;
    wait_power(PS_OFF, 20000);
    wait_rays_done(3000);

    // tile on during drain, with misses slow enough that drain lasts
    l1.latency_min = 150;
    l1.latency_max = 250;
    start_tile(root);
    dispatch_off();
    root = scene_leaf_then_far();
    dispatch_on(root);
    for (int r = 0; r < 64; r++) begin
      int id = next_bench_id();
      void'(bench_ray(id, (r % 2) ? ray_plus_x() : ray_minus_x(), root));
      queue_ray(id);
    end
    clocks(80);
    ahb.write(CTRL, 32'h0);
    hclocks(10);
    ahb.write(CTRL, {16'h0, partitions, 8'h02});
    wait_power(PS_ON, 40000);
    dispatch_on(root);
    wait_rays_done(20000);

    // back-to-back off and on
    l1.latency_min = 10;
    l1.latency_max = 30;
    void'(ahb.post(1'b1, CTRL, 32'h0));
    t = ahb.post(1'b1, CTRL, {16'h0, partitions, 8'h02});
    ahb.wait_ticket(t);
    wait_power(PS_ON, 40000);
    dispatch_on(root);
    for (int r = 0; r < 32; r++) begin
      int id = next_bench_id();
      void'(bench_ray(id, (r % 2) ? ray_plus_x() : ray_minus_x(), root));
      queue_ray(id);
    end
    wait_rays_done(20000);

    // STATUS shows a partition busy while it holds a ray that waits for its leaf-done
    // update, and every partition idle once all rays are back
    root = scene_one_leaf();
    dispatch_off();
    dispatch_on(root);
    prim.hold_updates = 1'b1;
    for (int r = 0; r < 32; r++) begin
      int id = next_bench_id();
      void'(bench_ray(id, ray_plus_x(), root));
      queue_ray(id);
    end
    begin
      bit [31:0] s;
      bit [7:0] holding = 8'h00;
      longint start = cycle;
      while (!(ray_queue.size() == 0 && prim.p_due.size() == rays_in_flight()) && cycle - start < 3000) @(posedge clk);
      foreach (ray_state[id]) begin
        if (ray_state[id] == ST_TAKEN && ray_slot[id] >= 0) holding[ray_slot[id] / 64] = 1'b1;
      end
      hclocks(24);
      status(s);
      info($sformatf("STATUS %08h with rays held in partitions %08b", s, holding));
      if (holding != 8'hff) fail($sformatf("rays held in partitions %08b only", holding));
      if ((s[15:8] & holding) != 8'h00) fail($sformatf("STATUS reads partitions %08b idle while they hold rays", s[15:8] & holding));
      if (s[3]) fail("STATUS reads the tile idle while partitions hold rays");
      prim.hold_updates = 1'b0;
      wait_rays_done(3000);
      wait_links_quiet(1000);
      hclocks(24);
      status(s);
      if (s[15:8] != 8'hff || !s[3]) fail($sformatf("STATUS %08h with every ray back: not every partition idle", s));
    end
    ahb.poll_enable = 1'b0;
    wait_links_quiet(2000);
    info($sformatf("power states seen in STATUS: off %0d up %0d reset %0d on %0d drain %0d isolate %0d down %0d",
                   ahb.state_seen[0], ahb.state_seen[1], ahb.state_seen[2], ahb.state_seen[3],
                   ahb.state_seen[4], ahb.state_seen[5], ahb.state_seen[6]));
    check_counters();
  endtask

  // -------------------------------------------------------------------------
  // power_faults: power-good never rising, power-good lost while on, owed fills and updates

  task automatic run_power_faults();
    bit [31:0] s;
    longint start;
    int root;
    watchdog_cycles = 90000;
    ahb.poll_enable = 1'b0;

    // Test mode through a core reset and a scan shift. The partitions' reset is synchronous
    // and their clocks stop while off, so only a power-up resets them; test_mode before the
    // first one would run them from unknown state. The regulator model checks rt_pwr_en in
    // every cycle, and the port checks that no control output goes unknown with the clamps
    // open.
    tile_on();
    tile_off();
    if (rt_pwr_en !== 1'b0) fail("rt_pwr_en is not low with the tile off");
    @(negedge clk);
    test_mode = 1'b1;
    core_reset(4);
    start = cycle;
    while (rt_pwr_good !== 1'b1 && cycle - start < 2000) @(posedge clk);
    if (rt_pwr_good !== 1'b1) fail("rt_pwr_good never rose with test_mode high");

    // The core and the fabric stay in reset over the shift. On a netlist with chains the
    // shift fills the flops with scan data. The open clamps pass the partitions' valids,
    // which an RTL top would take as results, and the top's hclk chain runs through the
    // register block, so hresp toggles with no transfer. The edge after scan_en falls
    // resets the top while test_mode still holds rt_pwr_en high.
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    core_reset_active = 1'b1;
    hresetn = 1'b0;
    fabric_reset_active = 1'b1;
    @(negedge clk);
    scan_en = 1'b1;
    for (int k = 0; k < 200; k++) begin
      scan_in = {3'($urandom), $urandom};
      @(negedge clk);
      if (rt_pwr_good !== 1'b1) fail("rt_pwr_good fell during scan shift");
    end
    scan_en = 1'b0;
    scan_in = '0;
    @(negedge clk);
    test_mode = 1'b0;
    core_reset(4);
    @(negedge hclk);
    hresetn = 1'b1;
    fabric_reset_active = 1'b0;
    clocks(2);
    if (rt_pwr_en !== 1'b0) fail("rt_pwr_en still high after test mode with the tile off");
    while (rt_pwr_good !== 1'b0) @(posedge clk);
    clocks(20);

    // power-good never rises: time-out error after 4,096 cycles, no ray taken
    regulator.never_rise = 1'b1;
    root = scene_one_leaf();
    for (int r = 0; r < 2; r++) begin
      int id = next_bench_id();
      void'(bench_ray(id, ray_plus_x(), root));
      queue_ray(id);
    end
    disp.enable = 1'b1;
    status(s);
    if (s[5:4] != 2'b00) fail($sformatf("STATUS %08h shows an error before power-up", s));
    ahb.write(ROOT, 32'(root) << 6);
    ahb.write(CTRL, {16'h0, partitions, 8'h03});
    start = cycle;
    while (rt_pwr_en !== 1'b1 && cycle - start < 5000) @(posedge clk);
    start = cycle;
    wait_status(32'h10, 32'h10, 40000, "power-good time-out error");
    if (cycle - start < 4096) fail($sformatf("time-out error %0d cycles after rt_pwr_en rose", cycle - start));
    if (count_rays != 0) fail("rays taken while power-good never rose");
    ahb.write(CTRL, 32'h0);
    wait_power(PS_OFF, 20000);
    regulator.never_rise = 1'b0;
    ahb.write(CLEAR, 32'h100);
    wait_status(32'h30, 32'h00, 2000, "errors cleared");
    start_tile(root);
    wait_rays_done(5000);
    wait_links_quiet(1000);

    // power-good lost with misses and updates owed
    if (!load_case("updates")) return;
    disp.enable = 1'b0;
    dispatch_off();
    apply_table = 1'b1;
    l1.latency_min = 60;
    l1.latency_max = 150;
    prim.delay_min = 30;
    prim.delay_max = 80;
    dispatch_on(case_root);
    queue_case_rays();
    disp.enable = 1'b1;
    start = cycle;
    while (!(count_rays >= 100 && l1.fills_owed() >= 8 && prim.pending() >= 4) && cycle - start < 8000) @(posedge clk);
    info($sformatf("power-good lost with %0d rays in flight, %0d fills and %0d updates owed",
                   rays_in_flight(), l1.fills_owed(), prim.pending()));
    regulator.drop_power();
    // rays taken before the tile has seen power-good fall are inside as well
    clocks(8);
    sb_power_lost();
    wait_status(32'h20, 32'h20, 5000, "power-good lost error");
    wait_links_quiet(5000);
    power_lost_active = 1'b0;
    ahb.write(CTRL, 32'h0);
    wait_power(PS_OFF, 20000);
    ahb.write(CLEAR, 32'h100);
    wait_status(32'h30, 32'h00, 2000, "errors cleared");
    info($sformatf("%0d of the rays in flight returned a result, %0d did not", count_at_risk_done, rays_at_risk()));

    // new rays after power returns are not disturbed by anything owed before
    start_tile(case_root);
    wait_rays_done(30000);
    wait_links_quiet(3000);
    info($sformatf("%0d rays inside at the loss finished after power returned", count_revived));
    check_counters(1'b0);
  endtask

  // -------------------------------------------------------------------------
  // refit: BVH rebuilt at the same addresses between two dispatch periods, and the register map

  task automatic run_refit();
    bit [31:0] v;
    bit [31:0] c;
    int t;
    watchdog_cycles = 40000;
    apply_table = 1'b1;
    if (!load_case("refit_a")) return;
    start_tile(case_root);
    queue_case_rays();
    disp.enable = 1'b1;
    wait_rays_done(20000);
    wait_links_quiet(1000);
    disp.enable = 1'b0;
    dispatch_off();
    if (!load_case("refit_b")) return;
    dispatch_on(case_root);
    queue_case_rays();
    disp.enable = 1'b1;
    wait_rays_done(20000);
    wait_links_quiet(1000);
    check_counters();

    // accesses that must get the error response and change nothing
    c = ahb.ctrl_model;
    t = ahb.post(1'b0, 'h2c, 0);
    t = ahb.post(1'b1, 'h40, 32'hffff_ffff);
    t = ahb.post(1'b0, 'hfc, 0);
    t = ahb.post(1'b0, 'h01, 0);
    t = ahb.post(1'b1, CTRL, 32'h0, 0);
    t = ahb.post(1'b1, CTRL, 32'h0, 1);
    t = ahb.post(1'b0, ROOT, 0, 3);
    t = ahb.post(1'b1, 'h06, 32'h0);
    ahb.wait_ticket(t);
    ahb.read(CTRL, v);

    // read-only registers ignore writes; reserved bits read 0
    ahb.write(STATUS, 32'hffff_ffff);
    ahb.write(RAYS, 32'h1234_5678);
    ahb.write(ROOT, 32'hdead_beff);
    ahb.read(ROOT, v);
    ahb.write(CTRL, c | 32'hffff_00fc);
    ahb.read(CTRL, v);
    ahb.write(CTRL, c);
    for (int k = 0; k < 8; k++) void'(ahb.post_other(1'b1, CTRL, 32'h0));
    ahb.other_wait_percent = 60;
    for (int k = 0; k < 8; k++) begin
      void'(ahb.post_other(1'b0, STATUS, 0));
      t = ahb.post(1'b0, CTRL, 0);
    end
    ahb.wait_ticket(t);
    ahb.other_wait_percent = 0;
    check_counters();

    // one dropped fill and one dropped update, so that no counter reads 0
    void'(l1.inject_stale(0, 0, case_root));
    begin
      bit [47:0] u = '0;
      u[8:0] = 9'h005;
      u[43:42] = 2'b11;
      prim.inject(-1, u, 1'b0, 0);
      count_upd_drops++;
    end
    wait_links_quiet(1000);
    check_counters();

    // CLEAR bit n empties counter n and no other
    begin
      bit [31:0] previous [7];
      for (int n = 0; n < 7; n++) begin
        ahb.read(RAYS + 4 * n, previous[n]);
        if (previous[n] == 0) fail($sformatf("counter %02h reads 0 before its clear", RAYS + 4 * n));
      end
      for (int n = 0; n < 7; n++) begin
        ahb.write(CLEAR, 32'(1) << n);
        hclocks(24);
        for (int m = 0; m < 7; m++) begin
          ahb.read(RAYS + 4 * m, v);
          if (m <= n && v != 0) fail($sformatf("counter %02h reads %0d after CLEAR bit %0d", RAYS + 4 * m, v, n));
          if (m > n && v != previous[m]) fail($sformatf("counter %02h reads %0d after CLEAR bit %0d, %0d before", RAYS + 4 * m, v, n, previous[m]));
        end
      end
    end
    // with the tile idle, no counter moves
    hclocks(100);
    for (int m = 0; m < 7; m++) begin
      ahb.read(RAYS + 4 * m, v);
      if (v != 0) fail($sformatf("counter %02h reads %0d, counted with the tile idle", RAYS + 4 * m, v));
    end
    reset_counts();
    check_counters();
  endtask
