// Reset synchronizer: asynchronous assertion, release two clock edges later.
// In test mode the raw reset passes straight through, so scan capture can use it.
module rt_reset_sync (
  input  clk,
  input  rst_n_in,
  input  test_mode,
  output rst_n_out
);

  reg stage1;
  reg stage2;

  always @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // The test bypass is built from cells of its own. Synthesis had merged the mux into
  // one gate with a consensus term (rst_n_in OR stage2), through which the raw reset
  // still reached the registers with test_mode held low, and the crossing check took
  // the first register behind it for a synchronizer stage.
  wire test_mode_n;

  INVx1_ASAP7_75t_R u_bypass_select (
    .A (test_mode),
    .Y (test_mode_n)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (test_mode),
    .A2 (rst_n_in),
    .B1 (test_mode_n),
    .B2 (stage2),
    .Y  (rst_n_out)
  );

endmodule
