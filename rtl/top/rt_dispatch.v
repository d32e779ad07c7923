// Ray dispatch. We hold a ray taken at the pins in the input register until a
// partition can have it, chosen round-robin among the enabled partitions with fewer
// than 64 rays in flight and an empty column register. Each column register drives
// the near and far partition of its column. The input register takes a ray only when
// empty, so the tile accepts at most one ray every two cycles.
module rt_dispatch (
  input              clk,
  input              rst_n,
  input              scan_en,

  input              ray_valid,
  output             ray_ready,
  input  [287:0]     ray_data,

  input              accept_rays,
  input              deliver,
  input              discard,
  input  [7:0]       part_enable,

  output [7:0]       part_ray_valid,
  input  [7:0]       part_ray_ready,
  output [4*288-1:0] col_ray_data,

  input  [7:0]       result_take,
  input              clear_counts,

  output             ray_taken,
  output             in_empty,
  output             in_open,
  output             col_empty,
  output             count_zero
);

  genvar c;
  genvar p;

  // input register
  reg         in_valid_q;
  reg         ready_q;
  reg [287:0] in_data_q;
  wire        in_clk;
  wire        move;
  wire        in_valid_next;

  assign ray_ready = ready_q;
  assign ray_taken = ray_valid & ready_q;
  assign in_valid_next = ray_taken | (in_valid_q & ~move);

  always @(posedge clk) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      in_valid_q <= in_valid_next;
      ready_q <= accept_rays & ~in_valid_next;
    end
  end

  rt_clock_gate u_in_gate (
    .clk     (clk),
    .enable  (ray_taken),
    .test_en (scan_en),
    .gclk    (in_clk)
  );

  always @(posedge in_clk) begin
    in_data_q <= ray_data;
  end

  // partition choice
  wire [7:0] count_full;
  wire [3:0] col_valid;
  wire [7:0] eligible;
  wire [2:0] grant_index;
  wire       any_eligible;
  wire       use_all;

  // a ray already taken goes to any partition when none is enabled
  assign use_all = ~|part_enable;

  generate
    for (p = 0; p < 8; p = p + 1) begin : gen_eligible
      assign eligible[p] = ~count_full[p] & ~col_valid[p % 4] & (part_enable[p] | use_all);
    end
  endgenerate

  rt_rr_arbiter #(
    .N          (8),
    .INDEX_BITS (3)
  ) u_arbiter (
    .clk         (clk),
    .rst_n       (rst_n),
    .request     (eligible & {8{in_valid_q & deliver & ~discard}}),
    .advance     (move),
    .grant       (),
    .grant_index (grant_index),
    .any         (any_eligible)
  );

  assign move = any_eligible;

  // column registers
  wire [3:0] col_load;
  wire [3:0] col_take;
  wire [3:0] col_drop;
  wire [7:0] part_take;

  generate
    for (c = 0; c < 4; c = c + 1) begin : gen_column
      reg         valid_q;
      reg         far_q;
      reg [287:0] col_data_q;
      wire        col_clk;

      assign col_valid[c] = valid_q;
          assign col_load[c] = move & (grant_index[1:0] == c);
      assign col_take[c] = valid_q & (far_q ? part_ray_ready[c + 4] : part_ray_ready[c]);
      assign col_drop[c] = valid_q & discard;
      assign part_ray_valid[c] = valid_q & ~far_q;
      assign part_ray_valid[c + 4] = valid_q & far_q;
      assign part_take[c] = col_take[c] & ~far_q;
      assign part_take[c + 4] = col_take[c] & far_q;

      always @(posedge clk) begin
        if (!rst_n) begin
          valid_q <= 1'b0;
          far_q <= 1'b0;
        end else if (col_load[c]) begin
          valid_q <= 1'b1;
          far_q <= grant_index[2];
        end else if (col_take[c] || col_drop[c]) begin
          valid_q <= 1'b0;
        end
      end

      rt_clock_gate u_col_gate (
        .clk     (clk),
        .enable  (col_load[c]),
        .test_en (scan_en),
        .gclk    (col_clk)
      );

      always @(posedge col_clk) begin
        col_data_q <= in_data_q;
      end

      assign col_ray_data[288*c +: 288] = col_data_q;
    end
  endgenerate

  // rays in flight per partition
  wire [7:0] count_is_zero;

  generate
    for (p = 0; p < 8; p = p + 1) begin : gen_count
      reg [6:0] count_q;

      always @(posedge clk) begin
        if (!rst_n || clear_counts) begin
          count_q <= 7'd0;
        end else if (part_take[p] && !result_take[p]) begin
          count_q <= count_q + 7'd1;
        end else if (result_take[p] && !part_take[p]) begin
          count_q <= count_q - 7'd1;
        end
      end

      assign count_full[p] = count_q[6];
      assign count_is_zero[p] = count_q == 7'd0;

      // a partition never holds more than its 64 slots
      always @(posedge clk) begin
        if (rst_n) begin
          assert (count_q <= 7'd64);
        end
      end
    end
  endgenerate

  assign in_empty = ~in_valid_q;
  assign in_open = ready_q;
  assign col_empty = ~|col_valid;
  assign count_zero = &count_is_zero;

endmodule
