// Updates: input register (U1), where the update is checked against its slot, and
// an apply register (U2), which writes the distance and changes the slot's flags.
// U2 waits while W holds the state file port, and U1 waits behind it.
module rt_update_input (
  input         clk,
  input         rst_n,
  input         scan_en,

  input         upd_valid,
  output        upd_ready,
  input  [44:0] upd_data,

  // slot lookup for the check
  output [5:0]  check_slot,
  input         check_busy,
  input  [3:0]  check_bits,
  input         check_first_hit,
  input         result_holding,
  input  [5:0]  result_slot,

  input         port_busy,

  output        apply_valid,
  output [5:0]  apply_slot,
  output        apply_hit,
  output        apply_leaf_done,
  output        apply_finish,
  output [2:0]  apply_code,
  output        distance_write,
  output [31:0] distance,

  output        ev_upd_drop,
  output        full
);

  reg        check_full_q;
  reg [44:0] check_q;
  reg        apply_full_q;
  reg        drop_q;

  reg [5:0]  apply_slot_q;
  reg [31:0] apply_distance_q;
  reg        apply_hit_q;
  reg        apply_leaf_done_q;
  reg        apply_finish_q;
  reg        apply_first_hit_q;

  // U2 is done unless its distance write loses the port to W
  wire apply_done = ~(apply_hit_q & port_busy);
  wire advance = ~apply_full_q | apply_done;

  // Ready is a flop of its own, set while U1 will be empty, so an update is taken
  // every second cycle at most; that is well above the partition's leaf rate.
  reg ready_q;

  assign upd_ready = ready_q;

  wire take = upd_valid & upd_ready;

  wire check_clk;
  rt_clock_gate u_check_gate (
    .clk     (clk),
    .enable  (take),
    .test_en (scan_en),
    .gclk    (check_clk)
  );

  always @(posedge check_clk) begin
    check_q <= upd_data;
  end

  // U1: drop an update for a free slot, a slot whose result is on its way, or
  // another ray
  assign check_slot = check_q[5:0];

  wire sent = result_holding & (result_slot == check_q[5:0]);
  wire accept = check_busy & ~sent & (check_bits == check_q[44:41]);
  wire move = check_full_q & advance;
  wire check_full_next = take | (check_full_q & ~move);
  wire load = move & accept;

  wire apply_clk;
  rt_clock_gate u_apply_gate (
    .clk     (clk),
    .enable  (load),
    .test_en (scan_en),
    .gclk    (apply_clk)
  );

  always @(posedge apply_clk) begin
    apply_slot_q <= check_q[5:0];
    apply_distance_q <= check_q[37:6];
    apply_hit_q <= check_q[38];
    apply_leaf_done_q <= check_q[39];
    apply_first_hit_q <= check_q[38] & check_first_hit;
    apply_finish_q <= (check_q[38] & check_first_hit) | check_q[40];
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      check_full_q <= 1'b0;
      apply_full_q <= 1'b0;
      drop_q <= 1'b0;
    end else begin
      ready_q <= ~check_full_next;
      check_full_q <= check_full_next;

      if (load) begin
        apply_full_q <= 1'b1;
      end else if (apply_valid) begin
        apply_full_q <= 1'b0;
      end

      drop_q <= move & ~accept;
    end
  end

  // U2
  assign apply_valid = apply_full_q & apply_done;
  assign apply_slot = apply_slot_q;
  assign apply_hit = apply_hit_q;
  assign apply_leaf_done = apply_leaf_done_q;
  assign apply_finish = apply_finish_q;
  assign apply_code = apply_first_hit_q ? 3'd1 : 3'd2;
  assign distance_write = apply_full_q & apply_hit_q & ~port_busy;
  assign distance = apply_distance_q;

  assign ev_upd_drop = drop_q;
  assign full = check_full_q | apply_full_q;

endmodule
