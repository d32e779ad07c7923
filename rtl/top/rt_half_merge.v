// Half-tile register for one outgoing link. It takes round-robin from the column
// registers of two neighbouring columns and is placed between them and the output
// register, so no wire crosses more than half the strip in a cycle. Both sides learn
// of a take from a flop a cycle later: we drain a column with our own flop, and the
// output register drains us with its own.
module rt_half_merge #(
  parameter WIDTH = 32
) (
  input                clk,
  input                rst_n,

  input  [1:0]         col_valid,
  input  [2*WIDTH-1:0] col_data,
  output [1:0]         col_drain,

  input                drain,
  output               valid,
  output [WIDTH-1:0]   data,
  output               empty
);

  reg  [1:0]       col_drain_q;
  reg              valid_q;
  reg              empty_q;
  reg  [WIDTH-1:0] data_q;
  wire [1:0]       grant;
  wire             grant_index;
  wire             any_valid;
  wire             open;
  wire             load;

  rt_rr_arbiter #(
    .N          (2),
    .INDEX_BITS (1)
  ) u_arbiter (
    .clk         (clk),
    .rst_n       (rst_n),
    .request     (col_valid & ~col_drain_q),
    .advance     (load),
    .grant       (grant),
    .grant_index (grant_index),
    .any         (any_valid)
  );

  assign open = ~valid_q | drain;
  assign load = any_valid & open;

  always @(posedge clk) begin
    if (!rst_n) begin
      col_drain_q <= 2'd0;
      valid_q <= 1'b0;
      empty_q <= 1'b1;
    end else begin
      col_drain_q <= grant & {2{load}};
      valid_q <= load | (valid_q & ~drain);
      empty_q <= ~valid_q & ~|col_valid;
    end
  end

  // the data follows the arbiter whenever the register is free, as in the output register
  always @(posedge clk) begin
    if (open) begin
      data_q <= col_data[WIDTH*grant_index +: WIDTH];
    end
  end

  assign col_drain = col_drain_q;
  assign valid = valid_q;
  assign data = data_q;
  // Registered, so the sequencer's quiet condition takes it without a wire across the
  // strip. An entry is in a column register or here for at least a cycle before the
  // flag shows it, and the rays-in-flight count covers a result until then.
  assign empty = empty_q;

endmodule
