// Leaf reference arbiter: column registers, half-tile registers for columns 0 and 1
// and for 2 and 3, then round-robin across the halves into the output register. The
// partition number goes into bits 32:30 of the reference at the column. Every stage
// learns a cycle late that it was drained, and the stage after it leaves it out until
// then.
module rt_leaf_arbiter (
  input             clk,
  input             rst_n,

  input  [7:0]      part_leaf_valid,
  output [7:0]      part_leaf_ready,
  input  [8*61-1:0] part_leaf_data,

  output            leaf_valid,
  input             leaf_ready,
  output [63:0]     leaf_data,

  output            leaf_sent,
  output            empty
);

  genvar c;
  genvar h;

  wire [3:0]      col_valid;
  wire [4*64-1:0] col_reference;
  wire [3:0]      col_drain;
  wire [1:0]      half_valid;
  wire [2*64-1:0] half_reference;
  wire [1:0]      half_empty;
  reg  [1:0]      drain_q;
  wire [1:0]      grant;
  wire            grant_index;
  wire            any_valid;
  wire            out_open;
  wire            out_load;

  reg             out_valid_q;
  reg [63:0]      out_data_q;

  generate
    for (c = 0; c < 4; c = c + 1) begin : gen_column
      localparam [1:0] COLUMN = c;

      wire        col_far;
      wire [60:0] col_data;

      rt_column_merge #(
        .WIDTH (61)
      ) u_merge (
        .clk        (clk),
        .rst_n      (rst_n),
        .near_valid (part_leaf_valid[c]),
        .near_data  (part_leaf_data[61*c +: 61]),
        .near_ready (part_leaf_ready[c]),
        .far_valid  (part_leaf_valid[c + 4]),
        .far_data   (part_leaf_data[61*(c + 4) +: 61]),
        .far_ready  (part_leaf_ready[c + 4]),
        .near_take  (),
        .far_take   (),
        .drain      (col_drain[c]),
        .col_valid  (col_valid[c]),
        .col_far    (col_far),
        .col_data   (col_data)
      );

      // partition field
      assign col_reference[64*c +: 64] = {col_data[60:30], col_far, COLUMN, col_data[29:0]};
    end
  endgenerate

  // half-tile registers: columns 0 and 1 west, 2 and 3 east
  generate
    for (h = 0; h < 2; h = h + 1) begin : gen_half
      rt_half_merge #(
        .WIDTH (64)
      ) u_half (
        .clk       (clk),
        .rst_n     (rst_n),
        .col_valid (col_valid[2*h +: 2]),
        .col_data  (col_reference[128*h +: 128]),
        .col_drain (col_drain[2*h +: 2]),
        .drain     (drain_q[h]),
        .valid     (half_valid[h]),
        .data      (half_reference[64*h +: 64]),
        .empty     (half_empty[h])
      );
    end
  endgenerate

  rt_rr_arbiter #(
    .N          (2),
    .INDEX_BITS (1)
  ) u_arbiter (
    .clk         (clk),
    .rst_n       (rst_n),
    .request     (half_valid & ~drain_q),
    .advance     (out_load),
    .grant       (grant),
    .grant_index (grant_index),
    .any         (any_valid)
  );

  // output register
  assign out_open = ~out_valid_q | leaf_ready;
  assign out_load = any_valid & out_open;

  always @(posedge clk) begin
    if (!rst_n) begin
      drain_q <= 2'd0;
      out_valid_q <= 1'b0;
      out_data_q <= 64'd0;
    end else begin
      drain_q <= grant & {2{out_load}};
      if (out_load) begin
        out_valid_q <= 1'b1;
      end else if (leaf_ready) begin
        out_valid_q <= 1'b0;
      end
      // the data follows the arbiter whenever the register is free, which keeps the
      // half valids out of the wide enable
      if (out_open) begin
        out_data_q <= half_reference[64*grant_index +: 64];
      end
    end
  end

  assign leaf_valid = out_valid_q;
  assign leaf_data = out_data_q;
  assign leaf_sent = out_valid_q & leaf_ready;
  assign empty = ~out_valid_q & (&half_empty);

endmodule
