// Frame transform of one axis, stages T1 and T2.
// T1 subtracts the frame origin from the ray origin like a binary32 adder, keeping
// the bits shifted out as one sticky bit, so the difference is known exactly enough
// to floor and ceil it later. T2 picks the scale s from its leading one and writes
// the offset in units of 2^s as a floor magnitude and an inexact bit, folded into the
// term and carries that the lanes add to a plane. The reciprocal direction is rounded
// down and up to 9-bit significands in T2.

module rt_box_axis (
  input         clk_t1,

  input  [31:0] origin,
  input  [31:0] frame,
  input  [31:0] rdir,
  input  [7:0]  scale,

  output [9:0]  offset_term,
  output        carry_high,
  output        carry_low,
  output [8:0]  shift_select,
  output [8:0]  mant_low,
  output [8:0]  mant_high,
  output [10:0] exp_low,
  output        exp_carry,
  output        dir_neg,
  output        dir_zero,
  output        dir_inf,
  output        free
);

  // T1: exponents, a subnormal counted as exponent 1 without its hidden bit
  wire [7:0]  origin_exp = (origin[30:23] != 8'd0) ? origin[30:23] : 8'd1;
  wire [7:0]  frame_exp = (frame[30:23] != 8'd0) ? frame[30:23] : 8'd1;
  wire [23:0] origin_mant = {origin[30:23] != 8'd0, origin[22:0]};
  wire [23:0] frame_mant = {frame[30:23] != 8'd0, frame[22:0]};
  wire        subtract = origin[31] == frame[31];
  wire        origin_special = (origin[30:23] == 8'hFF) | (frame[30:23] == 8'hFF);

  // T1: operands ordered by exponent only, with the gap taken both ways
  wire [8:0]  gap_origin = {1'b0, origin_exp} - {1'b0, frame_exp};
  wire [8:0]  gap_frame = {1'b0, frame_exp} - {1'b0, origin_exp};
  wire        origin_exp_larger = gap_frame[8];
  wire        exp_equal = origin_exp == frame_exp;
  wire [4:0]  align_origin = (gap_origin[7:0] > 8'd27) ? 5'd27 : gap_origin[4:0];
  wire [4:0]  align_frame = (gap_frame[7:0] > 8'd27) ? 5'd27 : gap_frame[4:0];
  wire [4:0]  align = origin_exp_larger ? align_origin : align_frame;
  wire [26:0] larger_ext = origin_exp_larger ? {origin_mant, 3'b000} : {frame_mant, 3'b000};
  wire [26:0] smaller_ext = origin_exp_larger ? {frame_mant, 3'b000} : {origin_mant, 3'b000};

  // T1: align with sticky
  wire [26:0] smaller_kept = smaller_ext >> align;
  wire [26:0] lost_mask = ~({27{1'b1}} << align);
  wire        smaller_sticky = |(smaller_ext & lost_mask);
  wire [26:0] smaller_jam = {smaller_kept[26:1], smaller_kept[0] | smaller_sticky};

  // T1: add or subtract magnitudes; with equal exponents a subtraction takes both
  // orders side by side and keeps the positive one, so no negation follows
  wire [27:0] diff_add = {1'b0, larger_ext} + {1'b0, smaller_jam};
  wire [27:0] diff_sub = {1'b0, larger_ext} - {1'b0, smaller_jam};
  wire [24:0] origin_minus = {1'b0, origin_mant} - {1'b0, frame_mant};
  wire [24:0] frame_minus = {1'b0, frame_mant} - {1'b0, origin_mant};
  wire        origin_mant_smaller = origin_minus[24];
  wire [23:0] equal_diff = origin_mant_smaller ? frame_minus[23:0] : origin_minus[23:0];
  wire [27:0] diff = !subtract ? diff_add : exp_equal ? {1'b0, equal_diff, 3'b000} : diff_sub;
  wire        origin_larger = exp_equal ? !origin_mant_smaller : origin_exp_larger;
  wire        diff_neg = origin_larger ? origin[31] : ~frame[31];

  // T1: log2 of the difference's LSB in frame units is larger_exp - 153 - e. The near
  // shift is 8 less that log, clamped to the 36-bit window; s is that log + lead - 7.
  // Both exponents are tried, so that only a select follows the exponent compare.
  wire [9:0]  scale_wide = {{2{scale[7]}}, scale};
  wire [9:0]  near_right_origin = 10'd161 + scale_wide - {2'b00, origin_exp};
  wire [9:0]  near_right_frame = 10'd161 + scale_wide - {2'b00, frame_exp};
  wire [5:0]  near_amount_origin = near_right_origin[9] ? 6'd0 : (near_right_origin > 10'd36) ? 6'd36 : near_right_origin[5:0];
  wire [5:0]  near_amount_frame = near_right_frame[9] ? 6'd0 : (near_right_frame > 10'd36) ? 6'd36 : near_right_frame[5:0];
  wire [5:0]  near_amount = origin_exp_larger ? near_amount_origin : near_amount_frame;
  wire [7:0]  larger_exp = origin_exp_larger ? origin_exp : frame_exp;
  wire [9:0]  lsb_plus20 = {2'b00, larger_exp} - 10'd133 - scale_wide;

  reg  [27:0] diff_q;
  reg         diff_neg_q;
  reg         origin_special_q;
  reg  [5:0]  near_amount_q;
  reg  [5:0]  far_amount_q;
  reg  [9:0]  lsb_plus20_q;

  always @(posedge clk_t1) begin
    diff_q <= diff;
    diff_neg_q <= diff_neg;
    origin_special_q <= origin_special;
    near_amount_q <= near_amount;
    far_amount_q <= near_amount;
    lsb_plus20_q <= lsb_plus20;
  end

  // T2: near offset, in frame units
  wire [35:0] widened = {diff_q, 8'd0};
  wire [35:0] near_shifted = widened >> near_amount_q;
  wire [35:0] near_mask = ~({36{1'b1}} << near_amount_q);
  wire        near_inexact = |(widened & near_mask);

  // T2: far offset, normalized to eight bits below and at the leading one
  wire        zeros16 = diff_q[27:12] == 16'd0;
  wire [27:0] step16 = zeros16 ? {diff_q[11:0], 16'd0} : diff_q;
  wire        zeros8 = step16[27:20] == 8'd0;
  wire [27:0] step8 = zeros8 ? {step16[19:0], 8'd0} : step16;
  wire        zeros4 = step8[27:24] == 4'd0;
  wire [27:0] step4 = zeros4 ? {step8[23:0], 4'd0} : step8;
  wire        zeros2 = step4[27:26] == 2'd0;
  wire [27:0] step2 = zeros2 ? {step4[25:0], 2'd0} : step4;
  wire        zeros1 = ~step2[27];
  wire [27:0] step1 = zeros1 ? {step2[26:0], 1'b0} : step2;
  wire [7:0]  far_mag = step1[27:20];

  // T2: |o'| is at least 256 frame units (far) when diff has a one at or above the
  // near shift. far_amount_q copies near_amount_q to split its load from the shifter.
  // The far bits below the kept eight are those with a one eight or more places above
  // them. These and the leading zero count are formed apart from the normalizing
  // steps, which settle late.
  reg  [27:0] ones_above;
  reg         far;
  reg  [4:0]  lead_zeros;
  reg         far_inexact;
  integer     bit_index;

  always @(*) begin
    ones_above[27] = diff_q[27];
    for (bit_index = 26; bit_index >= 0; bit_index = bit_index - 1) begin
      ones_above[bit_index] = ones_above[bit_index + 1] | diff_q[bit_index];
    end
    far_inexact = 1'b0;
    for (bit_index = 0; bit_index < 20; bit_index = bit_index + 1) begin
      far_inexact = far_inexact | (diff_q[bit_index] & ones_above[bit_index + 8]);
    end
    far = 1'b0;
    for (bit_index = 0; bit_index < 28; bit_index = bit_index + 1) begin
      if (far_amount_q == bit_index[5:0]) begin
        far = ones_above[bit_index];
      end
    end
    lead_zeros = 5'd0;
    for (bit_index = 0; bit_index < 28; bit_index = bit_index + 1) begin
      if (diff_q[bit_index]) begin
        lead_zeros = 5'd27 - bit_index[4:0];
      end
    end
  end

  // T2: s = lsb + lead - 7 with lead = 27 - lead_zeros; it lies in 1 to 249 when far
  wire [9:0]  scale_shift = lsb_plus20_q - {5'd0, lead_zeros};
  wire [7:0]  shift = far ? scale_shift[7:0] : 8'd0;
  wire [7:0]  offset_mag = far ? far_mag : near_shifted[7:0];
  wire        offset_inexact = far ? far_inexact : near_inexact;

  // T2: -ceil(o') and -floor(o') as one term and a carry each
  assign offset_term = diff_neg_q ? {2'b00, offset_mag} : {2'b11, ~offset_mag};
  assign carry_high = diff_neg_q ? offset_inexact : 1'b1;
  assign carry_low = ~diff_neg_q & ~offset_inexact;

  // T2: plane shift min(s, 8), one-hot
  genvar amount;
  generate
    for (amount = 0; amount < 8; amount = amount + 1) begin : g_shift
      assign shift_select[amount] = shift == amount;
    end
  endgenerate
  assign shift_select[8] = shift > 8'd7;

  // T2: reciprocal direction scaled by 2^e, rounded down and up
  wire        rdir_special = rdir[30:23] == 8'hFF;
  wire        rdir_subnormal = (rdir[30:23] == 8'd0) && (rdir[22:0] != 23'd0);
  wire        round_up = rdir[14:0] != 15'd0;
  wire [9:0]  mant_up = {2'b01, rdir[22:15]} + {9'd0, round_up};
  wire        mant_carry = mant_up[9] & ~rdir_subnormal;
  wire [9:0]  rdir_exp = rdir_subnormal ? 10'd1 : {2'b00, rdir[30:23]};
  wire [10:0] exp_base = {1'b0, rdir_exp} + {{3{scale[7]}}, scale} + 11'd8;

  assign mant_low = rdir_subnormal ? 9'd0 : {1'b1, rdir[22:15]};
  assign mant_high = (rdir_subnormal | mant_carry) ? 9'h100 : mant_up[8:0];
  wire [10:0] exp_far = exp_base + {lsb_plus20_q[9], lsb_plus20_q};

  assign exp_low = far ? exp_far - {6'd0, lead_zeros} : exp_base;
  assign exp_carry = mant_carry;
  assign dir_neg = rdir[31];
  assign dir_zero = rdir[30:0] == 31'd0;
  assign dir_inf = rdir_special && (rdir[22:0] == 23'd0);
  assign free = origin_special_q | (rdir_special && (rdir[22:0] != 23'd0));

endmodule
