// One slab-test lane: six plane bounds of one child box (L1, L2), then entry, exit,
// hit and entry key (L3). Entry is the largest near bound and t_min, exit the smallest
// far bound and t_max, all as ordered codes.

module rt_box_lane (
  input          clk_l1,
  input          clk_l2,

  input  [47:0]  box,
  input  [29:0]  offset_mag,
  input  [2:0]   offset_inexact,
  input  [2:0]   offset_neg,
  input  [11:0]  shift_clamp,
  input  [32:0]  mant_low,
  input  [32:0]  mant_high,
  input  [32:0]  exp_low,
  input  [32:0]  exp_high,
  input  [2:0]   dir_neg,
  input  [2:0]   dir_zero,
  input  [2:0]   dir_inf,
  input  [2:0]   free,

  input  [1:0]   child_type,
  input  [31:0]  tmin_order,
  input  [31:0]  tmax_order,

  output         hit,
  output [15:0]  key
);

  localparam [31:0] ORDER_POS_INF = 32'hFF80_0000;
  localparam [31:0] ORDER_NEG_INF = 32'h007F_FFFF;

  wire [31:0] near_order [0:2];
  wire [31:0] far_order [0:2];

  genvar axis;
  generate
    for (axis = 0; axis < 3; axis = axis + 1) begin : g_axis
      wire [7:0] plane_low = box[16 * axis +: 8];
      wire [7:0] plane_high = box[16 * axis + 8 +: 8];

      rt_box_plane #(.UPPER(0)) u_near (
        .clk_l1         (clk_l1),
        .plane          (dir_neg[axis] ? plane_high : plane_low),
        .offset_mag     (offset_mag[10 * axis +: 10]),
        .offset_inexact (offset_inexact[axis]),
        .offset_neg     (offset_neg[axis]),
        .shift_clamp    (shift_clamp[4 * axis +: 4]),
        .mant_low       (mant_low[11 * axis +: 11]),
        .mant_high      (mant_high[11 * axis +: 11]),
        .exp_low        (exp_low[11 * axis +: 11]),
        .exp_high       (exp_high[11 * axis +: 11]),
        .dir_neg        (dir_neg[axis]),
        .dir_zero       (dir_zero[axis]),
        .dir_inf        (dir_inf[axis]),
        .free           (free[axis]),
        .bound_order    (near_order[axis])
      );

      rt_box_plane #(.UPPER(1)) u_far (
        .clk_l1         (clk_l1),
        .plane          (dir_neg[axis] ? plane_low : plane_high),
        .offset_mag     (offset_mag[10 * axis +: 10]),
        .offset_inexact (offset_inexact[axis]),
        .offset_neg     (offset_neg[axis]),
        .shift_clamp    (shift_clamp[4 * axis +: 4]),
        .mant_low       (mant_low[11 * axis +: 11]),
        .mant_high      (mant_high[11 * axis +: 11]),
        .exp_low        (exp_low[11 * axis +: 11]),
        .exp_high       (exp_high[11 * axis +: 11]),
        .dir_neg        (dir_neg[axis]),
        .dir_zero       (dir_zero[axis]),
        .dir_inf        (dir_inf[axis]),
        .free           (free[axis]),
        .bound_order    (far_order[axis])
      );
    end
  endgenerate

  reg [31:0] near_q [0:2];
  reg [31:0] far_q [0:2];
  integer    index;

  always @(posedge clk_l2) begin
    for (index = 0; index < 3; index = index + 1) begin
      near_q[index] <= near_order[index];
      far_q[index] <= far_order[index];
    end
  end

  // L3: entry and exit
  wire [31:0] near_xy = (near_q[0] > near_q[1]) ? near_q[0] : near_q[1];
  wire [31:0] near_zt = (near_q[2] > tmin_order) ? near_q[2] : tmin_order;
  wire [31:0] entry = (near_xy > near_zt) ? near_xy : near_zt;
  wire [31:0] far_xy = (far_q[0] < far_q[1]) ? far_q[0] : far_q[1];
  wire [31:0] far_zt = (far_q[2] < tmax_order) ? far_q[2] : tmax_order;
  wire [31:0] exit_order = (far_xy < far_zt) ? far_xy : far_zt;

  wire type_hit = (child_type == 2'd1) || (child_type == 2'd2);

  assign hit = type_hit && (entry <= exit_order) && (entry != ORDER_POS_INF) && (exit_order != ORDER_NEG_INF);

  // L3: key from a positive entry, truncated
  wire entry_positive = entry[31] && (entry[30:0] != 31'd0);

  assign key = entry_positive ? entry[30:15] : 16'd0;

endmodule
