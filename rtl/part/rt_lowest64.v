// Lowest set bit of a 64-bit request, as one-hot grant and index
module rt_lowest64 (
  input      [63:0] request,
  output     [63:0] grant,
  output     [63:0] below,
  output reg [5:0]  index,
  output            any
);

  // below[i]: some request under bit i, by a six-level prefix OR
  wire [63:0] prefix [0:6];

  assign prefix[0] = {request[62:0], 1'b0};

  genvar level;
  generate
    for (level = 0; level < 6; level = level + 1) begin : g_prefix
      assign prefix[level + 1] = prefix[level] | (prefix[level] << (1 << level));
    end
  endgenerate

  assign below = prefix[6];
  assign grant = request & ~below;
  assign any = below[63] | request[63];

  integer i;
  always @(*) begin
    index = 6'd0;
    for (i = 0; i < 64; i = i + 1) begin
      if (grant[i]) begin
        index = index | i[5:0];
      end
    end
  end

endmodule
