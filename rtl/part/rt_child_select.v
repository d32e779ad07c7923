// Child select: turns a tested node into the ray's next state over CS1, CS2 and W.
// CS1 picks the unvisited hit child with the smallest entry key (ties to the lower
// index). CS2 decides: descend into an internal child, stay on the node to hand off
// a leaf, or backtrack to the parent when nothing is left. W writes the state and
// trail level and hands the leaf to the output register. It never waits: a leaf that
// finds the register full, or the ray at 15 outstanding leaves, stays in the trail
// and the step is repeated later.
module rt_child_select (
  input             clk,
  input             rst_n,
  input             scan_en,

  // CS1: box tester output and sideband
  input             test_valid,
  input      [5:0]  test_hit,
  input      [95:0] test_key,
  input      [5:0]  side_slot,
  input      [4:0]  side_depth,
  input      [5:0]  side_mask,
  input      [25:0] side_base_line,
  input      [25:0] side_parent_line,
  input      [11:0] side_types,
  input      [23:0] side_counts,
  input      [23:0] side_ray_id,

  // W: slot lookups
  output     [5:0]  step_slot,
  input             finished,
  input             leaf_full,
  input             first_hit,

  output            step_valid,
  output            step_finish,
  output     [2:0]  step_code,
  output            step_leaf,

  output            state_write,
  output     [63:0] state_word,
  output     [63:0] state_mask,
  output     [4:0]  trail_depth,
  output     [5:0]  trail_level,

  output            leaf_valid,
  input             leaf_ready,
  output     [60:0] leaf_data
);

  // CS1: unvisited hit children
  reg [5:0] usable;
  reg [5:0] leaf_type;
  integer i;
  integer j;
  always @(*) begin
    for (i = 0; i < 6; i = i + 1) begin
      usable[i] = side_types[2 * i +: 2] == 2'd1 || side_types[2 * i +: 2] == 2'd2;
      leaf_type[i] = side_types[2 * i +: 2] == 2'd2;
    end
  end

  wire [5:0] unvisited = side_mask & test_hit & usable;

  // nearest: a child wins when it beats every other unvisited child
  reg [5:0] nearest;
  always @(*) begin
    for (i = 0; i < 6; i = i + 1) begin
      nearest[i] = unvisited[i];
      for (j = 0; j < 6; j = j + 1) begin
        if (j < i) begin
          if (unvisited[j] && test_key[16 * j +: 16] <= test_key[16 * i +: 16]) begin
            nearest[i] = 1'b0;
          end
        end else if (j > i) begin
          if (unvisited[j] && test_key[16 * j +: 16] < test_key[16 * i +: 16]) begin
            nearest[i] = 1'b0;
          end
        end
      end
    end
  end

  // CS2 register
  reg        cs2_valid_q;
  reg [5:0]  cs2_slot_q;
  reg [4:0]  cs2_depth_q;
  reg [5:0]  cs2_unvisited_q;
  reg [5:0]  cs2_nearest_q;
  reg [5:0]  cs2_leaf_type_q;
  reg [25:0] cs2_base_line_q;
  reg [25:0] cs2_parent_line_q;
  reg [23:0] cs2_counts_q;
  reg [23:0] cs2_ray_id_q;

  wire cs2_clk;
  rt_clock_gate u_cs2_gate (
    .clk     (clk),
    .enable  (test_valid),
    .test_en (scan_en),
    .gclk    (cs2_clk)
  );

  always @(posedge cs2_clk) begin
    cs2_slot_q <= side_slot;
    cs2_depth_q <= side_depth;
    cs2_unvisited_q <= unvisited;
    cs2_nearest_q <= nearest;
    cs2_leaf_type_q <= leaf_type;
    cs2_base_line_q <= side_base_line;
    cs2_parent_line_q <= side_parent_line;
    cs2_counts_q <= side_counts;
    cs2_ray_id_q <= side_ray_id;
  end

  // CS2: the decision
  reg [2:0] child_index;
  reg [3:0] child_count;
  always @(*) begin
    child_index = 3'd0;
    child_count = 4'd0;
    for (i = 0; i < 6; i = i + 1) begin
      if (cs2_nearest_q[i]) begin
        child_index = child_index | i[2:0];
        child_count = child_count | cs2_counts_q[4 * i +: 4];
      end
    end
  end

  wire        empty = cs2_unvisited_q == 6'd0;
  wire        child_leaf = |(cs2_nearest_q & cs2_leaf_type_q);
  wire        descend = ~empty & ~child_leaf;
  wire        overflow = descend & (cs2_depth_q == 5'd20);
  wire        at_root = cs2_parent_line_q == 26'd0;
  wire        backtrack = empty & ~at_root;
  wire [25:0] child_line = cs2_base_line_q + {23'd0, child_index};

  // a leaf stays in the trail until W knows it was handed off
  wire [5:0]  keep = child_leaf ? cs2_unvisited_q : cs2_unvisited_q & ~cs2_nearest_q;

  // W register
  reg        w_valid_q;
  reg [5:0]  w_slot_q;
  reg [4:0]  w_depth_q;
  reg [5:0]  w_keep_q;
  reg [5:0]  w_leaf_bit_q;
  reg        w_move_q;
  reg        w_return_q;
  reg [25:0] w_line_q;
  reg [4:0]  w_next_depth_q;
  reg        w_finish_q;
  reg        w_overflow_q;
  reg [3:0]  w_count_q;
  reg [23:0] w_ray_id_q;

  wire w_clk;
  rt_clock_gate u_w_gate (
    .clk     (clk),
    .enable  (cs2_valid_q),
    .test_en (scan_en),
    .gclk    (w_clk)
  );

  always @(posedge w_clk) begin
    w_slot_q <= cs2_slot_q;
    w_depth_q <= cs2_depth_q;
    w_keep_q <= keep;
    w_leaf_bit_q <= child_leaf ? cs2_nearest_q : 6'd0;
    w_move_q <= (descend & ~overflow) | backtrack;
    w_return_q <= ~descend;
    w_line_q <= backtrack ? cs2_parent_line_q : child_line;
    w_next_depth_q <= backtrack ? cs2_depth_q - 5'd1 : cs2_depth_q + 5'd1;
    w_finish_q <= overflow | (empty & at_root);
    w_overflow_q <= overflow;
    w_count_q <= child_count;
    w_ray_id_q <= cs2_ray_id_q;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      cs2_valid_q <= 1'b0;
      w_valid_q <= 1'b0;
    end else begin
      cs2_valid_q <= test_valid;
      w_valid_q <= cs2_valid_q;
    end
  end

  // W: hand off the leaf only into an empty register, never for an ended ray
  reg leaf_valid_q;

  wire take = w_valid_q & (w_leaf_bit_q != 6'd0) & ~leaf_valid_q & ~leaf_full & ~finished;

  assign step_slot = w_slot_q;
  assign step_valid = w_valid_q;
  assign step_finish = w_finish_q;
  assign step_code = w_overflow_q ? 3'd4 : 3'd0;
  assign step_leaf = take;

  assign state_write = w_valid_q & ~w_finish_q;
  assign state_word = {w_return_q, w_next_depth_q, 32'd0, w_line_q};
  assign state_mask = {1'b1, {5{w_move_q}}, 32'd0, {26{w_move_q}}};

  assign trail_depth = w_depth_q;
  assign trail_level = w_keep_q & ~(take ? w_leaf_bit_q : 6'd0);

  // leaf output register
  reg [60:0] leaf_q;

  wire leaf_clk;
  rt_clock_gate u_leaf_gate (
    .clk     (clk),
    .enable  (take),
    .test_en (scan_en),
    .gclk    (leaf_clk)
  );

  always @(posedge leaf_clk) begin
    leaf_q <= {first_hit, w_count_q, w_line_q, w_slot_q, w_ray_id_q};
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      leaf_valid_q <= 1'b0;
    end else if (take) begin
      leaf_valid_q <= 1'b1;
    end else if (leaf_ready) begin
      leaf_valid_q <= 1'b0;
    end
  end

  assign leaf_valid = leaf_valid_q;
  assign leaf_data = leaf_q;

endmodule
