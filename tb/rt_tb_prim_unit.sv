// Primitive unit model: takes leaf references and answers each with one leaf-done update
`timescale 1ns/1ps

module rt_tb_prim_unit (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        leaf_valid,
  output logic        leaf_ready,
  input  logic [63:0] leaf_data,

  output logic        upd_valid,
  input  logic        upd_ready,
  output logic [47:0] upd_data
);

  import rt_tb_pkg::*;

  // knobs
  int  leaf_ready_percent = 100;
  bit  leaf_hold_low = 1'b0;
  int  delay_min = 2;
  int  delay_max = 12;
  bit  hold_updates = 1'b0;
  bit  keep_on_reset = 1'b0;
  int  end_ray_percent = 0;
  int  line_delay [int];

  // pending updates; an answer gets its hit and distance when it is offered
  longint p_due [$];
  int     p_id [$];
  int     p_entry [$];
  bit     p_answer [$];
  bit     p_owed [$];
  bit [47:0] p_data [$];

  // The primitive unit shares rst_n with the tile, so its offer drops as soon as rst_n falls.
  logic   upd_offer;
  assign upd_valid = upd_offer && (rst_n || keep_on_reset);

  int     current_id = -1;
  bit     current_owed = 1'b0;
  int     taken_total = 0;
  int     injected_total = 0;
  longint last_leaf_cycle [int];

  logic        leaf_stall;
  logic [63:0] leaf_stall_data;

  initial begin
    leaf_ready = 1'b0;
    upd_offer = 1'b0;
    upd_data = '0;
    leaf_stall = 1'b0;
  end

  function automatic int delay();
    if (delay_max <= delay_min) return delay_min;
    return delay_min + int'($urandom % (delay_max - delay_min + 1));
  endfunction

  // raw update, for end-ray, wrong check bits and free slots
  function automatic void inject(int id, bit [47:0] data, bit owed, int wait_cycles);
    p_due.push_back(cycle + wait_cycles);
    p_id.push_back(id);
    p_entry.push_back(-1);
    p_answer.push_back(1'b0);
    p_owed.push_back(owed);
    p_data.push_back(data);
    injected_total++;
  endfunction

  function automatic bit [47:0] answer(int id, int e, bit [47:0] base);
    bit [47:0] u = base;
    if (apply_table && e >= 0 && entry_hit[e] && !(ray_data[id][24] && ray_hit_sent[id])
        && entry_dist[e] < ray_best[id]) begin
      u[41] = 1'b1;
      u[40:9] = entry_dist[e];
      ray_best[id] = entry_dist[e];
      ray_hit_sent[id] = 1'b1;
    end else begin
      u[41] = 1'b0;
      u[40:9] = $urandom;
    end
    return u;
  endfunction

  function automatic void drop_pending();
    p_due.delete();
    p_id.delete();
    p_entry.delete();
    p_answer.delete();
    p_owed.delete();
    p_data.delete();
  endfunction

  function automatic int owed_pending();
    int n = 0;
    foreach (p_owed[k]) if (p_owed[k]) n++;
    return n;
  endfunction

  always @(posedge clk) begin
    // leaf link
    if (leaf_valid === 1'b1 && leaf_ready) begin
      if (core_outputs_reset) begin
        fail("leaf reference sent while rst_n is low");
      end else if ($isunknown(leaf_data)) begin
        fail($sformatf("leaf data unknown: %h", leaf_data));
      end else begin
        automatic int id = int'(leaf_data[23:0]);
        automatic longint key = {32'(id), 32'(leaf_data[58:33])};
        automatic bit [47:0] u = '0;
        trace($sformatf("leaf %016h: ray %0h slot %03h line %0h", leaf_data, leaf_data[23:0], leaf_data[32:24], leaf_data[58:33]));
        sb_leaf(leaf_data);
        last_leaf_cycle[id] = cycle;
        u[8:0] = leaf_data[32:24];
        u[42] = 1'b1;
        u[47:44] = leaf_data[3:0];
        if (end_ray_percent > 0 && ($urandom % 100) < end_ray_percent) u[43] = 1'b1;
        p_due.push_back(cycle + (line_delay.exists(int'(leaf_data[58:33])) ? line_delay[int'(leaf_data[58:33])] : delay()));
        p_id.push_back(id);
        p_entry.push_back(entry_of.exists(key) ? entry_of[key] : -1);
        p_answer.push_back(1'b1);
        p_owed.push_back(1'b1);
        p_data.push_back(u);
      end
    end
    if (leaf_valid === 1'b1) leaf_busy_total++;
    if (!core_outputs_reset && leaf_stall) begin
      if (leaf_valid !== 1'b1) fail("leaf_valid fell before the reference was taken");
      else if (leaf_data !== leaf_stall_data) fail("leaf_data changed while leaf_ready was low");
    end
    leaf_stall <= (leaf_valid === 1'b1) && !leaf_ready && !core_outputs_reset;
    leaf_stall_data <= leaf_data;

    // update link
    if (upd_valid && upd_ready === 1'b1) begin
      if (core_reset_active) fail("update taken while rst_n is low");
      trace($sformatf("update %012h for ray %0h", upd_data, current_id));
      if (power_lost_active && current_owed) count_upd_drops++;
      sb_update_taken(current_id, upd_data, current_owed);
      taken_total++;
      upd_offer <= 1'b0;
      current_id = -1;
    end else if (upd_offer && core_outputs_reset && !keep_on_reset) begin
      upd_offer <= 1'b0;
      current_id = -1;
    end

    if (core_outputs_reset && !keep_on_reset) drop_pending();

    if (!(upd_offer && upd_ready !== 1'b1) && !hold_updates) begin
      automatic int pick = -1;
      foreach (p_due[k]) begin
        if (p_due[k] <= cycle) begin
          pick = k;
          break;
        end
      end
      if (pick >= 0) begin
        automatic bit [47:0] u = p_answer[pick] ? answer(p_id[pick], p_entry[pick], p_data[pick]) : p_data[pick];
        current_id = p_id[pick];
        current_owed = p_owed[pick];
        upd_offer <= 1'b1;
        upd_data <= u;
        p_due.delete(pick);
        p_id.delete(pick);
        p_entry.delete(pick);
        p_answer.delete(pick);
        p_owed.delete(pick);
        p_data.delete(pick);
      end
    end

    if (leaf_hold_low) leaf_ready <= 1'b0;
    else leaf_ready <= (($urandom % 100) < leaf_ready_percent);
  end

  function automatic int pending();
    return p_due.size() + (upd_offer ? 1 : 0);
  endfunction

endmodule
