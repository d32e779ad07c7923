// Result arbiter: each column register takes from its near or far partition, a
// half-tile register from the two columns of its half, and the output register
// round-robin from the two halves. The output register loads while it is being
// emptied, so results leave at one a cycle when both halves have them. Every stage
// learns a cycle late that it was drained, and the stage after it leaves it out
// until then.
module rt_result_arbiter (
  input            clk,
  input            rst_n,

  input  [7:0]     part_res_valid,
  output [7:0]     part_res_ready,
  input  [8*32-1:0] part_res_data,
  output [7:0]     result_taken,

  output           res_valid,
  input            res_ready,
  output [31:0]    res_data,

  output           res_sent,
  output           empty
);

  genvar c;
  genvar h;

  wire [3:0]      col_valid;
  wire [4*32-1:0] col_data;
  wire [3:0]      col_drain;
  wire [7:0]      col_taken;
  wire [1:0]      half_valid;
  wire [2*32-1:0] half_data;
  wire [1:0]      half_empty;
  reg  [1:0]      drain_q;
  wire [1:0]      grant;
  wire            grant_index;
  wire            any_valid;
  wire            out_open;
  wire            out_load;

  reg           out_valid_q;
  reg [31:0]    out_data_q;

  generate
    for (c = 0; c < 4; c = c + 1) begin : gen_column
      reg  near_taken_q;
      reg  far_taken_q;
      wire near_take;
      wire far_take;

      rt_column_merge #(
        .WIDTH (32)
      ) u_merge (
        .clk        (clk),
        .rst_n      (rst_n),
        .near_valid (part_res_valid[c]),
        .near_data  (part_res_data[32*c +: 32]),
        .near_ready (part_res_ready[c]),
        .far_valid  (part_res_valid[c + 4]),
        .far_data   (part_res_data[32*(c + 4) +: 32]),
        .far_ready  (part_res_ready[c + 4]),
        .near_take  (near_take),
        .far_take   (far_take),
        .drain      (col_drain[c]),
        .col_valid  (col_valid[c]),
        .col_far    (),
        .col_data   (col_data[32*c +: 32])
      );

      // takes for the rays-in-flight counts, registered below the column
      always @(posedge clk) begin
        if (!rst_n) begin
          near_taken_q <= 1'b0;
          far_taken_q <= 1'b0;
        end else begin
          near_taken_q <= near_take;
          far_taken_q <= far_take;
        end
      end

      assign col_taken[c] = near_taken_q;
      assign col_taken[c + 4] = far_taken_q;
    end
  endgenerate

  // half-tile registers: columns 0 and 1 west, 2 and 3 east
  generate
    for (h = 0; h < 2; h = h + 1) begin : gen_half
      rt_half_merge #(
        .WIDTH (32)
      ) u_half (
        .clk       (clk),
        .rst_n     (rst_n),
        .col_valid (col_valid[2*h +: 2]),
        .col_data  (col_data[64*h +: 64]),
        .col_drain (col_drain[2*h +: 2]),
        .drain     (drain_q[h]),
        .valid     (half_valid[h]),
        .data      (half_data[32*h +: 32]),
        .empty     (half_empty[h])
      );

      // the takes pass a second register on their way to the counts
      reg [1:0] near_taken_q;
      reg [1:0] far_taken_q;

      always @(posedge clk) begin
        if (!rst_n) begin
          near_taken_q <= 2'd0;
          far_taken_q <= 2'd0;
        end else begin
          near_taken_q <= col_taken[2*h +: 2];
          far_taken_q <= col_taken[2*h + 4 +: 2];
        end
      end

      assign result_taken[2*h +: 2] = near_taken_q;
      assign result_taken[2*h + 4 +: 2] = far_taken_q;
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
  assign out_open = ~out_valid_q | res_ready;
  assign out_load = any_valid & out_open;

  always @(posedge clk) begin
    if (!rst_n) begin
      drain_q <= 2'd0;
      out_valid_q <= 1'b0;
      out_data_q <= 32'd0;
    end else begin
      drain_q <= grant & {2{out_load}};
      if (out_load) begin
        out_valid_q <= 1'b1;
      end else if (res_ready) begin
        out_valid_q <= 1'b0;
      end
      // the data follows the arbiter whenever the register is free, which keeps the
      // half valids out of the wide enable
      if (out_open) begin
        out_data_q <= half_data[32*grant_index +: 32];
      end
    end
  end

  assign res_valid = out_valid_q;
  assign res_data = out_data_q;
  assign res_sent = out_valid_q & res_ready;
  assign empty = ~out_valid_q & (&half_empty);

endmodule
