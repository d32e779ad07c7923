// Partition testbench: a small BVH served from a memory model with random fill
// latency, a primitive-unit model that answers leaf references with updates, and a
// reference traversal that predicts each ray's leaf references and end code.
module tb_part;

  import part_test_pkg::*;

  parameter LANES = 3;
  localparam int RAYS = 400;
  localparam bit [25:0] ROOT = 26'd16;

  reg          clk = 1'b0;
  reg          rst_n = 1'b0;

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

  rt_part #(
    .LANES (LANES)
  ) dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .scan_in      (4'd0),
    .scan_out     (scan_out),
    .root_line    (ROOT),
    .cache_inv    (1'b0),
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
  bit [511:0] memory [int];
  bit         error_line [int];
  bit         solid [int];
  int         leaf_parent [int];
  int         leaf_index [int];
  bit [3:0]   leaf_count [int];

  function automatic child_t box(input real x0, input real x1, input real y0, input real y1,
                                 input real z0, input real z1, input bit [1:0] kind, input bit [3:0] count);
    child_t c;
    c.lo[0] = x0;
    c.hi[0] = x1;
    c.lo[1] = y0;
    c.hi[1] = y1;
    c.lo[2] = z0;
    c.hi[2] = z1;
    c.kind = kind;
    c.count = count;
    return c;
  endfunction

  function automatic child_t none();
    return box(0, 0, 0, 0, 0, 0, 2'd0, 4'd0);
  endfunction

  task automatic put(input int line, input real frame [3], input int exponent [3], input child_t child [6],
                     input int base, input int parent);
    memory[line] = make_node(frame, exponent, child, base[25:0], parent[25:0]);
    for (int c = 0; c < 6; c++) begin
      if (child[c].kind == 2'd2) begin
        leaf_parent[base + c] = line;
        leaf_index[base + c] = c;
        leaf_count[base + c] = child[c].count;
      end
    end
  endtask

  // Root 16: A (64), B (65), leaf 66, C (67), chain D0 (68), empty.
  // A's leaves run along x in the band y, z 0..40; A5 and B4 are nested internals,
  // B2 has the reserved empty type, C's internal child E always fills with an error,
  // and the chain D0..D20 nests deeper than the trail.
  task automatic build_scene();
    real    zero [3] = '{0.0, 0.0, 0.0};
    int     unit [3] = '{0, 0, 0};
    real    b4_frame [3] = '{100.0, 0.0, 0.0};
    int     b4_exponent [3] = '{-1, 0, 0};
    real    chain_frame [3] = '{0.0, 0.0, 56.0};
    int     chain_exponent [3] = '{0, -1, 0};
    child_t child [6];
    int     base;

    child[0] = box(0, 60, 0, 40, 0, 40, 1, 0);
    child[1] = box(70, 130, 0, 40, 0, 40, 1, 0);
    child[2] = box(140, 150, 0, 40, 0, 40, 2, 3);
    child[3] = box(0, 250, 60, 100, 0, 40, 1, 0);
    child[4] = box(0, 250, 0, 40, 60, 100, 1, 0);
    child[5] = none();
    put(16, zero, unit, child, 64, 0);

    child[0] = box(2, 10, 0, 40, 0, 40, 2, 1);
    child[1] = box(12, 22, 0, 20, 0, 40, 2, 2);
    child[2] = box(24, 34, 20, 40, 0, 40, 2, 3);
    child[3] = box(36, 46, 0, 40, 0, 20, 2, 4);
    child[4] = box(48, 58, 0, 40, 0, 40, 2, 5);
    child[5] = box(5, 55, 30, 40, 30, 40, 1, 0);
    put(64, zero, unit, child, 128, 16);

    child[0] = box(6, 14, 30, 40, 30, 40, 2, 6);
    child[1] = box(40, 54, 30, 40, 30, 40, 2, 7);
    child[2] = none();
    child[3] = none();
    child[4] = none();
    child[5] = none();
    put(133, zero, unit, child, 192, 64);

    child[0] = box(72, 80, 0, 40, 0, 40, 2, 8);
    child[1] = box(82, 90, 0, 20, 0, 40, 2, 9);
    child[2] = box(84, 86, 0, 40, 0, 40, 3, 15);
    child[3] = box(92, 100, 0, 40, 10, 30, 2, 10);
    child[4] = box(102, 128, 0, 40, 0, 40, 1, 0);
    child[5] = box(101, 110, 0, 40, 0, 40, 2, 11);
    put(65, zero, unit, child, 256, 16);

    child[0] = box(104, 108, 0, 40, 0, 40, 2, 12);
    child[1] = box(110, 116, 0, 40, 0, 40, 2, 13);
    child[2] = box(118, 126, 0, 40, 0, 40, 2, 14);
    child[3] = none();
    child[4] = none();
    child[5] = none();
    put(260, b4_frame, b4_exponent, child, 320, 65);

    child[0] = box(10, 20, 60, 100, 0, 40, 2, 1);
    child[1] = box(30, 40, 60, 100, 0, 40, 1, 0);
    child[2] = box(50, 60, 60, 100, 0, 40, 2, 2);
    child[3] = none();
    child[4] = none();
    child[5] = none();
    put(67, zero, unit, child, 384, 16);
    error_line[385] = 1'b1;

    for (int k = 0; k <= 20; k++) begin
      int line;
      int parent;
      line = k == 0 ? 68 : 512 + 8 * (k - 1) + 1;
      parent = k == 0 ? 16 : k == 1 ? 68 : 512 + 8 * (k - 2) + 1;
      base = 512 + 8 * k;
      child[0] = box(5 * k + 1, 5 * k + 3, 0, 40, 60, 100, 2, 4'(k % 16));
      child[1] = box(5 * k + 5, 250, 0, 40, 60, 100, 1, 0);
      child[2] = none();
      child[3] = none();
      child[4] = none();
      child[5] = none();
      put(line, chain_frame, chain_exponent, child, base, parent);
    end

    solid[129] = 1'b1;
    solid[132] = 1'b1;
    solid[259] = 1'b1;
    solid[66] = 1'b1;
    solid[193] = 1'b1;
    solid[321] = 1'b1;
  endtask

  // rays
  typedef struct {
    bit [23:0]  id;
    bit [287:0] data;
    bit         first_hit;
    bit         end_after_first;
    bit         reserved;
    int         expect_code;
    bit         close;
    int         slot;
    bit         result_seen;
    bit [31:0]  result;
    real        best;
    bit         hit_sent;
    bit         end_sent;
    int         outstanding;
  } ray_t;

  // Leaf lists are flat arrays indexed by ray and position, because one of our
  // simulators mishandles queues in arrays.
  localparam int MAX_LEAVES = 64;
  ray_t rays [RAYS];
  int   expect_count [RAYS];
  int   expect_line [RAYS * MAX_LEAVES];
  int   got_count [RAYS];
  int   got_line [RAYS * MAX_LEAVES];
  int   ray_of_id [int];

  function automatic bit [31:0] fbits(input real value);
    return real_to_f32(value);
  endfunction

  function automatic bit [31:0] inverse(input real slope);
    if (slope == 0.0) return 32'h7f800000;
    return fbits(1.0 / slope);
  endfunction

  function automatic real pick_coordinate(input real low, input real high);
    int steps;
    steps = $rtoi((high - low) * 4.0);
    return low + real'($urandom % steps) * 0.25 + 0.125;
  endfunction

  task automatic make_rays();
    for (int i = 0; i < RAYS; i++) begin
      real ox;
      real oy;
      real oz;
      real dx;
      real sy;
      real sz;
      real t_max;
      bit [7:0] flags;
      int kind;
      int step_y;
      int step_z;
      kind = i % 10;
      step_y = $urandom % 21;
      step_z = $urandom % 21;
      sy = real'(step_y - 10) * 0.004;
      sz = real'(step_z - 10) * 0.004;
      dx = 1.0;
      ox = -5.0;
      oy = pick_coordinate(4, 36);
      oz = pick_coordinate(4, 36);
      if (kind == 5) begin
        dx = -1.0;
        ox = 255.0;
      end else if (kind == 6) begin
        oy = pick_coordinate(64, 96);
      end else if (kind == 7) begin
        oz = pick_coordinate(64, 96);
        if (i % 20 == 17) begin
          dx = -1.0;
          ox = 255.0;
        end
      end else if (kind == 8) begin
        oy = 200.0;
      end
      t_max = (i % 3 == 2) ? 45.0 : 1000.0;
      flags = '0;
      flags[0] = (i % 7 == 3);
      flags[7:4] = 4'(i % 16);
      if (i % 40 == 9) flags[2] = 1'b1;
      rays[i].id = 24'(i * 37 + 1000);
      rays[i].first_hit = flags[0];
      rays[i].end_after_first = (i % 11 == 4);
      rays[i].reserved = flags[3:1] != 3'd0;
      rays[i].data = {fbits(t_max), fbits(0.0), inverse(sz), inverse(sy), fbits(dx), fbits(oz), fbits(oy), fbits(ox),
                      flags, rays[i].id};
      rays[i].slot = -1;
      got_count[i] = 0;
      rays[i].best = t_max;
      ray_of_id[int'(rays[i].id)] = i;
    end
  endtask

  // reference traversal at the ray's t_max
  task automatic reference(input int r);
    bit [25:0]   node;
    int          depth;
    bit          back;
    bit [5:0]    trail [21];
    box_result_t result;
    bit [5:0]    usable;
    bit [5:0]    leaf;
    bit [5:0]    unvisited;
    int          c;
    bit [511:0]  data;
    expect_count[r] = 0;
    rays[r].close = 1'b0;
    if (rays[r].reserved) begin
      rays[r].expect_code = 5;
      return;
    end
    node = ROOT;
    depth = 0;
    back = 1'b0;
    for (int step = 0; step < 10000; step++) begin
      if (error_line.exists(int'(node))) begin
        rays[r].expect_code = 3;
        return;
      end
      data = memory[int'(node)];
      result = box_test(data, rays[r].data[255:0], rays[r].data[287:256]);
      for (int i = 0; i < 6; i++) begin
        usable[i] = data[472 + 6 * i +: 2] == 2'd1 || data[472 + 6 * i +: 2] == 2'd2;
        leaf[i] = data[472 + 6 * i +: 2] == 2'd2;
      end
      unvisited = (back ? trail[depth] : 6'b111111) & result.hit & usable;
      if ((result.close & usable & (back ? trail[depth] : 6'b111111)) != 6'd0) rays[r].close = 1'b1;
      if (unvisited == 6'd0) begin
        if (data[471:446] == 26'd0) begin
          rays[r].expect_code = 0;
          return;
        end
        node = data[471:446];
        depth = depth - 1;
        back = 1'b1;
        continue;
      end
      c = -1;
      for (int i = 0; i < 6; i++) begin
        if (unvisited[i] && (c < 0 || result.key[16 * i +: 16] < result.key[16 * c +: 16])) c = i;
      end
      for (int i = 0; i < 6; i++) begin
        if (unvisited[i] && i != c && result.entry[i] - result.entry[c] < result.margin[i] + result.margin[c]) rays[r].close = 1'b1;
      end
      trail[depth] = unvisited & ~(6'd1 << c);
      if (leaf[c]) begin
        expect_line[r * MAX_LEAVES + expect_count[r]] = int'(data[439:414]) + c;
        expect_count[r]++;
        back = 1'b1;
      end else begin
        if (depth == 20) begin
          rays[r].expect_code = 4;
          return;
        end
        node = data[439:414] + 26'(c);
        depth = depth + 1;
        back = 1'b0;
      end
    end
    $error("reference traversal of ray %0d did not end", r);
  endtask

  // entry distance of a leaf box along the ray
  function automatic real leaf_entry(input int r, input int line);
    box_result_t result;
    result = box_test(memory[leaf_parent[line]], rays[r].data[255:0], rays[r].data[287:256]);
    return result.entry[leaf_index[line]];
  endfunction

  // updates waiting to be sent
  typedef struct {
    longint    due;
    int        ray;
    bit        bogus;
    bit [44:0] data;
  } update_t;

  update_t updates [$];
  int      errors = 0;
  longint  cycle = 0;
  int      results_seen = 0;
  int      bogus_sent = 0;
  int      drops_seen = 0;
  int      node_tests = 0;
  int      misses = 0;
  int      leaves_seen = 0;
  int      fill_errors = 0;
  int      codes [8] = '{0, 0, 0, 0, 0, 0, 0, 0};
  bit      standin = 1'b0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  // The partition registers rst_n, so its handshakes must be low from the second
  // edge of a reset on, and known.
  bit reset_held = 1'b0;

  always @(posedge clk) begin
    reset_held <= !rst_n;
    if (!rst_n && reset_held) begin
      if ({ray_ready, res_valid, leaf_valid, upd_ready, nreq_valid, fill_ready} !== 6'b000000) begin
        fail("handshake output not low in reset");
      end
    end
  end

  task automatic schedule(input update_t u);
    int position;
    position = updates.size();
    for (int i = 0; i < updates.size(); i++) begin
      if (updates[i].due > u.due) begin
        position = i;
        break;
      end
    end
    updates.insert(position, u);
  endtask

  // node requests and fills
  typedef struct {
    longint    due;
    bit [25:0] line;
    bit [2:0]  slot;
  } request_t;

  request_t requests [$];

  int next_ray = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      ray_valid <= 1'b0;
      upd_valid <= 1'b0;
      fill_valid <= 1'b0;
    end else begin
      // rays in
      if (ray_valid && ray_ready) begin
        next_ray = next_ray + 1;
      end
      if (next_ray < RAYS && ($urandom % 4) != 0) begin
        ray_valid <= 1'b1;
        ray_data <= rays[next_ray].data;
      end else begin
        ray_valid <= 1'b0;
        ray_data <= {288{1'bx}};
      end

      // node memory
      if (nreq_valid && nreq_ready) begin
        request_t q;
        q.due = cycle + 8 + ($urandom % 40);
        q.line = nreq_data[25:0];
        q.slot = nreq_data[28:26];
        requests.push_back(q);
        if (!memory.exists(int'(q.line)) && !error_line.exists(int'(q.line))) fail($sformatf("request for line %0d outside the scene", q.line));
      end
      nreq_ready <= ($urandom % 8) != 0;
      if (fill_valid && fill_ready) begin
        fill_valid <= 1'b0;
      end
      if (!(fill_valid && !fill_ready)) begin
        int chosen;
        chosen = -1;
        for (int i = 0; i < requests.size(); i++) begin
          if (requests[i].due <= cycle && (chosen < 0 || ($urandom % 2) == 0)) chosen = i;
        end
        if (chosen >= 0) begin
          bit error;
          error = error_line.exists(int'(requests[chosen].line)) || !memory.exists(int'(requests[chosen].line));
          fill_valid <= 1'b1;
          fill_data <= {requests[chosen].slot, error ? 2'b10 : 2'b00, error ? 512'd0 : memory[int'(requests[chosen].line)]};
          if (error) fill_errors++;
          requests.delete(chosen);
        end else begin
          fill_valid <= 1'b0;
        end
      end

      // leaf references
      if (leaf_valid && leaf_ready) begin
        int r;
        int line;
        update_t u;
        leaves_seen++;
        line = int'(leaf_data[55:30]);
        if (!ray_of_id.exists(int'(leaf_data[23:0]))) begin
          fail($sformatf("leaf reference for unknown ray id %0d", leaf_data[23:0]));
        end else begin
          r = ray_of_id[int'(leaf_data[23:0])];
          if (got_count[r] < MAX_LEAVES) got_line[r * MAX_LEAVES + got_count[r]] = line;
          got_count[r]++;
          if (rays[r].result_seen) fail($sformatf("ray %0d: leaf reference after its result", r));
          if (rays[r].slot >= 0 && rays[r].slot != int'(leaf_data[29:24])) fail($sformatf("ray %0d: slot changed", r));
          rays[r].slot = int'(leaf_data[29:24]);
          if (!leaf_count.exists(line)) begin
            fail($sformatf("ray %0d: line %0d is not a leaf", r, line));
          end else if (leaf_data[59:56] != leaf_count[line]) begin
            fail($sformatf("ray %0d: count %0d for line %0d", r, leaf_data[59:56], line));
          end
          if (leaf_data[60] != rays[r].first_hit) fail($sformatf("ray %0d: first-hit flag", r));
          rays[r].outstanding++;

          // a stray update with the wrong ray check goes first; it must be dropped
          if (($urandom % 6) == 0) begin
            u.due = cycle + 1;
            u.ray = r;
            u.bogus = 1'b1;
            u.data = {rays[r].id[3:0] ^ 4'b0101, 1'b1, 1'b1, 1'b1, 32'd0, 6'(rays[r].slot)};
            schedule(u);
          end
          u.due = cycle + 3 + ($urandom % 30);
          u.ray = r;
          u.bogus = 1'b0;
          u.data = {rays[r].id[3:0], 1'b0, 1'b1, 1'b0, 32'd0, 6'(rays[r].slot)};
          if (leaf_count.exists(line) && solid.exists(line)) begin
            u.data[37:6] = fbits(leaf_entry(r, line) + 0.5);
          end
          schedule(u);
        end
      end
      if (cycle >= 1500 && cycle < 1545) begin
        leaf_ready <= 1'b0;
      end else begin
        leaf_ready <= ($urandom % 4) != 0;
      end

      // updates out: hit and end decided when sent, so that distances only fall
      if (upd_valid && upd_ready) begin
        upd_valid <= 1'b0;
      end
      if (!(upd_valid && !upd_ready)) begin
        if (updates.size() > 0 && updates[0].due <= cycle && ($urandom % 5) != 0) begin
          update_t u;
          u = updates.pop_front();
          if (u.bogus) begin
            bogus_sent++;
          end else begin
            real distance;
            distance = f32_to_real(u.data[37:6]);
            if (u.data[37:6] != 32'd0 && distance < rays[u.ray].best) begin
              u.data[38] = 1'b1;
              rays[u.ray].best = distance;
              rays[u.ray].hit_sent = 1'b1;
            end
            if (rays[u.ray].end_after_first && !rays[u.ray].end_sent) begin
              u.data[40] = 1'b1;
              rays[u.ray].end_sent = 1'b1;
            end
            rays[u.ray].outstanding--;
          end
          upd_valid <= 1'b1;
          upd_data <= u.data;
        end else begin
          upd_valid <= 1'b0;
        end
      end

      // results
      if (res_valid && res_ready) begin
        int r;
        results_seen++;
        if (!ray_of_id.exists(int'(res_data[23:0]))) begin
          fail($sformatf("result for unknown ray id %0d", res_data[23:0]));
        end else begin
          r = ray_of_id[int'(res_data[23:0])];
          if (rays[r].result_seen) fail($sformatf("ray %0d: second result", r));
          if (rays[r].outstanding != 0) fail($sformatf("ray %0d: result with %0d leaves outstanding", r, rays[r].outstanding));
          rays[r].result_seen = 1'b1;
          codes[res_data[26:24]]++;
          rays[r].result = res_data;
        end
      end
      res_ready <= (cycle >= 2000 && cycle < 2060) ? 1'b0 : ($urandom % 3) != 0;

      if ($isunknown({ray_ready, res_valid, leaf_valid, upd_ready, nreq_valid, fill_ready, idle, ev_node_test, ev_miss,
                      ev_fill_drop, ev_upd_drop})) fail("control output unknown");
      if (ev_upd_drop) drops_seen++;
      if (ev_node_test) node_tests++;
      if (ev_miss) misses++;
      if (ev_fill_drop) fail("fill dropped");
    end
  end

  // leaves: exact sequence unless updates could shorten the ray
  function automatic string leaf_list(input int r, input bit got);
    string text;
    int    count;
    text = "";
    count = got ? got_count[r] : expect_count[r];
    for (int i = 0; i < count && i < MAX_LEAVES; i++) begin
      text = {text, $sformatf(" %0d", got ? got_line[r * MAX_LEAVES + i] : expect_line[r * MAX_LEAVES + i])};
    end
    return text;
  endfunction

  function automatic bit same_leaves(input int r);
    if (got_count[r] != expect_count[r]) return 1'b0;
    for (int i = 0; i < got_count[r]; i++) begin
      if (got_line[r * MAX_LEAVES + i] != expect_line[r * MAX_LEAVES + i]) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic bit subsequence(input int r);
    int j;
    j = 0;
    if (got_count[r] > MAX_LEAVES) return 1'b0;
    for (int i = 0; i < got_count[r]; i++) begin
      while (j < expect_count[r] && expect_line[r * MAX_LEAVES + j] != got_line[r * MAX_LEAVES + i]) j++;
      if (j == expect_count[r]) return 1'b0;
      j++;
    end
    return 1'b1;
  endfunction

  task automatic check_ray(input int r, output bit ok);
    int  code;
    bit  hit;
    bit  exact;
    ok = 1'b1;
    if (!rays[r].result_seen) begin
      fail($sformatf("ray %0d (id %0d): no result", r, rays[r].id));
      ok = 1'b0;
      return;
    end
    code = int'(rays[r].result[26:24]);
    hit = rays[r].result[27];
    if (rays[r].result[31:28] != rays[r].data[31:28]) begin
      fail($sformatf("ray %0d: class %0d", r, rays[r].result[31:28]));
      ok = 1'b0;
    end
    if (hit != rays[r].hit_sent) begin
      fail($sformatf("ray %0d: hit bit %0d, hits sent %0d", r, hit, rays[r].hit_sent));
      ok = 1'b0;
    end
    if (!(code == rays[r].expect_code || (code == 1 && rays[r].first_hit && rays[r].hit_sent) ||
          (code == 2 && rays[r].end_sent))) begin
      fail($sformatf("ray %0d: end code %0d, expected %0d", r, code, rays[r].expect_code));
      ok = 1'b0;
    end
    exact = !rays[r].hit_sent && !rays[r].end_sent && (standin || !rays[r].close);
    if (exact && !same_leaves(r)) begin
      fail($sformatf("ray %0d: leaf references: got%s, expected%s", r, leaf_list(r, 1'b1), leaf_list(r, 1'b0)));
      ok = 1'b0;
    end
    if (!exact && (standin || !rays[r].close) && !subsequence(r)) begin
      fail($sformatf("ray %0d: leaf references out of the expected order: got%s, expected%s", r, leaf_list(r, 1'b1), leaf_list(r, 1'b0)));
      ok = 1'b0;
    end
    // a closest-hit ray must still see every leaf that starts before its hit
    if (rays[r].hit_sent && !rays[r].first_hit && !rays[r].end_sent && (standin || !rays[r].close)) begin
      for (int i = 0; i < expect_count[r]; i++) begin
        int line;
        line = expect_line[r * MAX_LEAVES + i];
        if (leaf_entry(r, line) < rays[r].best - 0.01) begin
          bit found;
          found = 1'b0;
          for (int j = 0; j < got_count[r] && j < MAX_LEAVES; j++) if (got_line[r * MAX_LEAVES + j] == line) found = 1'b1;
          if (!found) begin
            fail($sformatf("ray %0d: leaf %0d before the hit was skipped", r, line));
            ok = 1'b0;
          end
        end
      end
    end
  endtask

  int passed = 0;
  int failed = 0;
  int seed = 1;

  initial begin
    if ($value$plusargs("seed=%d", seed)) begin
      $display("seed %0d", seed);
    end
    void'($urandom(seed));
    standin = $test$plusargs("standin");
    build_scene();
    make_rays();
    for (int r = 0; r < RAYS; r++) reference(r);
    if ($test$plusargs("verbose")) begin
      for (int r = 0; r < RAYS; r++) $display("ray %0d code %0d leaves %0d close %0d data %h", r, rays[r].expect_code, expect_count[r], rays[r].close, rays[r].data);
    end

    // a stray update for a free slot before any ray
    begin
      update_t u;
      u.due = 0;
      u.ray = -1;
      u.bogus = 1'b1;
      u.data = {4'd0, 1'b0, 1'b1, 1'b0, 32'd0, 6'd63};
      schedule(u);
    end

    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    while (cycle < 200000 && !(results_seen == RAYS && idle && updates.size() == 0)) begin
      @(posedge clk);
    end
    repeat (20) @(posedge clk);

    for (int r = 0; r < RAYS; r++) begin
      bit ok;
      check_ray(r, ok);
      if (ok) passed++;
      else failed++;
    end
    if (!idle) begin
      fail("partition not idle at the end");
      failed++;
    end
    if (drops_seen != bogus_sent) begin
      fail($sformatf("%0d updates dropped, %0d stray updates sent", drops_seen, bogus_sent));
      failed++;
    end
    if (errors != 0 && failed == 0) failed++;

    $display("cycles %0d, node tests %0d, misses %0d, fill errors %0d, leaf references %0d, dropped updates %0d",
             cycle, node_tests, misses, fill_errors, leaves_seen, drops_seen);
    $display("end codes 0 to 5: %0d %0d %0d %0d %0d %0d", codes[0], codes[1], codes[2], codes[3], codes[4], codes[5]);
    $display("tb_part: %0d passed, %0d failed", passed, failed);
    if (failed != 0) $error("tb_part failed");
    $finish;
  end

endmodule
