// Fill path. A fill waits in the input register at the pins, moves to the column
// register of its partition (bits 518:517) and is offered to the near or far
// partition (bit 519). The input register takes a fill in every cycle in which it will
// be empty or the fill that it holds will move on. We also count the fills owed to the
// tile.
module rt_fill_path (
  input              clk,
  input              rst_n,
  input              scan_en,

  input              fill_valid,
  output             fill_ready,
  input  [519:0]     fill_data,

  input              deliver,
  input              discard,

  output [7:0]       part_fill_valid,
  input  [7:0]       part_fill_ready,
  output [4*517-1:0] col_fill_data,

  input              request_sent,

  output [3:0]       dropped,
  output             fills_owed_zero,
  output             empty
);

  genvar c;

  // Input register. Its ready is a flop that looks one cycle ahead: it is set when the
  // register will be empty in the next cycle, or when the column of the fill that it
  // will hold is free then, so that the fill moves on. Fills to free columns are taken
  // one a cycle.
  reg         in_valid_q;
  reg         ready_q;
  reg         open_q;
  reg [519:0] in_data_q;
  wire        in_clk;
  wire        fill_taken;
  wire        move;
  wire        in_valid_next;
  wire        open_next;
  wire [1:0]  in_column;
  wire [1:0]  column_next;
  wire [3:0]  col_load;
  wire [3:0]  col_emptied;
  wire [3:0]  col_busy;
  wire [3:0]  col_busy_next;

  assign fill_ready = ready_q;
  assign fill_taken = fill_valid & ready_q;
  assign in_column = in_data_q[518:517];
  assign move = in_valid_q & ~col_busy[in_column] & open_q;
  assign in_valid_next = fill_taken | (in_valid_q & ~move);
  assign column_next = fill_taken ? fill_data[518:517] : in_column;
  assign open_next = deliver | discard;

  always @(posedge clk) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
      ready_q <= 1'b0;
      open_q <= 1'b0;
    end else begin
      in_valid_q <= in_valid_next;
      ready_q <= open_next & (~in_valid_next | ~col_busy_next[column_next]);
      open_q <= open_next;
    end
  end

  // The input register takes fill_data at every edge where ready_q is high, taken or
  // not: the word it held has then gone to its column or was never valid. The gate's
  // enable is then a register of its own, which the gate early on the clock tree can
  // meet; behind fill_valid it missed setup at SS by 40 ps (tile-route-5), since the
  // input's budget counts from the registers' mean clock arrival and the gate stands
  // 340 ps ahead of it.
  rt_clock_gate u_in_gate (
    .clk     (clk),
    .enable  (ready_q),
    .test_en (scan_en),
    .gclk    (in_clk)
  );

  always @(posedge in_clk) begin
    in_data_q <= fill_data;
  end

  // A column is busy from its load until its emptied pulse arrives.
  generate
    for (c = 0; c < 4; c = c + 1) begin : gen_busy
      reg busy_q;

      assign col_load[c] = move & (in_column == c);
      assign col_busy[c] = busy_q;
      assign col_busy_next[c] = col_load[c] | (busy_q & ~col_emptied[c]);

      always @(posedge clk) begin
        if (!rst_n) begin
          busy_q <= 1'b0;
        end else begin
          busy_q <= col_busy_next[c];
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
        .WIDTH (517)
      ) u_slot (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .load       (col_load[c]),
        .load_far   (in_data_q[519]),
        .load_data  (in_data_q[516:0]),
        .discard    (discard),
        .near_valid (part_fill_valid[c]),
        .near_ready (part_fill_ready[c]),
        .far_valid  (part_fill_valid[c + 4]),
        .far_ready  (part_fill_ready[c + 4]),
        .data       (col_fill_data[517*c +: 517]),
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

  // fills owed; the pin event is registered first for timing
  reg [7:0] owed_q;
  reg       fill_taken_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      fill_taken_q <= 1'b0;
      owed_q <= 8'd0;
    end else begin
      fill_taken_q <= fill_taken;
      if (request_sent && !fill_taken_q) begin
        owed_q <= owed_q + 8'd1;
      end else if (fill_taken_q && !request_sent && owed_q != 8'd0) begin
        owed_q <= owed_q - 8'd1;
      end
    end
  end

  assign fills_owed_zero = owed_q == 8'd0;
  assign empty = ~in_valid_q & ~|col_busy;

endmodule
