// Slot table: the per-slot state that the pipeline keeps in flops.
// A slot is busy from allocation to the handshake of its result, and stepping from
// allocation to its first ready and from each pick to the end of that step (W, retry
// or wake), parked time included. A slot may send its result only when it is finished,
// not stepping and has no leaf reference outstanding, so an update that ends a ray in
// flight never frees the slot under a running step.
module rt_slot_table (
  input             clk,
  input             rst_n,

  // new ray
  input             alloc_valid,
  input      [5:0]  alloc_slot,
  input             alloc_first_hit,
  input      [3:0]  alloc_check,
  input             start_valid,
  input      [5:0]  start_slot,
  input             start_reject,

  // pick and the ends of a step
  input      [63:0] pick_grant,
  input             step_valid,
  input      [5:0]  step_slot,
  input             step_finish,
  input      [2:0]  step_code,
  input             step_leaf,
  input             retry_valid,
  input      [5:0]  retry_slot,
  input             wake_valid,
  input      [63:0] wake_mask,
  input             wake_error,

  // accepted update
  input             update_valid,
  input      [5:0]  update_slot,
  input             update_hit,
  input             update_leaf_done,
  input             update_finish,
  input      [2:0]  update_code,

  input             release_valid,
  input      [5:0]  release_slot,

  // to the scheduler
  output     [63:0] ready_set,
  output     [63:0] ready_kill,

  output     [63:0] busy,
  output     [63:0] result_candidate,

  // lookups
  input      [5:0]  check_slot,
  output            check_busy,
  output     [3:0]  check_bits,
  output            check_first_hit,
  input      [5:0]  leaf_slot,
  output            leaf_finished,
  output            leaf_full,
  output            leaf_first_hit,
  input      [5:0]  result_slot,
  output            result_hit,
  output     [2:0]  result_code
);

  reg [63:0] busy_q;
  reg [63:0] stepping_q;
  reg [63:0] finished_q;
  reg [63:0] hit_q;
  reg [63:0] first_hit_q;
  reg [2:0]  code_q [0:63];
  reg [3:0]  check_q [0:63];
  reg [3:0]  leaves_q [0:63];

  genvar s;
  generate
    for (s = 0; s < 64; s = s + 1) begin : g_slot
      wire alloc_here = alloc_valid & (alloc_slot == s);
      wire start_here = start_valid & (start_slot == s);
      wire step_here = step_valid & (step_slot == s);
      wire retry_here = retry_valid & (retry_slot == s);
      wire wake_here = wake_valid & wake_mask[s];
      wire update_here = update_valid & (update_slot == s);
      wire release_here = release_valid & (release_slot == s);

      // ways to end the ray; when two meet, the update's code is kept
      wire end_update = update_here & update_finish;
      wire end_step = step_here & step_finish;
      wire end_wake = wake_here & wake_error;
      wire end_reject = start_here & start_reject;
      wire end_any = end_update | end_step | end_wake | end_reject;
      wire first_hit_late = end_update & (update_code == 3'd1) & finished_q[s] & (code_q[s] == 3'd0);

      reg [2:0] end_code;
      always @(*) begin
        if (end_update) begin
          end_code = update_code;
        end else if (end_step) begin
          end_code = step_code;
        end else if (end_wake) begin
          end_code = 3'd3;
        end else begin
          end_code = 3'd5;
        end
      end

      wire leaf_up = step_here & step_leaf;
      wire leaf_down = update_here & update_leaf_done & (leaves_q[s] != 4'd0);

      // back to ready unless the ray has ended
      wire resume = (step_here & ~step_finish) | retry_here | (wake_here & ~wake_error) | (start_here & ~start_reject);
      assign ready_set[s] = resume & ~finished_q[s] & ~end_update;
      assign ready_kill[s] = end_update;

      assign result_candidate[s] = busy_q[s] & finished_q[s] & ~stepping_q[s] & (leaves_q[s] == 4'd0);

      always @(posedge clk) begin
        if (!rst_n) begin
          busy_q[s] <= 1'b0;
          stepping_q[s] <= 1'b0;
          finished_q[s] <= 1'b0;
        end else begin
          if (alloc_here) begin
            busy_q[s] <= 1'b1;
          end else if (release_here) begin
            busy_q[s] <= 1'b0;
          end

          if (alloc_here | pick_grant[s]) begin
            stepping_q[s] <= 1'b1;
          end else if (start_here | step_here | retry_here | wake_here) begin
            stepping_q[s] <= 1'b0;
          end

          if (alloc_here) begin
            finished_q[s] <= 1'b0;
          end else if (end_any) begin
            finished_q[s] <= 1'b1;
          end
        end
      end

      always @(posedge clk) begin
        if (alloc_here) begin
          hit_q[s] <= 1'b0;
          first_hit_q[s] <= alloc_first_hit;
          check_q[s] <= alloc_check;
          leaves_q[s] <= 4'd0;
        end else begin
          if (update_here & update_hit) begin
            hit_q[s] <= 1'b1;
          end
          if (leaf_up & ~leaf_down) begin
            leaves_q[s] <= leaves_q[s] + 4'd1;
          end else if (leaf_down & ~leaf_up) begin
            leaves_q[s] <= leaves_q[s] - 4'd1;
          end
        end

        // First end code wins, except that a first hit replaces a finished code while
        // the result still waits for its leaf-done updates.
        if (end_any & ~finished_q[s]) begin
          code_q[s] <= end_code;
        end else if (first_hit_late) begin
          code_q[s] <= 3'd1;
        end
      end
    end
  endgenerate

  assign busy = busy_q;

  assign check_busy = busy_q[check_slot];
  assign check_bits = check_q[check_slot];
  assign check_first_hit = first_hit_q[check_slot];

  assign leaf_finished = finished_q[leaf_slot];
  assign leaf_full = leaves_q[leaf_slot] == 4'd15;
  assign leaf_first_hit = first_hit_q[leaf_slot];

  assign result_hit = hit_q[result_slot];
  assign result_code = code_q[result_slot];

endmodule
