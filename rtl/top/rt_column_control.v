// Per-column copies of the top's controls for the two partitions of a column, and the
// registers of their event pulses, all placed below the column
module rt_column_control (
  input         clk,
  input         rst_n,
  input         test_mode,

  input  [25:0] root_line,
  input         cache_inv,
  input         part_rst_n,
  input         clock_on,

  output [25:0] col_root_line,
  output        col_cache_inv,
  output        col_part_rst_n,
  output        col_clock_enable,

  input  [1:0]  ev_node_test,
  input  [1:0]  ev_miss,
  input  [1:0]  ev_fill_drop,
  input  [1:0]  ev_upd_drop,

  output [1:0]  node_test,
  output [1:0]  miss,
  output [1:0]  fill_drop,
  output [1:0]  upd_drop
);

  reg [25:0] root_line_q;
  reg        cache_inv_q;
  reg        part_rst_n_q;
  reg        clock_on_q;
  reg [1:0]  node_test_q;
  reg [1:0]  miss_q;
  reg [1:0]  fill_drop_q;
  reg [1:0]  upd_drop_q;

  // The copies of root_line and cache_inv have no reset, which keeps them off the
  // reset tree. They follow their sources a cycle late, and the partitions are held
  // in reset from the first reset edge, so nothing reads them before they are known.
  always @(posedge clk) begin
    root_line_q <= root_line;
    cache_inv_q <= cache_inv;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      part_rst_n_q <= 1'b0;
      clock_on_q <= 1'b0;
      node_test_q <= 2'd0;
      miss_q <= 2'd0;
      fill_drop_q <= 2'd0;
      upd_drop_q <= 2'd0;
    end else begin
      part_rst_n_q <= part_rst_n;
      clock_on_q <= clock_on;
      node_test_q <= ev_node_test;
      miss_q <= ev_miss;
      fill_drop_q <= ev_fill_drop;
      upd_drop_q <= ev_upd_drop;
    end
  end

  assign col_root_line = root_line_q;
  assign col_cache_inv = cache_inv_q;
  // The core reset also gates the copy through a cell of its own, so the partitions
  // see reset from the moment the core reset is asserted (time 0 at power-up), whatever
  // state this flop starts in. The constraints give the gate's path from the core reset
  // two cycles, with the reason there. Test mode releases the partition reset after the
  // gate.
  wire part_rst_n_gated;

  AND2x2_ASAP7_75t_R u_reset_gate (
    .A (part_rst_n_q),
    .B (rst_n),
    .Y (part_rst_n_gated)
  );

  assign col_part_rst_n = part_rst_n_gated | test_mode;
  // The partitions' clock gates sit early on the clock tree, one partition insertion
  // delay ahead of the top's registers, so their enable comes from this copy below the
  // column rather than from the sequencer across the strip.
  assign col_clock_enable = clock_on_q | test_mode;
  // The core reset stays low for at least two edges, as the two-cycle path through
  // u_reset_gate needs; in test mode it is the raw pin.
  assert property (@(posedge clk) disable iff (test_mode) $fell(rst_n) |=> !rst_n);

  assign node_test = node_test_q;
  assign miss = miss_q;
  assign fill_drop = fill_drop_q;
  assign upd_drop = upd_drop_q;

endmodule
