// Box tester: moves the ray into the node's frame once a node, then slab-tests the six
// children LANES at a time in reduced precision, rounding entries down and exits up.
// A sideband rides along at the same latency. Arithmetic: doc/box_tester.rst.

module rt_box_tester #(
  parameter LANES  = 3,
  parameter SIDE_W = 64
) (
  input                   clk,
  input                   rst_n,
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

endmodule
