// Hit-step bound: every step ends (W, park, retry or wake) within 20 cycles of its pick.
// Assertion only; nothing here drives logic, so synthesis keeps none of it.
module rt_step_check (
  input        clk,
  input        rst_n,
  input        checks_off,
  input [63:0] pick_grant,
  input        step_valid,
  input [5:0]  step_slot,
  input        park_valid,
  input [5:0]  park_slot,
  input        retry_valid,
  input [5:0]  retry_slot,
  input        wake_valid,
  input [63:0] wake_mask
);

  genvar s;
  generate
    for (s = 0; s < 64; s = s + 1) begin : g_slot
      reg       running;
      reg [4:0] age;

      wire done = (step_valid & (step_slot == s)) | (park_valid & (park_slot == s)) | (retry_valid & (retry_slot == s)) | (wake_valid & wake_mask[s]);

      always @(posedge clk) begin
        if (!rst_n) begin
          running <= 1'b0;
          age <= 5'd0;
        end else if (pick_grant[s]) begin
          running <= 1'b1;
          age <= 5'd1;
        end else if (done) begin
          running <= 1'b0;
          age <= 5'd0;
        end else if (running & (age != 5'd31)) begin
          age <= age + 5'd1;
        end
      end

      always @(posedge clk) begin
        if (rst_n && !checks_off && running) begin
          assert (age <= 5'd20);
        end
      end
    end
  endgenerate

endmodule
