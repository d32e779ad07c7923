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
  output [3:0]  shift_clamp,
  output [8:0]  mant_low,
  output [8:0]  mant_high,
  output [10:0] exp_low,
  output        exp_carry,
  output        dir_neg,
  output        dir_zero,
  output        dir_inf,
  output        free
);

  // T1: order the operands by magnitude
  wire        origin_larger = origin[30:0] >= frame[30:0];
  wire [30:0] larger = origin_larger ? origin[30:0] : frame[30:0];
  wire [30:0] smaller = origin_larger ? frame[30:0] : origin[30:0];
  wire        larger_normal = larger[30:23] != 8'd0;
  wire        smaller_normal = smaller[30:23] != 8'd0;
  wire [26:0] larger_ext = {larger_normal, larger[22:0], 3'b000};
  wire [26:0] smaller_ext = {smaller_normal, smaller[22:0], 3'b000};

  // T1: exponent gap both ways, so that only a select follows the compare
  wire [7:0]  origin_exp = (origin[30:23] != 8'd0) ? origin[30:23] : 8'd1;
  wire [7:0]  frame_exp = (frame[30:23] != 8'd0) ? frame[30:23] : 8'd1;
  wire [7:0]  gap_origin = origin_exp - frame_exp;
  wire [7:0]  gap_frame = frame_exp - origin_exp;
  wire [4:0]  align_origin = (gap_origin > 8'd27) ? 5'd27 : gap_origin[4:0];
  wire [4:0]  align_frame = (gap_frame > 8'd27) ? 5'd27 : gap_frame[4:0];
  wire [4:0]  align = origin_larger ? align_origin : align_frame;
  wire [7:0]  larger_exp = origin_larger ? origin_exp : frame_exp;

  // T1: align with sticky
  wire [26:0] smaller_kept = smaller_ext >> align;
  wire [26:0] lost_mask = ~({27{1'b1}} << align);
  wire        smaller_sticky = |(smaller_ext & lost_mask);
  wire [26:0] smaller_jam = {smaller_kept[26:1], smaller_kept[0] | smaller_sticky};

  // T1: add or subtract magnitudes
  wire        subtract = origin[31] == frame[31];
  wire [27:0] diff_add = {1'b0, larger_ext} + {1'b0, smaller_jam};
  wire [27:0] diff_sub = {1'b0, larger_ext} - {1'b0, smaller_jam};
  wire [27:0] diff = subtract ? diff_sub : diff_add;
  wire        diff_neg = origin_larger ? origin[31] : ~frame[31];
  wire        origin_special = (origin[30:23] == 8'hFF) | (frame[30:23] == 8'hFF);

  // T1: log2 of the difference's LSB in frame units is larger_exp - 153 - e. The near
  // shift is 8 less that log, clamped to the 36-bit window; s is that log + lead - 7.
  wire [9:0]  scale_wide = {{2{scale[7]}}, scale};
  wire [9:0]  near_right = 10'd161 + scale_wide - {2'b00, larger_exp};
  wire        near_left = near_right[9];
  wire [5:0]  near_amount = near_left ? 6'd0 : (near_right > 10'd36) ? 6'd36 : near_right[5:0];
  wire [9:0]  lsb_less7 = {2'b00, larger_exp} - 10'd160 - scale_wide;

  reg  [27:0] diff_q;
  reg         diff_neg_q;
  reg         origin_special_q;
  reg         near_left_q;
  reg  [5:0]  near_amount_q;
  reg  [9:0]  lsb_less7_q;

  always @(posedge clk_t1) begin
    diff_q <= diff;
    diff_neg_q <= diff_neg;
    origin_special_q <= origin_special;
    near_left_q <= near_left;
    near_amount_q <= near_amount;
    lsb_less7_q <= lsb_less7;
  end

  // T2: leading one
  reg [4:0] lead;
  integer   bit_index;

  always @(*) begin
    lead = 5'd0;
    for (bit_index = 0; bit_index < 28; bit_index = bit_index + 1) begin
      if (diff_q[bit_index]) begin
        lead = bit_index[4:0];
      end
    end
  end

  // T2: far when |o'| >= 256 frame units, that is when the leading one sits at or
  // above the near shift
  wire        diff_zero = diff_q == 28'd0;
  wire        far = !diff_zero && (near_left_q || ({1'b0, lead} >= near_amount_q));
  wire [9:0]  scale_shift = lsb_less7_q + {5'd0, lead};
  wire [7:0]  shift = far ? scale_shift[7:0] : 8'd0;

  // T2: offset in units of 2^s; a far offset is normalized to bit 7
  wire [5:0]  amount = far ? {1'b0, lead} + 6'd1 : near_amount_q;
  wire [35:0] widened = {diff_q, 8'd0};
  wire [35:0] shifted = widened >> amount;
  wire [35:0] dropped_mask = ~({36{1'b1}} << amount);
  wire [7:0]  offset_mag = shifted[7:0];
  wire        offset_inexact = |(widened & dropped_mask);

  // T2: -ceil(o') and -floor(o') as one term and a carry each
  assign offset_term = diff_neg_q ? {2'b00, offset_mag} : {2'b11, ~offset_mag};
  assign carry_high = diff_neg_q ? offset_inexact : 1'b1;
  assign carry_low = ~diff_neg_q & ~offset_inexact;
  assign shift_clamp = (shift > 8'd8) ? 4'd8 : shift[3:0];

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
  assign exp_low = exp_base + {3'd0, shift};
  assign exp_carry = mant_carry;
  assign dir_neg = rdir[31];
  assign dir_zero = rdir[30:0] == 31'd0;
  assign dir_inf = rdir_special && (rdir[22:0] == 23'd0);
  assign free = origin_special_q | (rdir_special && (rdir[22:0] != 23'd0));

endmodule
