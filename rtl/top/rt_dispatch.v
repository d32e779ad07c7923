// Ray dispatch. We hold a ray taken at the pins in the input register until a
// partition can have it, chosen round-robin among the enabled partitions with fewer
// than 64 rays in flight and a free column register. Each column register drives the
// near and far partition of its column. The input register takes a ray only when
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

  input  [7:0]       result_taken,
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
  // The choice sees only flops of its own and the columns' emptied flops: a column is
  // busy from its load until its emptied pulse arrives.
  wire [7:0] count_full;
  wire [7:0] eligible;
  wire [7:0] assign_ray;
  wire [2:0] grant_index;
  wire       any_eligible;
  wire       use_all;
  wire [3:0] col_load;
  wire [3:0] col_emptied;
  wire [3:0] col_busy;

  // A ray already taken goes to any partition when none is enabled. The enables come
  // from synchronizers and change rarely, so the mask is registered to keep it off the
  // choice's path.
  reg [7:0] allowed_q;

  assign use_all = ~|part_enable;

  always @(posedge clk) begin
    if (!rst_n) begin
      allowed_q <= 8'd0;
    end else begin
      allowed_q <= part_enable | {8{use_all}};
    end
  end

  generate
    for (p = 0; p < 8; p = p + 1) begin : gen_eligible
      assign eligible[p] = ~count_full[p] & ~col_busy[p % 4] & allowed_q[p];
      assign assign_ray[p] = move & (grant_index == p);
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

  generate
    for (c = 0; c < 4; c = c + 1) begin : gen_busy
      reg busy_q;

      assign col_load[c] = move & (grant_index[1:0] == c);
      assign col_busy[c] = busy_q;

      always @(posedge clk) begin
        if (!rst_n) begin
          busy_q <= 1'b0;
        end else if (col_load[c]) begin
          busy_q <= 1'b1;
        end else if (col_emptied[c]) begin
          busy_q <= 1'b0;
        end
      end
    end
  endgenerate

  // column registers
  generate
    for (c = 0; c < 4; c = c + 1) begin : gen_column
      rt_column_slot #(
        .WIDTH (288)
      ) u_slot (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .load       (col_load[c]),
        .load_far   (grant_index[2]),
        .load_data  (in_data_q),
        .discard    (discard),
        .near_valid (part_ray_valid[c]),
        .near_ready (part_ray_ready[c]),
        .far_valid  (part_ray_valid[c + 4]),
        .far_ready  (part_ray_ready[c + 4]),
        .data       (col_ray_data[288*c +: 288]),
        .emptied    (col_emptied[c]),
        .dropping   ()
      );
    end
  endgenerate

  // Rays in flight per partition, counted from the choice (column register included)
  // to the result taken by the result arbiter. The choice reaches the count a cycle
  // late and the take two cycles late, from registers, which keeps the count off the
  // choice's path. The late choice is safe because its column stays busy for at least
  // two more cycles, and a late take only holds a count up for longer. The counts are
  // held at zero while the top discards after a power loss and for one cycle more,
  // because a result taken in the cycle of the loss reaches them that late.
  wire [7:0] count_is_zero;
  reg        discard_tail_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      discard_tail_q <= 1'b0;
    end else begin
      discard_tail_q <= discard;
    end
  end

  generate
    for (p = 0; p < 8; p = p + 1) begin : gen_count
      reg [6:0] count_q;
      reg       assigned_q;

      always @(posedge clk) begin
        if (!rst_n) begin
          assigned_q <= 1'b0;
        end else begin
          assigned_q <= assign_ray[p];
        end
      end

      always @(posedge clk) begin
        if (!rst_n || clear_counts || discard || discard_tail_q) begin
          count_q <= 7'd0;
        end else if (assigned_q && !result_taken[p]) begin
          count_q <= count_q + 7'd1;
        end else if (result_taken[p] && !assigned_q) begin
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
  assign col_empty = ~|col_busy;
  assign count_zero = &count_is_zero;

endmodule
