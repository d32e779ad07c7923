// One plane of a slab lane: a bound of t = (q - o') * d', rounded down for an entry
// plane (UPPER = 0) or up for an exit plane (UPPER = 1). L1 forms the bound of q - o'
// in units of 2^s and normalizes its magnitude. L2 multiplies by the reciprocal bound
// that keeps the product on the safe side, rounds the product outward to 9 fraction
// bits and saturates. The result leaves as an 18-bit ordered code.

module rt_box_plane #(
  parameter UPPER = 0
) (
  input         clk_l1,

  // L1: the plane and the axis values of T2
  input  [7:0]  plane,
  input  [9:0]  offset_term,
  input         carry_high,
  input         carry_low,
  input  [3:0]  shift_clamp,
  input         dir_neg,

  // L2: the axis values, held for every group
  input  [8:0]  mant_low,
  input  [8:0]  mant_high,
  input  [10:0] exp_low,
  input         exp_carry,
  input         dir_zero,
  input         dir_inf,
  input         free,

  output [17:0] bound_order
);

  localparam [17:0] POS_INF = {1'b0, 8'hFF, 9'h000};
  localparam [17:0] NEG_INF = {1'b1, 8'hFF, 9'h000};
  localparam [17:0] POS_MAX = {1'b0, 8'hFE, 9'h1FF};
  localparam [17:0] NEG_MAX = {1'b1, 8'hFE, 9'h1FF};
  localparam [17:0] POS_MIN = {1'b0, 8'h01, 9'h000};
  localparam [17:0] NEG_MIN = {1'b1, 8'h01, 9'h000};

  // L1: plane in units of 2^s, floor and inexact bit
  wire [7:0]  plane_floor = plane >> shift_clamp;
  wire [7:0]  plane_lost = plane & ~(8'hFF << shift_clamp);
  wire        plane_inexact = plane_lost != 8'd0;

  // L1: lower bound (floor q - ceil o') or upper bound (ceil q - floor o') of q - o'.
  // The sign of d' flips which one a plane needs.
  wire        want_high = (UPPER != 0) ^ dir_neg;
  wire        carry_axis = want_high ? carry_high : carry_low;
  wire        carry_plane = want_high & plane_inexact;
  wire [9:0]  delta = {2'b00, plane_floor} + offset_term + {9'd0, carry_axis} + {9'd0, carry_plane};

  // L1: x = delta * sign(d'), as magnitude and sign
  wire [9:0]  delta_abs = delta[9] ? 10'd0 - delta : delta;
  wire [8:0]  magnitude = delta_abs[8:0];
  wire        x_neg = (magnitude != 9'd0) & (delta[9] ^ dir_neg);

  // L1: normalize
  reg  [3:0]  lead_zeros;
  integer     bit_index;

  always @(*) begin
    lead_zeros = 4'd0;
    for (bit_index = 0; bit_index < 9; bit_index = bit_index + 1) begin
      if (magnitude[bit_index]) begin
        lead_zeros = 4'd8 - bit_index[3:0];
      end
    end
  end

  wire [8:0]  normalized = magnitude << lead_zeros;

  reg  [8:0]  normalized_q;
  reg  [3:0]  lead_zeros_q;
  reg         x_neg_q;

  always @(posedge clk_l1) begin
    normalized_q <= normalized;
    lead_zeros_q <= lead_zeros;
    x_neg_q <= x_neg;
  end

  // L2: the magnitude rounds up where the bound moves outward with it, and then takes B
  wire        round_up = (UPPER != 0) ? ~x_neg_q : x_neg_q;
  wire [8:0]  mant = round_up ? mant_high : mant_low;
  wire        magnitude_zero = ~normalized_q[8];

  // L2: exponent for both positions of the leading one, ahead of the product
  wire [10:0] exponent = exp_low + {10'd0, round_up & exp_carry} - {7'd0, lead_zeros_q};
  wire [10:0] exponent_up = exponent + 11'd1;
  wire        overflow_low = ~exponent[10] && (exponent[9:0] >= 10'd255);
  wire        overflow_up = ~exponent[10] && (exponent[9:0] >= 10'd254);
  wire        underflow_low = exponent[10] || (exponent == 11'd0);
  wire        underflow_up = exponent[10];

  // L2: product rounded at a fixed position; the constant row makes it a ceiling
  wire [17:0] product = normalized_q * mant + {10'd0, {8{round_up}}};
  wire [9:0]  rounded = product[17:8];
  wire        rounded_top = rounded[9];
  wire [7:0]  biased = rounded_top ? exponent_up[7:0] : exponent[7:0];
  wire [8:0]  fraction = rounded_top ? rounded[8:0] : {rounded[7:0], 1'b0};
  wire        overflow = rounded_top ? overflow_up : overflow_low;
  wire        underflow = rounded_top ? underflow_up : underflow_low;

  // L2: fixed results, then saturation outward
  wire        inf_positive = (UPPER != 0) ? ~x_neg_q : (~x_neg_q & ~magnitude_zero);
  reg  [17:0] bits;

  always @(*) begin
    if (free) begin
      bits = (UPPER != 0) ? POS_INF : NEG_INF;
    end else if (dir_zero) begin
      bits = 18'd0;
    end else if (dir_inf) begin
      bits = inf_positive ? POS_INF : NEG_INF;
    end else if (magnitude_zero || (mant == 9'd0)) begin
      bits = 18'd0;
    end else if (overflow) begin
      if (x_neg_q) begin
        bits = (UPPER != 0) ? NEG_MAX : NEG_INF;
      end else begin
        bits = (UPPER != 0) ? POS_INF : POS_MAX;
      end
    end else if (underflow) begin
      if (x_neg_q) begin
        bits = (UPPER != 0) ? 18'd0 : NEG_MIN;
      end else begin
        bits = (UPPER != 0) ? POS_MIN : 18'd0;
      end
    end else begin
      bits = {x_neg_q, biased, fraction};
    end
  end

  assign bound_order = bits[17] ? ~bits : {1'b1, bits[16:0]};

endmodule
