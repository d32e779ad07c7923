// Behavioural stand-in for the node cache: two ways of 128 sets, eight miss entries,
// a four-entry hit queue and the stage timing of the real unit (lookup at R, outcome
// at C, issue at X no earlier than C + 1, data at D). Hits take their line's data at
// compare time, so eviction hazards of the real unit are not modelled. Testbench use only.
module rt_node_cache #(
  parameter LANES = 3
) (
  input          clk,
  input          rst_n,
  input          checks_off,
  input          scan_en,
  input          cache_inv,

  input          lookup_valid,
  input  [5:0]   lookup_slot,
  input  [63:0]  lookup_state,

  output         park_valid,
  output [5:0]   park_slot,
  output         retry_valid,
  output [5:0]   retry_slot,
  output         credit_miss,
  output         hold_pick,

  output         issue_valid,
  output [5:0]   issue_slot,
  output [63:0]  issue_state,
  output [511:0] node_data,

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

  localparam SPACING = (6 + LANES - 1) / LANES;

  typedef struct {
    bit [5:0]   slot;
    bit [63:0]  state;
    bit [511:0] data;
  } hit_entry_t;

  // cache arrays
  bit [18:0]  tag [2][128];
  bit         valid [2][128];
  bit         pending [2][128];
  bit [511:0] data [2][128];
  bit         lru [128];

  // miss entries
  bit         live [8];
  bit [25:0]  miss_line [8];
  bit         miss_way [8];
  bit [63:0]  waiters [8];

  hit_entry_t queue [$];
  bit [28:0]  requests [$];

  // T and C stage registers
  reg         t_valid_q;
  reg  [5:0]  t_slot_q;
  reg  [63:0] t_state_q;

  reg         park_q;
  reg         retry_q;
  reg         credit_miss_q;
  reg  [5:0]  outcome_slot_q;
  reg         c_hit_q;
  hit_entry_t c_entry_q;

  reg         issue_q;
  reg  [5:0]  issue_slot_q;
  reg  [63:0] issue_state_q;
  reg  [511:0] issue_data_q;
  reg         data_valid_q;
  reg  [511:0] data_q;
  int         since_issue;

  reg         wake_q;
  reg  [63:0] wake_mask_q;
  reg         wake_error_q;
  reg         hold_q;
  reg         miss_event_q;
  reg         drop_event_q;

  bit [63:0]  parked;

  function automatic int find_entry(input bit [25:0] line);
    for (int e = 0; e < 8; e++) begin
      if (live[e] && miss_line[e] == line) return e;
    end
    return -1;
  endfunction

  function automatic int free_entry();
    for (int e = 0; e < 8; e++) begin
      if (!live[e]) return e;
    end
    return -1;
  endfunction

  assign fill_ready = rst_n;

  always @(posedge clk) begin
    bit [25:0] line;
    bit [6:0]  set;
    bit [18:0] line_tag;
    int        way;
    int        entry;
    bit [63:0] woken;
    bit        fill_now;
    int        fill_entry;

    if (!rst_n) begin
      t_valid_q <= 1'b0;
      park_q <= 1'b0;
      retry_q <= 1'b0;
      credit_miss_q <= 1'b0;
      c_hit_q <= 1'b0;
      issue_q <= 1'b0;
      data_valid_q <= 1'b0;
      wake_q <= 1'b0;
      wake_error_q <= 1'b0;
      hold_q <= 1'b0;
      miss_event_q <= 1'b0;
      drop_event_q <= 1'b0;
      since_issue <= 100;
      queue.delete();
      requests.delete();
      parked = '0;
      for (int w = 0; w < 2; w++) begin
        for (int s = 0; s < 128; s++) begin
          valid[w][s] = 1'b0;
          pending[w][s] = 1'b0;
        end
      end
      for (int e = 0; e < 8; e++) live[e] = 1'b0;
    end else begin
      // R to T
      t_valid_q <= lookup_valid;
      t_slot_q <= lookup_slot;
      t_state_q <= lookup_state;

      // fill of this cycle, found before the compare so that a joiner is woken
      fill_now = fill_valid && fill_ready;
      fill_entry = fill_now ? int'(fill_data[516:514]) : -1;
      if (fill_now && !live[fill_entry]) fill_entry = -1;

      // T to C: compare and outcome
      park_q <= 1'b0;
      retry_q <= 1'b0;
      credit_miss_q <= 1'b0;
      c_hit_q <= 1'b0;
      miss_event_q <= 1'b0;
      woken = '0;
      if (t_valid_q) begin
        line = t_state_q[25:0];
        set = line[6:0];
        line_tag = line[25:7];
        outcome_slot_q <= t_slot_q;
        way = -1;
        for (int w = 0; w < 2; w++) begin
          if (valid[w][set] && tag[w][set] == line_tag) way = w;
        end
        if (way >= 0) begin
          c_hit_q <= 1'b1;
          c_entry_q <= '{slot: t_slot_q, state: t_state_q, data: data[way][set]};
          lru[set] = (way == 0);
        end else begin
          credit_miss_q <= 1'b1;
          entry = find_entry(line);
          if (entry >= 0) begin
            waiters[entry][t_slot_q] = 1'b1;
            if (entry == fill_entry) begin
              woken[t_slot_q] = 1'b1;
            end else begin
              park_q <= 1'b1;
              parked[t_slot_q] = 1'b1;
            end
          end else begin
            entry = free_entry();
            way = -1;
            if (!pending[0][set] && !pending[1][set]) begin
              way = !valid[0][set] ? 0 : !valid[1][set] ? 1 : int'(lru[set]);
            end else if (!pending[0][set]) begin
              way = 0;
            end else if (!pending[1][set]) begin
              way = 1;
            end
            if (entry < 0 || way < 0) begin
              retry_q <= 1'b1;
            end else begin
              live[entry] = 1'b1;
              miss_line[entry] = line;
              miss_way[entry] = way[0];
              waiters[entry] = '0;
              waiters[entry][t_slot_q] = 1'b1;
              valid[way][set] = 1'b0;
              pending[way][set] = 1'b1;
              tag[way][set] = line_tag;
              lru[set] = (way == 0);
              requests.push_back({entry[2:0], line});
              park_q <= 1'b1;
              parked[t_slot_q] = 1'b1;
              miss_event_q <= 1'b1;
            end
          end
        end
      end

      // fill: write, mark valid, wake the waiters
      wake_q <= 1'b0;
      drop_event_q <= 1'b0;
      if (fill_now) begin
        if (fill_entry < 0) begin
          drop_event_q <= 1'b1;
        end else begin
          line = miss_line[fill_entry];
          set = line[6:0];
          way = miss_way[fill_entry];
          pending[way][set] = 1'b0;
          if (fill_data[513:512] == 2'b00) begin
            valid[way][set] = 1'b1;
            data[way][set] = fill_data[511:0];
          end
          wake_q <= 1'b1;
          wake_mask_q <= waiters[fill_entry] | woken;
          wake_error_q <= fill_data[513:512] != 2'b00;
          parked = parked & ~waiters[fill_entry];
          live[fill_entry] = 1'b0;
        end
      end

      if (cache_inv) begin
        for (int w = 0; w < 2; w++) begin
          for (int s = 0; s < 128; s++) valid[w][s] = 1'b0;
        end
      end

      // C to the hit queue, and issue from it
      if (c_hit_q) queue.push_back(c_entry_q);
      assert (queue.size() <= 4) else $error("node cache stand-in: hit queue over four");
      issue_q <= 1'b0;
      if (queue.size() > 0 && since_issue >= SPACING - 1) begin
        hit_entry_t head;
        head = queue.pop_front();
        issue_q <= 1'b1;
        issue_slot_q <= head.slot;
        issue_state_q <= head.state;
        issue_data_q <= head.data;
        since_issue <= 0;
      end else begin
        since_issue <= since_issue + 1;
      end

      // D: SRAM data
      data_valid_q <= issue_q;
      data_q <= issue_data_q;

      // node requests
      if (nreq_valid && nreq_ready) void'(requests.pop_front());

      hold_q <= ($urandom % 16) == 0;
    end
  end

  always @(posedge clk) begin
    if (rst_n && release_valid) begin
      assert (!parked[release_slot]) else $error("node cache stand-in: release of a parked slot");
    end
  end

  assign park_valid = park_q;
  assign retry_valid = retry_q;
  assign park_slot = outcome_slot_q;
  assign retry_slot = outcome_slot_q;
  assign credit_miss = credit_miss_q;
  assign hold_pick = hold_q;

  assign issue_valid = issue_q;
  assign issue_slot = issue_slot_q;
  assign issue_state = issue_state_q;
  assign node_data = data_valid_q ? data_q : {512{1'bx}};

  assign wake_valid = wake_q;
  assign wake_mask = wake_mask_q;
  assign wake_error = wake_error_q;

  assign nreq_valid = requests.size() > 0;
  assign nreq_data = requests.size() > 0 ? requests[0] : 29'd0;

  assign idle = !t_valid_q && !park_q && !retry_q && !c_hit_q && queue.size() == 0 && !issue_q &&
                requests.size() == 0 && !(live[0] || live[1] || live[2] || live[3] || live[4] || live[5] || live[6] || live[7]);

  assign ev_miss = miss_event_q;
  assign ev_fill_drop = drop_event_q;

endmodule
