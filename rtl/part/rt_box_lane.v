// One slab-test lane: six plane bounds of one child box (L1, L2), then entry, exit,
// hit and entry key (L3). Entry is the largest near bound and t_min, exit the smallest
// far bound and t_max, all as 18-bit ordered codes.

module rt_box_lane (
  input          clk_l1,
  input          clk_l2,

  // L1
  input  [47:0]  box,
  input  [29:0]  offset_term,
  input  [2:0]   carry_high,
  input  [2:0]   carry_low,
  input  [11:0]  shift_clamp,
  input  [2:0]   dir_neg,

  // L2
  input  [26:0]  mant_low,
  input  [26:0]  mant_high,
  input  [32:0]  exp_low,
  input  [2:0]   exp_carry,
  input  [2:0]   dir_zero,
  input  [2:0]   dir_inf,
  input  [2:0]   free,

  // L3
  input  [1:0]   child_type,
  input  [17:0]  tmin_order,
  input  [17:0]  tmax_order,

  output         hit,
  output [15:0]  key
);

  localparam [17:0] ORDER_POS_INF = 18'h3FE00;
  localparam [17:0] ORDER_NEG_INF = 18'h001FF;

  wire [17:0] near_order [0:2];
  wire [17:0] far_order [0:2];

  genvar axis;
  generate
    for (axis = 0; axis < 3; axis = axis + 1) begin : g_axis
      wire [7:0] plane_low = box[16 * axis +: 8];
      wire [7:0] plane_high = box[16 * axis + 8 +: 8];

      rt_box_plane #(.UPPER(0)) u_near (
        .clk_l1      (clk_l1),
        .plane       (dir_neg[axis] ? plane_high : plane_low),
        .offset_term (offset_term[10 * axis +: 10]),
        .carry_high  (carry_high[axis]),
        .carry_low   (carry_low[axis]),
        .shift_clamp (shift_clamp[4 * axis +: 4]),
        .dir_neg     (dir_neg[axis]),
        .mant_low    (mant_low[9 * axis +: 9]),
        .mant_high   (mant_high[9 * axis +: 9]),
        .exp_low     (exp_low[11 * axis +: 11]),
        .exp_carry   (exp_carry[axis]),
        .dir_zero    (dir_zero[axis]),
        .dir_inf     (dir_inf[axis]),
        .free        (free[axis]),
        .bound_order (near_order[axis])
      );

      rt_box_plane #(.UPPER(1)) u_far (
        .clk_l1      (clk_l1),
        .plane       (dir_neg[axis] ? plane_low : plane_high),
        .offset_term (offset_term[10 * axis +: 10]),
        .carry_high  (carry_high[axis]),
        .carry_low   (carry_low[axis]),
        .shift_clamp (shift_clamp[4 * axis +: 4]),
        .dir_neg     (dir_neg[axis]),
        .mant_low    (mant_low[9 * axis +: 9]),
        .mant_high   (mant_high[9 * axis +: 9]),
        .exp_low     (exp_low[11 * axis +: 11]),
        .exp_carry   (exp_carry[axis]),
        .dir_zero    (dir_zero[axis]),
        .dir_inf     (dir_inf[axis]),
        .free        (free[axis]),
        .bound_order (far_order[axis])
      );
    end
  endgenerate

  reg [17:0] near_q [0:2];
  reg [17:0] far_q [0:2];
  integer    index;

  always @(posedge clk_l2) begin
    for (index = 0; index < 3; index = index + 1) begin
      near_q[index] <= near_order[index];
      far_q[index] <= far_order[index];
    end
  end

  // L3: entry and exit
  wire [17:0] near_xy = (near_q[0] > near_q[1]) ? near_q[0] : near_q[1];
  wire [17:0] near_zt = (near_q[2] > tmin_order) ? near_q[2] : tmin_order;
  wire [17:0] entry = (near_xy > near_zt) ? near_xy : near_zt;
  wire [17:0] far_xy = (far_q[0] < far_q[1]) ? far_q[0] : far_q[1];
  wire [17:0] far_zt = (far_q[2] < tmax_order) ? far_q[2] : tmax_order;
  wire [17:0] exit_order = (far_xy < far_zt) ? far_xy : far_zt;

  wire type_hit = (child_type == 2'd1) || (child_type == 2'd2);

  assign hit = type_hit && (entry <= exit_order) && (entry != ORDER_POS_INF) && (exit_order != ORDER_NEG_INF);

  // L3: key from a positive entry, truncated to 8 fraction bits
  wire entry_positive = entry[17] && (entry[16:0] != 17'd0);

  assign key = entry_positive ? entry[16:1] : 16'd0;

endmodule
