// Self-checking testbench of the ray traversal tile
`timescale 1ns/1ps

module rt_tile_tb;

  import rt_tb_pkg::*;

  // clocks and resets
  real  period_ns = 0.909;
  localparam real HCLK_NS = 2.5;
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b1;
  logic hresetn = 1'b1;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [34:0] scan_in = '0;
  wire  [34:0] scan_out;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #0.37;
    forever #(HCLK_NS / 2.0) hclk = ~hclk;
  end

  always @(negedge clk) cycle++;

  // tile ports
  wire         ray_valid;
  wire         ray_ready;
  wire [287:0] ray_data;
  wire         res_valid;
  wire         res_ready;
  wire [31:0]  res_data;
  wire         leaf_valid;
  wire         leaf_ready;
  wire [63:0]  leaf_data;
  wire         upd_valid;
  wire         upd_ready;
  wire [47:0]  upd_data;
  wire         nreq_valid;
  wire [31:0]  nreq_data;
  wire         nreq_credit;
  wire         fill_valid;
  wire         fill_ready;
  wire [519:0] fill_data;
  wire         hsel;
  wire [7:0]   haddr;
  wire [1:0]   htrans;
  wire         hwrite;
  wire [2:0]   hsize;
  wire [31:0]  hwdata;
  wire         hready;
  wire         hreadyout;
  wire [31:0]  hrdata;
  wire         hresp;
  wire         rt_pwr_en;
  wire         rt_pwr_good;

  rt_tile dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .hclk        (hclk),
    .hresetn     (hresetn),
    .ray_valid   (ray_valid),
    .ray_ready   (ray_ready),
    .ray_data    (ray_data),
    .res_valid   (res_valid),
    .res_ready   (res_ready),
    .res_data    (res_data),
    .leaf_valid  (leaf_valid),
    .leaf_ready  (leaf_ready),
    .leaf_data   (leaf_data),
    .upd_valid   (upd_valid),
    .upd_ready   (upd_ready),
    .upd_data    (upd_data),
    .nreq_valid  (nreq_valid),
    .nreq_data   (nreq_data),
    .nreq_credit (nreq_credit),
    .fill_valid  (fill_valid),
    .fill_ready  (fill_ready),
    .fill_data   (fill_data),
    .hsel        (hsel),
    .haddr       (haddr),
    .htrans      (htrans),
    .hwrite      (hwrite),
    .hsize       (hsize),
    .hwdata      (hwdata),
    .hready      (hready),
    .hreadyout   (hreadyout),
    .hrdata      (hrdata),
    .hresp       (hresp),
    .rt_pwr_en   (rt_pwr_en),
    .rt_pwr_good (rt_pwr_good),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // neighbours
  rt_tb_dispatcher disp (
    .clk       (clk),
    .rst_n     (rst_n),
    .ray_valid (ray_valid),
    .ray_ready (ray_ready),
    .ray_data  (ray_data),
    .res_valid (res_valid),
    .res_ready (res_ready),
    .res_data  (res_data)
  );

  rt_tb_prim_unit prim (
    .clk        (clk),
    .rst_n      (rst_n),
    .leaf_valid (leaf_valid),
    .leaf_ready (leaf_ready),
    .leaf_data  (leaf_data),
    .upd_valid  (upd_valid),
    .upd_ready  (upd_ready),
    .upd_data   (upd_data)
  );

  rt_tb_l1 l1 (
    .clk         (clk),
    .rst_n       (rst_n),
    .nreq_valid  (nreq_valid),
    .nreq_data   (nreq_data),
    .nreq_credit (nreq_credit),
    .fill_valid  (fill_valid),
    .fill_ready  (fill_ready),
    .fill_data   (fill_data)
  );

  rt_tb_regulator regulator (
    .clk         (clk),
    .rt_pwr_en   (rt_pwr_en),
    .rt_pwr_good (rt_pwr_good),
    .test_mode   (test_mode)
  );

  rt_tb_ahb_master ahb (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hwdata    (hwdata),
    .hready    (hready),
    .hreadyout (hreadyout),
    .hrdata    (hrdata),
    .hresp     (hresp)
  );

  // -------------------------------------------------------------------------
  // port checks that belong to no single neighbour

  int core_settle = 0;
  int fabric_settle = 0;

  always @(posedge clk) begin
    core_settle = core_reset_active ? 0 : core_settle + 1;
    if (core_settle > 3) begin
      if ($isunknown({ray_ready, res_valid, leaf_valid, upd_ready, nreq_valid, fill_ready, rt_pwr_en})) begin
        fail($sformatf("control output unknown: ray_ready %b res_valid %b leaf_valid %b upd_ready %b nreq_valid %b fill_ready %b rt_pwr_en %b",
                       ray_ready, res_valid, leaf_valid, upd_ready, nreq_valid, fill_ready, rt_pwr_en));
      end
    end
  end

  always @(posedge hclk) begin
    fabric_settle = fabric_reset_active ? 0 : fabric_settle + 1;
    if (fabric_settle > 3 && $isunknown({hreadyout, hresp})) fail("hreadyout or hresp unknown");
  end

  // -------------------------------------------------------------------------
  // reset and register helpers

  localparam int CTRL = 'h00;
  localparam int ROOT = 'h04;
  localparam int STATUS = 'h08;
  localparam int CLEAR = 'h0c;
  localparam int RAYS = 'h10;
  localparam int RESULTS = 'h14;
  localparam int NODE_TESTS = 'h18;
  localparam int MISSES = 'h1c;
  localparam int LEAVES = 'h20;
  localparam int FILL_DROPS = 'h24;
  localparam int UPD_DROPS = 'h28;

  localparam int PS_OFF = 0;
  localparam int PS_ON = 3;

  string test_name = "workload";
  longint watchdog_cycles = 60000;
  int    seed = 1;
  bit [7:0] partitions = 8'hff;

  task automatic clocks(int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic hclocks(int n);
    repeat (n) @(posedge hclk);
  endtask

  realtime core_reset_fell = 0.0;
  realtime core_reset_rose = 0.0;

  // rst_n falls between edges and rises just after a falling edge, so the next rising
  // edge is the first cycle after the reset
  task automatic core_reset(int length);
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    core_reset_active = 1'b1;
    core_reset_fell = $realtime;
    // a transfer out of the tile at the first edge still counts, as its register clears there
    @(posedge clk);
    @(negedge clk);
    core_outputs_reset = 1'b1;
    sb_core_reset();
    reset_counts();
    repeat (length) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    core_reset_active = 1'b0;
    core_outputs_reset = 1'b0;
    core_reset_rose = $realtime;
  endtask

  task automatic fabric_reset(int length);
    @(posedge hclk);
    #0.4;
    hresetn = 1'b0;
    fabric_reset_active = 1'b1;
    repeat (length) @(posedge hclk);
    @(negedge hclk);
    hresetn = 1'b1;
    fabric_reset_active = 1'b0;
  endtask

  task automatic status(output bit [31:0] value);
    ahb.read(STATUS, value);
  endtask

  task automatic wait_status(bit [31:0] mask, bit [31:0] value, int timeout_cycles, string what);
    bit [31:0] s;
    longint start = cycle;
    while (1) begin
      status(s);
      if ((s & mask) == value) break;
      if (cycle - start > timeout_cycles) begin
        fail($sformatf("timed out waiting for %s (STATUS %08h)", what, s));
        break;
      end
    end
  endtask

  task automatic wait_power(int state, int timeout_cycles = 20000);
    wait_status(32'h7, 32'(state), timeout_cycles, $sformatf("power state %0d", state));
  endtask

  task automatic tile_on(bit [7:0] parts = partitions);
    ahb.write(CTRL, {16'h0, parts, 8'h02});
    wait_power(PS_ON);
  endtask

  task automatic dispatch_on(int root, bit [7:0] parts = partitions);
    bit [31:0] v;
    ahb.write(ROOT, 32'(root) << 6);
    ahb.read(ROOT, v);
    ahb.write(CTRL, {16'h0, parts, 8'h03});
    wait_status(32'hc0, 32'h40, 20000, "dispatch running with the root taken");
  endtask

  task automatic dispatch_off(bit [7:0] parts = partitions);
    ahb.write(CTRL, {16'h0, parts, 8'h02});
  endtask

  task automatic tile_off();
    ahb.write(CTRL, 32'h0);
    wait_power(PS_OFF, 40000);
  endtask

  task automatic wait_rays_done(int timeout_cycles);
    longint start = cycle;
    while (ray_queue.size() > 0 || disp.current >= 0 || rays_in_flight() > 0) begin
      @(posedge clk);
      if (cycle - start > timeout_cycles) begin
        fail($sformatf("timed out with %0d rays queued and %0d in flight", ray_queue.size(), rays_in_flight()));
        break;
      end
    end
  endtask

  task automatic wait_links_quiet(int timeout_cycles);
    longint start = cycle;
    while (prim.pending() > 0 || l1.fills_owed() > 0) begin
      @(posedge clk);
      if (cycle - start > timeout_cycles) begin
        fail($sformatf("timed out with %0d updates and %0d fills owed", prim.pending(), l1.fills_owed()));
        break;
      end
    end
  endtask

  // counters against the bench's own counts, once the shadows have caught up
  task automatic check_counters(bit exact_drops = 1'b1);
    bit [31:0] v;
    hclocks(40);
    ahb.read(RAYS, v);
    if (v != 32'(count_rays)) fail($sformatf("RAYS reads %0d, bench counted %0d", v, count_rays));
    ahb.read(RESULTS, v);
    if (v != 32'(count_results)) fail($sformatf("RESULTS reads %0d, bench counted %0d", v, count_results));
    ahb.read(LEAVES, v);
    if (v != 32'(count_leaves)) fail($sformatf("LEAVES reads %0d, bench counted %0d", v, count_leaves));
    ahb.read(MISSES, v);
    // after power-good is lost a miss can be counted whose request never leaves the tile
    if (exact_drops ? v != 32'(count_requests) : v < 32'(count_requests)) fail($sformatf("MISSES reads %0d, bench saw %0d node requests", v, count_requests));
    ahb.read(NODE_TESTS, v);
    // Steps repeated while a partition's leaf register waits for the leaf link are node
    // tests too, so the model's count is a floor.
    if (node_tests_exact && count_node_tests_expected > 0) begin
      if (v < 32'(count_node_tests_expected)) fail($sformatf("NODE_TESTS reads %0d, below the model's %0d", v, count_node_tests_expected));
      else info($sformatf("NODE_TESTS reads %0d, the model gives %0d without repeated steps", v, count_node_tests_expected));
    end else if (v < 32'(count_leaves)) begin
      fail($sformatf("NODE_TESTS reads %0d, fewer than the %0d leaf references", v, count_leaves));
    end
    ahb.read(FILL_DROPS, v);
    if (exact_drops ? v != 32'(count_fill_drops) : v < 32'(count_fill_drops)) fail($sformatf("FILL_DROPS reads %0d, bench expected %0d", v, count_fill_drops));
    ahb.read(UPD_DROPS, v);
    if (exact_drops ? v != 32'(count_upd_drops) : v < 32'(count_upd_drops)) fail($sformatf("UPD_DROPS reads %0d, bench expected %0d", v, count_upd_drops));
    info($sformatf("counters: rays %0d results %0d leaves %0d requests %0d fill drops %0d update drops %0d",
                   count_rays, count_results, count_leaves, count_requests, count_fill_drops, count_upd_drops));
    // Counters are only checked once every ray is back and the links are quiet, so every
    // partition, and the tile, must read idle by now. An isolated partition reads idle too.
    ahb.read(STATUS, v);
    if (v[15:8] != 8'hff || !v[3]) fail($sformatf("STATUS %08h at rest: partitions %08b idle, tile idle %0d", v, v[15:8], v[3]));
  endtask

  // A counter's shadow changes in steps; the cycle of a step, read back to back, dates the value
  // to within a few cycles, and the constant lag cancels between two samples.
  task automatic sample_counter(int addr, output longint at_cycle, output bit [31:0] value);
    bit [31:0] first;
    bit [31:0] v;
    ahb.read(addr, first);
    v = first;
    for (int k = 0; k < 200 && v == first; k++) ahb.read(addr, v);
    at_cycle = cycle;
    value = v;
  endtask

  function automatic string counter_name(int addr);
    case (addr)
      RAYS: return "RAYS";
      RESULTS: return "RESULTS";
      NODE_TESTS: return "NODE_TESTS";
      MISSES: return "MISSES";
      LEAVES: return "LEAVES";
      FILL_DROPS: return "FILL_DROPS";
      UPD_DROPS: return "UPD_DROPS";
      default: return $sformatf("counter %02h", addr);
    endcase
  endfunction

  // Upper bound of a counter since the last core reset, -1 for none. The bench keeps no
  // count of node tests or misses, but neither can happen before a ray is taken.
  function automatic longint counter_bound(int addr);
    case (addr)
      RAYS: return count_rays;
      RESULTS: return count_results;
      LEAVES: return count_leaves;
      NODE_TESTS, MISSES: return (count_rays == 0) ? 0 : -1;
      default: return -1;
    endcase
  endfunction

  // counter reads through a core reset
  int reset_read_tickets [$];
  int reset_read_addresses [$];

  // Back-to-back reads that take the addresses in turn, posted just before core_reset()
  // so that they span it
  function automatic void post_reset_reads(int addresses [$], int count = 32);
    reset_read_tickets.delete();
    reset_read_addresses.delete();
    for (int k = 0; k < count; k++) begin
      int addr = addresses[k % addresses.size()];
      reset_read_addresses.push_back(addr);
      reset_read_tickets.push_back(ahb.post(1'b0, addr, 32'h0));
    end
  endfunction

  // Reads taken before the link reset synchronizer has cleared the shadows still show
  // old counts, so the check starts two hclk cycles after rst_n falls. The bench's
  // counts only grow after the reset, and each read is compared with them once its
  // ticket is done.
  task automatic check_reset_reads();
    realtime cleared = core_reset_fell + 2.0 * HCLK_NS;
    realtime previous = 0.0;
    realtime last = 0.0;
    int in_reset = 0;
    int checked = 0;
    foreach (reset_read_tickets[k]) begin
      int t = reset_read_tickets[k];
      int addr = reset_read_addresses[k];
      realtime at;
      bit [31:0] v;
      longint bound;
      ahb.wait_ticket(t);
      at = ahb.address_at[t];
      v = ahb.result_data[t];
      if (k > 0 && at - previous > 1.5 * HCLK_NS) begin
        fail($sformatf("counter reads around the core reset are %0.2f ns apart, not back to back", at - previous));
      end
      previous = at;
      last = at;
      if (at > core_reset_fell && at < core_reset_rose) in_reset++;
      if (at >= cleared) begin
        bound = counter_bound(addr);
        checked++;
        if (bound >= 0 && longint'(v) > bound) begin
          fail($sformatf("%s reads %0d %0.2f ns after rst_n rose, above the %0d counted since the core reset",
                         counter_name(addr), v, at - core_reset_rose, bound));
        end
      end
    end
    if (in_reset == 0) fail("no counter read had its address phase while rst_n was low");
    if (last < core_reset_rose + 20.0 * HCLK_NS) begin
      fail($sformatf("counter reads ended %0.2f ns after rst_n rose, before 20 hclk cycles", last - core_reset_rose));
    end
    info($sformatf("%0d counter reads through the core reset, %0d checked, %0d while rst_n was low",
                   reset_read_tickets.size(), checked, in_reset));
  endtask

  // dispatch start length
  // Nine clk edges from the enabling CTRL write to the first ray taken: two synchronizer
  // stages, the rising edge, two settle cycles, the quiet check, cache_inv, the
  // ray_ready flop and the take. The synchronizer can miss an edge close behind the
  // hclk edge, so ten is allowed too.
  localparam int START_CLOCKS = 9;

  bit      start_watch = 1'b0;
  realtime start_edges [$];
  realtime start_take_at = -1.0;

  always @(posedge clk) begin
    if (start_watch) begin
      start_edges.push_back($realtime);
      if (start_take_at < 0.0 && ray_valid && ray_ready === 1'b1) start_take_at = $realtime;
    end
  end

  // Dispatch start on a tile that is on and quiet, with a ray already offered. It is
  // timed from the hclk edge that ends the CTRL write's data phase to the clk edge that
  // takes the first ray.
  task automatic timed_start(int root, bit [7:0] parts = partitions);
    int t;
    int length = 0;
    realtime written;
    realtime phase = -1.0;
    longint start;
    ahb.write(ROOT, 32'(root) << 6);
    clocks(4);
    if (ray_valid !== 1'b1) fail("bench: no ray offered for the timed dispatch start");
    start_edges.delete();
    start_take_at = -1.0;
    start_watch = 1'b1;
    t = ahb.post(1'b1, CTRL, {16'h0, parts, 8'h03});
    ahb.wait_ticket(t);
    written = ahb.done_at[t];
    start = cycle;
    while (start_take_at < 0.0 && cycle - start < 200) @(posedge clk);
    start_watch = 1'b0;
    if (start_take_at < 0.0) begin
      fail("no ray taken within 200 cycles of the CTRL write that enabled dispatch");
      return;
    end
    foreach (start_edges[k]) begin
      if (start_edges[k] > written && start_edges[k] <= start_take_at) begin
        if (length == 0) phase = start_edges[k] - written;
        length++;
      end
    end
    if (length < START_CLOCKS || length > START_CLOCKS + 1) begin
      fail($sformatf("dispatch start took %0d clk cycles from the CTRL write to the first ray, expected %0d or %0d",
                     length, START_CLOCKS, START_CLOCKS + 1));
    end
    info($sformatf("dispatch start: first ray %0d clk cycles after the CTRL write, first clk edge %0.3f ns after its hclk edge",
                   length, phase));
    wait_status(32'hc0, 32'h40, 20000, "dispatch running with the root taken");
  endtask

  task automatic queue_case_rays(int first = 0, int count = -1);
    int n = (count < 0) ? case_ray_ids.size() - first : count;
    for (int k = first; k < first + n && k < case_ray_ids.size(); k++) queue_ray(case_ray_ids[k]);
  endtask

  task automatic start_tile(int root, bit [7:0] parts = partitions);
    tile_on(parts);
    dispatch_on(root, parts);
  endtask

  // -------------------------------------------------------------------------
  // bench scenes

  // A single leaf under the root: the shortest ray, for timing sweeps.
  function automatic int scene_one_leaf();
    int root = alloc_lines(1);
    int base = alloc_lines(6);
    make_node(root, 0.0, 0.0, 0.0, 0, 0, 0, base, 0);
    make_child(root, 0, 2, 3, 30.0, 70.0, 30.0, 70.0, 30.0, 70.0);
    return root;
  endfunction

  // Two leaves along +x under the root; a +x ray references the far one last.
  int scene_last_line;
  function automatic int scene_two_leaves();
    int root = alloc_lines(1);
    int base = alloc_lines(6);
    make_node(root, 0.0, 0.0, 0.0, 0, 0, 0, base, 0);
    make_child(root, 0, 2, 3, 30.0, 70.0, 30.0, 70.0, 30.0, 70.0);
    make_child(root, 1, 2, 2, 90.0, 110.0, 30.0, 70.0, 30.0, 70.0);
    scene_last_line = base + 1;
    return root;
  endfunction

  // A leaf around the origin, then a far node on +x with two leaves.
  int scene_far_line;
  function automatic int scene_leaf_then_far();
    int root = alloc_lines(1);
    int base = alloc_lines(6);
    int far_base = alloc_lines(6);
    make_node(root, 0.0, 0.0, 0.0, 0, 0, 0, base, 0);
    make_child(root, 0, 2, 2, 30.0, 70.0, 30.0, 70.0, 30.0, 70.0);
    make_child(root, 1, 1, 0, 120.0, 140.0, 30.0, 70.0, 30.0, 70.0);
    scene_far_line = base + 1;
    make_node(base + 1, 64.0, 0.0, 16.0, 1, 0, -1, far_base, root);
    make_child(base + 1, 0, 2, 5, 110.0, 150.0, 30.0, 70.0, 30.0, 70.0);
    make_child(base + 1, 1, 2, 7, 112.0, 148.0, 32.0, 68.0, 32.0, 68.0);
    return root;
  endfunction

  // Two nodes in one cache set, one reached by +x rays, one by -x rays. The lines are 128
  // apart, or 2^20 apart so that they differ in one high address bit only.
  int scene_pair_x;
  int scene_pair_y;
  function automatic int scene_same_set(int distance = 128);
    int root = alloc_lines(1);
    int base = alloc_lines(6);
    int a_base = alloc_lines(128);
    int b_base = alloc_lines(6);
    int x_base = alloc_lines(6);
    int y_base = alloc_lines(6);
    scene_pair_x = a_base;
    scene_pair_y = a_base + distance;
    b_base = scene_pair_y;
    void'(alloc_lines(6));
    make_node(root, 0.0, 0.0, 0.0, 0, 0, 0, base, 0);
    make_child(root, 0, 1, 0, 100.0, 140.0, 30.0, 70.0, 30.0, 70.0);
    make_child(root, 1, 1, 0, 0.0, 20.0, 30.0, 70.0, 30.0, 70.0);
    make_node(base + 0, 0.0, 0.0, 0.0, 0, 0, 0, a_base, root);
    make_child(base + 0, 0, 1, 0, 100.0, 140.0, 30.0, 70.0, 30.0, 70.0);
    make_node(base + 1, 0.0, 0.0, 0.0, 0, 0, 0, b_base, root);
    make_child(base + 1, 0, 1, 0, 0.0, 20.0, 30.0, 70.0, 30.0, 70.0);
    make_node(scene_pair_x, 0.0, 0.0, 0.0, 0, 0, 0, x_base, base + 0);
    make_child(scene_pair_x, 0, 2, 1, 100.0, 140.0, 30.0, 70.0, 30.0, 70.0);
    make_node(scene_pair_y, 0.0, 0.0, 0.0, 0, 0, 0, y_base, base + 1);
    make_child(scene_pair_y, 0, 2, 1, 0.0, 20.0, 30.0, 70.0, 30.0, 70.0);
    return root;
  endfunction

  // Six subtrees in a row along +x, two levels deep, each ending in one leaf; hits in the
  // second and fourth prune the far ones.
  function automatic int scene_row();
    int root = alloc_lines(1);
    int base = alloc_lines(6);
    make_node(root, 0.0, 0.0, 0.0, 1, 0, 0, base, 0);
    for (int k = 0; k < 6; k++) begin
      int mid_base = alloc_lines(6);
      int leaf_base = alloc_lines(6);
      real lo = 60.0 + 20.0 * k;
      make_child(root, k, 1, 0, lo, lo + 10.0, 40.0, 60.0, 40.0, 60.0);
      make_node(base + k, lo - 4.0, 32.0, 32.0, -2, -1, -1, mid_base, root);
      make_child(base + k, 0, 1, 0, lo, lo + 10.0, 40.0, 60.0, 40.0, 60.0);
      make_node(mid_base, lo - 8.0, 16.0, 48.0, 0, 0, -1, leaf_base, base + k);
      make_child(mid_base, 0, 2, 1 + k, lo, lo + 10.0, 40.0, 60.0, 40.0, 60.0);
      if (k == 1 || k == 3) bench_hit_fraction[leaf_base] = 0.5;
    end
    return root;
  endfunction

  // A chain of nodes, each with a second internal child that ends in one leaf. A +x ray
  // goes down the chain first, so every level of the chain keeps one unvisited child in
  // the trail, and the side leaves are only reached on the way back up.
  function automatic int scene_comb(int depth);
    int root = alloc_lines(1);
    int line = root;
    int parent = 0;
    for (int d = 0; d < depth; d++) begin
      int base = alloc_lines(6);
      int side_base = alloc_lines(6);
      make_node(line, 0.0, 0.0, 0.0, 0, 0, 0, base, parent);
      make_child(line, 0, (d == depth - 1) ? 2 : 1, 1, 10.0, 60.0, 40.0, 60.0, 40.0, 60.0);
      make_child(line, 1, 1, 0, 100.0, 140.0, 40.0, 60.0, 40.0, 60.0);
      make_node(base + 1, 0.0, 0.0, 0.0, 0, 0, 0, side_base, line);
      make_child(base + 1, 0, 2, 2, 100.0, 140.0, 40.0, 60.0, 40.0, 60.0);
      parent = line;
      line = base;
    end
    return root;
  endfunction

  // Six leaves in one box, for rays that run parallel to one of its slabs.
  function automatic int scene_six_leaves();
    int root = alloc_lines(1);
    int base = alloc_lines(6);
    make_node(root, 0.0, 0.0, 0.0, 0, 0, 0, base, 0);
    for (int i = 0; i < 6; i++) make_child(root, i, 2, 1, 30.0, 70.0, 30.0, 70.0, 30.0, 70.0);
    return root;
  endfunction

  // A node whose frame origin lies at 2^20 on every axis, with one leaf from plane 64 to
  // plane 192 on every axis.
  localparam real FAR_FRAME = 1048576.0;

  function automatic int scene_far_frame(int exponent);
    int root = alloc_lines(1);
    int base = alloc_lines(6);
    real low = FAR_FRAME + 64.0 * pow2(exponent);
    real high = FAR_FRAME + 192.0 * pow2(exponent);
    make_node(root, FAR_FRAME, FAR_FRAME, FAR_FRAME, exponent, exponent, exponent, base, 0);
    make_child(root, 0, 2, 1, low, high, low, high, low, high);
    return root;
  endfunction

  // The same frame with one leaf from plane 0 to plane 192 on every axis.
  function automatic int scene_frame_face(int exponent);
    int root = alloc_lines(1);
    int base = alloc_lines(6);
    real high = FAR_FRAME + 192.0 * pow2(exponent);
    make_node(root, FAR_FRAME, FAR_FRAME, FAR_FRAME, exponent, exponent, exponent, base, 0);
    make_child(root, 0, 2, 1, FAR_FRAME, high, FAR_FRAME, high, FAR_FRAME, high);
    return root;
  endfunction

  // Three nodes in one cache set. -x rays visit scene_stale_a and scene_stale_b, so both
  // ways of the set hold them. +x rays pass scene_stale_gate and then miss on
  // scene_stale_x, whose way still holds the data of one of the other two.
  int scene_stale_gate;
  int scene_stale_x;
  int scene_stale_a;
  int scene_stale_b;
  function automatic int scene_stale_way();
    int root = alloc_lines(1);
    int base = alloc_lines(6);
    int area = alloc_lines(3 * 128);
    int x_base = alloc_lines(6);
    int a_base = alloc_lines(6);
    int b_base = alloc_lines(6);
    scene_stale_gate = base;
    scene_stale_x = area;
    scene_stale_a = area + 128;
    scene_stale_b = area + 256;
    make_node(root, 0.0, 0.0, 0.0, 0, 0, 0, base, 0);
    make_child(root, 0, 1, 0, 100.0, 140.0, 30.0, 70.0, 30.0, 70.0);
    make_child(root, 1, 1, 0, 20.0, 30.0, 30.0, 70.0, 30.0, 70.0);
    make_child(root, 2, 1, 0, 0.0, 10.0, 30.0, 70.0, 30.0, 70.0);
    make_node(base + 0, 0.0, 0.0, 0.0, 0, 0, 0, scene_stale_x, root);
    make_child(base + 0, 0, 1, 0, 100.0, 140.0, 30.0, 70.0, 30.0, 70.0);
    make_node(base + 1, 0.0, 0.0, 0.0, 0, 0, 0, scene_stale_a, root);
    make_child(base + 1, 0, 1, 0, 20.0, 30.0, 30.0, 70.0, 30.0, 70.0);
    make_node(base + 2, 0.0, 0.0, 0.0, 0, 0, 0, scene_stale_b, root);
    make_child(base + 2, 0, 1, 0, 0.0, 10.0, 30.0, 70.0, 30.0, 70.0);
    make_node(scene_stale_x, 0.0, 0.0, 0.0, 0, 0, 0, x_base, base + 0);
    make_child(scene_stale_x, 0, 2, 1, 100.0, 140.0, 30.0, 70.0, 30.0, 70.0);
    make_node(scene_stale_a, 0.0, 0.0, 0.0, 0, 0, 0, a_base, base + 1);
    make_child(scene_stale_a, 0, 2, 1, 20.0, 30.0, 30.0, 70.0, 30.0, 70.0);
    make_node(scene_stale_b, 0.0, 0.0, 0.0, 0, 0, 0, b_base, base + 2);
    make_child(scene_stale_b, 0, 2, 1, 0.0, 10.0, 30.0, 70.0, 30.0, 70.0);
    return root;
  endfunction

  // Five lines behind one root, one for each of the directions +x, -x, +y, -y and +z,
  // each under a gate node of its own: scene_held[0], [3] and [4] share a cache set, [1]
  // and [2] lie in other sets. A ray along the direction from (50, 40, 50) or (40, 50, 50)
  // reaches the line and its leaf; from (50, 60, 50) or (60, 50, 50) it passes the gate
  // beside the line's box and loads only the root and the gate.
  int scene_held [5];
  int scene_held_leaf [5];
  function automatic int scene_held_way();
    int root = alloc_lines(1);
    int base = alloc_lines(6);
    int area = alloc_lines(3 * 128);
    real low [5][3];
    real high [5][3];
    scene_held[0] = area;
    scene_held[1] = area + 1;
    scene_held[2] = area + 2;
    scene_held[3] = area + 128;
    scene_held[4] = area + 256;
    for (int k = 0; k < 5; k++) begin
      for (int a = 0; a < 3; a++) begin
        low[k][a] = 30.0;
        high[k][a] = 70.0;
      end
    end
    // the gate boxes along each direction
    low[0][0] = 100.0;
    high[0][0] = 140.0;
    low[1][0] = 0.0;
    high[1][0] = 20.0;
    low[2][1] = 100.0;
    high[2][1] = 140.0;
    low[3][1] = 0.0;
    high[3][1] = 20.0;
    low[4][2] = 100.0;
    high[4][2] = 140.0;
    make_node(root, 0.0, 0.0, 0.0, 0, 0, 0, base, 0);
    for (int k = 0; k < 5; k++) begin
      int leaf_base = alloc_lines(6);
      // the line's own box keeps the lower half of the side axis
      int side = (k < 2) ? 1 : 0;
      real gate_high = high[k][side];
      make_child(root, k, 1, 0, low[k][0], high[k][0], low[k][1], high[k][1], low[k][2], high[k][2]);
      high[k][side] = 48.0;
      make_node(base + k, 0.0, 0.0, 0.0, 0, 0, 0, scene_held[k], root);
      make_child(base + k, 0, 1, 0, low[k][0], high[k][0], low[k][1], high[k][1], low[k][2], high[k][2]);
      scene_held_leaf[k] = leaf_base;
      make_node(scene_held[k], 0.0, 0.0, 0.0, 0, 0, 0, leaf_base, base + k);
      make_child(scene_held[k], 0, 2, 1, low[k][0], high[k][0], low[k][1], high[k][1], low[k][2], high[k][2]);
      high[k][side] = gate_high;
    end
    return root;
  endfunction

  // axis ray of scene_held_way along direction k, on the line's side or beside it
  function automatic bit [287:0] ray_held(int k, bit beside);
    real o [3] = '{50.0, 50.0, 50.0};
    real d [3] = '{0.0, 0.0, 0.0};
    int side = (k < 2) ? 1 : 0;
    o[side] = beside ? 60.0 : 40.0;
    d[(k < 2) ? 0 : (k < 4) ? 1 : 2] = (k == 1 || k == 3) ? -1.0 : 1.0;
    return make_ray(o[0], o[1], o[2], d[0], d[1], d[2], 0.0, 1000.0, 8'h0);
  endfunction

  // Three gate nodes under the root, each over four lines side by side in y, each line
  // with one leaf, so that rays can miss on up to twelve lines at once, in twelve sets.
  // A +x ray at y = 64 g + 16 b + 6 reaches scene_fan[4 g + b]; one at y = 64 g + 14
  // passes gate g between its lines and loads only the root and the gate.
  int scene_fan [12];
  int scene_fan_leaf [12];
  function automatic int scene_fan_out();
    int root = alloc_lines(1);
    int gate_base = alloc_lines(6);
    make_node(root, 0.0, 0.0, 0.0, 0, 0, 0, gate_base, 0);
    for (int g = 0; g < 3; g++) begin
      int line_base = alloc_lines(6);
      real gate_low = 64.0 * g;
      make_child(root, g, 1, 0, 100.0, 200.0, gate_low, gate_low + 60.0, 30.0, 70.0);
      make_node(gate_base + g, 0.0, 0.0, 0.0, 0, 0, 0, line_base, root);
      for (int b = 0; b < 4; b++) begin
        int leaf_base = alloc_lines(6);
        real low = gate_low + 16.0 * b;
        scene_fan[4 * g + b] = line_base + b;
        scene_fan_leaf[4 * g + b] = leaf_base;
        make_child(gate_base + g, b, 1, 0, 100.0, 200.0, low, low + 12.0, 30.0, 70.0);
        make_node(line_base + b, 0.0, 0.0, 0.0, 0, 0, 0, leaf_base, gate_base + g);
        make_child(line_base + b, 0, 2, 1, 100.0, 200.0, low, low + 12.0, 30.0, 70.0);
      end
    end
    return root;
  endfunction

  // +x ray of scene_fan_out to line k, or beside the lines of gate k / 4
  function automatic bit [287:0] ray_fan(int k, bit beside);
    real y = 64.0 * (k / 4) + (beside ? 14.0 : 16.0 * (k % 4) + 6.0);
    return make_ray(10.0, y, 50.0, 1.0, 0.0, 0.0, 0.0, 1000.0, 8'h0);
  endfunction

  int bench_id = 'hf00000;

  function automatic int next_bench_id();
    return bench_id++;
  endfunction

  function automatic bit [287:0] ray_plus_x(bit [7:0] flags = 8'h0);
    return make_ray(50.0, 50.0 + real'($urandom % 8) * 0.25, 50.0 - real'($urandom % 8) * 0.25,
                    1.0, 0.0078125, -0.00390625, 0.0, 1000.0, flags);
  endfunction

  function automatic bit [287:0] ray_minus_x(bit [7:0] flags = 8'h0);
    return make_ray(50.0, 50.0 + real'($urandom % 8) * 0.25, 50.0, -1.0, 0.00390625, 0.0078125, 0.0, 1000.0, flags);
  endfunction

  // ray with its reciprocal direction and t_max given as binary32 patterns
  function automatic bit [287:0] ray_raw(real ox, real oy, real oz, bit [31:0] rx, bit [31:0] ry,
                                         bit [31:0] rz, bit [31:0] tmax);
    bit [287:0] r = make_ray(ox, oy, oz, 1.0, 1.0, 1.0, 0.0, 1.0, 8'h0);
    r[159:128] = rx;
    r[191:160] = ry;
    r[223:192] = rz;
    r[287:256] = tmax;
    return r;
  endfunction

  // -------------------------------------------------------------------------
  // runs

  `include "rt_tb_runs.svh"
  `include "rt_tb_cover.svh"

  // -------------------------------------------------------------------------
  // sequence of a run

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("trace=%d", trace_left));
    void'($urandom(seed));
    $display("run %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);

    // Both resets fall before the first clock edge, so the reset synchronizers clear at
    // once whatever state the flops start in.
    #0.01;
    rst_n = 1'b0;
    hresetn = 1'b0;
    core_reset_active = 1'b1;
    core_outputs_reset = 1'b1;
    fabric_reset_active = 1'b1;
    #20;
    @(negedge hclk);
    hresetn = 1'b1;
    fabric_reset_active = 1'b0;
    @(negedge clk);
    rst_n = 1'b1;
    core_reset_active = 1'b0;
    core_outputs_reset = 1'b0;
    clocks(4);
    case (test_name)
      "workload":     run_workload();
      "offon":        run_offon();
      "core_reset":   run_core_reset();
      "fabric_reset": run_fabric_reset();
      "backpressure": run_backpressure();
      "misses":       run_misses();
      "updates":      run_updates();
      "deep":         run_deep();
      "power":        run_power();
      "power_faults": run_power_faults();
      "refit":        run_refit();
      "special_inputs": run_special_inputs();
      default:        fail($sformatf("unknown run %s", test_name));
    endcase
    finish_run();
  end

  task automatic finish_run();
    sb_final();
    $display("rays %0d taken, %0d results, %0d lost to resets, %0d leaf references, %0d node requests, %0d cycles",
             count_rays, count_results, count_lost, count_leaves, l1.requests_total, cycle);
    $display("end codes: finished %0d, first hit %0d, end ray %0d, fill error %0d, overflow %0d, rejected %0d",
             count_code[0], count_code[1], count_code[2], count_code[3], count_code[4], count_code[5]);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  endtask

  // stop early once the errors stop telling anything new
  initial begin
    wait (errors >= 200);
    finish_run();
  end

  initial begin
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    wait (cycle >= watchdog_cycles);
    fail($sformatf("watchdog: run %s still going after %0d cycles", test_name, watchdog_cycles));
    finish_run();
  end

endmodule
