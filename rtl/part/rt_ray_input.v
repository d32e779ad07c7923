// New rays: the ray input register, slot allocation and the two initial writes.
// A ray takes the lowest free slot in the cycle after it arrives, then writes its
// static fields and its state word (root, t_max, depth 0, return 0) as the two ports
// come free. Only when both are written does the slot become ready, or finished with
// end code 5 when a reserved flag is set.
module rt_ray_input (
  input          clk,
  input          rst_n,
  input          scan_en,

  input          ray_valid,
  output         ray_ready,
  input  [287:0] ray_data,

  input  [25:0]  root_line,
  input  [63:0]  busy,

  output         alloc_valid,
  output [5:0]   alloc_slot,
  output         alloc_first_hit,
  output [3:0]   alloc_check,

  output         static_request,
  input          static_grant,
  output [5:0]   slot,
  output [255:0] static_data,
  output         state_request,
  input          state_grant,
  output [63:0]  state_word,

  output         start_valid,
  output         start_reject,

  output         full
);

  reg         full_q;
  reg         allocated_q;
  reg         static_done_q;
  reg         state_done_q;
  reg [5:0]   slot_q;
  reg [287:0] ray_q;

  // Ready is a flop of its own, because the port budget leaves no room for logic
  // behind it. It rises in the first cycle after reset.
  reg ready_q;

  assign ray_ready = ready_q;

  wire take = ray_valid & ray_ready;
  wire full_next = take | (full_q & ~start_valid);

  wire ray_clk;
  rt_clock_gate u_ray_gate (
    .clk     (clk),
    .enable  (take),
    .test_en (scan_en),
    .gclk    (ray_clk)
  );

  always @(posedge ray_clk) begin
    ray_q <= ray_data;
  end

  // lowest free slot
  wire [5:0]  free_index;
  wire        free_any;

  rt_lowest64 u_free (
    .request (~busy),
    .grant   (),
    .below   (),
    .index   (free_index),
    .any     (free_any)
  );

  assign alloc_valid = full_q & ~allocated_q & free_any;
  assign alloc_slot = free_index;
  assign alloc_first_hit = ray_q[24];
  assign alloc_check = ray_q[3:0];

  // initial writes
  assign slot = slot_q;
  assign static_request = allocated_q & ~static_done_q;
  assign static_data = ray_q[255:0];
  assign state_request = allocated_q & ~state_done_q;
  assign state_word = {1'b0, 5'd0, ray_q[287:256], root_line};

  wire static_written = static_done_q | (static_request & static_grant);
  wire state_written = state_done_q | (state_request & state_grant);

  assign start_valid = allocated_q & static_written & state_written;
  assign start_reject = ray_q[27:25] != 3'd0;

  assign full = full_q;


  always @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      full_q <= 1'b0;
      allocated_q <= 1'b0;
      static_done_q <= 1'b0;
      state_done_q <= 1'b0;
    end else begin
      ready_q <= ~full_next;
      full_q <= full_next;

      if (alloc_valid) begin
        allocated_q <= 1'b1;
      end else if (start_valid) begin
        allocated_q <= 1'b0;
      end

      if (start_valid) begin
        static_done_q <= 1'b0;
        state_done_q <= 1'b0;
      end else begin
        static_done_q <= static_written;
        state_done_q <= state_written;
      end
    end
  end

  always @(posedge clk) begin
    if (alloc_valid) begin
      slot_q <= free_index;
    end
  end

endmodule
