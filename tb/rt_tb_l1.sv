// L1 model: takes node requests against credits and answers each with one fill from the image
`timescale 1ns/1ps

module rt_tb_l1 #(
  parameter int CREDITS = 16
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         nreq_valid,
  input  logic [31:0]  nreq_data,
  output logic         nreq_credit,

  output logic         fill_valid,
  input  logic         fill_ready,
  output logic [519:0] fill_data
);

  import rt_tb_pkg::*;

  // knobs
  int  credit_delay = 2;
  bit  credit_hold = 1'b0;
  int  latency_min = 12;
  int  latency_max = 40;
  int  gap_percent = 0;
  bit  keep_on_reset = 1'b0;
  bit  error_next [int];
  longint hold_line_until [int];

  // request buffer and fills owed
  longint r_cycle [$];
  bit [31:0] r_data [$];
  longint f_due [$];
  bit [31:0] f_req [$];
  bit [1:0] f_resp [$];
  bit f_stale [$];

  int  outstanding = 0;
  int  max_outstanding = 0;
  bit  live [int];
  int  live_in_part [8];
  bit  line_live [longint];
  int  requests_total = 0;
  int  fills_total = 0;
  int  error_fills = 0;
  int  stale_fills = 0;
  longint request_cycle_of [int];
  longint fill_cycle_of [int];
  // the same by partition and line ({partition, line}), with the miss slot of the last request
  int     part_requests [longint];
  int     part_miss_slot [longint];
  longint part_request_cycle [longint];
  longint part_fill_cycle [longint];

  // The L1 shares rst_n with the tile, so its offer drops as soon as rst_n falls.
  logic fill_offer;
  assign fill_valid = fill_offer && (rst_n || keep_on_reset);

  bit [31:0] current_req;
  bit current_stale;
  logic fill_stall;
  logic [519:0] fill_stall_data;

  initial begin
    nreq_credit = 1'b0;
    fill_offer = 1'b0;
    fill_data = '0;
    fill_stall = 1'b0;
    foreach (live_in_part[p]) live_in_part[p] = 0;
  end

  function automatic int latency();
    if (latency_max <= latency_min) return latency_min;
    return latency_min + int'($urandom % (latency_max - latency_min + 1));
  endfunction

  function automatic void reset_state();
    r_cycle.delete();
    r_data.delete();
    f_due.delete();
    f_req.delete();
    f_resp.delete();
    f_stale.delete();
    live.delete();
    line_live.delete();
    foreach (live_in_part[p]) live_in_part[p] = 0;
    outstanding = 0;
  endfunction

  // a fill for a miss slot with no request outstanding
  function automatic bit inject_stale(int part, int slot, int line);
    int key = part * 8 + slot;
    if (live.exists(key)) return 1'b0;
    f_due.push_back(cycle);
    f_req.push_back({3'(part), 3'(slot), 26'(line)});
    f_resp.push_back(2'b00);
    f_stale.push_back(1'b1);
    stale_fills++;
    return 1'b1;
  endfunction

  function automatic int fills_owed();
    return f_due.size() + r_cycle.size() + (fill_offer ? 1 : 0);
  endfunction

  always @(posedge clk) begin
    // node requests
    nreq_credit <= 1'b0;
    if (nreq_valid === 1'b1) begin
      automatic int line = int'(nreq_data[25:0]);
      automatic int key = int'(nreq_data[31:29]) * 8 + int'(nreq_data[28:26]);
      automatic longint part_line = {32'(nreq_data[31:29]), 32'(line)};
      if (core_outputs_reset) fail("node request while rst_n is low");
      if ($isunknown(nreq_data)) fail($sformatf("node request data unknown: %h", nreq_data));
      trace($sformatf("node request line %0h partition %0d slot %0d", line, key / 8, key % 8));
      outstanding++;
      if (outstanding > CREDITS) fail($sformatf("node request beyond the credits: %0d outstanding", outstanding));
      if (outstanding > max_outstanding) max_outstanding = outstanding;
      if (!line_kind.exists(line) || line_kind[line] != 1) begin
        fail($sformatf("node request for line %0h, which is not a node of the image", line));
      end
      if (live.exists(key)) fail($sformatf("node request reuses miss slot %0d of partition %0d before its fill", key % 8, key / 8));
      // a lookup of a line that is still missing joins its miss entry
      if (line_live.exists({32'(key / 8), 32'(line)})) begin
        fail($sformatf("partition %0d requests line %0h again before its fill", key / 8, line));
      end
      live[key] = 1'b1;
      line_live[{32'(key / 8), 32'(line)}] = 1'b1;
      live_in_part[key / 8]++;
      r_cycle.push_back(cycle);
      r_data.push_back(nreq_data);
      requests_total++;
      count_requests++;
      request_cycle_of[line] = cycle;
      if (!part_requests.exists(part_line)) part_requests[part_line] = 0;
      part_requests[part_line]++;
      part_miss_slot[part_line] = key % 8;
      part_request_cycle[part_line] = cycle;
    end else if (nreq_valid !== 1'b0 && !core_reset_active) begin
      fail("nreq_valid unknown");
    end

    // take a request into the buffer and return its credit
    if (!credit_hold && r_cycle.size() > 0 && cycle - r_cycle[0] >= credit_delay) begin
      automatic bit [31:0] req = r_data.pop_front();
      void'(r_cycle.pop_front());
      nreq_credit <= 1'b1;
      outstanding--;
      f_due.push_back(cycle + latency());
      f_req.push_back(req);
      f_resp.push_back(error_next.exists(int'(req[25:0])) ? 2'(1 + ($urandom % 3)) : 2'b00);
      f_stale.push_back(1'b0);
      if (error_next.exists(int'(req[25:0]))) error_next.delete(int'(req[25:0]));
    end

    // fill link
    if (fill_valid && fill_ready === 1'b1) begin
      automatic int key = int'(current_req[31:29]) * 8 + int'(current_req[28:26]);
      if (core_reset_active) fail("fill taken while rst_n is low");
      if (!current_stale) begin
        live.delete(key);
        line_live.delete({32'(key / 8), 32'(current_req[25:0])});
        live_in_part[key / 8]--;
        fill_cycle_of[int'(current_req[25:0])] = cycle;
        part_fill_cycle[{32'(key / 8), 32'(current_req[25:0])}] = cycle;
      end
      if (fill_data[513:512] != 2'b00) begin
        error_fills++;
        fill_errors_seen = 1'b1;
      end
      if (current_stale || power_lost_active) count_fill_drops++;
      fills_total++;
      trace($sformatf("fill line %0h partition %0d slot %0d response %0d%s", current_req[25:0], key / 8, key % 8,
                      fill_data[513:512], current_stale ? " (stale)" : ""));
      fill_offer <= 1'b0;
    end

    if (core_outputs_reset && !keep_on_reset) begin
      reset_state();
      fill_offer <= 1'b0;
    end else if (!(fill_offer && fill_ready !== 1'b1) && ($urandom % 100) >= gap_percent) begin
      automatic int pick = -1;
      automatic int start = (f_due.size() > 0) ? int'($urandom % f_due.size()) : 0;
      for (int k = 0; k < f_due.size(); k++) begin
        automatic int j = (start + k) % f_due.size();
        automatic int line = int'(f_req[j][25:0]);
        if (f_due[j] <= cycle && !(hold_line_until.exists(line) && hold_line_until[line] > cycle)) begin
          pick = j;
          break;
        end
      end
      if (pick >= 0) begin
        automatic int line = int'(f_req[pick][25:0]);
        current_req = f_req[pick];
        current_stale = f_stale[pick];
        fill_offer <= 1'b1;
        fill_data <= {f_req[pick][31:29], f_req[pick][28:26], f_resp[pick],
                      node_mem.exists(line) ? node_mem[line] : {16{32'hdeadbeef}}};
        f_due.delete(pick);
        f_req.delete(pick);
        f_resp.delete(pick);
        f_stale.delete(pick);
      end
    end

    // fill link rule seen from the tile: fill_ready is known after reset
    if (!core_outputs_reset && fill_ready !== 1'b0 && fill_ready !== 1'b1) fail("fill_ready unknown");
    fill_stall <= fill_offer && fill_ready !== 1'b1;
  end

endmodule
