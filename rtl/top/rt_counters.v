// Event counters: rays, results, node tests, misses, leaf references, fill drops and
// update drops. Partition and column events arrive from registers below the columns,
// are summed for each half of the tile in registers between the columns and the
// adders, and the two halves are added a cycle before the count. Counters wrap.
module rt_counters (
  input             clk,
  input             rst_n,

  input             ray_taken,
  input             res_sent,
  input             leaf_sent,
  input  [7:0]      node_test,
  input  [7:0]      miss,
  input  [7:0]      fill_drop,
  input  [7:0]      upd_drop,
  input  [3:0]      top_fill_drop,
  input  [3:0]      top_upd_drop,

  input  [6:0]      clear,
  output [7*32-1:0] counts
);

  genvar n;
  genvar h;

  function [3:0] ones;
    input [11:0] bits;
    integer i;
    begin
      ones = 4'd0;
      for (i = 0; i < 12; i = i + 1) begin
        ones = ones + {3'd0, bits[i]};
      end
    end
  endfunction

  // pin events
  reg ray_q;
  reg res_q;
  reg leaf_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      ray_q <= 1'b0;
      res_q <= 1'b0;
      leaf_q <= 1'b0;
    end else begin
      ray_q <= ray_taken;
      res_q <= res_sent;
      leaf_q <= leaf_sent;
    end
  end

  // half-tile sums: columns 0 and 1 west, 2 and 3 east
  wire [2*3-1:0] half_node_test;
  wire [2*3-1:0] half_miss;
  wire [2*3-1:0] half_fill_drop;
  wire [2*3-1:0] half_upd_drop;

  generate
    for (h = 0; h < 2; h = h + 1) begin : gen_half
      reg [2:0] node_test_q;
      reg [2:0] miss_q;
      reg [2:0] fill_drop_q;
      reg [2:0] upd_drop_q;
      wire [3:0] node_test_sum;
      wire [3:0] miss_sum;
      wire [3:0] fill_drop_sum;
      wire [3:0] upd_drop_sum;

      assign node_test_sum = ones({8'd0, node_test[2*h + 5 -: 2], node_test[2*h + 1 -: 2]});
      assign miss_sum = ones({8'd0, miss[2*h + 5 -: 2], miss[2*h + 1 -: 2]});
      assign fill_drop_sum = ones({6'd0, top_fill_drop[2*h + 1 -: 2], fill_drop[2*h + 5 -: 2], fill_drop[2*h + 1 -: 2]});
      assign upd_drop_sum = ones({6'd0, top_upd_drop[2*h + 1 -: 2], upd_drop[2*h + 5 -: 2], upd_drop[2*h + 1 -: 2]});

      always @(posedge clk) begin
        if (!rst_n) begin
          node_test_q <= 3'd0;
          miss_q <= 3'd0;
          fill_drop_q <= 3'd0;
          upd_drop_q <= 3'd0;
        end else begin
          node_test_q <= node_test_sum[2:0];
          miss_q <= miss_sum[2:0];
          fill_drop_q <= fill_drop_sum[2:0];
          upd_drop_q <= upd_drop_sum[2:0];
        end
      end

      assign half_node_test[3*h +: 3] = node_test_q;
      assign half_miss[3*h +: 3] = miss_q;
      assign half_fill_drop[3*h +: 3] = fill_drop_q;
      assign half_upd_drop[3*h +: 3] = upd_drop_q;
    end
  endgenerate

  // sums of the two halves and the pin events
  reg [3:0] increment_q [0:6];

  always @(posedge clk) begin
    if (!rst_n) begin
      increment_q[0] <= 4'd0;
      increment_q[1] <= 4'd0;
      increment_q[2] <= 4'd0;
      increment_q[3] <= 4'd0;
      increment_q[4] <= 4'd0;
      increment_q[5] <= 4'd0;
      increment_q[6] <= 4'd0;
    end else begin
      increment_q[0] <= {3'd0, ray_q};
      increment_q[1] <= {3'd0, res_q};
      increment_q[2] <= {1'b0, half_node_test[2:0]} + {1'b0, half_node_test[5:3]};
      increment_q[3] <= {1'b0, half_miss[2:0]} + {1'b0, half_miss[5:3]};
      increment_q[4] <= {3'd0, leaf_q};
      increment_q[5] <= {1'b0, half_fill_drop[2:0]} + {1'b0, half_fill_drop[5:3]};
      increment_q[6] <= {1'b0, half_upd_drop[2:0]} + {1'b0, half_upd_drop[5:3]};
    end
  end

  // Counters in two halves: the upper half takes a copy of itself plus one, made the
  // cycle before, when the lower half carries. Two carries are at least 5,000 cycles
  // apart, so the copy is always current, and no carry runs across 32 bits in a cycle.
  generate
    for (n = 0; n < 7; n = n + 1) begin : gen_counter
      reg  [15:0] low_q;
      reg  [15:0] high_q;
      reg  [15:0] high_plus_one_q;
      wire [16:0] low_sum;

      assign low_sum = {1'b0, low_q} + {13'd0, increment_q[n]};

      always @(posedge clk) begin
        if (!rst_n || clear[n]) begin
          low_q <= 16'd0;
          high_q <= 16'd0;
          high_plus_one_q <= 16'd1;
        end else begin
          low_q <= low_sum[15:0];
          if (low_sum[16]) begin
            high_q <= high_plus_one_q;
          end
          high_plus_one_q <= high_q + 16'd1;
        end
      end

      assign counts[32*n +: 32] = {high_q, low_q};
    end
  endgenerate

endmodule
