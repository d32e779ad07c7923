// Traversal partition: 64 rays in flight over a six-wide BVH with its own node cache.
// Rays are picked one a cycle, look up their node in the cache, and run through the
// box tester and child select; misses park until the fill arrives.

module rt_part #(
  parameter LANES = 3
) (
  input          clk,
  input          rst_n,
  input          scan_en,
  input  [3:0]   scan_in,
  output [3:0]   scan_out,

  input  [25:0]  root_line,
  input          cache_inv,

  input          ray_valid,
  output         ray_ready,
  input  [287:0] ray_data,

  output         res_valid,
  input          res_ready,
  output [31:0]  res_data,

  output         leaf_valid,
  input          leaf_ready,
  output [60:0]  leaf_data,

  input          upd_valid,
  output         upd_ready,
  input  [44:0]  upd_data,

  output         nreq_valid,
  input          nreq_ready,
  output [28:0]  nreq_data,

  input          fill_valid,
  output         fill_ready,
  input  [516:0] fill_data,

  output         idle,
  output         ev_node_test,
  output         ev_miss,
  output         ev_fill_drop,
  output         ev_upd_drop
);

  // Sideband through the box tester: slot, depth, unvisited mask at entry, child
  // base and parent lines, child types and counts, ray id.
  localparam SIDE_W = 129;

  // scan chains are stitched after placement
  assign scan_out = 4'd0;

  // Register rst_n once and reset every unit from this flop, so the top's reset
  // register drives a single load. The incoming rst_n also gates the units' reset
  // through a cell of its own, so the units are in reset from the moment rst_n is low,
  // whatever state the flop starts in, and leave it one edge after rst_n rises. Without
  // the gate the units ran their first edge out of reset from a random start (the
  // gate-level runs from random start states of the top's sign-off run rt_tile). The
  // constraints give the gate's path from rst_n two cycles, with the reason there.
  reg reset_n_q;
  wire reset_n;

  always @(posedge clk) begin
    reset_n_q <= rst_n;
  end

  AND2x2_ASAP7_75t_R u_reset_gate (
    .A (reset_n_q),
    .B (rst_n),
    .Y (reset_n)
  );

  // Scope of the checks. Every check in the partition states a property of functional
  // operation. It is live from the partition's reset until scan_en rises, and off from
  // then until the next reset: in scan shift the flops hold chain data, and the
  // power-up after a shift resets them before anything reads them. checks_off falls
  // with reset_n, so the reset that ends a shift is checked again. Only assertions read
  // checks_off, so synthesis keeps none of this (as rt_step_check).
  reg  checks_shifted_q;
  wire checks_off;

  always @(posedge clk) begin
    if (!reset_n) begin
      checks_shifted_q <= 1'b0;
    end else if (scan_en) begin
      checks_shifted_q <= 1'b1;
    end
  end

  assign checks_off = reset_n & (scan_en | checks_shifted_q);

  // The handshakes are ANDed with reset_n_q, so they are low from the first edge of
  // a reset on, as the units are by the second edge at the latest.
  wire unit_ray_ready;
  wire unit_res_valid;
  wire unit_leaf_valid;
  wire unit_upd_ready;
  wire unit_nreq_valid;
  wire unit_fill_ready;

  assign ray_ready = unit_ray_ready & reset_n_q;
  assign res_valid = unit_res_valid & reset_n_q;
  assign leaf_valid = unit_leaf_valid & reset_n_q;
  assign upd_ready = unit_upd_ready & reset_n_q;
  assign nreq_valid = unit_nreq_valid & reset_n_q;
  assign fill_ready = unit_fill_ready & reset_n_q;

  // node cache outcomes
  wire         park_valid;
  wire [5:0]   park_slot;
  wire         retry_valid;
  wire [5:0]   retry_slot;
  wire         credit_miss;
  wire         hold_pick;
  wire         issue_valid;
  wire [5:0]   issue_slot;
  wire [63:0]  issue_state;
  wire [511:0] node_data;
  wire         wake_valid;
  wire [63:0]  wake_mask;
  wire         wake_error;
  wire         release_valid;
  wire [5:0]   result_slot;
  wire         cache_idle;

  // slot table
  wire [63:0]  ready_set;
  wire [63:0]  ready_kill;
  wire [63:0]  busy;
  wire [63:0]  result_candidate;

  // P: pick
  wire         pick_valid;
  wire [5:0]   pick_slot;
  wire [63:0]  pick_grant;

  rt_scheduler #(
    .LANES (LANES)
  ) u_scheduler (
    .clk          (clk),
    .rst_n        (reset_n),
    .checks_off   (checks_off),
    .ready_set    (ready_set),
    .ready_kill   (ready_kill),
    .hold_pick    (hold_pick),
    .credit_miss  (credit_miss),
    .credit_issue (issue_valid),
    .pick_valid   (pick_valid),
    .pick_slot    (pick_slot),
    .pick_grant   (pick_grant)
  );

  // R: state word of the picked slot goes to the node cache
  reg        lookup_valid_q;
  reg [5:0]  lookup_slot_q;

  always @(posedge clk) begin
    if (!reset_n) begin
      lookup_valid_q <= 1'b0;
    end else begin
      lookup_valid_q <= pick_valid;
    end
  end

  always @(posedge clk) begin
    lookup_slot_q <= pick_slot;
  end

  // ray store ports
  wire [63:0]  state_data;
  wire [255:0] static_data;
  wire         result_request;
  wire         result_grant;
  wire         new_static_request;
  wire         new_static_grant;
  wire [5:0]   new_slot;
  wire [255:0] new_static_data;
  wire         new_state_request;
  wire         new_state_grant;
  wire [63:0]  new_state_word;
  wire         step_state_write;
  wire [5:0]   step_slot;
  wire [63:0]  step_word;
  wire [63:0]  step_mask;
  wire         distance_write;
  wire [5:0]   apply_slot;
  wire [31:0]  apply_distance;

  rt_ray_store u_ray_store (
    .clk                (clk),
    .issue_valid        (issue_valid),
    .issue_slot         (issue_slot),
    .result_request     (result_request),
    .result_slot        (result_slot),
    .result_grant       (result_grant),
    .new_static_request (new_static_request),
    .new_slot           (new_slot),
    .new_static_data    (new_static_data),
    .new_static_grant   (new_static_grant),
    .static_data        (static_data),
    .pick_valid         (pick_valid),
    .pick_slot          (pick_slot),
    .state_data         (state_data),
    .step_write         (step_state_write),
    .step_slot          (step_slot),
    .step_word          (step_word),
    .step_mask          (step_mask),
    .update_write       (distance_write),
    .update_slot        (apply_slot),
    .update_distance    (apply_distance),
    .new_state_request  (new_state_request),
    .new_state_word     (new_state_word),
    .new_state_grant    (new_state_grant)
  );

  // R to X: node cache
  rt_node_cache #(
    .LANES (LANES)
  ) u_node_cache (
    .clk           (clk),
    .rst_n         (reset_n),
    .checks_off    (checks_off),
    .scan_en       (scan_en),
    .cache_inv     (cache_inv),
    .lookup_valid  (lookup_valid_q),
    .lookup_slot   (lookup_slot_q),
    .lookup_state  (state_data),
    .park_valid    (park_valid),
    .park_slot     (park_slot),
    .retry_valid   (retry_valid),
    .retry_slot    (retry_slot),
    .credit_miss   (credit_miss),
    .hold_pick     (hold_pick),
    .issue_valid   (issue_valid),
    .issue_slot    (issue_slot),
    .issue_state   (issue_state),
    .node_data     (node_data),
    .wake_valid    (wake_valid),
    .wake_mask     (wake_mask),
    .wake_error    (wake_error),
    .release_valid (release_valid),
    .release_slot  (result_slot),
    .nreq_valid    (unit_nreq_valid),
    .nreq_ready    (nreq_ready),
    .nreq_data     (nreq_data),
    .fill_valid    (fill_valid),
    .fill_ready    (unit_fill_ready),
    .fill_data     (fill_data),
    .idle          (cache_idle),
    .ev_miss       (ev_miss),
    .ev_fill_drop  (ev_fill_drop)
  );

  // X: issue state held for D
  reg        test_valid_q;
  reg [5:0]  test_slot_q;
  reg [4:0]  test_depth_q;
  reg        test_return_q;
  reg [31:0] test_distance_q;

  wire issue_clk;
  rt_clock_gate u_issue_gate (
    .clk     (clk),
    .enable  (issue_valid),
    .test_en (scan_en),
    .gclk    (issue_clk)
  );

  always @(posedge issue_clk) begin
    test_slot_q <= issue_slot;
    test_depth_q <= issue_state[62:58];
    test_return_q <= issue_state[63];
    test_distance_q <= issue_state[57:26];
  end

  // The event has a flop of its own: test_valid_q also fans out into the box tester,
  // and the output budget leaves no time for that load.
  reg node_test_q;

  always @(posedge clk) begin
    if (!reset_n) begin
      test_valid_q <= 1'b0;
      node_test_q <= 1'b0;
    end else begin
      test_valid_q <= issue_valid;
      node_test_q <= issue_valid;
    end
  end

  assign ev_node_test = node_test_q;

  // trail level of the node's depth, read at X
  wire [5:0] trail_read_level;
  wire [4:0] trail_write_depth;
  wire [5:0] trail_write_level;
  wire       step_valid;

  rt_trail_store u_trail_store (
    .clk         (clk),
    .read_valid  (issue_valid),
    .read_slot   (issue_slot),
    .read_depth  (test_depth_q),
    .read_level  (trail_read_level),
    .write_valid (step_valid),
    .write_slot  (step_slot),
    .write_depth (trail_write_depth),
    .write_level (trail_write_level)
  );

  // D: every child is unvisited on the first visit of a node
  wire [5:0] entry_mask = test_return_q ? trail_read_level : 6'b111111;

  wire [SIDE_W-1:0] side_in = {
    static_data[23:0],
    node_data[507:472],
    node_data[471:446],
    node_data[439:414],
    entry_mask,
    test_depth_q,
    test_slot_q
  };

  wire              test_out_valid;
  wire [5:0]        test_hit;
  wire [95:0]       test_key;
  wire [SIDE_W-1:0] side_out;

  rt_box_tester #(
    .LANES  (LANES),
    .SIDE_W (SIDE_W)
  ) u_box_tester (
    .clk       (clk),
    .rst_n     (reset_n),
    .checks_off (checks_off),
    .scan_en   (scan_en),
    .in_valid  (test_valid_q),
    .in_node   (node_data),
    .in_ray    (static_data),
    .in_tmax   (test_distance_q),
    .in_side   (side_in),
    .out_valid (test_out_valid),
    .out_hit   (test_hit),
    .out_key   (test_key),
    .out_side  (side_out)
  );

  // child types and counts are interleaved in the node; split them here
  reg [11:0] side_types;
  reg [23:0] side_counts;
  integer c;
  always @(*) begin
    for (c = 0; c < 6; c = c + 1) begin
      side_types[2 * c +: 2] = side_out[69 + 6 * c +: 2];
      side_counts[4 * c +: 4] = side_out[71 + 6 * c +: 4];
    end
  end

  // CS1 to W
  wire        step_finish;
  wire [2:0]  step_code;
  wire        step_leaf;
  wire        leaf_finished;
  wire        leaf_full;
  wire        leaf_first_hit;
  wire        apply_valid;
  wire        apply_finish;

  // an update that ends the ray in this very cycle counts as ended
  wire step_finished = leaf_finished | (apply_valid & apply_finish & (apply_slot == step_slot));

  rt_child_select u_child_select (
    .clk              (clk),
    .rst_n            (reset_n),
    .scan_en          (scan_en),
    .test_valid       (test_out_valid),
    .test_hit         (test_hit),
    .test_key         (test_key),
    .side_slot        (side_out[5:0]),
    .side_depth       (side_out[10:6]),
    .side_mask        (side_out[16:11]),
    .side_base_line   (side_out[42:17]),
    .side_parent_line (side_out[68:43]),
    .side_types       (side_types),
    .side_counts      (side_counts),
    .side_ray_id      (side_out[128:105]),
    .step_slot        (step_slot),
    .finished         (step_finished),
    .leaf_full        (leaf_full),
    .first_hit        (leaf_first_hit),
    .step_valid       (step_valid),
    .step_finish      (step_finish),
    .step_code        (step_code),
    .step_leaf        (step_leaf),
    .state_write      (step_state_write),
    .state_word       (step_word),
    .state_mask       (step_mask),
    .trail_depth      (trail_write_depth),
    .trail_level      (trail_write_level),
    .leaf_valid       (unit_leaf_valid),
    .leaf_ready       (leaf_ready),
    .leaf_data        (leaf_data)
  );

  // new rays
  wire        alloc_valid;
  wire [5:0]  alloc_slot;
  wire        alloc_first_hit;
  wire [3:0]  alloc_check;
  wire        start_valid;
  wire        start_reject;
  wire        ray_full;

  rt_ray_input u_ray_input (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .ray_valid       (ray_valid),
    .ray_ready       (unit_ray_ready),
    .ray_data        (ray_data),
    .root_line       (root_line),
    .busy            (busy),
    .alloc_valid     (alloc_valid),
    .alloc_slot      (alloc_slot),
    .alloc_first_hit (alloc_first_hit),
    .alloc_check     (alloc_check),
    .static_request  (new_static_request),
    .static_grant    (new_static_grant),
    .slot            (new_slot),
    .static_data     (new_static_data),
    .state_request   (new_state_request),
    .state_grant     (new_state_grant),
    .state_word      (new_state_word),
    .start_valid     (start_valid),
    .start_reject    (start_reject),
    .full            (ray_full)
  );

  // updates
  wire [5:0] check_slot;
  wire       check_busy;
  wire [3:0] check_bits;
  wire       check_first_hit;
  wire       result_holding;
  wire       apply_hit;
  wire       apply_leaf_done;
  wire [2:0] apply_code;
  wire       update_full;

  rt_update_input u_update_input (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .upd_valid       (upd_valid),
    .upd_ready       (unit_upd_ready),
    .upd_data        (upd_data),
    .check_slot      (check_slot),
    .check_busy      (check_busy),
    .check_bits      (check_bits),
    .check_first_hit (check_first_hit),
    .result_holding  (result_holding),
    .result_slot     (result_slot),
    .port_busy       (step_state_write),
    .apply_valid     (apply_valid),
    .apply_slot      (apply_slot),
    .apply_hit       (apply_hit),
    .apply_leaf_done (apply_leaf_done),
    .apply_finish    (apply_finish),
    .apply_code      (apply_code),
    .distance_write  (distance_write),
    .distance        (apply_distance),
    .ev_upd_drop     (ev_upd_drop),
    .full            (update_full)
  );

  // per-slot state
  wire       result_hit;
  wire [2:0] result_code;

  rt_slot_table u_slot_table (
    .clk              (clk),
    .rst_n            (reset_n),
    .alloc_valid      (alloc_valid),
    .alloc_slot       (alloc_slot),
    .alloc_first_hit  (alloc_first_hit),
    .alloc_check      (alloc_check),
    .start_valid      (start_valid),
    .start_slot       (new_slot),
    .start_reject     (start_reject),
    .pick_grant       (pick_grant),
    .step_valid       (step_valid),
    .step_slot        (step_slot),
    .step_finish      (step_finish),
    .step_code        (step_code),
    .step_leaf        (step_leaf),
    .retry_valid      (retry_valid),
    .retry_slot       (retry_slot),
    .wake_valid       (wake_valid),
    .wake_mask        (wake_mask),
    .wake_error       (wake_error),
    .update_valid     (apply_valid),
    .update_slot      (apply_slot),
    .update_hit       (apply_hit),
    .update_leaf_done (apply_leaf_done),
    .update_finish    (apply_finish),
    .update_code      (apply_code),
    .release_valid    (release_valid),
    .release_slot     (result_slot),
    .ready_set        (ready_set),
    .ready_kill       (ready_kill),
    .busy             (busy),
    .result_candidate (result_candidate),
    .check_slot       (check_slot),
    .check_busy       (check_busy),
    .check_bits       (check_bits),
    .check_first_hit  (check_first_hit),
    .leaf_slot        (step_slot),
    .leaf_finished    (leaf_finished),
    .leaf_full        (leaf_full),
    .leaf_first_hit   (leaf_first_hit),
    .result_slot      (result_slot),
    .result_hit       (result_hit),
    .result_code      (result_code)
  );

  // results
  rt_result_stage u_result_stage (
    .clk           (clk),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .candidate     (result_candidate),
    .read_request  (result_request),
    .read_grant    (result_grant),
    .slot          (result_slot),
    .static_data   (static_data),
    .hit           (result_hit),
    .code          (result_code),
    .res_valid     (unit_res_valid),
    .res_ready     (res_ready),
    .res_data      (res_data),
    .release_valid (release_valid),
    .holding       (result_holding)
  );

  rt_step_check u_step_check (
    .clk         (clk),
    .rst_n       (reset_n),
    .checks_off  (checks_off),
    .pick_grant  (pick_grant),
    .step_valid  (step_valid),
    .step_slot   (step_slot),
    .park_valid  (park_valid),
    .park_slot   (park_slot),
    .retry_valid (retry_valid),
    .retry_slot  (retry_slot),
    .wake_valid  (wake_valid),
    .wake_mask   (wake_mask)
  );

  // idle is registered for the output budget; the top waits longer than that anyway
  reg idle_q;

  always @(posedge clk) begin
    if (!reset_n) begin
      idle_q <= 1'b0;
    end else begin
      idle_q <= ~|busy & cache_idle & ~ray_full & ~update_full;
    end
  end

  assign idle = idle_q;

  // rst_n stays low for at least two edges, as the two-cycle path through u_reset_gate
  // needs
  assert property (@(posedge clk) disable iff (checks_off !== 1'b0) $fell(rst_n) |=> !rst_n);

endmodule
