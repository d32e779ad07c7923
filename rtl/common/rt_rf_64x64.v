// Two-port 64x64 register file with a bit write mask
module rt_rf_64x64 (
  input         clk,
  input         rd_en,
  input  [5:0]  rd_addr,
  output [63:0] rd_data,
  input         wr_en,
  input  [5:0]  wr_addr,
  input  [63:0] wr_data,
  input  [63:0] wr_mask
);

  fakeregfile_64x64 u_rf (
    .rclk      (clk),
    .ren_in    (rd_en),
    .raddr_in  (rd_addr),
    .rdata_out (rd_data),
    .wclk      (clk),
    .wen_in    (wr_en),
    .waddr_in  (wr_addr),
    .wdata_in  (wr_data),
    .wmask_in  (wr_mask)
  );

endmodule
