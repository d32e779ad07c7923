// Node cache: 256 lines of 64 bytes, two ways of 128 sets, with an 8-entry miss queue
// and a 4-entry hit queue in front of the data SRAMs.

module rt_node_cache #(
  parameter LANES = 3
) (
  input          clk,
  input          rst_n,
  input          scan_en,
  input          cache_inv,

  // stage R: state register file output of the picked slot
  input          lookup_valid,
  input  [5:0]   lookup_slot,
  input  [63:0]  lookup_state,

  // stage C outcomes
  output         park_valid,
  output [5:0]   park_slot,
  output         retry_valid,
  output [5:0]   retry_slot,
  output         credit_miss,
  output         hold_pick,

  // stage X: issue to the data SRAMs; stage D: their data
  output         issue_valid,
  output [5:0]   issue_slot,
  output [63:0]  issue_state,
  output [511:0] node_data,

  // fills wake parked slots
  output         wake_valid,
  output [63:0]  wake_mask,
  output         wake_error,

  input          release_valid,
  input  [5:0]   release_slot,

  output         nreq_valid,
  input          nreq_ready,
  output [28:0]  nreq_data,

  input          fill_valid,
  output         fill_ready,
  input  [516:0] fill_data,

  output         idle,
  output         ev_miss,
  output         ev_fill_drop
);

endmodule
