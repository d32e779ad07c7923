// Shared state of the tile testbench: memory image, rays and their expectations, scoreboard
`timescale 1ns/1ps

package rt_tb_pkg;

  // run state
  int unsigned errors = 0;
  longint      cycle = 0;
  // rst_n low: no input may be taken; outputs are judged from the edge after it fell
  bit          core_reset_active = 1'b1;
  bit          core_outputs_reset = 1'b1;
  bit          fabric_reset_active = 1'b1;
  longint      supply_good_cycle = -100;

  function automatic void fail(string message);
    errors++;
    if (errors <= 30) $display("BENCH ERROR cycle %0d: %s", cycle, message);
    if (errors == 30) $display("further errors are counted but not printed");
  endfunction

  // +trace=N prints the first N transfers at the ports
  int trace_left = 0;

  function automatic void trace(string message);
    if (trace_left > 0) begin
      trace_left--;
      $display("cycle %0d: %s", cycle, message);
    end
  endfunction

  function automatic void info(string message);
    $display("cycle %0d: %s", cycle, message);
  endfunction

  // fp32 helpers, flushing subnormals
  function automatic bit [31:0] f32(real value);
    bit [63:0] d;
    int e;
    if (value == 0.0) return 32'h0;
    d = $realtobits(value);
    if (d[62:52] == 11'h7ff) return {d[63], 8'hff, 23'h0};
    e = int'(d[62:52]) - 1023 + 127;
    if (e >= 255) return {d[63], 8'hff, 23'h0};
    if (e <= 0) return {d[63], 31'h0};
    return {d[63], e[7:0], d[51:29]};
  endfunction

  function automatic real r32(bit [31:0] f);
    bit [10:0] e;
    if (f[30:23] == 8'h00) return 0.0;
    if (f[30:23] == 8'hff) return $bitstoreal({f[31], 11'h7ff, 52'h0});
    e = 11'(int'(f[30:23]) - 127 + 1023);
    return $bitstoreal({f[31], e, f[22:0], 29'h0});
  endfunction

  function automatic real pow2(int e);
    real r = 1.0;
    if (e >= 0) repeat (e) r = r * 2.0;
    else repeat (-e) r = r / 2.0;
    return r;
  endfunction

  function automatic real rmin(real a, real b);
    return (a < b) ? a : b;
  endfunction

  function automatic real rmax(real a, real b);
    return (a > b) ? a : b;
  endfunction

  function automatic real rabs(real a);
    return (a < 0.0) ? -a : a;
  endfunction

  // memory image: node lines and the kind of each line (1 node, 2 leaf)
  bit [511:0] node_mem [int];
  byte        line_kind [int];

  // rays by id
  localparam int CODE_FINISHED = 0;
  localparam int CODE_FIRST_HIT = 1;
  localparam int CODE_END_RAY = 2;
  localparam int CODE_FILL_ERROR = 3;
  localparam int CODE_OVERFLOW = 4;
  localparam int CODE_REJECTED = 5;

  localparam byte ST_QUEUED = 1;
  localparam byte ST_TAKEN = 2;
  localparam byte ST_DONE = 3;
  localparam byte ST_LOST = 4;
  localparam byte ST_AT_RISK = 5;

  bit [287:0] ray_data [int];
  bit [31:0]  ray_expect_plain [int];
  bit [31:0]  ray_expect_table [int];
  bit [7:0]   ray_codes_plain [int];
  bit [7:0]   ray_codes_table [int];
  int         ray_node_tests [int];
  int         ray_first_entry [int];
  int         ray_entries [int];
  int         ray_lower_entries [int];
  bit         ray_ordered [int];

  // entries: one per (ray, reachable leaf)
  int         entry_count = 0;
  bit [63:0]  entry_ref [int];
  bit [31:0]  entry_dist [int];
  bit         entry_hit [int];
  bit         entry_lower [int];
  real        entry_near [int];
  int         entry_of [longint];

  // per-ray progress
  byte        ray_state [int];
  int         ray_seen [int];
  int         ray_lower_seen [int];
  int         ray_last_entry [int];
  int         ray_owed [int];
  bit         ray_hit_taken [int];
  bit         ray_end_taken [int];
  longint     ray_end_cycle [int];
  bit         ray_hit_sent [int];
  bit [31:0]  ray_best [int];
  real        ray_best_taken [int];
  longint     ray_best_cycle [int];
  int         ray_slot [int];
  longint     ray_result_cycle [int];
  longint     ray_taken_cycle [int];
  bit         ray_fill_error_risk [int];
  int         slot_owner [int];

  // run options
  bit         apply_table = 1'b0;
  bit         fill_errors_seen = 1'b0;
  bit         check_late_leaves = 1'b0;
  int         late_window = 40;
  int         end_window = 40;
  longint     ray_end_busy [int];
  longint     ray_best_busy [int];
  longint     leaf_busy_total = 0;

  // counts since the last core reset or counter clear
  int         count_rays = 0;
  int         count_results = 0;
  int         count_leaves = 0;
  int         count_requests = 0;
  int         count_fill_drops = 0;
  int         count_upd_drops = 0;
  longint     count_node_tests_expected = 0;
  bit         node_tests_exact = 1'b1;
  int         count_code [8];
  int         count_lost = 0;
  int         count_at_risk_done = 0;
  int         count_revived = 0;

  // dispatch queue of ray ids
  int         ray_queue [$];

  function automatic bit [287:0] ray_with_id(int id);
    bit [287:0] r = ray_data[id];
    r[23:0] = id[23:0];
    return r;
  endfunction

  function automatic void queue_ray(int id);
    if (!ray_data.exists(id)) begin
      fail($sformatf("bench: ray %0h has no data", id));
      return;
    end
    ray_state[id] = ST_QUEUED;
    ray_seen[id] = 0;
    ray_lower_seen[id] = 0;
    ray_last_entry[id] = -1;
    ray_owed[id] = 0;
    ray_hit_taken[id] = 1'b0;
    ray_end_taken[id] = 1'b0;
    ray_hit_sent[id] = 1'b0;
    ray_best[id] = ray_data[id][287:256];
    ray_best_taken[id] = r32(ray_data[id][287:256]);
    ray_best_cycle[id] = -1;
    ray_slot[id] = -1;
    ray_fill_error_risk[id] = 1'b0;
    ray_queue.push_back(id);
  endfunction

  function automatic void reset_counts();
    count_rays = 0;
    count_results = 0;
    count_leaves = 0;
    count_requests = 0;
    count_fill_drops = 0;
    count_upd_drops = 0;
    count_node_tests_expected = 0;
    node_tests_exact = 1'b1;
  endfunction

  // scoreboard: ray taken by the tile
  function automatic void sb_ray_taken(int id);
    if (!ray_state.exists(id) || ray_state[id] != ST_QUEUED) begin
      fail($sformatf("ray %0h taken but not offered", id));
      return;
    end
    ray_state[id] = ST_TAKEN;
    ray_taken_cycle[id] = cycle;
    count_rays++;
  endfunction

  // scoreboard: leaf reference taken from the tile
  function automatic void sb_leaf(bit [63:0] leaf);
    int id = int'(leaf[23:0]);
    int slot = int'(leaf[32:24]);
    int line = int'(leaf[58:33]);
    longint key = {32'(id), 32'(line)};
    int e;
    count_leaves++;
    if (!ray_state.exists(id)) begin
      fail($sformatf("leaf reference for unknown ray %0h", id));
      return;
    end
    if (ray_state[id] != ST_TAKEN && ray_state[id] != ST_AT_RISK) begin
      fail($sformatf("leaf reference for ray %0h in state %0d (not in flight)", id, ray_state[id]));
      return;
    end
    // A ray that shows up well after power-good was lost had been held in the top's own
    // registers, which stay powered, so from here on it must finish like any other.
    if (ray_state[id] == ST_AT_RISK) begin
      if (cycle - power_lost_cycle <= 100) return;
      ray_state[id] = ST_TAKEN;
      count_revived++;
      info($sformatf("ray %0h, inside when power-good was lost, returns %0d cycles later", id, cycle - power_lost_cycle));
    end
    if (ray_slot[id] < 0) begin
      if (slot_owner.exists(slot) && slot_owner[slot] != id) begin
        fail($sformatf("ray %0h reports slot %0h still held by ray %0h", id, slot, slot_owner[slot]));
      end
      ray_slot[id] = slot;
      slot_owner[slot] = id;
    end else if (ray_slot[id] != slot) begin
      fail($sformatf("ray %0h moved from slot %0h to %0h", id, ray_slot[id], slot));
    end
    ray_owed[id]++;
    if (!entry_of.exists(key)) begin
      fail($sformatf("ray %0h references leaf %0h outside its upper set", id, line));
      return;
    end
    e = entry_of[key];
    if (ray_ordered[id] && ((leaf ^ entry_ref[e]) & ~64'h1_ff00_0000) != 0) begin
      fail($sformatf("ray %0h leaf %0h: reference %016h, expected %016h (slot masked)", id, line, leaf, entry_ref[e]));
    end
    if (!ray_ordered[id] && ((leaf ^ entry_ref[e]) & ~64'h1_ff00_0000 & ~64'hffffff) != 0) begin
      fail($sformatf("ray %0h leaf %0h: reference %016h, expected %016h (slot and id masked)", id, line, leaf, entry_ref[e]));
    end
    if (ray_ordered[id] && e <= ray_last_entry[id]) begin
      fail($sformatf("ray %0h leaf %0h out of traversal order (entry %0d after %0d)", id, line, e, ray_last_entry[id]));
    end
    if (ray_ordered[id]) ray_last_entry[id] = e;
    if (check_late_leaves && ray_best_cycle[id] >= 0 && entry_near[e] > ray_best_taken[id]
        && cycle - ray_best_cycle[id] > late_window + (leaf_busy_total - ray_best_busy[id])) begin
      fail($sformatf("ray %0h leaf %0h (entry near %f) referenced %0d cycles after its distance became %f",
                     id, line, entry_near[e], cycle - ray_best_cycle[id], ray_best_taken[id]));
    end
    if (ray_end_taken[id] && cycle - ray_end_cycle[id] > end_window + (leaf_busy_total - ray_end_busy[id])) begin
      fail($sformatf("ray %0h handed off leaf %0h %0d cycles after its end-ray update", id, line, cycle - ray_end_cycle[id]));
    end
    ray_seen[id]++;
    if (entry_lower[e]) ray_lower_seen[id]++;
  endfunction

  // scoreboard: update taken by the tile; the bench knows which ray it was meant for
  function automatic void sb_update_taken(int id, bit [47:0] upd, bit owed);
    if (id < 0 || !ray_state.exists(id)) return;
    if (upd[42] && owed) ray_owed[id]--;
    if (owed && upd[41]) begin
      ray_hit_taken[id] = 1'b1;
      if (r32(upd[40:9]) < ray_best_taken[id]) begin
        ray_best_taken[id] = r32(upd[40:9]);
        ray_best_cycle[id] = cycle;
        ray_best_busy[id] = leaf_busy_total;
      end
    end
    if (owed && upd[43] && !ray_end_taken[id]) begin
      ray_end_taken[id] = 1'b1;
      ray_end_cycle[id] = cycle;
      ray_end_busy[id] = leaf_busy_total;
    end
  endfunction

  // scoreboard: result taken from the tile
  function automatic void sb_result(bit [31:0] result);
    int id = int'(result[23:0]);
    int code = int'(result[26:24]);
    bit [31:0] expect_word;
    bit [7:0] allowed;
    count_results++;
    if (!ray_state.exists(id)) begin
      fail($sformatf("result %08h for unknown ray", result));
      return;
    end
    if (ray_state[id] == ST_AT_RISK && cycle - power_lost_cycle <= 100) begin
      ray_state[id] = ST_DONE;
      count_at_risk_done++;
      return;
    end
    if (ray_state[id] == ST_AT_RISK) begin
      ray_state[id] = ST_TAKEN;
      count_revived++;
    end
    if (ray_state[id] != ST_TAKEN) begin
      fail($sformatf("result %08h for ray %0h in state %0d (duplicate, lost or never taken)", result, id, ray_state[id]));
      return;
    end
    ray_state[id] = ST_DONE;
    ray_result_cycle[id] = cycle;
    if (ray_slot[id] >= 0 && slot_owner.exists(ray_slot[id]) && slot_owner[ray_slot[id]] == id) begin
      slot_owner.delete(ray_slot[id]);
    end
    count_code[code]++;
    if (ray_owed[id] != 0) begin
      fail($sformatf("result for ray %0h with %0d leaf references not yet done", id, ray_owed[id]));
    end
    if (result[27] != ray_hit_taken[id]) begin
      fail($sformatf("result %08h for ray %0h: hit bit %0d, but hit updates taken %0d", result, id, result[27], ray_hit_taken[id]));
    end
    if (result[31:28] != ray_data[id][31:28]) begin
      fail($sformatf("result %08h for ray %0h: class %0h, expected %0h", result, id, result[31:28], ray_data[id][31:28]));
    end
    expect_word = apply_table ? ray_expect_table[id] : ray_expect_plain[id];
    allowed = apply_table ? ray_codes_table[id] : ray_codes_plain[id];
    if (ray_end_taken[id]) allowed[CODE_END_RAY] = 1'b1;
    if (fill_errors_seen) allowed[CODE_FILL_ERROR] = 1'b1;
    if (!allowed[code]) begin
      fail($sformatf("result %08h for ray %0h: end code %0d, allowed %08b (expected word %08h)", result, id, code, allowed, expect_word));
      return;
    end
    if (code == int'(expect_word[26:24]) && !ray_end_taken[id] && code != CODE_FILL_ERROR) begin
      if (ray_lower_seen[id] != ray_lower_entries[id]) begin
        fail($sformatf("ray %0h (end code %0d) referenced %0d of the %0d lower-set leaves", id, code, ray_lower_seen[id], ray_lower_entries[id]));
      end
      if (ray_ordered[id] && !ray_hit_sent[id] && code == CODE_FINISHED && ray_seen[id] != ray_entries[id]) begin
        fail($sformatf("ray %0h without hits referenced %0d leaves, expected %0d", id, ray_seen[id], ray_entries[id]));
      end
      if (ray_ordered[id] && result != expect_word) begin
        fail($sformatf("result %08h for ray %0h, expected %08h", result, id, expect_word));
      end
      if (ray_ordered[id] && !apply_table) count_node_tests_expected += ray_node_tests[id];
      else node_tests_exact = 1'b0;
    end else begin
      node_tests_exact = 1'b0;
    end
  endfunction

  // a core reset loses every ray in the tile
  function automatic void sb_core_reset();
    foreach (ray_state[id]) begin
      if (ray_state[id] == ST_TAKEN || ray_state[id] == ST_AT_RISK) begin
        ray_state[id] = ST_LOST;
        count_lost++;
      end
    end
    slot_owner.delete();
  endfunction

  // after power-good is lost the rays inside may or may not return
  longint power_lost_cycle = 0;

  bit power_lost_active = 1'b0;

  function automatic void sb_power_lost();
    power_lost_cycle = cycle;
    power_lost_active = 1'b1;
    foreach (ray_state[id]) begin
      if (ray_state[id] == ST_TAKEN) ray_state[id] = ST_AT_RISK;
    end
    slot_owner.delete();
  endfunction

  function automatic int rays_in_flight();
    int n = 0;
    foreach (ray_state[id]) if (ray_state[id] == ST_TAKEN) n++;
    return n;
  endfunction

  function automatic string rays_in_flight_list();
    string text = "";
    foreach (ray_state[id]) if (ray_state[id] == ST_TAKEN) text = {text, $sformatf(" %0h (taken at %0d)", id, ray_taken_cycle[id])};
    return text;
  endfunction

  function automatic int rays_at_risk();
    int n = 0;
    foreach (ray_state[id]) if (ray_state[id] == ST_AT_RISK) n++;
    return n;
  endfunction

  function automatic void sb_final();
    foreach (ray_state[id]) begin
      if (ray_state[id] == ST_TAKEN) fail($sformatf("ray %0h taken but no result", id));
    end
  endfunction

  // -------------------------------------------------------------------------
  // case files written by the reference model
  localparam int MAX_LINES = 32768;
  localparam int MAX_RAYS = 4096;
  localparam int MAX_ENTRIES = 65536;

  bit [31:0]  case_info [0:15];
  bit [511:0] case_nodes [0:MAX_LINES-1];
  bit [3:0]   case_kinds [0:MAX_LINES-1];
  bit [287:0] case_rays [0:MAX_RAYS-1];
  bit [191:0] case_expect [0:MAX_RAYS-1];
  bit [127:0] case_leaves [0:MAX_ENTRIES-1];

  int         case_root;
  int         case_base;
  int         case_lines;
  int         case_ray_ids [$];
  longint     case_node_tests;

  function automatic bit file_exists(string path);
    int fd = $fopen(path, "r");
    if (fd == 0) return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  // Loads one case into the image and the ray tables; returns 0 when it is missing.
  function automatic bit load_case(string name);
    string dir = {"tests/cases/", name, "/"};
    int rays;
    int entries;
    int first;
    case_ray_ids.delete();
    if (!file_exists({dir, "info.mem"})) begin
      fail($sformatf("case %s is missing (%sinfo.mem)", name, dir));
      return 1'b0;
    end
    foreach (case_info[i]) case_info[i] = '0;
    $readmemh({dir, "info.mem"}, case_info);
    if (case_info[0] != 1) begin
      fail($sformatf("case %s has format %0d, expected 1", name, case_info[0]));
      return 1'b0;
    end
    case_base = int'(case_info[1]);
    case_lines = int'(case_info[2]);
    case_root = int'(case_info[3]);
    rays = int'(case_info[5]);
    entries = int'(case_info[6]);
    if (case_lines > MAX_LINES || rays > MAX_RAYS || entries > MAX_ENTRIES) begin
      fail($sformatf("case %s is larger than the bench's tables", name));
      return 1'b0;
    end
    for (int i = 0; i < case_lines; i++) begin
      case_kinds[i] = '0;
      case_nodes[i] = '0;
    end
    $readmemh({dir, "nodes.mem"}, case_nodes);
    $readmemh({dir, "kinds.mem"}, case_kinds);
    $readmemh({dir, "rays.mem"}, case_rays);
    $readmemh({dir, "expect.mem"}, case_expect);
    $readmemh({dir, "leaves.mem"}, case_leaves);
    for (int i = 0; i < case_lines; i++) begin
      if (case_kinds[i] == 1) begin
        node_mem[case_base + i] = case_nodes[i];
        line_kind[case_base + i] = 1;
      end else if (case_kinds[i] == 2) begin
        line_kind[case_base + i] = 2;
        if (node_mem.exists(case_base + i)) node_mem.delete(case_base + i);
      end
    end
    case_node_tests = 0;
    for (int r = 0; r < rays; r++) begin
      int id = int'(case_rays[r][23:0]);
      bit [191:0] x = case_expect[r];
      ray_data[id] = case_rays[r];
      ray_expect_plain[id] = x[31:0];
      ray_expect_table[id] = x[63:32];
      ray_codes_plain[id] = 8'(1 << x[26:24]);
      ray_codes_table[id] = 8'(1 << x[58:56]);
      ray_node_tests[id] = int'(x[111:96]);
      ray_first_entry[id] = entry_count;
      ray_entries[id] = int'(x[143:128]);
      ray_lower_entries[id] = int'(x[159:144]);
      ray_ordered[id] = 1'b1;
      case_node_tests += x[111:96];
      first = int'(x[127:112]);
      for (int k = 0; k < int'(x[143:128]); k++) begin
        bit [127:0] l = case_leaves[first + k];
        int e = entry_count++;
        entry_ref[e] = l[63:0];
        entry_dist[e] = l[95:64];
        entry_hit[e] = l[96];
        entry_lower[e] = l[97];
        entry_near[e] = 0.0;
        entry_of[{32'(id), 32'(l[58:33])}] = e;
        if (l[23:0] != id[23:0]) fail($sformatf("case %s: leaf entry %0d names ray %0h, expected %0h", name, first + k, l[23:0], id));
      end
      case_ray_ids.push_back(id);
    end
    info($sformatf("case %s: %0d rays, %0d node lines, %0d entries, root %0h", name, rays, case_info[4], entries, case_root));
    return 1'b1;
  endfunction

  // -------------------------------------------------------------------------
  // scenes built by the bench for timing cases, with loose expectations

  // table hit of a bench leaf, as a fraction of the ray's interval in the box
  real bench_hit_fraction [int];
  int  bench_next_line = 'h200000;

  function automatic int alloc_lines(int n);
    int line = bench_next_line;
    bench_next_line += n;
    return line;
  endfunction

  function automatic void scene_clear();
    bench_hit_fraction.delete();
  endfunction

  function automatic void make_node(int line, real ox, real oy, real oz, int ex, int ey, int ez,
                                    int base_line, int parent_line);
    bit [511:0] n = '0;
    n[31:0] = f32(ox);
    n[63:32] = f32(oy);
    n[95:64] = f32(oz);
    n[103:96] = ex[7:0];
    n[111:104] = ey[7:0];
    n[119:112] = ez[7:0];
    n[439:408] = 32'(base_line) << 6;
    n[471:440] = 32'(parent_line) << 6;
    for (int i = 0; i < 6; i++) n[472 + 6 * i +: 2] = 2'd0;
    node_mem[line] = n;
    line_kind[line] = 1;
  endfunction

  function automatic int quantize(real value, real origin, int e, bit upward);
    real q = (value - origin) / pow2(e);
    int qi = int'(q);
    if (upward && real'(qi) < q) qi++;
    if (!upward && real'(qi) > q) qi--;
    if (qi < 0) qi = 0;
    if (qi > 255) qi = 255;
    return qi;
  endfunction

  // child i of a node, its world box quantized outward against the node's frame
  function automatic void make_child(int line, int i, int kind, int count,
                                     real lx, real hx, real ly, real hy, real lz, real hz);
    bit [511:0] n = node_mem[line];
    real ox = r32(n[31:0]);
    real oy = r32(n[63:32]);
    real oz = r32(n[95:64]);
    int ex = int'($signed(n[103:96]));
    int ey = int'($signed(n[111:104]));
    int ez = int'($signed(n[119:112]));
    int b = 120 + 48 * i;
    int base_line = int'(n[439:408] >> 6);
    n[b +: 8] = 8'(quantize(lx, ox, ex, 1'b0));
    n[b + 8 +: 8] = 8'(quantize(hx, ox, ex, 1'b1));
    n[b + 16 +: 8] = 8'(quantize(ly, oy, ey, 1'b0));
    n[b + 24 +: 8] = 8'(quantize(hy, oy, ey, 1'b1));
    n[b + 32 +: 8] = 8'(quantize(lz, oz, ez, 1'b0));
    n[b + 40 +: 8] = 8'(quantize(hz, oz, ez, 1'b1));
    n[472 + 6 * i +: 2] = 2'(kind);
    n[474 + 6 * i +: 4] = 4'(count);
    node_mem[line] = n;
    if (kind == 2) line_kind[base_line + i] = 2;
  endfunction

  function automatic bit [287:0] make_ray(real ox, real oy, real oz, real dx, real dy, real dz,
                                          real tmin, real tmax, bit [7:0] flags);
    bit [287:0] r = '0;
    r[31:24] = flags;
    r[63:32] = f32(ox);
    r[95:64] = f32(oy);
    r[127:96] = f32(oz);
    r[159:128] = (dx == 0.0) ? 32'h7f800000 : f32(1.0 / dx);
    r[191:160] = (dy == 0.0) ? 32'h7f800000 : f32(1.0 / dy);
    r[223:192] = (dz == 0.0) ? 32'h7f800000 : f32(1.0 / dz);
    r[255:224] = f32(tmin);
    r[287:256] = f32(tmax);
    return r;
  endfunction

  // Exact slab test of child i with a margin: 2 certainly hit, 1 maybe, 0 certainly missed.
  function automatic int slab(bit [511:0] n, int i, real o [3], real rd [3], real tmin, real tcur,
                              output real near_out);
    real near = tmin;
    real far = tcur;
    real margin;
    for (int a = 0; a < 3; a++) begin
      real fo = r32(n[32 * a +: 32]);
      int e = int'($signed(n[96 + 8 * a +: 8]));
      real lo = fo + real'(n[120 + 48 * i + 16 * a +: 8]) * pow2(e);
      real hi = fo + real'(n[120 + 48 * i + 16 * a + 8 +: 8]) * pow2(e);
      real t1;
      real t2;
      if (rd[a] > 1.0e30 || rd[a] < -1.0e30) begin
        if (o[a] < lo || o[a] > hi) begin
          near_out = near;
          return 0;
        end
        continue;
      end
      t1 = (lo - o[a]) * rd[a];
      t2 = (hi - o[a]) * rd[a];
      near = rmax(near, rmin(t1, t2));
      far = rmin(far, rmax(t1, t2));
    end
    near_out = near;
    margin = 0.02 * rmax(1.0, rmax(rabs(near), rabs(far)));
    if (near + margin < far - margin) return 2;
    if (near - margin <= far + margin) return 1;
    return 0;
  endfunction

  // Expectations of a bench ray over the image from root: the leaves that it may reach
  // at t_max (upper) and those it must reach at the smallest table hit (lower).
  function automatic void bench_expect(int id, int root, bit [7:0] flags_check = 8'h0);
    bit [287:0] r = ray_data[id];
    real o [3];
    real rd [3];
    real tmin = r32(r[255:224]);
    real tmax = r32(r[287:256]);
    real tlow = tmax;
    int stack_line [$];
    int stack_depth [$];
    bit stack_sure [$];
    bit overflow_sure = 1'b0;
    bit overflow_maybe = 1'b0;
    bit any_hit_sure = 1'b0;
    bit any_hit_maybe = 1'b0;
    int leaves_line [$];
    real leaves_near [$];
    real leaves_far [$];
    bit leaves_sure [$];
    bit [3:0] leaves_count [$];
    for (int a = 0; a < 3; a++) begin
      o[a] = r32(r[32 + 32 * a +: 32]);
      rd[a] = r32(r[128 + 32 * a +: 32]);
    end
    stack_line.push_back(root);
    stack_depth.push_back(0);
    stack_sure.push_back(1'b1);
    while (stack_line.size() > 0) begin
      int line = stack_line.pop_back();
      int depth = stack_depth.pop_back();
      bit sure = stack_sure.pop_back();
      bit [511:0] n;
      int base_line;
      if (!node_mem.exists(line)) begin
        fail($sformatf("bench scene: line %0h is not a node", line));
        break;
      end
      n = node_mem[line];
      base_line = int'(n[439:408] >> 6);
      for (int i = 0; i < 6; i++) begin
        int kind = int'(n[472 + 6 * i +: 2]);
        real near;
        int hit;
        if (kind != 1 && kind != 2) continue;
        hit = slab(n, i, o, rd, tmin, tmax, near);
        if (hit == 0) continue;
        if (kind == 1) begin
          if (depth == 20) begin
            if (sure && hit == 2) overflow_sure = 1'b1;
            overflow_maybe = 1'b1;
          end else begin
            stack_line.push_back(base_line + i);
            stack_depth.push_back(depth + 1);
            stack_sure.push_back(sure && hit == 2);
          end
        end else begin
          real far_box = tmax;
          leaves_line.push_back(base_line + i);
          leaves_near.push_back(near);
          leaves_sure.push_back(sure && hit == 2);
          leaves_count.push_back(n[474 + 6 * i +: 4]);
          if (bench_hit_fraction.exists(base_line + i)) begin
            // exit of the box along the ray, for the hit distance
            real lo_t = near;
            real hi_t = tmax;
            for (int a = 0; a < 3; a++) begin
              real fo = r32(n[32 * a +: 32]);
              int e = int'($signed(n[96 + 8 * a +: 8]));
              real lo = fo + real'(n[120 + 48 * i + 16 * a +: 8]) * pow2(e);
              real hi = fo + real'(n[120 + 48 * i + 16 * a + 8 +: 8]) * pow2(e);
              if (rd[a] < 1.0e30 && rd[a] > -1.0e30) hi_t = rmin(hi_t, rmax((lo - o[a]) * rd[a], (hi - o[a]) * rd[a]));
            end
            far_box = lo_t + bench_hit_fraction[base_line + i] * (hi_t - lo_t);
          end
          leaves_far.push_back(far_box);
        end
      end
    end
    // smallest table hit over the upper set
    for (int k = 0; k < leaves_line.size(); k++) begin
      if (bench_hit_fraction.exists(leaves_line[k])) begin
        any_hit_maybe = 1'b1;
        if (leaves_sure[k]) any_hit_sure = 1'b1;
        tlow = rmin(tlow, leaves_far[k]);
      end
    end
    ray_first_entry[id] = entry_count;
    ray_entries[id] = leaves_line.size();
    ray_lower_entries[id] = 0;
    ray_ordered[id] = 1'b0;
    ray_node_tests[id] = 0;
    for (int k = 0; k < leaves_line.size(); k++) begin
      int e = entry_count++;
      bit lower = leaves_sure[k] && (leaves_near[k] + 0.02 * rmax(1.0, rabs(leaves_near[k])) < tlow);
      entry_ref[e] = {r[24], leaves_count[k], 26'(leaves_line[k]), 9'h0, 24'(id)};
      entry_hit[e] = bench_hit_fraction.exists(leaves_line[k]);
      entry_dist[e] = entry_hit[e] ? f32(leaves_far[k]) : 32'h0;
      entry_lower[e] = lower;
      entry_near[e] = leaves_near[k] + 0.03 * rmax(1.0, rabs(leaves_near[k]));
      entry_of[{32'(id), 32'(leaves_line[k])}] = e;
      if (lower) ray_lower_entries[id]++;
    end
    // end codes: plain (no hits) and with the table
    if (r[27:25] != 3'b000) begin
      ray_codes_plain[id] = 8'(1 << CODE_REJECTED);
      ray_codes_table[id] = 8'(1 << CODE_REJECTED);
      ray_expect_plain[id] = {r[31:28], 1'b0, 3'(CODE_REJECTED), 24'(id)};
      ray_expect_table[id] = ray_expect_plain[id];
      ray_entries[id] = 0;
      ray_lower_entries[id] = 0;
      return;
    end
    if (overflow_sure) begin
      ray_codes_plain[id] = 8'(1 << CODE_OVERFLOW);
    end else if (overflow_maybe) begin
      ray_codes_plain[id] = 8'((1 << CODE_OVERFLOW) | (1 << CODE_FINISHED));
    end else begin
      ray_codes_plain[id] = 8'(1 << CODE_FINISHED);
    end
    ray_codes_table[id] = ray_codes_plain[id];
    if (r[24] && any_hit_maybe) ray_codes_table[id][CODE_FIRST_HIT] = 1'b1;
    if (r[24] && any_hit_sure && !overflow_maybe) ray_codes_table[id][CODE_FINISHED] = 1'b0;
    ray_expect_plain[id] = {r[31:28], 1'b0, overflow_sure ? 3'(CODE_OVERFLOW) : 3'(CODE_FINISHED), 24'(id)};
    ray_expect_table[id] = {r[31:28], any_hit_sure, (r[24] && any_hit_sure) ? 3'(CODE_FIRST_HIT) : ray_expect_plain[id][26:24], 24'(id)};
    // the lower set only binds rays that end normally; first-hit rays are bound by their upper set
    if (r[24] && any_hit_maybe) begin
      for (int k = 0; k < ray_entries[id]; k++) entry_lower[ray_first_entry[id] + k] = 1'b0;
      ray_lower_entries[id] = 0;
    end
  endfunction

  function automatic int bench_ray(int id, bit [287:0] data, int root);
    ray_data[id] = data;
    bench_expect(id, root);
    return id;
  endfunction

endpackage
