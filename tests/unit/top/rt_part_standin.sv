// Behavioural stand-in for a traversal partition, for the top's unit testbench only.
// Each ray makes one node request for the root line, takes its fill, hands off one
// leaf reference, waits for the leaf-done update and sends its result. With the
// testbench's VDD_RT off it forgets everything and drives unknowns.
module rt_part (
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

  localparam FREE = 3'd0;
  localparam REQUEST = 3'd1;
  localparam WAIT_FILL = 3'd2;
  localparam LEAF = 3'd3;
  localparam WAIT_UPDATE = 3'd4;
  localparam DONE = 3'd5;

  wire powered;

  assign powered = tb.vdd_rt;

  reg [2:0]  slot_state [0:63];
  reg [23:0] slot_id [0:63];
  reg [3:0]  slot_class [0:63];
  reg        slot_first_hit [0:63];
  reg        slot_hit [0:63];
  reg [25:0] slot_line [0:63];
  reg        miss_live [0:7];
  reg [5:0]  miss_slot [0:7];

  reg        ray_ready_q;
  reg        res_valid_q;
  reg [31:0] res_data_q;
  reg [5:0]  res_slot_q;
  reg        leaf_valid_q;
  reg [60:0] leaf_data_q;
  reg [5:0]  leaf_slot_q;
  reg        nreq_valid_q;
  reg [28:0] nreq_data_q;
  reg [5:0]  nreq_slot_q;
  reg        upd_ready_q;
  reg        fill_ready_q;
  reg        idle_q;
  reg        ev_node_test_q;
  reg        ev_miss_q;
  reg        ev_fill_drop_q;
  reg        ev_upd_drop_q;

  integer used;
  integer i;
  integer k;
  integer pick;
  integer free_miss;
  integer cache_inv_count;
  integer rays_taken;

  initial begin
    cache_inv_count = 0;
    rays_taken = 0;
  end

  always @(posedge clk) begin
    if (!rst_n || !powered) begin
      for (i = 0; i < 64; i = i + 1) begin
        slot_state[i] <= FREE;
      end
      for (i = 0; i < 8; i = i + 1) begin
        miss_live[i] <= 1'b0;
      end
      ray_ready_q <= 1'b0;
      res_valid_q <= 1'b0;
      leaf_valid_q <= 1'b0;
      nreq_valid_q <= 1'b0;
      upd_ready_q <= 1'b0;
      fill_ready_q <= 1'b0;
      idle_q <= 1'b1;
      ev_node_test_q <= 1'b0;
      ev_miss_q <= 1'b0;
      ev_fill_drop_q <= 1'b0;
      ev_upd_drop_q <= 1'b0;
    end else begin
      ev_node_test_q <= 1'b0;
      ev_miss_q <= 1'b0;
      ev_fill_drop_q <= 1'b0;
      ev_upd_drop_q <= 1'b0;

      if (cache_inv) begin
        cache_inv_count = cache_inv_count + 1;
        if (!idle_q) begin
          $error("%m: cache_inv while busy");
        end
      end

      // new ray
      if (ray_valid && ray_ready_q) begin
        if ($isunknown(ray_data)) begin
          $error("%m: unknown ray data");
        end
        pick = -1;
        for (i = 63; i >= 0; i = i - 1) begin
          if (slot_state[i] == FREE) begin
            pick = i;
          end
        end
        if (pick < 0) begin
          $error("%m: ray taken with no free slot");
        end else begin
          slot_state[pick] <= REQUEST;
          slot_id[pick] <= ray_data[23:0];
          slot_class[pick] <= ray_data[31:28];
          slot_first_hit[pick] <= ray_data[24];
          slot_hit[pick] <= 1'b0;
          slot_line[pick] <= root_line;
          rays_taken = rays_taken + 1;
        end
      end

      // node request
      if (nreq_valid_q && nreq_ready) begin
        nreq_valid_q <= 1'b0;
        miss_live[nreq_data_q[28:26]] <= 1'b1;
        miss_slot[nreq_data_q[28:26]] <= nreq_slot_q;
        slot_state[nreq_slot_q] <= WAIT_FILL;
        ev_miss_q <= 1'b1;
      end else if (!nreq_valid_q) begin
        free_miss = -1;
        for (k = 7; k >= 0; k = k - 1) begin
          if (!miss_live[k]) begin
            free_miss = k;
          end
        end
        pick = -1;
        for (i = 63; i >= 0; i = i - 1) begin
          if (slot_state[i] == REQUEST) begin
            pick = i;
          end
        end
        if (pick >= 0 && free_miss >= 0) begin
          nreq_valid_q <= 1'b1;
          nreq_data_q <= {free_miss[2:0], slot_line[pick]};
          nreq_slot_q <= pick[5:0];
          slot_state[pick] <= 3'd6;
        end
      end

      // fill
      if (fill_valid && fill_ready_q) begin
        if (miss_live[fill_data[516:514]] && slot_state[miss_slot[fill_data[516:514]]] == WAIT_FILL) begin
          miss_live[fill_data[516:514]] <= 1'b0;
          slot_state[miss_slot[fill_data[516:514]]] <= LEAF;
          ev_node_test_q <= 1'b1;
          if (fill_data[25:0] != slot_line[miss_slot[fill_data[516:514]]]) begin
            $error("%m: fill data does not match its line");
          end
        end else begin
          ev_fill_drop_q <= 1'b1;
        end
      end

      // leaf reference
      if (leaf_valid_q && leaf_ready) begin
        leaf_valid_q <= 1'b0;
        slot_state[leaf_slot_q] <= WAIT_UPDATE;
      end else if (!leaf_valid_q) begin
        pick = -1;
        for (i = 63; i >= 0; i = i - 1) begin
          if (slot_state[i] == LEAF) begin
            pick = i;
          end
        end
        if (pick >= 0) begin
          leaf_valid_q <= 1'b1;
          leaf_data_q <= {slot_first_hit[pick], 4'd3, slot_line[pick] + 26'd1, pick[5:0], slot_id[pick]};
          leaf_slot_q <= pick[5:0];
          slot_state[pick] <= 3'd7;
        end
      end

      // update
      if (upd_valid && upd_ready_q) begin
        if (slot_state[upd_data[5:0]] == WAIT_UPDATE && upd_data[44:41] == slot_id[upd_data[5:0]][3:0] && upd_data[39]) begin
          slot_state[upd_data[5:0]] <= DONE;
          slot_hit[upd_data[5:0]] <= upd_data[38];
        end else begin
          ev_upd_drop_q <= 1'b1;
        end
      end

      // result
      if (res_valid_q && res_ready) begin
        res_valid_q <= 1'b0;
        slot_state[res_slot_q] <= FREE;
      end else if (!res_valid_q) begin
        pick = -1;
        for (i = 63; i >= 0; i = i - 1) begin
          if (slot_state[i] == DONE) begin
            pick = i;
          end
        end
        if (pick >= 0) begin
          res_valid_q <= 1'b1;
          res_data_q <= {slot_class[pick], slot_hit[pick], 3'd0, slot_id[pick]};
          res_slot_q <= pick[5:0];
          slot_state[pick] <= 3'd7;
        end
      end

      // ready and idle, from the state before this edge
      used = 0;
      for (i = 0; i < 64; i = i + 1) begin
        if (slot_state[i] != FREE) begin
          used = used + 1;
        end
      end
      ray_ready_q <= (used + ((ray_valid && ray_ready_q) ? 1 : 0)) < 63;
      upd_ready_q <= 1'b1;
      fill_ready_q <= 1'b1;
      idle_q <= used == 0 && !(ray_valid && ray_ready_q) && !res_valid_q;
    end
  end

  assign scan_out = powered ? scan_in : 4'bxxxx;
  assign ray_ready = powered ? ray_ready_q : 1'bx;
  assign res_valid = powered ? res_valid_q : 1'bx;
  assign res_data = powered ? res_data_q : 32'bx;
  assign leaf_valid = powered ? leaf_valid_q : 1'bx;
  assign leaf_data = powered ? leaf_data_q : 61'bx;
  assign upd_ready = powered ? upd_ready_q : 1'bx;
  assign nreq_valid = powered ? nreq_valid_q : 1'bx;
  assign nreq_data = powered ? nreq_data_q : 29'bx;
  assign fill_ready = powered ? fill_ready_q : 1'bx;
  assign idle = powered ? idle_q : 1'bx;
  assign ev_node_test = powered ? ev_node_test_q : 1'bx;
  assign ev_miss = powered ? ev_miss_q : 1'bx;
  assign ev_fill_drop = powered ? ev_fill_drop_q : 1'bx;
  assign ev_upd_drop = powered ? ev_upd_drop_q : 1'bx;

endmodule
