// One plane of a slab lane: the distance bound t = (q - o') * d' for one plane,
// rounded down for an entry plane (UPPER = 0) or up for an exit plane (UPPER = 1).
// L1 forms the bound of q - o' in units of 2^(s-2) and normalizes it, L2 multiplies
// by the chosen reciprocal bound and packs the exact product as binary32, saturating
// outward. The result leaves as an ordered code that compares as an unsigned number.

module rt_box_plane #(
  parameter UPPER = 0
) (
  input         clk_l1,

  input  [7:0]  plane,
  input  [9:0]  offset_mag,
  input         offset_inexact,
  input         offset_neg,
  input  [3:0]  shift_clamp,
  input  [10:0] mant_low,
  input  [10:0] mant_high,
  input  [10:0] exp_low,
  input  [10:0] exp_high,
  input         dir_neg,
  input         dir_zero,
  input         dir_inf,
  input         free,

  output [31:0] bound_order
);

  localparam [31:0] POS_INF = 32'h7F80_0000;
  localparam [31:0] NEG_INF = 32'hFF80_0000;
  localparam [31:0] POS_MAX = 32'h7F7F_FFFF;
  localparam [31:0] NEG_MAX = 32'hFF7F_FFFF;
  localparam [31:0] POS_MIN = 32'h0080_0000;
  localparam [31:0] NEG_MIN = 32'h8080_0000;

  // L1: plane in units of 2^(s-2), floor and inexact bit
  wire [9:0]  plane_wide = {plane, 2'b00};
  wire [9:0]  plane_scaled = plane_wide >> shift_clamp;
  wire [9:0]  plane_lost = plane_wide & ~(10'h3FF << shift_clamp);
  wire        plane_inexact = plane_lost != 10'd0;

  // L1: lower bound (floor q - ceil o') or upper bound (ceil q - floor o') of q - o'.
  // An exit plane of a positive direction, or an entry plane of a negative one, needs
  // the upper bound, because the sign of d' flips the bound.
  wire        want_high = (UPPER != 0) ^ dir_neg;
  wire [12:0] offset_full = {3'b000, offset_mag};
  wire [12:0] offset_term = offset_neg ? offset_full : 13'd0 - offset_full;
  wire        offset_up = want_high & offset_neg & offset_inexact;
  wire        offset_down = ~want_high & ~offset_neg & offset_inexact;
  wire [12:0] offset_carry = offset_down ? 13'h1FFF : {12'd0, offset_up};
  wire [12:0] plane_carry = {12'd0, want_high & plane_inexact};
  wire [12:0] delta = {3'b000, plane_scaled} + offset_term + offset_carry + plane_carry;

  // L1: x = delta * sign(d'), as magnitude and sign
  wire [12:0] delta_abs = delta[12] ? 13'd0 - delta : delta;
  wire [10:0] magnitude = delta_abs[10:0];
  wire        magnitude_zero = magnitude == 11'd0;
  wire        x_neg = ~magnitude_zero & (delta[12] ^ dir_neg);

  // L1: |d'| bound that keeps the product on the safe side
  wire        use_high = (UPPER != 0) ? ~x_neg : x_neg;
  wire [10:0] mant = use_high ? mant_high : mant_low;
  wire [10:0] exponent = use_high ? exp_high : exp_low;

  // L1: normalize
  reg  [3:0]  lead_zeros;
  integer     bit_index;

  always @(*) begin
    lead_zeros = 4'd0;
    for (bit_index = 0; bit_index < 11; bit_index = bit_index + 1) begin
      if (magnitude[bit_index]) begin
        lead_zeros = 4'd10 - bit_index[3:0];
      end
    end
  end

  wire [10:0] normalized = magnitude << lead_zeros;
  wire [10:0] exponent_base = exponent - {7'd0, lead_zeros};

  // L1: fixed results: free axis, zero direction, infinite reciprocal, zero product
  wire        inf_positive = (UPPER != 0) ? ~x_neg : (~x_neg & ~magnitude_zero);
  reg         special;
  reg  [31:0] special_bits;

  always @(*) begin
    special = 1'b1;
    special_bits = 32'd0;
    if (free) begin
      special_bits = (UPPER != 0) ? POS_INF : NEG_INF;
    end else if (dir_zero) begin
      special_bits = 32'd0;
    end else if (dir_inf) begin
      special_bits = inf_positive ? POS_INF : NEG_INF;
    end else if (magnitude_zero || (mant == 11'd0)) begin
      special_bits = 32'd0;
    end else begin
      special = 1'b0;
    end
  end

  wire [1:0] special_code = (special_bits == 32'd0) ? 2'd0 : (special_bits[31] ? 2'd2 : 2'd1);

  reg  [10:0] normalized_q;
  reg  [10:0] mant_q;
  reg  [10:0] exponent_q;
  reg         x_neg_q;
  reg         special_q;
  reg  [1:0]  special_code_q;

  always @(posedge clk_l1) begin
    normalized_q <= normalized;
    mant_q <= mant;
    exponent_q <= exponent_base;
    x_neg_q <= x_neg;
    special_q <= special;
    special_code_q <= special_code;
  end

  // L2: range checks for both outcomes of the one-bit normalization, ahead of the product
  wire [10:0] exponent_up = exponent_q + 11'd1;
  wire        overflow_low = ~exponent_q[10] && (exponent_q[9:0] >= 10'd255);
  wire        overflow_up = ~exponent_q[10] && (exponent_q[9:0] >= 10'd254);
  wire        underflow_low = exponent_q[10] || (exponent_q == 11'd0);
  wire        underflow_up = exponent_q[10];

  // L2: exact product
  wire [21:0] product = normalized_q * mant_q;
  wire        product_top = product[21];
  wire [7:0]  biased = product_top ? exponent_up[7:0] : exponent_q[7:0];
  wire [22:0] fraction = product_top ? {product[20:0], 2'b00} : {product[19:0], 3'b000};
  wire        overflow = product_top ? overflow_up : overflow_low;
  wire        underflow = product_top ? underflow_up : underflow_low;

  // L2: saturate outward
  reg [31:0] bits;

  always @(*) begin
    if (special_q) begin
      case (special_code_q)
        2'd1:    bits = POS_INF;
        2'd2:    bits = NEG_INF;
        default: bits = 32'd0;
      endcase
    end else if (overflow) begin
      if (x_neg_q) begin
        bits = (UPPER != 0) ? NEG_MAX : NEG_INF;
      end else begin
        bits = (UPPER != 0) ? POS_INF : POS_MAX;
      end
    end else if (underflow) begin
      if (x_neg_q) begin
        bits = (UPPER != 0) ? 32'd0 : NEG_MIN;
      end else begin
        bits = (UPPER != 0) ? POS_MIN : 32'd0;
      end
    end else begin
      bits = {x_neg_q, biased, fraction};
    end
  end

  assign bound_order = bits[31] ? ~bits : {1'b1, bits[30:0]};

endmodule
