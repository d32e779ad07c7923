// Fill path. A fill waits in the input register at the pins, moves to the column
// register of its partition (bits 518:517) and is offered to the near or far
// partition (bit 519). The input register takes a fill only when empty, one every two
// cycles at most. We also count the fills owed to the tile.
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

  // input register
  reg         in_valid_q;
  reg         ready_q;
  reg [519:0] in_data_q;
  wire        in_clk;
  wire        fill_taken;
  wire        move;
  wire        in_valid_next;
  wire [3:0]  col_valid;
  wire [1:0]  in_column;

  assign fill_ready = ready_q;
  assign fill_taken = fill_valid & ready_q;
  assign in_column = in_data_q[518:517];
  assign move = in_valid_q & ~col_valid[in_column] & (deliver | discard);
  assign in_valid_next = fill_taken | (in_valid_q & ~move);

  always @(posedge clk) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      in_valid_q <= in_valid_next;
      ready_q <= (deliver | discard) & ~in_valid_next;
    end
  end

  rt_clock_gate u_in_gate (
    .clk     (clk),
    .enable  (fill_taken),
    .test_en (scan_en),
    .gclk    (in_clk)
  );

  always @(posedge in_clk) begin
    in_data_q <= fill_data;
  end

  // column registers
  generate
    for (c = 0; c < 4; c = c + 1) begin : gen_column
      reg         valid_q;
      reg         far_q;
      reg [516:0] data_q;
      wire        col_clk;
      wire        load;
      wire        take;
      wire        drop;

      assign load = move & (in_column == c);
      assign take = valid_q & (far_q ? part_fill_ready[c + 4] : part_fill_ready[c]);
      assign drop = valid_q & discard & ~take;
      assign part_fill_valid[c] = valid_q & ~far_q;
      assign part_fill_valid[c + 4] = valid_q & far_q;
      assign dropped[c] = drop;
      assign col_valid[c] = valid_q;

      always @(posedge clk) begin
        if (!rst_n) begin
          valid_q <= 1'b0;
          far_q <= 1'b0;
        end else if (load) begin
          valid_q <= 1'b1;
          far_q <= in_data_q[519];
        end else if (take || drop) begin
          valid_q <= 1'b0;
        end
      end

      rt_clock_gate u_col_gate (
        .clk     (clk),
        .enable  (load),
        .test_en (scan_en),
        .gclk    (col_clk)
      );

      // partition field taken out
      always @(posedge col_clk) begin
        data_q <= in_data_q[516:0];
      end

      assign col_fill_data[517*c +: 517] = data_q;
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
  assign empty = ~in_valid_q & ~|col_valid;

endmodule
