// Behavioural stand-in for the box tester: the exact test from the test package, with
// the real unit's latency and intake spacing. Testbench use only.
module rt_box_tester #(
  parameter LANES  = 3,
  parameter SIDE_W = 64
) (
  input                   clk,
  input                   rst_n,
  input                   checks_off,
  input                   scan_en,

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

  import part_test_pkg::*;

  localparam LATENCY = LANES == 3 ? 7 : 8;
  localparam SPACING = (6 + LANES - 1) / LANES;

  reg              valid_q [LATENCY];
  reg [5:0]        hit_q [LATENCY];
  reg [95:0]       key_q [LATENCY];
  reg [SIDE_W-1:0] side_q [LATENCY];
  int              since_intake;

  box_result_t result;

  always @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < LATENCY; i++) valid_q[i] <= 1'b0;
      since_intake <= 100;
    end else begin
      if (in_valid) begin
        assert (since_intake >= SPACING) else $error("box tester: intake %0d cycles after the last", since_intake);
        result = box_test(in_node, in_ray, in_tmax);
        hit_q[0] <= result.hit;
        key_q[0] <= result.key;
        side_q[0] <= in_side;
        since_intake <= 1;
      end else begin
        since_intake <= since_intake + 1;
      end
      valid_q[0] <= in_valid;
      for (int i = 1; i < LATENCY; i++) begin
        valid_q[i] <= valid_q[i - 1];
        hit_q[i] <= hit_q[i - 1];
        key_q[i] <= key_q[i - 1];
        side_q[i] <= side_q[i - 1];
      end
    end
  end

  assign out_valid = valid_q[LATENCY - 1];
  assign out_hit = hit_q[LATENCY - 1];
  assign out_key = key_q[LATENCY - 1];
  assign out_side = side_q[LATENCY - 1];

endmodule
