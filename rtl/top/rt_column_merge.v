// Column register for one outgoing link, shared by the near and far partition of a
// column and placed below the column. Each partition's ready is a flop, raised for one
// side when the register will be empty, so nothing from the top's arbiters reaches
// back into a partition within the cycle. A side with a waiting valid is preferred,
// and the two take turns when both wait. The drain comes from a flop of the shared
// logic, a cycle after the output register took the column's entry.
module rt_column_merge #(
  parameter WIDTH = 32
) (
  input              clk,
  input              rst_n,

  input              near_valid,
  input  [WIDTH-1:0] near_data,
  output             near_ready,
  input              far_valid,
  input  [WIDTH-1:0] far_data,
  output             far_ready,

  output             near_take,
  output             far_take,

  input              drain,
  output             col_valid,
  output             col_far,
  output [WIDTH-1:0] col_data
);

  reg             grant_near_q;
  reg             grant_far_q;
  reg             prefer_far_q;
  reg             valid_q;
  reg             far_q;
  reg [WIDTH-1:0] data_q;

  wire load;
  wire valid_next;
  wire near_waiting;
  wire far_waiting;
  wire pick_far;

  assign near_ready = grant_near_q;
  assign far_ready = grant_far_q;
  assign near_take = grant_near_q & near_valid;
  assign far_take = grant_far_q & far_valid;
  assign load = near_take | far_take;
  assign valid_next = load | (valid_q & ~drain);

  // next grant
  assign near_waiting = near_valid & ~near_take;
  assign far_waiting = far_valid & ~far_take;
  assign pick_far = far_waiting & (prefer_far_q | ~near_waiting) | (~near_waiting & ~far_waiting & prefer_far_q);

  always @(posedge clk) begin
    if (!rst_n) begin
      grant_near_q <= 1'b0;
      grant_far_q <= 1'b0;
      prefer_far_q <= 1'b0;
      valid_q <= 1'b0;
      far_q <= 1'b0;
    end else begin
      grant_near_q <= ~valid_next & ~pick_far;
      grant_far_q <= ~valid_next & pick_far;
      if (near_take) begin
        prefer_far_q <= 1'b1;
      end else if (far_take) begin
        prefer_far_q <= 1'b0;
      end
      valid_q <= valid_next;
      if (load) begin
        far_q <= far_take;
      end
    end
  end

  // A grant is only given while the register is empty, so the data can follow the
  // granted side whether or not it is valid; the enable then comes from flops only.
  always @(posedge clk) begin
    if (grant_near_q || grant_far_q) begin
      data_q <= grant_far_q ? far_data : near_data;
    end
  end

  assign col_valid = valid_q;
  assign col_far = far_q;
  assign col_data = data_q;

endmodule
