// Ray traversal tile: eight traversal partitions on the switched supply VDD_RT under an
// always-on top that dispatches rays, arbitrates results, leaf references and node
// requests, delivers fills, serves the AHB-Lite registers and sequences the power.

module rt_tile #(
  parameter LANES        = 3,
  parameter NREQ_CREDITS = 16
) (
  input          clk,
  input          rst_n,
  input          hclk,
  input          hresetn,

  input          ray_valid,
  output         ray_ready,
  input  [287:0] ray_data,

  output         res_valid,
  input          res_ready,
  output [31:0]  res_data,

  output         leaf_valid,
  input          leaf_ready,
  output [63:0]  leaf_data,

  input          upd_valid,
  output         upd_ready,
  input  [47:0]  upd_data,

  output         nreq_valid,
  output [31:0]  nreq_data,
  input          nreq_credit,

  input          fill_valid,
  output         fill_ready,
  input  [519:0] fill_data,

  input          hsel,
  input  [7:0]   haddr,
  input  [1:0]   htrans,
  input          hwrite,
  input  [2:0]   hsize,
  input  [31:0]  hwdata,
  input          hready,
  output         hreadyout,
  output [31:0]  hrdata,
  output         hresp,

  output         rt_pwr_en,
  input          rt_pwr_good,

  input          scan_en,
  input          test_mode,
  input  [34:0]  scan_in,
  output [34:0]  scan_out
);

endmodule
