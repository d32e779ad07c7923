// Scheduler: 64 ready bits, one pick a cycle, and the four hit-queue credits.
// Picks go round-robin from the slot after the last pick: the slots above it are
// searched first, and the lowest ready slot of all wins when none of them is ready.
// The search and the ready clear close in one cycle, so nothing else sits on that loop.
module rt_scheduler #(
  parameter LANES = 3
) (
  input         clk,
  input         rst_n,
  input         checks_off,

  input  [63:0] ready_set,
  input  [63:0] ready_kill,

  input         hold_pick,
  input         credit_miss,
  input         credit_issue,

  output        pick_valid,
  output [5:0]  pick_slot,
  output [63:0] pick_grant
);

  // Four credits keep three lanes busy. Two lanes issue every third cycle, so a
  // fourth hit would wait past the 20-cycle step bound; three credits still cover
  // the round trip from pick to issue.
  localparam [2:0] CREDITS = LANES == 2 ? 3'd3 : 3'd4;

  reg [63:0] ready_q;
  reg [63:0] above_q;
  reg [2:0]  credit_q;

  // two searches side by side
  wire [63:0] upper_request = ready_q & above_q;
  wire [63:0] upper_grant;
  wire [63:0] upper_below;
  wire [5:0]  upper_index;
  wire        upper_any;

  rt_lowest64 u_upper (
    .request (upper_request),
    .grant   (upper_grant),
    .below   (upper_below),
    .index   (upper_index),
    .any     (upper_any)
  );

  wire [63:0] lower_grant;
  wire [63:0] lower_below;
  wire [5:0]  lower_index;
  wire        lower_any;

  rt_lowest64 u_lower (
    .request (ready_q),
    .grant   (lower_grant),
    .below   (lower_below),
    .index   (lower_index),
    .any     (lower_any)
  );

  // A credit returned at issue serves the pick of the same cycle.
  wire credit_ok = (credit_q != 3'd0) | credit_issue;
  wire pick_enable = ~hold_pick & credit_ok;

  assign pick_valid = pick_enable & lower_any;
  assign pick_grant = (upper_any ? upper_grant : lower_grant) & {64{pick_enable}};
  assign pick_slot = upper_any ? upper_index : lower_index;

  // The request bits under the winner are exactly the slots above it.
  wire [63:0] above_next = upper_any ? upper_below : lower_below;

  always @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 64'd0;
      above_q <= {64{1'b1}};
      credit_q <= CREDITS;
    end else begin
      ready_q <= (ready_q & ~pick_grant & ~ready_kill) | ready_set;
      if (pick_valid) begin
        above_q <= above_next;
      end
      credit_q <= credit_q - {2'd0, pick_valid} + {2'd0, credit_miss} + {2'd0, credit_issue};
    end
  end

  // credits never exceed the hit queue
  always @(posedge clk) begin
    if (rst_n && !checks_off) begin
      assert (credit_q <= CREDITS);
    end
  end

endmodule
