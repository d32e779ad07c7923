// One plane of a slab lane: a bound of t = (q - o') * d', rounded down for an entry
// plane (UPPER = 0) or up for an exit plane (UPPER = 1). L1 forms the bound of q - o'
// in units of 2^s and normalizes its magnitude. L2 multiplies it by the reciprocal
// bound that keeps the product on the safe side, rounds outward to 9 fraction bits,
// saturates, and writes the 18-bit ordered code directly.

module rt_box_plane #(
  parameter UPPER = 0
) (
  input         clk_l1,

  // L1: the plane and the axis values of T2
  input  [7:0]  plane,
  input  [9:0]  offset_term,
  input         carry_high,
  input         carry_low,
  input  [8:0]  shift_select,
  input         dir_neg,

  // L2: the axis values, held for every group
  input  [8:0]  mant_low,
  input  [8:0]  mant_high,
  input  [10:0] triple_low,
  input  [10:0] triple_high,
  input  [10:0] exp_low,
  input         exp_carry,
  input         dir_zero,
  input         dir_inf,
  input         free,

  output [17:0] bound_order
);

  // ordered codes of the fixed results
  localparam [17:0] POS_INF = 18'h3FE00;
  localparam [17:0] NEG_INF = 18'h001FF;
  localparam [17:0] POS_MAX = 18'h3FDFF;
  localparam [17:0] NEG_MAX = 18'h00200;
  localparam [17:0] POS_MIN = 18'h20200;
  localparam [17:0] NEG_MIN = 18'h1FDFF;
  localparam [17:0] ZERO = 18'h20000;

  // L1: plane in units of 2^s, floor and inexact bit, with a one-hot shift of 0 to 8
  reg  [7:0]  plane_floor;
  reg         plane_inexact;
  integer     amount;

  always @(*) begin
    plane_floor = 8'd0;
    plane_inexact = 1'b0;
    for (amount = 0; amount < 9; amount = amount + 1) begin
      if (shift_select[amount]) begin
        plane_floor = plane_floor | (plane >> amount);
        plane_inexact = plane_inexact | ((plane & ~(8'hFF << amount)) != 8'd0);
      end
    end
  end

  // L1: lower bound (floor q - ceil o') or upper bound (ceil q - floor o') of q - o'.
  // The sign of d' flips which one a plane needs.
  wire        want_high = (UPPER != 0) ^ dir_neg;
  wire        carry_axis = want_high ? carry_high : carry_low;
  wire        carry_plane = want_high & plane_inexact;
  wire [9:0]  delta = {2'b00, plane_floor} + offset_term + {9'd0, carry_axis} + {9'd0, carry_plane};

  // L1: magnitude without a negation after the sum; -delta is ~(delta - 1), and both
  // sums are formed side by side
  wire [9:0]  delta_less = {2'b00, plane_floor} + offset_term + {9'd0, carry_axis} + {9'd0, carry_plane} + 10'h3FF;
  wire [8:0]  magnitude = delta[9] ? ~delta_less[8:0] : delta[8:0];
  wire        sign = delta[9] ^ dir_neg;

  // L1: normalize in steps of 4, 2 and 1; a magnitude of 1 takes the full 8
  wire        unit = magnitude == 9'd1;
  wire        zeros4 = magnitude[8:5] == 4'd0;
  wire [8:0]  step4 = zeros4 ? {magnitude[4:0], 4'd0} : magnitude;
  wire        zeros2 = step4[8:7] == 2'd0;
  wire [8:0]  step2 = zeros2 ? {step4[6:0], 2'd0} : step4;
  wire        zeros1 = ~step2[8];
  wire [8:0]  normalized = unit ? 9'h100 : zeros1 ? {step2[7:0], 1'b0} : step2;
  wire [3:0]  lead_zeros = unit ? 4'd8 : {1'b0, zeros4, zeros2, zeros1};

  // round_up_q holds two copies of the sign for the row selects of L2, which load it
  // heavily
  reg  [8:0]  normalized_q;
  reg  [3:0]  lead_zeros_q;
  reg         sign_q;
  reg  [1:0]  round_up_q;

  always @(posedge clk_l1) begin
    normalized_q <= normalized;
    lead_zeros_q <= lead_zeros;
    sign_q <= sign;
    round_up_q <= (UPPER != 0) ? {2{~sign}} : {2{sign}};
  end

  // L2: x is negative only when it is not zero
  wire        magnitude_zero = ~normalized_q[8];
  wire        x_neg = sign_q & normalized_q[8];

  // L2: the magnitude rounds up where the bound moves outward with it, and then takes
  // B. A zero magnitude may pick either, because its result is fixed.
  wire        round_up = (UPPER != 0) ? ~sign_q : sign_q;
  wire [8:0]  mant = round_up ? mant_high : mant_low;

  // L2: exponent for both positions of the leading one, beside the product
  wire [10:0] exponent = exp_low + {10'd0, round_up & exp_carry} - {7'd0, lead_zeros_q};
  wire [10:0] exponent_up = exponent + 11'd1;
  wire        overflow_low = ~exponent[10] && (exponent[9:0] >= 10'd255);
  wire        overflow_up = ~exponent[10] && (exponent[9:0] >= 10'd254);
  wire        underflow_low = exponent[10] || (exponent == 11'd0);
  wire        underflow_up = exponent[10];

  // L2: product in base 4 with 3A and 3B from the axis register. Bit 8 of a
  // normalized magnitude is always set, so its row is M itself, merged with the
  // rounding row of eight ones that turns the truncation into a ceiling.
  wire [8:0]  row_mant = round_up_q[0] ? mant_high : mant_low;
  wire [10:0] row_triple = round_up_q[1] ? triple_high : triple_low;
  reg  [10:0] digit_row [0:3];
  integer     digit;

  always @(*) begin
    for (digit = 0; digit < 4; digit = digit + 1) begin
      case (normalized_q[2 * digit +: 2])
        2'd0: digit_row[digit] = 11'd0;
        2'd1: digit_row[digit] = {2'b00, row_mant};
        2'd2: digit_row[digit] = {1'b0, row_mant, 1'b0};
        default: digit_row[digit] = row_triple;
      endcase
    end
  end

  wire [17:0] top_row = {1'b0, mant, {8{round_up}}};
  wire [17:0] product = top_row
                      + {7'd0, digit_row[0]}
                      + {5'd0, digit_row[1], 2'd0}
                      + {3'd0, digit_row[2], 4'd0}
                      + {1'd0, digit_row[3], 6'd0};
  wire        rounded_top = product[17];

  // L2: fixed results, known before the product
  reg  [17:0] fixed_code;
  reg         fixed;

  always @(*) begin
    fixed = 1'b1;
    if (free) begin
      fixed_code = (UPPER != 0) ? POS_INF : NEG_INF;
    end else if (dir_zero) begin
      fixed_code = ZERO;
    end else if (dir_inf) begin
      if (UPPER != 0) begin
        fixed_code = x_neg ? NEG_INF : POS_INF;
      end else begin
        fixed_code = (x_neg || magnitude_zero) ? NEG_INF : POS_INF;
      end
    end else if (magnitude_zero || (mant == 9'd0)) begin
      fixed_code = ZERO;
    end else begin
      fixed = 1'b0;
      fixed_code = ZERO;
    end
  end

  // L2: saturated results, outward
  wire [17:0] overflow_code = x_neg ? ((UPPER != 0) ? NEG_MAX : NEG_INF) : ((UPPER != 0) ? POS_INF : POS_MAX);
  wire [17:0] underflow_code = x_neg ? ((UPPER != 0) ? ZERO : NEG_MIN) : ((UPPER != 0) ? POS_MIN : ZERO);

  // L2: both positions of the leading one as ordered codes, then one select by the
  // product's top bit, which is the last to settle
  wire [16:0] flip = {17{x_neg}};
  wire [17:0] normal_up = {~x_neg, {exponent_up[7:0], product[16:8]} ^ flip};
  wire [17:0] normal_low = {~x_neg, {exponent[7:0], product[15:8], 1'b0} ^ flip};

  wire [17:0] code_up = fixed ? fixed_code : overflow_up ? overflow_code : underflow_up ? underflow_code : normal_up;
  wire [17:0] code_low = fixed ? fixed_code : overflow_low ? overflow_code : underflow_low ? underflow_code : normal_low;

  assign bound_order = rounded_top ? code_up : code_low;

endmodule
