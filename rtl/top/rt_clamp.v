// Isolation clamp on partition outputs, forced to the idle value while isolated
module rt_clamp #(
  parameter WIDTH      = 1,
  parameter IDLE_VALUE = 1'b0
) (
  input              isolate,
  input  [WIDTH-1:0] in,
  output [WIDTH-1:0] out
);

  generate
    if (IDLE_VALUE) begin : gen_high
      assign out = in | {WIDTH{isolate}};
    end else begin : gen_low
      assign out = in & ~{WIDTH{isolate}};
    end
  endgenerate

endmodule
