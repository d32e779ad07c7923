// Frame transform of one axis, stages T1 and T2.
// T1 subtracts the frame origin from the ray origin like a binary32 adder, keeping
// the bits shifted out as one sticky bit, so the difference is known exactly enough
// to floor and ceil it later. T2 finds its magnitude, picks the scale s, and writes
// the offset in units of 2^(s-2) as a floor magnitude and an inexact bit. The
// reciprocal direction is rounded down and up to 11-bit significands in T2.

module rt_box_axis (
  input         clk_t1,

  input  [31:0] origin,
  input  [31:0] frame,
  input  [31:0] rdir,
  input  [7:0]  scale,

  output [9:0]  offset_mag,
  output        offset_inexact,
  output        offset_neg,
  output [3:0]  shift_clamp,
  output [10:0] mant_low,
  output [10:0] mant_high,
  output [10:0] exp_low,
  output [10:0] exp_high,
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
  wire [7:0]  larger_exp = larger_normal ? larger[30:23] : 8'd1;
  wire [7:0]  smaller_exp = smaller_normal ? smaller[30:23] : 8'd1;
  wire [26:0] larger_ext = {larger_normal, larger[22:0], 3'b000};
  wire [26:0] smaller_ext = {smaller_normal, smaller[22:0], 3'b000};

  // T1: align with sticky
  wire [7:0]  exp_gap = larger_exp - smaller_exp;
  wire [4:0]  align = (exp_gap > 8'd27) ? 5'd27 : exp_gap[4:0];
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

  // T1: log2 of the difference's LSB in frame units, less 26 for the significand
  wire [9:0]  scale_wide = {{2{scale[7]}}, scale};
  wire [9:0]  lsb_log = {2'b00, larger_exp} - 10'd153 - scale_wide;

  reg  [27:0] diff_q;
  reg         diff_neg_q;
  reg         origin_special_q;
  reg  [9:0]  lsb_log_q;

  always @(posedge clk_t1) begin
    diff_q <= diff;
    diff_neg_q <= diff_neg;
    origin_special_q <= origin_special;
    lsb_log_q <= lsb_log;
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

  // T2: scale s from floor(log2 |o'|)
  wire        diff_zero = diff_q == 28'd0;
  wire [10:0] magnitude_log = {lsb_log_q[9], lsb_log_q} + {6'd0, lead};
  wire        far = !diff_zero && !magnitude_log[10] && (magnitude_log[9:0] >= 10'd8);
  wire [10:0] scale_shift = magnitude_log - 11'd7;
  wire [7:0]  shift = far ? scale_shift[7:0] : 8'd0;

  // T2: offset in units of 2^(s-2), shifted right from a 10-bit left extension.
  // A near origin with a left shift above 9 only happens for a zero difference.
  wire [10:0] right_near = 11'd8 - {lsb_log_q[9], lsb_log_q};
  wire [10:0] right_far = {6'd0, lead} + 11'd1;
  wire [10:0] right = far ? right_far : right_near;
  wire [5:0]  amount = right[10] ? 6'd0 : (right > 11'd38) ? 6'd38 : right[5:0];
  wire [37:0] widened = {diff_q, 10'd0};
  wire [37:0] shifted = widened >> amount;
  wire [37:0] dropped_mask = ~({38{1'b1}} << amount);

  assign offset_mag = shifted[9:0];
  assign offset_inexact = |(widened & dropped_mask);
  assign offset_neg = diff_neg_q;
  assign shift_clamp = (shift > 8'd11) ? 4'd11 : shift[3:0];

  // T2: reciprocal direction scaled by 2^e, rounded down and up
  wire        rdir_special = rdir[30:23] == 8'hFF;
  wire        rdir_subnormal = (rdir[30:23] == 8'd0) && (rdir[22:0] != 23'd0);
  wire        round_up = rdir[12:0] != 13'd0;
  wire [11:0] mant_up = {2'b01, rdir[22:13]} + {11'd0, round_up};
  wire        mant_carry = mant_up[11] & ~rdir_subnormal;
  wire [9:0]  rdir_exp = rdir_subnormal ? 10'd1 : {2'b00, rdir[30:23]};
  wire [10:0] exp_base = {1'b0, rdir_exp} + {{3{scale[7]}}, scale} + {3'd0, shift} + 11'd8;

  assign mant_low = rdir_subnormal ? 11'd0 : {1'b1, rdir[22:13]};
  assign mant_high = (rdir_subnormal | mant_carry) ? 11'h400 : mant_up[10:0];
  assign exp_low = exp_base;
  assign exp_high = exp_base + {10'd0, mant_carry};
  assign dir_neg = rdir[31];
  assign dir_zero = rdir[30:0] == 31'd0;
  assign dir_inf = rdir_special && (rdir[22:0] == 23'd0);
  assign free = origin_special_q | (rdir_special && (rdir[22:0] != 23'd0));

endmodule
