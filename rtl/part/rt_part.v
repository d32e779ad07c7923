// Traversal partition: 64 rays in flight over a six-wide BVH with its own node cache.
// Rays are picked one a cycle, look up their node in the cache, and run through the
// box tester and child select; misses park until the fill arrives.

module rt_part #(
  parameter LANES = 3
) (
  input          clk,
  input          rst_n,
  input          scan_en,
  input  [3:0]   scan_in,
  output [3:0]   scan_out,

  input  [25:0]  root_line,
  input          cache_inv,

  input          ray_valid,
  output         ray_ready,
  input  [287:0] ray_data,

  output         res_valid,
  input          res_ready,
  output [31:0]  res_data,

  output         leaf_valid,
  input          leaf_ready,
  output [60:0]  leaf_data,

  input          upd_valid,
  output         upd_ready,
  input  [44:0]  upd_data,

  output         nreq_valid,
  input          nreq_ready,
  output [28:0]  nreq_data,

  input          fill_valid,
  output         fill_ready,
  input  [516:0] fill_data,

  output         idle,
  output         ev_node_test,
  output         ev_miss,
  output         ev_fill_drop,
  output         ev_upd_drop
);

endmodule
