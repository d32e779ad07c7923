// Node cache waiter table: for every ray slot, whether it is parked on a miss entry
// or was woken by a fill and has not yet replayed, and which entry that is. A fill
// wakes the slots parked on its entry together with a slot that joins the entry in
// the same cycle. The replay of a woken slot is its next compare, or its release.

module rt_nc_waiters (
  input         clk,
  input         rst_n,
  input         checks_off,

  input         c_done,
  input  [5:0]  c_slot,
  input         c_park,
  input  [2:0]  c_entry,

  input         fill_done,
  input         fill_ok,
  input  [2:0]  fill_index,

  input         release_valid,
  input  [5:0]  release_slot,

  input  [7:0]  entry_miss,

  output        c_woken,
  output [7:0]  replay_wait,

  output        wake_valid,
  output [63:0] wake_mask,
  output        wake_error
);

  reg [63:0] parked;
  reg [63:0] woken;
  reg [2:0]  entry [0:63];

  // joins the entry that fills in this cycle
  assign c_woken = fill_done && c_park && c_entry == fill_index;

  wire [63:0] wake_now;
  wire [63:0] c_here;
  wire [63:0] release_here;

  genvar k;
  generate
    for (k = 0; k < 64; k = k + 1) begin : g_slot
      assign c_here[k] = c_done && c_slot == k;
      assign release_here[k] = release_valid && release_slot == k;
      assign wake_now[k] = fill_done && !release_here[k] && ((parked[k] && entry[k] == fill_index) || (c_here[k] && c_woken));

      always @(posedge clk) begin
        if (!rst_n) begin
          parked[k] <= 1'b0;
          woken[k] <= 1'b0;
        end else if (release_here[k]) begin
          parked[k] <= 1'b0;
          woken[k] <= 1'b0;
        end else if (wake_now[k]) begin
          parked[k] <= 1'b0;
          woken[k] <= fill_ok;
        end else if (c_here[k]) begin
          parked[k] <= c_park;
          woken[k] <= 1'b0;
        end
      end

      always @(posedge clk) begin
        if (c_here[k] && c_park) begin
          entry[k] <= c_entry;
        end
      end
    end
  endgenerate

  // entries still owed a replay
  genvar e;
  generate
    for (e = 0; e < 8; e = e + 1) begin : g_entry
      wire [63:0] owes;
      for (k = 0; k < 64; k = k + 1) begin : g_owe
        assign owes[k] = woken[k] && entry[k] == e;
      end
      assign replay_wait[e] = |owes;
    end
  endgenerate

  // wake outputs
  reg        wake_valid_q;
  reg [63:0] wake_mask_q;
  reg        wake_error_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      wake_valid_q <= 1'b0;
      wake_mask_q <= 64'd0;
      wake_error_q <= 1'b0;
    end else begin
      wake_valid_q <= fill_done;
      wake_mask_q <= wake_now;
      wake_error_q <= fill_done && !fill_ok;
    end
  end

  assign wake_valid = wake_valid_q;
  assign wake_mask = wake_mask_q;
  assign wake_error = wake_error_q;

  // checks
  always @(posedge clk) begin
    if (rst_n && !checks_off) begin
      assert (!(c_done && release_valid && c_slot == release_slot));
    end
  end

  generate
    for (k = 0; k < 64; k = k + 1) begin : g_check
      assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || checks_off !== 1'b0) parked[k] |-> entry_miss[entry[k]]);
    end
  endgenerate

endmodule
