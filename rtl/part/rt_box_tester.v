// Box tester: moves the ray into the node's frame once a node, then slab-tests the six
// children LANES at a time in reduced precision, rounding entries down and exits up.
// The node is registered (DR), transformed per axis in T1 and T2, and its children go
// through the lanes in ceil(6 / LANES) groups, one a cycle, each taking three cycles.
// A sideband rides along at the same latency. The arithmetic is given in the box
// tester specification (Arithmetic).

module rt_box_tester #(
  parameter LANES  = 3,
  parameter SIDE_W = 64
) (
  input                   clk,
  input                   rst_n,
  input                   checks_off,
  input                   scan_en,

  // stage D: raw SRAM data, registered here
  input                   in_valid,
  input  [511:0]          in_node,
  input  [255:0]          in_ray,
  input  [31:0]           in_tmax,
  input  [SIDE_W-1:0]     in_side,

  output                  out_valid,
  output [5:0]            out_hit,
  output [95:0]           out_key,
  output [SIDE_W-1:0]     out_side
);

  localparam GROUPS = (6 + LANES - 1) / LANES;

  // control
  reg              dr_valid_q;
  reg              t1_valid_q;
  reg [GROUPS-1:0] feed_q;
  reg [GROUPS-1:0] l2_group_q;
  reg [GROUPS-1:0] l3_group_q;
  reg              out_valid_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      dr_valid_q <= 1'b0;
      t1_valid_q <= 1'b0;
      feed_q <= {GROUPS{1'b0}};
      l2_group_q <= {GROUPS{1'b0}};
      l3_group_q <= {GROUPS{1'b0}};
      out_valid_q <= 1'b0;
    end else begin
      dr_valid_q <= in_valid;
      t1_valid_q <= dr_valid_q;
      feed_q <= {feed_q[GROUPS-2:0], t1_valid_q};
      l2_group_q <= feed_q;
      l3_group_q <= l2_group_q;
      out_valid_q <= l3_group_q[GROUPS-1];
    end
  end

  // nodes at least GROUPS cycles apart
  always @(posedge clk) begin
    if (rst_n && !checks_off && in_valid) begin
      assert (!dr_valid_q && !(GROUPS > 2 && t1_valid_q));
    end
  end

  // clock gates
  wire clk_dr;
  wire clk_t1;
  wire clk_t2;
  wire clk_boxes;
  wire clk_l1;
  wire clk_l2;
  wire clk_axis;
  wire clk_mid;

  rt_clock_gate u_gate_dr (
    .clk     (clk),
    .enable  (in_valid),
    .test_en (scan_en),
    .gclk    (clk_dr)
  );

  rt_clock_gate u_gate_t1 (
    .clk     (clk),
    .enable  (dr_valid_q),
    .test_en (scan_en),
    .gclk    (clk_t1)
  );

  rt_clock_gate u_gate_t2 (
    .clk     (clk),
    .enable  (t1_valid_q),
    .test_en (scan_en),
    .gclk    (clk_t2)
  );

  // the boxes also shift by one group after every group but the last
  wire shift_boxes = |feed_q[GROUPS-2:0];

  rt_clock_gate u_gate_boxes (
    .clk     (clk),
    .enable  (t1_valid_q | shift_boxes),
    .test_en (scan_en),
    .gclk    (clk_boxes)
  );

  rt_clock_gate u_gate_l1 (
    .clk     (clk),
    .enable  (|feed_q),
    .test_en (scan_en),
    .gclk    (clk_l1)
  );

  rt_clock_gate u_gate_l2 (
    .clk     (clk),
    .enable  (|l2_group_q),
    .test_en (scan_en),
    .gclk    (clk_l2)
  );

  rt_clock_gate u_gate_axis (
    .clk     (clk),
    .enable  (feed_q[0]),
    .test_en (scan_en),
    .gclk    (clk_axis)
  );

  rt_clock_gate u_gate_mid (
    .clk     (clk),
    .enable  (l2_group_q[0]),
    .test_en (scan_en),
    .gclk    (clk_mid)
  );

  // DR: only the fields the test reads
  reg [95:0]       frame_q;
  reg [23:0]       scale_q;
  reg [287:0]      boxes_q;
  reg [11:0]       types_q;
  reg [95:0]       origin_q;
  reg [95:0]       rdir_q;
  reg [31:0]       tmin_q;
  reg [31:0]       tmax_q;
  reg [SIDE_W-1:0] side_dr_q;
  integer          child;

  always @(posedge clk_dr) begin
    frame_q <= in_node[95:0];
    scale_q <= in_node[119:96];
    boxes_q <= in_node[407:120];
    for (child = 0; child < 6; child = child + 1) begin
      types_q[2 * child +: 2] <= in_node[472 + 6 * child +: 2];
    end
    origin_q <= in_ray[127:32];
    rdir_q <= in_ray[223:128];
    tmin_q <= in_ray[255:224];
    tmax_q <= in_tmax;
    side_dr_q <= in_side;
  end

  // T1, T2: frame transform per axis
  wire [29:0] offset_term;
  wire [2:0]  carry_high;
  wire [2:0]  carry_low;
  wire [26:0] shift_select;
  wire [26:0] mant_low;
  wire [26:0] mant_high;
  wire [32:0] exp_low;
  wire [2:0]  exp_carry;
  wire [2:0]  dir_neg;
  wire [2:0]  dir_zero;
  wire [2:0]  dir_inf;
  wire [2:0]  free;

  genvar axis;
  generate
    for (axis = 0; axis < 3; axis = axis + 1) begin : g_axis
      rt_box_axis u_axis (
        .clk_t1      (clk_t1),
        .origin      (origin_q[32 * axis +: 32]),
        .frame       (frame_q[32 * axis +: 32]),
        .rdir        (rdir_q[32 * axis +: 32]),
        .scale       (scale_q[8 * axis +: 8]),
        .offset_term (offset_term[10 * axis +: 10]),
        .carry_high  (carry_high[axis]),
        .carry_low   (carry_low[axis]),
        .shift_select (shift_select[9 * axis +: 9]),
        .mant_low    (mant_low[9 * axis +: 9]),
        .mant_high   (mant_high[9 * axis +: 9]),
        .exp_low     (exp_low[11 * axis +: 11]),
        .exp_carry   (exp_carry[axis]),
        .dir_neg     (dir_neg[axis]),
        .dir_zero    (dir_zero[axis]),
        .dir_inf     (dir_inf[axis]),
        .free        (free[axis])
      );
    end
  endgenerate

  // T2: t_min rounded down and t_max up to normal numbers with 9 fraction bits; NaN
  // leaves no limit
  wire        tmin_nan = (tmin_q[30:23] == 8'hFF) && (tmin_q[22:0] != 23'd0);
  wire        tmin_tiny = tmin_q[30:23] == 8'd0;
  wire        tmin_neg_tiny = tmin_tiny && tmin_q[31] && (tmin_q[22:0] != 23'd0);
  wire [31:0] tmin_bits = tmin_nan ? 32'hFF80_0000 : tmin_neg_tiny ? 32'h8080_0000 : tmin_tiny ? 32'd0 : tmin_q;
  wire        tmin_away = tmin_bits[31] && (tmin_bits[13:0] != 14'd0);
  wire [17:0] tmin_short = tmin_bits[31:14] + {17'd0, tmin_away};
  wire        tmax_nan = (tmax_q[30:23] == 8'hFF) && (tmax_q[22:0] != 23'd0);
  wire        tmax_tiny = tmax_q[30:23] == 8'd0;
  wire        tmax_pos_tiny = tmax_tiny && !tmax_q[31] && (tmax_q[22:0] != 23'd0);
  wire [31:0] tmax_bits = tmax_nan ? 32'h7F80_0000 : tmax_pos_tiny ? 32'h0080_0000 : tmax_tiny ? 32'd0 : tmax_q;
  wire        tmax_away = !tmax_bits[31] && (tmax_bits[13:0] != 14'd0);
  wire [17:0] tmax_short = tmax_bits[31:14] + {17'd0, tmax_away};
  wire [17:0] tmin_order = tmin_short[17] ? ~tmin_short : {1'b1, tmin_short[16:0]};
  wire [17:0] tmax_order = tmax_short[17] ? ~tmax_short : {1'b1, tmax_short[16:0]};

  // T2 register: axis results, boxes and node limits for the lanes
  reg [29:0]       offset_term_q;
  reg [2:0]        carry_high_q;
  reg [2:0]        carry_low_q;
  reg [26:0]       shift_select_q;
  reg [26:0]       mant_low_q;
  reg [26:0]       mant_high_q;
  reg [32:0]       exp_low_q;
  reg [2:0]        exp_carry_q;
  reg [3*LANES-1:0] dir_neg_q;   // one copy per lane, to split the load
  reg [2:0]        dir_zero_q;
  reg [2:0]        dir_inf_q;
  reg [2:0]        free_q;
  reg [287:0]      boxes_t2_q;
  reg [11:0]       types_t2_q;
  reg [17:0]       tmin_order_q;
  reg [17:0]       tmax_order_q;
  reg [SIDE_W-1:0] side_t2_q;

  always @(posedge clk_t2) begin
    offset_term_q <= offset_term;
    carry_high_q <= carry_high;
    carry_low_q <= carry_low;
    shift_select_q <= shift_select;
    mant_low_q <= mant_low;
    mant_high_q <= mant_high;
    exp_low_q <= exp_low;
    exp_carry_q <= exp_carry;
    dir_neg_q <= {LANES{dir_neg}};
    dir_zero_q <= dir_zero;
    dir_inf_q <= dir_inf;
    free_q <= free;
    types_t2_q <= types_q;
    tmin_order_q <= tmin_order;
    tmax_order_q <= tmax_order;
    side_t2_q <= side_dr_q;
  end

  // planes swapped where the direction is negative, so the near plane comes first
  reg [287:0] boxes_near_first;
  integer     slab;

  always @(*) begin
    for (slab = 0; slab < 18; slab = slab + 1) begin
      if (rdir_q[32 * (slab % 3) + 31]) begin
        boxes_near_first[16 * slab +: 16] = {boxes_q[16 * slab +: 8], boxes_q[16 * slab + 8 +: 8]};
      end else begin
        boxes_near_first[16 * slab +: 16] = boxes_q[16 * slab +: 16];
      end
    end
  end

  // Boxes of T2, shifted down one group a cycle, so that a lane always reads its child
  // from the same bits. Loads and shifts never meet, because nodes are GROUPS cycles
  // apart.
  always @(posedge clk_boxes) begin
    if (t1_valid_q) begin
      boxes_t2_q <= boxes_near_first;
    end else begin
      boxes_t2_q <= boxes_t2_q >> (48 * LANES);
    end
  end

  // 3A and 3B for the base-4 products of L2
  wire [32:0] triple_low;
  wire [32:0] triple_high;

  generate
    for (axis = 0; axis < 3; axis = axis + 1) begin : g_triple
      wire [10:0] low = {2'b00, mant_low_q[9 * axis +: 9]};
      wire [10:0] high = {2'b00, mant_high_q[9 * axis +: 9]};

      assign triple_low[11 * axis +: 11] = low + {low[9:0], 1'b0};
      assign triple_high[11 * axis +: 11] = high + {high[9:0], 1'b0};
    end
  endgenerate

  // axis values for L2, taken when the first group leaves T2's register; the T2
  // register itself is reloaded before the last group reaches L2
  reg [26:0] mant_low_l2_q;
  reg [26:0] mant_high_l2_q;
  reg [32:0] triple_low_l2_q;
  reg [32:0] triple_high_l2_q;
  reg [32:0] exp_low_l2_q;
  reg [2:0]  exp_carry_l2_q;
  reg [2:0]  dir_zero_l2_q;
  reg [2:0]  dir_inf_l2_q;
  reg [2:0]  free_l2_q;

  always @(posedge clk_axis) begin
    mant_low_l2_q <= mant_low_q;
    mant_high_l2_q <= mant_high_q;
    triple_low_l2_q <= triple_low;
    triple_high_l2_q <= triple_high;
    exp_low_l2_q <= exp_low_q;
    exp_carry_l2_q <= exp_carry_q;
    dir_zero_l2_q <= dir_zero_q;
    dir_inf_l2_q <= dir_inf_q;
    free_l2_q <= free_q;
  end

  // node values for L3, taken when the first group leaves L2's inputs
  reg [11:0]       types_mid_q;
  reg [17:0]       tmin_mid_q;
  reg [17:0]       tmax_mid_q;
  reg              tmin_inf_mid_q;
  reg              tmax_neg_inf_mid_q;
  reg [SIDE_W-1:0] side_mid_q;

  always @(posedge clk_mid) begin
    types_mid_q <= types_t2_q;
    tmin_mid_q <= tmin_order_q;
    tmax_mid_q <= tmax_order_q;
    tmin_inf_mid_q <= tmin_order_q == 18'h3FE00;
    tmax_neg_inf_mid_q <= tmax_order_q == 18'h001FF;
    side_mid_q <= side_t2_q;
  end

  // lanes
  wire [LANES-1:0]    lane_hit;
  wire [16*LANES-1:0] lane_key;

  genvar lane;
  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
      reg [1:0]  child_type;
      integer    group;

      always @(*) begin
        child_type = types_mid_q[2 * lane +: 2];
        for (group = 1; group < GROUPS; group = group + 1) begin
          if (l3_group_q[group]) begin
            child_type = types_mid_q[2 * (group * LANES + lane) +: 2];
          end
        end
      end

      rt_box_lane u_lane (
        .clk_l1      (clk_l1),
        .clk_l2      (clk_l2),
        .box         (boxes_t2_q[48 * lane +: 48]),
        .offset_term (offset_term_q),
        .carry_high  (carry_high_q),
        .carry_low   (carry_low_q),
        .shift_select (shift_select_q),
        .dir_neg     (dir_neg_q[3 * lane +: 3]),
        .mant_low    (mant_low_l2_q),
        .mant_high   (mant_high_l2_q),
        .triple_low  (triple_low_l2_q),
        .triple_high (triple_high_l2_q),
        .exp_low     (exp_low_l2_q),
        .exp_carry   (exp_carry_l2_q),
        .dir_zero    (dir_zero_l2_q),
        .dir_inf     (dir_inf_l2_q),
        .free        (free_l2_q),
        .child_type  (child_type),
        .tmin_order  (tmin_mid_q),
        .tmax_order  (tmax_mid_q),
        .tmin_inf    (tmin_inf_mid_q),
        .tmax_neg_inf (tmax_neg_inf_mid_q),
        .hit         (lane_hit[lane]),
        .key         (lane_key[16 * lane +: 16])
      );
    end
  endgenerate

  // output registers, one group at a time; the sideband goes with the last group
  reg [5:0]        hit_q;
  reg [95:0]       key_q;
  reg [SIDE_W-1:0] side_out_q;

  genvar slot;
  generate
    for (slot = 0; slot < GROUPS; slot = slot + 1) begin : g_out
      wire clk_out;

      rt_clock_gate u_gate_out (
        .clk     (clk),
        .enable  (l3_group_q[slot]),
        .test_en (scan_en),
        .gclk    (clk_out)
      );

      always @(posedge clk_out) begin
        hit_q[LANES * slot +: LANES] <= lane_hit;
        key_q[16 * LANES * slot +: 16 * LANES] <= lane_key;
      end

      if (slot == GROUPS - 1) begin : g_side
        always @(posedge clk_out) begin
          side_out_q <= side_mid_q;
        end
      end
    end
  endgenerate

  assign out_valid = out_valid_q;
  assign out_hit = hit_q;
  assign out_key = key_q;
  assign out_side = side_out_q;

endmodule
