// Ray traversal tile: eight traversal partitions on the switched supply VDD_RT under an
// always-on top that dispatches rays, arbitrates results, leaf references and node
// requests, delivers fills, serves the AHB-Lite registers and sequences the power.

module rt_tile #(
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

  genvar p;
  genvar c;

  // resets and power-good
  wire core_rst_n;
  wire bus_rst_n;
  wire link_rst_n;
  wire pwr_good_sync;

  rt_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  rt_reset_sync u_bus_reset (
    .clk       (hclk),
    .rst_n_in  (hresetn),
    .test_mode (test_mode),
    .rst_n_out (bus_rst_n)
  );

  // the core reset as seen on hclk, for the register block's side of the crossings
  rt_reset_sync u_link_reset (
    .clk       (hclk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (link_rst_n)
  );

  rt_sync u_pwr_good_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (rt_pwr_good),
    .q     (pwr_good_sync)
  );

  // link status
  wire       ray_taken;
  wire       dispatch_in_empty;
  wire       ray_open;
  wire       dispatch_col_empty;
  wire       count_zero;
  wire       running;
  wire [7:0] result_taken;
  wire       res_sent;
  wire       result_empty;
  wire       leaf_sent;
  wire       leaf_empty;
  wire       request_sent;
  wire       nreq_empty;
  wire [3:0] top_upd_drop;
  wire       leaves_owed_zero;
  wire       update_empty;
  wire [3:0] top_fill_drop;
  wire       fills_owed_zero;
  wire       fill_empty;

  // counters and quiet
  wire [7*32-1:0] counts;
  wire            top_empty;
  wire            discard_done;

  // register crossings
  localparam HELD_BITS = 7*32 + 15;

  wire                 ctrl_dispatch_enable;
  wire                 ctrl_tile_on;
  wire [7:0]           ctrl_part_enable;
  wire [25:0]          root_hold;
  wire                 root_request;
  wire                 root_request_sync;
  wire                 root_ack;
  wire [7:0]           clear_toggle;
  wire [7:0]           clear;
  wire                 snapshot_request;
  wire                 snapshot_ack;
  wire                 dispatch_enable;
  wire                 tile_on;
  wire [7:0]           part_enable;
  wire [HELD_BITS-1:0] live;
  wire [HELD_BITS-1:0] held;

  // partition outputs before and after the clamps
  wire [7:0]     raw_ray_ready;
  wire [7:0]     raw_res_valid;
  wire [8*32-1:0] raw_res_data;
  wire [7:0]     raw_leaf_valid;
  wire [8*61-1:0] raw_leaf_data;
  wire [7:0]     raw_upd_ready;
  wire [7:0]     raw_nreq_valid;
  wire [8*29-1:0] raw_nreq_data;
  wire [7:0]     raw_fill_ready;
  wire [7:0]     raw_idle;
  wire [7:0]     raw_ev_node_test;
  wire [7:0]     raw_ev_miss;
  wire [7:0]     raw_ev_fill_drop;
  wire [7:0]     raw_ev_upd_drop;
  wire [8*4-1:0] raw_scan_out;

  wire [7:0]     part_ray_ready;
  wire [7:0]     part_res_valid;
  wire [8*32-1:0] part_res_data;
  wire [7:0]     part_leaf_valid;
  wire [8*61-1:0] part_leaf_data;
  wire [7:0]     part_upd_ready;
  wire [7:0]     part_nreq_valid;
  wire [8*29-1:0] part_nreq_data;
  wire [7:0]     part_fill_ready;
  wire [7:0]     part_idle;
  wire [7:0]     ev_node_test;
  wire [7:0]     ev_miss;
  wire [7:0]     ev_fill_drop;
  wire [7:0]     ev_upd_drop;
  wire [8*4-1:0] part_scan_out;

  // partition inputs
  wire [7:0]       part_clk;
  wire [7:0]       part_ray_valid;
  wire [4*288-1:0] col_ray_data;
  wire [7:0]       part_res_ready;
  wire [7:0]       part_leaf_ready;
  wire [7:0]       part_upd_valid;
  wire [4*45-1:0]  col_upd_data;
  wire [7:0]       part_nreq_ready;
  wire [7:0]       part_fill_valid;
  wire [4*517-1:0] col_fill_data;
  wire [25:0]      root_line;
  wire             cache_inv;
  wire [4*26-1:0]  col_root_line;
  wire [3:0]       col_cache_inv;
  wire [3:0]       col_part_reset_n;

  // sequencer outputs
  wire [2:0] power_state;
  wire       pwr_en;
  wire [7:0] isolate;
  wire       clock_on;
  wire       part_rst_n;
  wire       dispatch_ok;
  wire       deliver;
  wire       discard;
  wire       power_lost;
  wire       quiet;
  wire       tile_idle;
  wire [7:0] idle;
  wire       timeout_error;
  wire       lost_error;

  // Test mode overrides come after the last flop, so scan shift never depends on
  // the sequencer's scanned state.
  wire [7:0] clamp_enable;
  wire [3:0] col_clock_enable;

  assign clamp_enable = isolate & ~{8{test_mode}};
  assign rt_pwr_en = pwr_en | test_mode;

  // clocks and clamps per partition
  generate
    for (p = 0; p < 8; p = p + 1) begin : gen_part
      rt_clock_gate u_clock_gate (
        .clk     (clk),
        .enable  (col_clock_enable[p % 4]),
        .test_en (scan_en),
        .gclk    (part_clk[p])
      );

      rt_clamp #(
        .WIDTH      (136),
        .IDLE_VALUE (1'b0)
      ) u_clamp (
        .isolate (clamp_enable[p]),
        .in      ({raw_ray_ready[p], raw_res_valid[p], raw_res_data[32*p +: 32], raw_leaf_valid[p], raw_leaf_data[61*p +: 61], raw_upd_ready[p], raw_nreq_valid[p], raw_nreq_data[29*p +: 29], raw_fill_ready[p], raw_ev_node_test[p], raw_ev_miss[p], raw_ev_fill_drop[p], raw_ev_upd_drop[p], raw_scan_out[4*p +: 4]}),
        .out     ({part_ray_ready[p], part_res_valid[p], part_res_data[32*p +: 32], part_leaf_valid[p], part_leaf_data[61*p +: 61], part_upd_ready[p], part_nreq_valid[p], part_nreq_data[29*p +: 29], part_fill_ready[p], ev_node_test[p], ev_miss[p], ev_fill_drop[p], ev_upd_drop[p], part_scan_out[4*p +: 4]})
      );

      rt_clamp #(
        .WIDTH      (1),
        .IDLE_VALUE (1'b1)
      ) u_clamp_idle (
        .isolate (clamp_enable[p]),
        .in      (raw_idle[p]),
        .out     (part_idle[p])
      );
    end
  endgenerate

  // Per-column copies of the root pointer, cache_inv and the partition reset, and the
  // partitions' event registers. Each column's copy sits below it, so no register drives
  // all eight partitions across the tile.
  wire [7:0] node_test;
  wire [7:0] miss;
  wire [7:0] part_fill_drop;
  wire [7:0] part_upd_drop;

  generate
    for (c = 0; c < 4; c = c + 1) begin : gen_column
      rt_column_control u_control (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .test_mode      (test_mode),
        .root_line      (root_line),
        .cache_inv      (cache_inv),
        .part_rst_n     (part_rst_n),
        .clock_on       (clock_on),
        .col_root_line  (col_root_line[26*c +: 26]),
        .col_cache_inv  (col_cache_inv[c]),
        .col_part_rst_n (col_part_reset_n[c]),
        .col_clock_enable (col_clock_enable[c]),
        .ev_node_test   ({ev_node_test[c + 4], ev_node_test[c]}),
        .ev_miss        ({ev_miss[c + 4], ev_miss[c]}),
        .ev_fill_drop   ({ev_fill_drop[c + 4], ev_fill_drop[c]}),
        .ev_upd_drop    ({ev_upd_drop[c + 4], ev_upd_drop[c]}),
        .node_test      ({node_test[c + 4], node_test[c]}),
        .miss           ({miss[c + 4], miss[c]}),
        .fill_drop      ({part_fill_drop[c + 4], part_fill_drop[c]}),
        .upd_drop       ({part_upd_drop[c + 4], part_upd_drop[c]})
      );
    end
  endgenerate

  // partitions: 0 to 3 in the near row, 4 to 7 in the far row; column k holds k and k+4
  rt_part u_part_0 (
    .clk          (part_clk[0]),
    .rst_n        (col_part_reset_n[0]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[3:0]),
    .scan_out     (raw_scan_out[3:0]),
    .root_line    (col_root_line[25:0]),
    .cache_inv    (col_cache_inv[0]),
    .ray_valid    (part_ray_valid[0]),
    .ray_ready    (raw_ray_ready[0]),
    .ray_data     (col_ray_data[287:0]),
    .res_valid    (raw_res_valid[0]),
    .res_ready    (part_res_ready[0]),
    .res_data     (raw_res_data[31:0]),
    .leaf_valid   (raw_leaf_valid[0]),
    .leaf_ready   (part_leaf_ready[0]),
    .leaf_data    (raw_leaf_data[60:0]),
    .upd_valid    (part_upd_valid[0]),
    .upd_ready    (raw_upd_ready[0]),
    .upd_data     (col_upd_data[44:0]),
    .nreq_valid   (raw_nreq_valid[0]),
    .nreq_ready   (part_nreq_ready[0]),
    .nreq_data    (raw_nreq_data[28:0]),
    .fill_valid   (part_fill_valid[0]),
    .fill_ready   (raw_fill_ready[0]),
    .fill_data    (col_fill_data[516:0]),
    .idle         (raw_idle[0]),
    .ev_node_test (raw_ev_node_test[0]),
    .ev_miss      (raw_ev_miss[0]),
    .ev_fill_drop (raw_ev_fill_drop[0]),
    .ev_upd_drop  (raw_ev_upd_drop[0])
  );

  rt_part u_part_1 (
    .clk          (part_clk[1]),
    .rst_n        (col_part_reset_n[1]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[7:4]),
    .scan_out     (raw_scan_out[7:4]),
    .root_line    (col_root_line[51:26]),
    .cache_inv    (col_cache_inv[1]),
    .ray_valid    (part_ray_valid[1]),
    .ray_ready    (raw_ray_ready[1]),
    .ray_data     (col_ray_data[575:288]),
    .res_valid    (raw_res_valid[1]),
    .res_ready    (part_res_ready[1]),
    .res_data     (raw_res_data[63:32]),
    .leaf_valid   (raw_leaf_valid[1]),
    .leaf_ready   (part_leaf_ready[1]),
    .leaf_data    (raw_leaf_data[121:61]),
    .upd_valid    (part_upd_valid[1]),
    .upd_ready    (raw_upd_ready[1]),
    .upd_data     (col_upd_data[89:45]),
    .nreq_valid   (raw_nreq_valid[1]),
    .nreq_ready   (part_nreq_ready[1]),
    .nreq_data    (raw_nreq_data[57:29]),
    .fill_valid   (part_fill_valid[1]),
    .fill_ready   (raw_fill_ready[1]),
    .fill_data    (col_fill_data[1033:517]),
    .idle         (raw_idle[1]),
    .ev_node_test (raw_ev_node_test[1]),
    .ev_miss      (raw_ev_miss[1]),
    .ev_fill_drop (raw_ev_fill_drop[1]),
    .ev_upd_drop  (raw_ev_upd_drop[1])
  );

  rt_part u_part_2 (
    .clk          (part_clk[2]),
    .rst_n        (col_part_reset_n[2]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[11:8]),
    .scan_out     (raw_scan_out[11:8]),
    .root_line    (col_root_line[77:52]),
    .cache_inv    (col_cache_inv[2]),
    .ray_valid    (part_ray_valid[2]),
    .ray_ready    (raw_ray_ready[2]),
    .ray_data     (col_ray_data[863:576]),
    .res_valid    (raw_res_valid[2]),
    .res_ready    (part_res_ready[2]),
    .res_data     (raw_res_data[95:64]),
    .leaf_valid   (raw_leaf_valid[2]),
    .leaf_ready   (part_leaf_ready[2]),
    .leaf_data    (raw_leaf_data[182:122]),
    .upd_valid    (part_upd_valid[2]),
    .upd_ready    (raw_upd_ready[2]),
    .upd_data     (col_upd_data[134:90]),
    .nreq_valid   (raw_nreq_valid[2]),
    .nreq_ready   (part_nreq_ready[2]),
    .nreq_data    (raw_nreq_data[86:58]),
    .fill_valid   (part_fill_valid[2]),
    .fill_ready   (raw_fill_ready[2]),
    .fill_data    (col_fill_data[1550:1034]),
    .idle         (raw_idle[2]),
    .ev_node_test (raw_ev_node_test[2]),
    .ev_miss      (raw_ev_miss[2]),
    .ev_fill_drop (raw_ev_fill_drop[2]),
    .ev_upd_drop  (raw_ev_upd_drop[2])
  );

  rt_part u_part_3 (
    .clk          (part_clk[3]),
    .rst_n        (col_part_reset_n[3]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[15:12]),
    .scan_out     (raw_scan_out[15:12]),
    .root_line    (col_root_line[103:78]),
    .cache_inv    (col_cache_inv[3]),
    .ray_valid    (part_ray_valid[3]),
    .ray_ready    (raw_ray_ready[3]),
    .ray_data     (col_ray_data[1151:864]),
    .res_valid    (raw_res_valid[3]),
    .res_ready    (part_res_ready[3]),
    .res_data     (raw_res_data[127:96]),
    .leaf_valid   (raw_leaf_valid[3]),
    .leaf_ready   (part_leaf_ready[3]),
    .leaf_data    (raw_leaf_data[243:183]),
    .upd_valid    (part_upd_valid[3]),
    .upd_ready    (raw_upd_ready[3]),
    .upd_data     (col_upd_data[179:135]),
    .nreq_valid   (raw_nreq_valid[3]),
    .nreq_ready   (part_nreq_ready[3]),
    .nreq_data    (raw_nreq_data[115:87]),
    .fill_valid   (part_fill_valid[3]),
    .fill_ready   (raw_fill_ready[3]),
    .fill_data    (col_fill_data[2067:1551]),
    .idle         (raw_idle[3]),
    .ev_node_test (raw_ev_node_test[3]),
    .ev_miss      (raw_ev_miss[3]),
    .ev_fill_drop (raw_ev_fill_drop[3]),
    .ev_upd_drop  (raw_ev_upd_drop[3])
  );

  rt_part u_part_4 (
    .clk          (part_clk[4]),
    .rst_n        (col_part_reset_n[0]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[19:16]),
    .scan_out     (raw_scan_out[19:16]),
    .root_line    (col_root_line[25:0]),
    .cache_inv    (col_cache_inv[0]),
    .ray_valid    (part_ray_valid[4]),
    .ray_ready    (raw_ray_ready[4]),
    .ray_data     (col_ray_data[287:0]),
    .res_valid    (raw_res_valid[4]),
    .res_ready    (part_res_ready[4]),
    .res_data     (raw_res_data[159:128]),
    .leaf_valid   (raw_leaf_valid[4]),
    .leaf_ready   (part_leaf_ready[4]),
    .leaf_data    (raw_leaf_data[304:244]),
    .upd_valid    (part_upd_valid[4]),
    .upd_ready    (raw_upd_ready[4]),
    .upd_data     (col_upd_data[44:0]),
    .nreq_valid   (raw_nreq_valid[4]),
    .nreq_ready   (part_nreq_ready[4]),
    .nreq_data    (raw_nreq_data[144:116]),
    .fill_valid   (part_fill_valid[4]),
    .fill_ready   (raw_fill_ready[4]),
    .fill_data    (col_fill_data[516:0]),
    .idle         (raw_idle[4]),
    .ev_node_test (raw_ev_node_test[4]),
    .ev_miss      (raw_ev_miss[4]),
    .ev_fill_drop (raw_ev_fill_drop[4]),
    .ev_upd_drop  (raw_ev_upd_drop[4])
  );

  rt_part u_part_5 (
    .clk          (part_clk[5]),
    .rst_n        (col_part_reset_n[1]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[23:20]),
    .scan_out     (raw_scan_out[23:20]),
    .root_line    (col_root_line[51:26]),
    .cache_inv    (col_cache_inv[1]),
    .ray_valid    (part_ray_valid[5]),
    .ray_ready    (raw_ray_ready[5]),
    .ray_data     (col_ray_data[575:288]),
    .res_valid    (raw_res_valid[5]),
    .res_ready    (part_res_ready[5]),
    .res_data     (raw_res_data[191:160]),
    .leaf_valid   (raw_leaf_valid[5]),
    .leaf_ready   (part_leaf_ready[5]),
    .leaf_data    (raw_leaf_data[365:305]),
    .upd_valid    (part_upd_valid[5]),
    .upd_ready    (raw_upd_ready[5]),
    .upd_data     (col_upd_data[89:45]),
    .nreq_valid   (raw_nreq_valid[5]),
    .nreq_ready   (part_nreq_ready[5]),
    .nreq_data    (raw_nreq_data[173:145]),
    .fill_valid   (part_fill_valid[5]),
    .fill_ready   (raw_fill_ready[5]),
    .fill_data    (col_fill_data[1033:517]),
    .idle         (raw_idle[5]),
    .ev_node_test (raw_ev_node_test[5]),
    .ev_miss      (raw_ev_miss[5]),
    .ev_fill_drop (raw_ev_fill_drop[5]),
    .ev_upd_drop  (raw_ev_upd_drop[5])
  );

  rt_part u_part_6 (
    .clk          (part_clk[6]),
    .rst_n        (col_part_reset_n[2]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[27:24]),
    .scan_out     (raw_scan_out[27:24]),
    .root_line    (col_root_line[77:52]),
    .cache_inv    (col_cache_inv[2]),
    .ray_valid    (part_ray_valid[6]),
    .ray_ready    (raw_ray_ready[6]),
    .ray_data     (col_ray_data[863:576]),
    .res_valid    (raw_res_valid[6]),
    .res_ready    (part_res_ready[6]),
    .res_data     (raw_res_data[223:192]),
    .leaf_valid   (raw_leaf_valid[6]),
    .leaf_ready   (part_leaf_ready[6]),
    .leaf_data    (raw_leaf_data[426:366]),
    .upd_valid    (part_upd_valid[6]),
    .upd_ready    (raw_upd_ready[6]),
    .upd_data     (col_upd_data[134:90]),
    .nreq_valid   (raw_nreq_valid[6]),
    .nreq_ready   (part_nreq_ready[6]),
    .nreq_data    (raw_nreq_data[202:174]),
    .fill_valid   (part_fill_valid[6]),
    .fill_ready   (raw_fill_ready[6]),
    .fill_data    (col_fill_data[1550:1034]),
    .idle         (raw_idle[6]),
    .ev_node_test (raw_ev_node_test[6]),
    .ev_miss      (raw_ev_miss[6]),
    .ev_fill_drop (raw_ev_fill_drop[6]),
    .ev_upd_drop  (raw_ev_upd_drop[6])
  );

  rt_part u_part_7 (
    .clk          (part_clk[7]),
    .rst_n        (col_part_reset_n[3]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[31:28]),
    .scan_out     (raw_scan_out[31:28]),
    .root_line    (col_root_line[103:78]),
    .cache_inv    (col_cache_inv[3]),
    .ray_valid    (part_ray_valid[7]),
    .ray_ready    (raw_ray_ready[7]),
    .ray_data     (col_ray_data[1151:864]),
    .res_valid    (raw_res_valid[7]),
    .res_ready    (part_res_ready[7]),
    .res_data     (raw_res_data[255:224]),
    .leaf_valid   (raw_leaf_valid[7]),
    .leaf_ready   (part_leaf_ready[7]),
    .leaf_data    (raw_leaf_data[487:427]),
    .upd_valid    (part_upd_valid[7]),
    .upd_ready    (raw_upd_ready[7]),
    .upd_data     (col_upd_data[179:135]),
    .nreq_valid   (raw_nreq_valid[7]),
    .nreq_ready   (part_nreq_ready[7]),
    .nreq_data    (raw_nreq_data[231:203]),
    .fill_valid   (part_fill_valid[7]),
    .fill_ready   (raw_fill_ready[7]),
    .fill_data    (col_fill_data[2067:1551]),
    .idle         (raw_idle[7]),
    .ev_node_test (raw_ev_node_test[7]),
    .ev_miss      (raw_ev_miss[7]),
    .ev_fill_drop (raw_ev_fill_drop[7]),
    .ev_upd_drop  (raw_ev_upd_drop[7])
  );

  // Handshakes at the pins are also gated by a synchronized reset, which asserts at
  // once, so no transfer completes at an edge while rst_n is low. The pins span 650 um
  // and the assertion must reach them within the output budget, so each group of
  // neighbouring pins has its own synchronizer. nreq_valid has one of its own, because
  // the fill data pins stand between it and fill_ready.
  wire ray_port_rst_n;
  wire leaf_port_rst_n;
  wire fill_port_rst_n;
  wire nreq_port_rst_n;
  wire ray_ready_q;
  wire res_valid_q;
  wire leaf_valid_q;
  wire upd_ready_q;
  wire nreq_valid_q;
  wire fill_ready_q;

  rt_reset_sync u_ray_port_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (ray_port_rst_n)
  );

  rt_reset_sync u_leaf_port_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (leaf_port_rst_n)
  );

  rt_reset_sync u_fill_port_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (fill_port_rst_n)
  );

  rt_reset_sync u_nreq_port_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (nreq_port_rst_n)
  );

  assign ray_ready = ray_ready_q & ray_port_rst_n;
  assign res_valid = res_valid_q & ray_port_rst_n;
  assign leaf_valid = leaf_valid_q & leaf_port_rst_n;
  assign upd_ready = upd_ready_q & leaf_port_rst_n;
  assign nreq_valid = nreq_valid_q & nreq_port_rst_n;
  assign fill_ready = fill_ready_q & fill_port_rst_n;

  // links
  rt_dispatch u_dispatch (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .ray_valid      (ray_valid),
    .ray_ready      (ray_ready_q),
    .ray_data       (ray_data),
    .accept_rays    (running & dispatch_ok),
    .deliver        (deliver),
    .discard        (discard),
    .part_enable    (part_enable),
    .part_ray_valid (part_ray_valid),
    .part_ray_ready (part_ray_ready),
    .col_ray_data   (col_ray_data),
    .result_taken   (result_taken),
    .clear_counts   (power_lost),
    .ray_taken      (ray_taken),
    .in_empty       (dispatch_in_empty),
    .in_open        (ray_open),
    .col_empty      (dispatch_col_empty),
    .count_zero     (count_zero)
  );

  rt_result_arbiter u_result_arbiter (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .part_res_valid (part_res_valid),
    .part_res_ready (part_res_ready),
    .part_res_data  (part_res_data),
    .result_taken   (result_taken),
    .res_valid      (res_valid_q),
    .res_ready      (res_ready),
    .res_data       (res_data),
    .res_sent       (res_sent),
    .empty          (result_empty)
  );

  rt_leaf_arbiter u_leaf_arbiter (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .part_leaf_valid (part_leaf_valid),
    .part_leaf_ready (part_leaf_ready),
    .part_leaf_data  (part_leaf_data),
    .leaf_valid      (leaf_valid_q),
    .leaf_ready      (leaf_ready),
    .leaf_data       (leaf_data),
    .leaf_sent       (leaf_sent),
    .empty           (leaf_empty)
  );

  rt_update_router u_update_router (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .upd_valid        (upd_valid),
    .upd_ready        (upd_ready_q),
    .upd_data         (upd_data),
    .deliver          (deliver),
    .discard          (discard),
    .part_upd_valid   (part_upd_valid),
    .part_upd_ready   (part_upd_ready),
    .col_upd_data     (col_upd_data),
    .leaf_sent        (leaf_sent),
    .dropped          (top_upd_drop),
    .leaves_owed_zero (leaves_owed_zero),
    .empty            (update_empty)
  );

  rt_nreq_arbiter #(
    .NREQ_CREDITS (NREQ_CREDITS)
  ) u_nreq_arbiter (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .part_nreq_valid (part_nreq_valid),
    .part_nreq_ready (part_nreq_ready),
    .part_nreq_data  (part_nreq_data),
    .nreq_valid      (nreq_valid_q),
    .nreq_data       (nreq_data),
    .nreq_credit     (nreq_credit),
    .request_sent    (request_sent),
    .empty           (nreq_empty)
  );

  rt_fill_path u_fill_path (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .fill_valid      (fill_valid),
    .fill_ready      (fill_ready_q),
    .fill_data       (fill_data),
    .deliver         (deliver),
    .discard         (discard),
    .part_fill_valid (part_fill_valid),
    .part_fill_ready (part_fill_ready),
    .col_fill_data   (col_fill_data),
    .request_sent    (request_sent),
    .dropped         (top_fill_drop),
    .fills_owed_zero (fills_owed_zero),
    .empty           (fill_empty)
  );

  // power sequencer
  assign top_empty = dispatch_in_empty & dispatch_col_empty & count_zero & result_empty & leaf_empty & update_empty & nreq_empty & fill_empty & fills_owed_zero;
  assign discard_done = dispatch_col_empty & leaf_empty & update_empty & nreq_empty & fill_empty & fills_owed_zero & leaves_owed_zero;

  rt_power_seq u_power_seq (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .tile_on       (tile_on),
    .pwr_good      (pwr_good_sync),
    .clear_errors  (clear[7]),
    .part_idle     (part_idle),
    .top_empty     (top_empty),
    .ray_open      (ray_open),
    .discard_done  (discard_done),
    .state         (power_state),
    .pwr_en        (pwr_en),
    .isolate       (isolate),
    .clock_on      (clock_on),
    .part_rst_n    (part_rst_n),
    .dispatch_ok   (dispatch_ok),
    .deliver       (deliver),
    .discard       (discard),
    .lost          (power_lost),
    .quiet         (quiet),
    .tile_idle     (tile_idle),
    .idle          (idle),
    .timeout_error (timeout_error),
    .lost_error    (lost_error)
  );

  rt_dispatch_start u_dispatch_start (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .dispatch_enable (dispatch_enable),
    .dispatch_ok     (dispatch_ok),
    .quiet           (quiet),
    .root_hold       (root_hold),
    .root_request    (root_request_sync),
    .root_ack        (root_ack),
    .root_line       (root_line),
    .cache_inv       (cache_inv),
    .running         (running)
  );

  // counters
  rt_counters u_counters (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .ray_taken     (ray_taken),
    .res_sent      (res_sent),
    .leaf_sent     (leaf_sent),
    .node_test     (node_test),
    .miss          (miss),
    .fill_drop     (part_fill_drop),
    .upd_drop      (part_upd_drop),
    .top_fill_drop (top_fill_drop),
    .top_upd_drop  (top_upd_drop),
    .clear         (clear[6:0]),
    .counts        (counts)
  );

  // register block and its crossings
  assign live = {idle, running & dispatch_ok, lost_error, timeout_error, tile_idle, power_state, counts};

  rt_reg_bridge #(
    .HELD_BITS (HELD_BITS)
  ) u_reg_bridge (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .ctrl_dispatch_enable (ctrl_dispatch_enable),
    .ctrl_tile_on         (ctrl_tile_on),
    .ctrl_part_enable     (ctrl_part_enable),
    .clear_toggle         (clear_toggle),
    .snapshot_request     (snapshot_request),
    .root_request         (root_request),
    .dispatch_enable      (dispatch_enable),
    .tile_on              (tile_on),
    .part_enable          (part_enable),
    .clear                (clear),
    .root_request_sync    (root_request_sync),
    .live                 (live),
    .held                 (held),
    .snapshot_ack         (snapshot_ack)
  );

  rt_ahb_regs #(
    .HELD_BITS (HELD_BITS)
  ) u_ahb_regs (
    .hclk                 (hclk),
    .bus_rst_n            (bus_rst_n),
    .link_rst_n           (link_rst_n),
    .hsel                 (hsel),
    .haddr                (haddr),
    .htrans               (htrans),
    .hwrite               (hwrite),
    .hsize                (hsize),
    .hwdata               (hwdata),
    .hready               (hready),
    .hreadyout            (hreadyout),
    .hrdata               (hrdata),
    .hresp                (hresp),
    .ctrl_dispatch_enable (ctrl_dispatch_enable),
    .ctrl_tile_on         (ctrl_tile_on),
    .ctrl_part_enable     (ctrl_part_enable),
    .root_hold            (root_hold),
    .root_request         (root_request),
    .root_ack             (root_ack),
    .clear_toggle         (clear_toggle),
    .snapshot_request     (snapshot_request),
    .snapshot_ack         (snapshot_ack),
    .held                 (held)
  );

  // scan: partition chains pass through; the top's own chains are stitched after placement
  assign scan_out = {3'b000, part_scan_out};

  always @(posedge clk) begin
    if (test_mode) begin
      assert (rt_pwr_en);
    end
  end

endmodule
