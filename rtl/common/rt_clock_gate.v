// Integrated clock gate; test_en forces the clock on during scan shift
module rt_clock_gate (
  input  clk,
  input  enable,
  input  test_en,
  output gclk
);

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_en),
    .GCLK (gclk)
  );

endmodule
