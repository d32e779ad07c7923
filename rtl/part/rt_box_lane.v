// One slab-test lane: six plane bounds of one child box (L1, L2), then entry, hit and
// entry key (L3), all on 18-bit ordered codes. Entry is the largest near bound and
// t_min, picked one-hot from all pairwise compares. The child hits when entry lies at
// or below every far bound and t_max, which are compared side by side instead of
// forming the exit first.

module rt_box_lane (
  input          clk_l1,
  input          clk_l2,

  // L1
  input  [47:0]  box,
  input  [29:0]  offset_term,
  input  [2:0]   carry_high,
  input  [2:0]   carry_low,
  input  [26:0]  shift_select,
  input  [2:0]   dir_neg,

  // L2
  input  [26:0]  mant_low,
  input  [26:0]  mant_high,
  input  [32:0]  triple_low,
  input  [32:0]  triple_high,
  input  [32:0]  exp_low,
  input  [2:0]   exp_carry,
  input  [2:0]   dir_zero,
  input  [2:0]   dir_inf,
  input  [2:0]   free,

  // L3
  input  [1:0]   child_type,
  input  [17:0]  tmin_order,
  input  [17:0]  tmax_order,
  input          tmin_inf,
  input          tmax_neg_inf,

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
      wire [7:0] plane_near = box[16 * axis +: 8];
      wire [7:0] plane_far = box[16 * axis + 8 +: 8];

      rt_box_plane #(.UPPER(0)) u_near (
        .clk_l1      (clk_l1),
        .plane       (plane_near),
        .offset_term (offset_term[10 * axis +: 10]),
        .carry_high  (carry_high[axis]),
        .carry_low   (carry_low[axis]),
        .shift_select (shift_select[9 * axis +: 9]),
        .dir_neg     (dir_neg[axis]),
        .mant_low    (mant_low[9 * axis +: 9]),
        .mant_high   (mant_high[9 * axis +: 9]),
        .triple_low  (triple_low[11 * axis +: 11]),
        .triple_high (triple_high[11 * axis +: 11]),
        .exp_low     (exp_low[11 * axis +: 11]),
        .exp_carry   (exp_carry[axis]),
        .dir_zero    (dir_zero[axis]),
        .dir_inf     (dir_inf[axis]),
        .free        (free[axis]),
        .bound_order (near_order[axis])
      );

      rt_box_plane #(.UPPER(1)) u_far (
        .clk_l1      (clk_l1),
        .plane       (plane_far),
        .offset_term (offset_term[10 * axis +: 10]),
        .carry_high  (carry_high[axis]),
        .carry_low   (carry_low[axis]),
        .shift_select (shift_select[9 * axis +: 9]),
        .dir_neg     (dir_neg[axis]),
        .mant_low    (mant_low[9 * axis +: 9]),
        .mant_high   (mant_high[9 * axis +: 9]),
        .triple_low  (triple_low[11 * axis +: 11]),
        .triple_high (triple_high[11 * axis +: 11]),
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

  // L3: entry, one-hot over the near bounds and t_min; ties go to the lower index
  wire [17:0] candidate [0:3];

  assign candidate[0] = near_q[0];
  assign candidate[1] = near_q[1];
  assign candidate[2] = near_q[2];
  assign candidate[3] = tmin_order;

  wire ge01 = candidate[0] >= candidate[1];
  wire ge02 = candidate[0] >= candidate[2];
  wire ge03 = candidate[0] >= candidate[3];
  wire ge12 = candidate[1] >= candidate[2];
  wire ge13 = candidate[1] >= candidate[3];
  wire ge23 = candidate[2] >= candidate[3];

  wire [3:0] largest;

  assign largest[0] = ge01 & ge02 & ge03;
  assign largest[1] = ~ge01 & ge12 & ge13;
  assign largest[2] = ~ge02 & ~ge12 & ge23;
  assign largest[3] = ~ge03 & ~ge13 & ~ge23;

  wire [17:0] entry = ({18{largest[0]}} & candidate[0])
                    | ({18{largest[1]}} & candidate[1])
                    | ({18{largest[2]}} & candidate[2])
                    | ({18{largest[3]}} & candidate[3]);

  // L3: entry against each exit limit
  wire below_far0 = entry <= far_q[0];
  wire below_far1 = entry <= far_q[1];
  wire below_far2 = entry <= far_q[2];
  wire below_tmax = entry <= tmax_order;

  // L3: an infinite entry or exit comes from one of the bounds, so it is found there
  wire entry_inf = (near_q[0] == ORDER_POS_INF) || (near_q[1] == ORDER_POS_INF) || (near_q[2] == ORDER_POS_INF) || tmin_inf;
  wire exit_neg_inf = (far_q[0] == ORDER_NEG_INF) || (far_q[1] == ORDER_NEG_INF) || (far_q[2] == ORDER_NEG_INF) || tmax_neg_inf;

  wire type_hit = (child_type == 2'd1) || (child_type == 2'd2);

  assign hit = type_hit && below_far0 && below_far1 && below_far2 && below_tmax && !entry_inf && !exit_neg_inf;

  // L3: key from a positive entry, truncated to 8 fraction bits
  wire entry_positive = entry[17] && (entry[16:0] != 17'd0);

  assign key = entry_positive ? entry[16:1] : 16'd0;

endmodule
