// Update router. Updates enter a two-entry queue whose ready is a flop, so the
// primitive unit can send one a cycle, and go by the partition field (bits 8:6) to
// the column register of their partition. After power-good is lost the column
// registers drop what they hold, and the queue keeps taking updates until every
// leaf reference sent has had its leaf-done update.
module rt_update_router (
  input             clk,
  input             rst_n,
  input             scan_en,

  input             upd_valid,
  output            upd_ready,
  input  [47:0]     upd_data,

  input             deliver,
  input             discard,

  output [7:0]      part_upd_valid,
  input  [7:0]      part_upd_ready,
  output [4*45-1:0] col_upd_data,

  input             leaf_sent,

  output [3:0]      dropped,
  output            leaves_owed_zero,
  output            empty
);

  genvar c;

  // queue
  reg [47:0] entry_q [0:1];
  reg        write_pointer_q;
  reg        read_pointer_q;
  reg [1:0]  count_q;
  reg        ready_q;

  wire        push;
  wire        pop;
  wire        head_valid;
  wire [47:0] head_data;
  wire [1:0]  count_next;
  wire [3:0]  col_busy;
  wire [3:0]  col_load;
  wire [3:0]  col_emptied;
  wire [1:0]  head_column;
  wire        head_far;

  assign upd_ready = ready_q;
  assign push = upd_valid & ready_q;
  assign head_valid = count_q != 2'd0;
  assign head_data = entry_q[read_pointer_q];
  assign head_column = head_data[7:6];
  assign head_far = head_data[8];
  assign pop = head_valid & ~col_busy[head_column] & (deliver | discard);
  assign count_next = count_q + {1'b0, push} - {1'b0, pop};

  always @(posedge clk) begin
    if (!rst_n) begin
      write_pointer_q <= 1'b0;
      read_pointer_q <= 1'b0;
      count_q <= 2'd0;
      ready_q <= 1'b0;
    end else begin
      write_pointer_q <= write_pointer_q ^ push;
      read_pointer_q <= read_pointer_q ^ pop;
      count_q <= count_next;
      ready_q <= (deliver | discard) & ~count_next[1];
    end
  end

  // With ready high the entry under the write pointer is free, so it can take the
  // input every such cycle and upd_valid stays out of the data enables.
  always @(posedge clk) begin
    if (ready_q) begin
      entry_q[write_pointer_q] <= upd_data;
    end
  end

  // A column is busy from its load until its emptied pulse arrives.
  generate
    for (c = 0; c < 4; c = c + 1) begin : gen_busy
      reg busy_q;

      assign col_load[c] = pop & (head_column == c);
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

  // column registers, with the partition field taken out
  generate
    for (c = 0; c < 4; c = c + 1) begin : gen_column
      reg  dropped_q;
      wire dropping;

      rt_column_slot #(
        .WIDTH (45)
      ) u_slot (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .load       (col_load[c]),
        .load_far   (head_far),
        .load_data  ({head_data[47:9], head_data[5:0]}),
        .discard    (discard),
        .near_valid (part_upd_valid[c]),
        .near_ready (part_upd_ready[c]),
        .far_valid  (part_upd_valid[c + 4]),
        .far_ready  (part_upd_ready[c + 4]),
        .data       (col_upd_data[45*c +: 45]),
        .emptied    (col_emptied[c]),
        .dropping   (dropping)
      );

      always @(posedge clk) begin
        if (!rst_n) begin
          dropped_q <= 1'b0;
        end else begin
          dropped_q <= dropping;
        end
      end

      assign dropped[c] = dropped_q;
    end
  endgenerate

  // Leaf references owed an update, at most 512 rays with a few leaves each. The pin
  // events are registered first for timing.
  reg  [12:0] leaves_owed_q;
  reg         leaf_sent_q;
  reg         leaf_done_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      leaf_sent_q <= 1'b0;
      leaf_done_q <= 1'b0;
      leaves_owed_q <= 13'd0;
    end else begin
      leaf_sent_q <= leaf_sent;
      leaf_done_q <= push & upd_data[42];
      if (leaf_sent_q && !leaf_done_q) begin
        leaves_owed_q <= leaves_owed_q + 13'd1;
      end else if (leaf_done_q && !leaf_sent_q && leaves_owed_q != 13'd0) begin
        leaves_owed_q <= leaves_owed_q - 13'd1;
      end
    end
  end

  assign leaves_owed_zero = (leaves_owed_q == 13'd0) & ~leaf_sent_q;
  assign empty = ~head_valid & ~|col_busy;

endmodule
