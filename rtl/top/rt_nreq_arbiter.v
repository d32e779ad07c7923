// Node request arbiter: column registers, half-tile registers for columns 0 and 1 and
// for 2 and 3, then round-robin across the halves. A request leaves only with a
// credit; the L1 returns one on nreq_credit. The partition number goes into bits
// 31:29 of the request at the column. Every stage learns a cycle late that it was
// drained, and the stage after it leaves it out until then.
module rt_nreq_arbiter #(
  parameter NREQ_CREDITS = 16
) (
  input             clk,
  input             rst_n,

  input  [7:0]      part_nreq_valid,
  output [7:0]      part_nreq_ready,
  input  [8*29-1:0] part_nreq_data,

  output            nreq_valid,
  output [31:0]     nreq_data,
  input             nreq_credit,

  output            request_sent,
  output            empty
);

  // room for up to 31 credits and one over, which the assertion below would catch
  localparam CREDIT_BITS = 6;

  genvar c;
  genvar h;

  wire [3:0]      col_valid;
  wire [4*32-1:0] col_request;
  wire [3:0]      col_drain;
  wire [1:0]      half_valid;
  wire [2*32-1:0] half_request;
  wire [1:0]      half_empty;
  reg  [1:0]      drain_q;
  wire [1:0]      grant;
  wire            grant_index;
  wire            any_valid;
  wire            send;

  reg                   credit_in_q;
  reg [CREDIT_BITS-1:0] credits_q;
  reg                   out_valid_q;
  reg [31:0]            out_data_q;

  generate
    for (c = 0; c < 4; c = c + 1) begin : gen_column
      localparam [1:0] COLUMN = c;

      wire        col_far;
      wire [28:0] col_data;

      rt_column_merge #(
        .WIDTH (29)
      ) u_merge (
        .clk        (clk),
        .rst_n      (rst_n),
        .near_valid (part_nreq_valid[c]),
        .near_data  (part_nreq_data[29*c +: 29]),
        .near_ready (part_nreq_ready[c]),
        .far_valid  (part_nreq_valid[c + 4]),
        .far_data   (part_nreq_data[29*(c + 4) +: 29]),
        .far_ready  (part_nreq_ready[c + 4]),
        .near_take  (),
        .far_take   (),
        .drain      (col_drain[c]),
        .col_valid  (col_valid[c]),
        .col_far    (col_far),
        .col_data   (col_data)
      );

      // partition field
      assign col_request[32*c +: 32] = {col_far, COLUMN, col_data};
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
        .col_data  (col_request[64*h +: 64]),
        .col_drain (col_drain[2*h +: 2]),
        .drain     (drain_q[h]),
        .valid     (half_valid[h]),
        .data      (half_request[32*h +: 32]),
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
    .advance     (send),
    .grant       (grant),
    .grant_index (grant_index),
    .any         (any_valid)
  );

  // credits
  assign send = any_valid & (credits_q != {CREDIT_BITS{1'b0}});

  always @(posedge clk) begin
    if (!rst_n) begin
      credit_in_q <= 1'b0;
      credits_q <= NREQ_CREDITS;
    end else begin
      credit_in_q <= nreq_credit;
      credits_q <= credits_q - {{(CREDIT_BITS-1){1'b0}}, send} + {{(CREDIT_BITS-1){1'b0}}, credit_in_q};
    end
  end

  // output register, one cycle a request
  always @(posedge clk) begin
    if (!rst_n) begin
      drain_q <= 2'd0;
      out_valid_q <= 1'b0;
      out_data_q <= 32'd0;
    end else begin
      drain_q <= grant & {2{send}};
      out_valid_q <= send;
      if (send) begin
        out_data_q <= half_request[32*grant_index +: 32];
      end
    end
  end

  assign nreq_valid = out_valid_q;
  assign nreq_data = out_data_q;
  assign request_sent = send;
  assign empty = ~out_valid_q & (&half_empty);

  always @(posedge clk) begin
    if (rst_n) begin
      assert (credits_q <= NREQ_CREDITS);
    end
  end

endmodule
