// Unit testbench of the node cache, with a model of the partition pipeline and the L1

module tb_node_cache;

  parameter LANES = 3;
  localparam GAP = (6 + LANES - 1) / LANES;

  reg clk = 1'b0;
  always #5 clk = ~clk;

  // DUT ports
  reg          rst_n;
  reg          cache_inv;
  reg          lookup_valid;
  reg  [5:0]   lookup_slot;
  reg  [63:0]  lookup_state;
  wire         park_valid;
  wire [5:0]   park_slot;
  wire         retry_valid;
  wire [5:0]   retry_slot;
  wire         credit_miss;
  wire         hold_pick;
  wire         issue_valid;
  wire [5:0]   issue_slot;
  wire [63:0]  issue_state;
  wire [511:0] node_data;
  wire         wake_valid;
  wire [63:0]  wake_mask;
  wire         wake_error;
  reg          release_valid;
  reg  [5:0]   release_slot;
  wire         nreq_valid;
  reg          nreq_ready;
  wire [28:0]  nreq_data;
  reg          fill_valid;
  wire         fill_ready;
  reg  [516:0] fill_data;
  wire         idle;
  wire         ev_miss;
  wire         ev_fill_drop;

  rt_node_cache #(
    .LANES (LANES)
  ) dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .checks_off    (1'b0),
    .scan_en       (1'b0),
    .cache_inv     (cache_inv),
    .lookup_valid  (lookup_valid),
    .lookup_slot   (lookup_slot),
    .lookup_state  (lookup_state),
    .park_valid    (park_valid),
    .park_slot     (park_slot),
    .retry_valid   (retry_valid),
    .retry_slot    (retry_slot),
    .credit_miss   (credit_miss),
    .hold_pick     (hold_pick),
    .issue_valid   (issue_valid),
    .issue_slot    (issue_slot),
    .issue_state   (issue_state),
    .node_data     (node_data),
    .wake_valid    (wake_valid),
    .wake_mask     (wake_mask),
    .wake_error    (wake_error),
    .release_valid (release_valid),
    .release_slot  (release_slot),
    .nreq_valid    (nreq_valid),
    .nreq_ready    (nreq_ready),
    .nreq_data     (nreq_data),
    .fill_valid    (fill_valid),
    .fill_ready    (fill_ready),
    .fill_data     (fill_data),
    .idle          (idle),
    .ev_miss       (ev_miss),
    .ev_fill_drop  (ev_fill_drop)
  );

  // line contents: the line address itself in word 0, so two lines never look alike
  function automatic [511:0] line_data(input [25:0] line);
    reg [511:0] d;
    integer j;
    begin
      d[31:0] = {6'h2a, line};
      for (j = 1; j < 16; j = j + 1) begin
        d[32 * j +: 32] = ({6'd0, line} * 32'h01000193) ^ (j * 32'h9e3779b9) ^ {line[15:0], j[15:0]};
      end
      line_data = d;
    end
  endfunction

  function automatic [25:0] make_line(input integer tag, input integer set);
    make_line = {tag[18:0], set[6:0]};
  endfunction

  // ---------------------------------------------------------------------------------
  // slot model
  localparam FREE = 0;
  localparam READY = 1;
  localparam FLIGHT = 2;
  localparam PARKED = 3;
  localparam HIT = 4;
  localparam BUSY = 5;
  localparam ENDED = 6;
  localparam HOLD = 7;

  integer      slot_state [0:63];
  reg [25:0]   slot_line [0:63];
  reg [63:0]   slot_word [0:63];
  integer      slot_hops [0:63];
  integer      slot_due [0:63];
  integer      slot_c [0:63];
  integer      slot_until [0:63];
  reg          slot_woken [0:63];
  integer      slot_outcome [0:63];

  localparam O_HIT = 1;
  localparam O_PARK = 2;
  localparam O_RETRY = 3;
  localparam O_JOIN = 4;

  integer cyc = 0;
  integer errors = 0;
  integer credits = 4;

  // traffic knobs, set by the scenarios
  reg     auto_rays = 1'b0;
  reg     auto_pick = 1'b0;
  reg     auto_fill = 1'b0;
  reg     auto_release = 1'b0;
  integer pool_tags = 6;
  integer pool_sets = 4;
  integer pool_base = 0;
  integer err_percent = 0;
  integer nreq_ready_percent = 100;
  integer nreq_stall_until = 0;
  integer latency_max = 20;
  integer release_max = 8;

  // scripted actions, applied at the posedge that starts the named cycle
  integer      script_pick_cycle [0:3];
  integer      script_pick_slot [0:3];
  reg [25:0]   script_pick_line [0:3];
  integer      script_fill_cycle = -1;
  integer      script_fill_entry;
  integer      script_inv_cycle = -1;
  integer      reset_from = -1;
  integer      reset_until = -1;
  reg          keep_l1_over_reset = 1'b0;

  // statistics
  integer n_lookups = 0;
  integer n_hits = 0;
  integer n_parks = 0;
  integer n_retries = 0;
  integer n_fill_joins = 0;
  integer n_wakes = 0;
  integer n_error_wakes = 0;
  integer n_requests = 0;
  integer n_ev_miss = 0;
  integer n_drops = 0;
  integer n_drops_expected = 0;
  integer n_issues = 0;
  integer max_wait = 0;
  integer n_stall_cycles = 0;
  integer n_fill_blocked = 0;

  // the only look inside the DUT: how often a fill waits for queued hits
  always @(posedge clk) begin
    if (rst_n && dut.fill_checked && dut.fill_checked_live && !dut.x_valid && dut.fill_blocked) begin
      n_fill_blocked = n_fill_blocked + 1;
    end
  end

  // ---------------------------------------------------------------------------------
  // L1 model, indexed by miss slot
  reg          l1_live [0:7];
  reg [25:0]   l1_line [0:7];
  integer      l1_due [0:7];
  reg          l1_error [0:7];

  // fills taken by the cache, in order, until a wake or a drop accounts for them
  reg [25:0]   taken_line [0:15];
  reg          taken_stale [0:15];
  reg          taken_error [0:15];
  integer      taken_head = 0;
  integer      taken_tail = 0;

  // stale fills to offer after a reset
  integer      stale_count = 0;
  reg [2:0]    stale_entry [0:7];
  reg [25:0]   stale_line [0:7];

  reg          fill_is_stale;
  reg          nreq_held;
  reg [28:0]   nreq_held_data;
  reg          expect_data;
  reg [25:0]   expect_line;
  reg          in_reset;

  task automatic fail(input [8*64-1:0] what, input integer value);
    begin
      errors = errors + 1;
      if (errors <= 20) begin
        $display("ERROR cycle %0d: %0s (%0d)", cyc, what, value);
      end
    end
  endtask

  integer k;

  task automatic clear_model;
    begin
      for (k = 0; k < 64; k = k + 1) begin
        slot_state[k] = FREE;
        slot_woken[k] = 1'b0;
      end
      credits = 4;
      taken_head = 0;
      taken_tail = 0;
      expect_data = 1'b0;
      nreq_held = 1'b0;
    end
  endtask

  task automatic clear_l1;
    begin
      for (k = 0; k < 8; k = k + 1) begin
        l1_live[k] = 1'b0;
      end
    end
  endtask

  initial begin
    clear_model();
    clear_l1();
    rst_n = 1'b0;
    cache_inv = 1'b0;
    lookup_valid = 1'b0;
    lookup_slot = 6'd0;
    lookup_state = 64'd0;
    release_valid = 1'b0;
    release_slot = 6'd0;
    nreq_ready = 1'b0;
    fill_valid = 1'b0;
    fill_data = 517'd0;
    fill_is_stale = 1'b0;
    in_reset = 1'b1;
  end

  // ---------------------------------------------------------------------------------
  // One process models the pipeline around the cache. At each posedge it reads what
  // the DUT drove in the cycle that ends and drives the inputs of the cycle that starts.
  integer n;
  integer pick;
  integer tries;
  integer e;
  integer ready_count;
  integer count;
  integer chosen;
  reg     outcome_seen;
  reg [25:0] wline;

  always @(posedge clk) begin
    cyc = cyc + 1;
    n = cyc;

    // reset window
    if (reset_from >= 0 && n >= reset_from && n < reset_until) begin
      if (!in_reset) begin
        clear_model();
        if (keep_l1_over_reset) begin
          stale_count = 0;
          for (e = 0; e < 8; e = e + 1) begin
            if (l1_live[e]) begin
              stale_entry[stale_count] = e[2:0];
              stale_line[stale_count] = l1_line[e];
              stale_count = stale_count + 1;
            end
          end
        end
        clear_l1();
      end
      if (in_reset && n > reset_from + 1) begin
        if (fill_ready !== 1'b0) fail("fill_ready in reset", 0);
        if (nreq_valid !== 1'b0) fail("nreq_valid in reset", 0);
      end
      in_reset = 1'b1;
      rst_n <= 1'b0;
      lookup_valid <= 1'b0;
      release_valid <= 1'b0;
      cache_inv <= 1'b0;
      nreq_ready <= 1'b1;
      fill_valid <= 1'b0;
    end else begin
      if (in_reset) begin
        in_reset = 1'b0;
        rst_n <= 1'b1;
      end
      model_cycle();
    end
  end

  reg verbose = 1'b0;

  task automatic model_cycle;
    begin
      if (verbose) begin
        if (lookup_valid) $display("%0d R slot %0d line %h", n - 1, lookup_slot, lookup_state[25:0]);
        if (park_valid) $display("%0d park %0d", n - 1, park_slot);
        if (retry_valid) $display("%0d retry %0d", n - 1, retry_slot);
        if (credit_miss) $display("%0d credit_miss", n - 1);
        if (wake_valid) $display("%0d wake %h error %0d", n - 1, wake_mask, wake_error);
        if (issue_valid) $display("%0d issue %0d", n - 1, issue_slot);
        if (nreq_valid && nreq_ready) $display("%0d request %h", n - 1, nreq_data);
        if (fill_valid && fill_ready) $display("%0d fill taken slot %0d line %h", n - 1, fill_data[516:514], fill_data[25:0]);
        if (ev_fill_drop) $display("%0d fill dropped", n - 1);
        if (release_valid) $display("%0d release %0d", n - 1, release_slot);
      end
      // no unknown on a control output, nor on data that is offered
      if ($isunknown({park_valid, retry_valid, credit_miss, hold_pick, issue_valid, wake_valid,
                      wake_error, nreq_valid, fill_ready, idle, ev_miss, ev_fill_drop})) fail("unknown control output", 0);
      if (park_valid && $isunknown(park_slot)) fail("unknown park slot", 0);
      if (retry_valid && $isunknown(retry_slot)) fail("unknown retry slot", 0);
      if (wake_valid && $isunknown(wake_mask)) fail("unknown wake mask", 0);
      if (issue_valid && $isunknown({issue_slot, issue_state})) fail("unknown issue", 0);
      if (nreq_valid && $isunknown(nreq_data)) fail("unknown node request", 0);
      if ($isunknown(nreq_data)) fail("unknown node request data while idle", 0);

      // outcomes of the compare for the lookup whose result is due now
      outcome_seen = 1'b0;
      for (k = 0; k < 64; k = k + 1) begin
        if (slot_state[k] == FLIGHT && slot_due[k] == n) begin
          outcome_seen = 1'b1;
          if (credit_miss !== 1'b1) begin
            slot_state[k] = HIT;
            slot_outcome[k] = O_HIT;
            slot_c[k] = n - 2;
            n_hits = n_hits + 1;
            if (park_valid || retry_valid) fail("park or retry on a hit", k);
          end else begin
            if (slot_woken[k]) fail("woken ray missed its line on replay", k);
            if (park_valid && park_slot == k) begin
              slot_state[k] = PARKED;
              slot_outcome[k] = O_PARK;
              n_parks = n_parks + 1;
              if (retry_valid) fail("park and retry together", k);
            end else if (retry_valid && retry_slot == k) begin
              slot_state[k] = READY;
              slot_outcome[k] = O_RETRY;
              n_retries = n_retries + 1;
            end else if (wake_valid && wake_mask[k]) begin
              slot_state[k] = PARKED;
              slot_outcome[k] = O_JOIN;
              n_fill_joins = n_fill_joins + 1;
            end else begin
              fail("miss without an outcome", k);
            end
          end
          slot_woken[k] = 1'b0;
        end
      end
      if (!outcome_seen && (park_valid || retry_valid || credit_miss)) fail("outcome without a lookup", 0);
      credits = credits + (credit_miss === 1'b1 ? 1 : 0);

      // wakes
      if (wake_valid) begin
        if (taken_head == taken_tail) begin
          fail("wake without a fill", 0);
        end else begin
          wline = taken_line[taken_head % 16];
          if (taken_stale[taken_head % 16]) fail("stale fill woke rays", 0);
          if (wake_error !== taken_error[taken_head % 16]) fail("wake_error differs from the response", 0);
          taken_head = taken_head + 1;
          n_wakes = n_wakes + 1;
          for (k = 0; k < 64; k = k + 1) begin
            if (wake_mask[k]) begin
              if (slot_state[k] != PARKED) fail("woken slot was not waiting", k);
              if (slot_line[k] != wline) fail("woken slot waits on another line", k);
              if (wake_error) begin
                slot_state[k] = ENDED;
                slot_until[k] = n + $urandom_range(release_max, 0);
                n_error_wakes = n_error_wakes + 1;
              end else begin
                slot_state[k] = READY;
                slot_woken[k] = 1'b1;
              end
            end
          end
          for (k = 0; k < 64; k = k + 1) begin
            if (slot_state[k] == PARKED && slot_line[k] == wline) fail("parked slot left behind by its fill", k);
          end
        end
      end
      if (ev_fill_drop) begin
        n_drops = n_drops + 1;
        if (taken_head == taken_tail) begin
          fail("drop without a fill", 0);
        end else begin
          if (!taken_stale[taken_head % 16]) fail("live fill dropped", 0);
          taken_head = taken_head + 1;
        end
      end
      if (ev_miss) n_ev_miss = n_ev_miss + 1;

      // node data of the issue in the previous cycle
      if (expect_data) begin
        if ($isunknown(node_data)) fail("unknown node data", expect_line);
        if (node_data !== line_data(expect_line)) fail("node data of another line", expect_line);
        expect_data = 1'b0;
      end

      // issue
      if (issue_valid) begin
        k = issue_slot;
        n_issues = n_issues + 1;
        credits = credits + 1;
        if (slot_state[k] != HIT) begin
          fail("issue of a slot without a hit", k);
        end else begin
          if (issue_state !== slot_word[k]) fail("issue state differs", k);
          if (n - 1 - slot_c[k] - 1 > max_wait) max_wait = n - 1 - slot_c[k] - 1;
          if (GAP == 2 && n - 1 - slot_c[k] - 1 > 4) fail("hit waited more than 4 cycles", n - 2 - slot_c[k]);
          expect_data = 1'b1;
          expect_line = slot_line[k];
          slot_hops[k] = slot_hops[k] - 1;
          if (slot_hops[k] <= 0) begin
            slot_state[k] = ENDED;
            slot_until[k] = n + $urandom_range(release_max, 0);
          end else begin
            slot_state[k] = BUSY;
            slot_until[k] = n + $urandom_range(14, 8);
            new_line(k);
          end
        end
      end
      if (credits > 4) fail("credits above four", credits);

      // node requests
      if (nreq_valid && nreq_ready) begin
        e = nreq_data[28:26];
        n_requests = n_requests + 1;
        if (l1_live[e]) fail("request for a miss slot in use", e);
        for (k = 0; k < 8; k = k + 1) begin
          if (l1_live[k] && l1_line[k] == nreq_data[25:0]) fail("second request for a line", nreq_data[25:0]);
        end
        l1_live[e] = 1'b1;
        l1_line[e] = nreq_data[25:0];
        l1_due[e] = n + $urandom_range(latency_max, 0);
        l1_error[e] = ($urandom_range(99, 0) < err_percent);
      end
      if (nreq_held) begin
        if (nreq_valid !== 1'b1 || nreq_data !== nreq_held_data) fail("node request changed before it was taken", 0);
      end
      nreq_held = nreq_valid && !nreq_ready;
      nreq_held_data = nreq_data;
      if (nreq_valid && !nreq_ready) n_stall_cycles = n_stall_cycles + 1;
      nreq_ready <= (n >= nreq_stall_until) && ($urandom_range(99, 0) < nreq_ready_percent);

      // fills
      if (fill_valid && fill_ready) begin
        e = fill_data[516:514];
        taken_line[taken_tail % 16] = fill_data[25:0];
        taken_stale[taken_tail % 16] = fill_is_stale;
        taken_error[taken_tail % 16] = fill_data[513:512] != 2'b00;
        taken_tail = taken_tail + 1;
        if (!fill_is_stale) l1_live[e] = 1'b0;
        fill_valid <= 1'b0;
      end else if (!fill_valid) begin
        if (stale_count > 0) begin
          stale_count = stale_count - 1;
          offer_fill(stale_entry[stale_count], stale_line[stale_count], 1'b0, 1'b1);
          n_drops_expected = n_drops_expected + 1;
        end else if (script_fill_cycle == n) begin
          e = script_fill_entry;
          if (!l1_live[e]) fail("scripted fill for an idle miss slot", e);
          offer_fill(e[2:0], l1_line[e], l1_error[e], 1'b0);
        end else if (auto_fill && $urandom_range(3, 0) != 0) begin
          chosen = -1;
          count = 0;
          for (e = 0; e < 8; e = e + 1) begin
            if (l1_live[e] && l1_due[e] <= n) begin
              count = count + 1;
              if ($urandom_range(count - 1, 0) == 0) chosen = e;
            end
          end
          if (chosen >= 0) offer_fill(chosen[2:0], l1_line[chosen], l1_error[chosen], 1'b0);
        end
      end else if (script_fill_cycle == n) begin
        fail("scripted fill behind another", 0);
      end

      // releases
      release_valid <= 1'b0;
      for (k = 0; k < 64; k = k + 1) begin
        if (slot_state[k] == ENDED && slot_until[k] <= n && auto_release) begin
          release_valid <= 1'b1;
          release_slot <= k;
          slot_state[k] = FREE;
          k = 64;
        end
      end

      // rays come and go
      for (k = 0; k < 64; k = k + 1) begin
        if (slot_state[k] == BUSY && slot_until[k] <= n) slot_state[k] = READY;
        if (slot_state[k] == FREE && auto_rays && $urandom_range(7, 0) == 0) begin
          slot_hops[k] = $urandom_range(6, 1);
          new_line(k);
          slot_state[k] = READY;
        end
      end

      // scheduler: pick in the cycle that ends, lookup in the cycle that starts
      lookup_valid <= 1'b0;
      chosen = -1;
      for (k = 0; k < 4; k = k + 1) begin
        if (script_pick_cycle[k] == n) chosen = k;
      end
      if (chosen >= 0) begin
        k = script_pick_slot[chosen];
        if (hold_pick || credits == 0) begin
          fail("scripted pick blocked", k);
        end else begin
          slot_line[k] = script_pick_line[chosen];
          slot_word[k] = {$urandom, $urandom};
          slot_word[k][25:0] = script_pick_line[chosen];
          slot_hops[k] = 1;
          start_lookup(k);
        end
      end else if (auto_pick && !hold_pick && credits > 0) begin
        ready_count = 0;
        chosen = -1;
        for (k = 0; k < 64; k = k + 1) begin
          if (slot_state[k] == READY) begin
            ready_count = ready_count + 1;
            if ($urandom_range(ready_count - 1, 0) == 0) chosen = k;
          end
        end
        if (chosen >= 0) start_lookup(chosen);
      end

      // cache invalidate
      cache_inv <= (script_inv_cycle == n);
    end
  endtask

  task automatic start_lookup(input integer s);
    begin
      credits = credits - 1;
      slot_state[s] = FLIGHT;
      slot_due[s] = n + 4;
      lookup_valid <= 1'b1;
      lookup_slot <= s;
      lookup_state <= slot_word[s];
      n_lookups = n_lookups + 1;
    end
  endtask

  task automatic new_line(input integer s);
    reg [25:0] line;
    begin
      line = make_line(pool_base + $urandom_range(pool_tags - 1, 0), $urandom_range(pool_sets - 1, 0));
      slot_line[s] = line;
      slot_word[s] = {$urandom, $urandom};
      slot_word[s][25:0] = line;
    end
  endtask

  task automatic offer_fill(input [2:0] entry, input [25:0] line, input error, input stale);
    begin
      fill_valid <= 1'b1;
      fill_data <= {entry, error ? 2'b10 : 2'b00, line_data(line)};
      fill_is_stale = stale;
    end
  endtask

  // ---------------------------------------------------------------------------------
  // scenario tasks, called from the initial block at the negedge
  task automatic cycles(input integer count_in);
    begin
      repeat (count_in) @(negedge clk);
    end
  endtask

  // pick a slot so that its lookup is in cycle at
  task automatic pick_at(input integer at, input integer s, input [25:0] line);
    integer i;
    integer free;
    begin
      if (at < cyc + 1) fail("pick scheduled in the past", at);
      free = -1;
      for (i = 0; i < 4; i = i + 1) begin
        if (script_pick_cycle[i] < cyc + 1) free = i;
      end
      if (free < 0) fail("too many scheduled picks", at);
      script_pick_cycle[free] = at;
      script_pick_slot[free] = s;
      script_pick_line[free] = line;
    end
  endtask

  // offer the L1's fill for a miss slot in cycle at
  task automatic fill_at(input integer at, input integer entry);
    begin
      if (at < cyc + 1) fail("fill scheduled in the past", at);
      script_fill_cycle = at;
      script_fill_entry = entry;
    end
  endtask

  function automatic integer l1_entry_of(input [25:0] line);
    integer i;
    begin
      l1_entry_of = -1;
      for (i = 0; i < 8; i = i + 1) begin
        if (l1_live[i] && l1_line[i] == line) l1_entry_of = i;
      end
    end
  endfunction

  task automatic wait_request(input [25:0] line, output integer entry);
    integer limit;
    begin
      limit = 0;
      entry = l1_entry_of(line);
      while (entry < 0 && limit < 100) begin
        @(negedge clk);
        limit = limit + 1;
        entry = l1_entry_of(line);
      end
      if (entry < 0) fail("no request for the line", line);
    end
  endtask

  task automatic wait_state(input integer s, input integer want);
    integer limit;
    begin
      limit = 0;
      while (slot_state[s] != want && limit < 200) begin
        @(negedge clk);
        limit = limit + 1;
      end
      if (slot_state[s] != want) fail("slot did not reach its state", s);
    end
  endtask

  task automatic drain(input integer limit);
    integer waited;
    integer busy;
    begin
      auto_rays = 1'b0;
      waited = 0;
      busy = 1;
      while (busy && waited < limit) begin
        @(negedge clk);
        waited = waited + 1;
        busy = !idle;
        for (k = 0; k < 64; k = k + 1) begin
          if (slot_state[k] != FREE) busy = 1;
        end
        for (k = 0; k < 8; k = k + 1) begin
          if (l1_live[k]) busy = 1;
        end
      end
      if (busy) fail("did not drain", waited);
    end
  endtask

  task automatic lookup_now(input integer s, input [25:0] line);
    begin
      while (hold_pick || credits == 0) @(negedge clk);
      pick_at(cyc + 1, s, line);
      @(negedge clk);
    end
  endtask

  // end a slot's ray; the model releases it in the next cycle
  task automatic retire(input integer s);
    begin
      slot_state[s] = ENDED;
      slot_until[s] = 0;
      slot_woken[s] = 1'b0;
      @(negedge clk);
    end
  endtask

  // ---------------------------------------------------------------------------------
  integer seed;
  integer d;
  integer entry_a;
  integer entry_b;
  integer base;
  integer set;
  integer misses_before;
  integer joins_before;
  integer phase_errors;

  task automatic report(input [8*40-1:0] name);
    begin
      $display("%0s: cycle %0d, errors %0d", name, cyc, errors);
    end
  endtask

  task automatic expect_outcome(input integer s, input [25:0] line, input integer want);
    begin
      slot_outcome[s] = 0;
      lookup_now(s, line);
      cycles(6);
      if (slot_outcome[s] != want) fail("unexpected outcome of a lookup", slot_outcome[s]);
    end
  endtask

  task automatic expect_hit(input integer s, input [25:0] line);
    begin
      expect_outcome(s, line, O_HIT);
      wait_state(s, FREE);
    end
  endtask

  task automatic expect_miss(input integer s, input [25:0] line);
    begin
      expect_outcome(s, line, O_PARK);
    end
  endtask

  // replay the woken slots and check that they hit
  task automatic replay(input integer s, input [25:0] line);
    begin
      if (slot_state[s] != READY || !slot_woken[s]) fail("slot was not woken", s);
      expect_hit(s, line);
    end
  endtask

  // A second lookup of one set at distance d from the first line's fill: its compare
  // in cycle base + 2 and the fill write in base + 2 + d (d > 0: compare before the
  // fill). A fill offered in cycle v is taken at its end, checked in v + 1 and
  // written in v + 2.
  task automatic around_fill(input integer d, input [25:0] first, input [25:0] second, output integer entry);
    begin
      pick_at(cyc + 2, 0, first);
      cycles(2);
      wait_request(first, entry);
      cycles(2);
      base = cyc + 4;
      if (d < 0) begin
        fill_at(base, entry);
        pick_at(base - d, 1, second);
      end else begin
        pick_at(base, 1, second);
        fill_at(base + d, entry);
      end
      cycles(12 + (d < 0 ? -d : d));
    end
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if ($test$plusargs("verbose")) verbose = 1'b1;
    void'($urandom(seed));
    for (k = 0; k < 4; k = k + 1) begin
      script_pick_cycle[k] = -1;
    end

    // reset
    reset_from = 1;
    reset_until = 5;
    cycles(8);
    auto_release = 1'b1;
    nreq_ready_percent = 100;

    // Two lines of one set: the second misses from 10 cycles before to 3 cycles after
    // the first fill, and both must end up valid in different ways.
    for (d = -3; d <= 10; d = d + 1) begin
      set = 20 + d;
      around_fill(d, make_line(1, set), make_line(2, set), entry_a);
      if (slot_outcome[1] != O_PARK) fail("second line did not miss", d);
      wait_request(make_line(2, set), entry_b);
      fill_at(cyc + 2, entry_b);
      cycles(8);
      replay(0, make_line(1, set));
      replay(1, make_line(2, set));
      expect_hit(2, make_line(1, set));
      expect_hit(3, make_line(2, set));
    end
    report("two lines of one set around a fill");

    // A second ray to the same line around its fill: parks before, joins and is woken
    // in the fill cycle, hits after.
    for (d = -3; d <= 3; d = d + 1) begin
      set = 40 + d;
      around_fill(d, make_line(3, set), make_line(3, set), entry_a);
      if (d > 0 && slot_outcome[1] != O_PARK) fail("ray before the fill did not park", d);
      if (d == 0 && slot_outcome[1] != O_JOIN) fail("ray in the fill cycle not woken with the fill", d);
      if (d < 0 && slot_outcome[1] != O_HIT) fail("ray after the fill did not hit", d);
      replay(0, make_line(3, set));
      if (d >= 0) replay(1, make_line(3, set));
      expect_hit(2, make_line(3, set));
    end
    report("join in the fill cycle");

    // Two misses one cycle apart to one set take both ways; a third is sent back.
    set = 60;
    base = cyc + 3;
    pick_at(base, 0, make_line(4, set));
    pick_at(base + 1, 1, make_line(5, set));
    pick_at(base + 2, 2, make_line(6, set));
    cycles(10);
    if (slot_outcome[0] != O_PARK || slot_outcome[1] != O_PARK) fail("two misses did not both park", 0);
    if (slot_outcome[2] != O_RETRY) fail("third miss not sent back", slot_outcome[2]);
    retire(2);
    wait_request(make_line(4, set), entry_a);
    wait_request(make_line(5, set), entry_b);
    fill_at(cyc + 2, entry_b);
    cycles(4);
    fill_at(cyc + 2, entry_a);
    cycles(6);
    replay(0, make_line(4, set));
    replay(1, make_line(5, set));
    expect_hit(3, make_line(4, set));
    expect_hit(4, make_line(5, set));
    report("two misses one cycle apart");

    // An error fill ends its rays and leaves the way invalid.
    set = 70;
    pick_at(cyc + 2, 0, make_line(7, set));
    pick_at(cyc + 4, 1, make_line(7, set));
    cycles(4);
    wait_request(make_line(7, set), entry_a);
    l1_error[entry_a] = 1'b1;
    fill_at(cyc + 3, entry_a);
    cycles(10);
    if (n_error_wakes != 2) fail("error fill did not end both rays", n_error_wakes);
    cycles(12);
    expect_miss(2, make_line(7, set));
    wait_request(make_line(7, set), entry_a);
    fill_at(cyc + 2, entry_a);
    cycles(8);
    replay(2, make_line(7, set));
    report("error fill");

    // Node requests held back for 40 cycles.
    misses_before = n_requests;
    nreq_stall_until = cyc + 40;
    for (d = 0; d < 6; d = d + 1) begin
      lookup_now(d, make_line(8 + d, 80 + d));
    end
    cycles(20);
    if (n_requests != misses_before) fail("request taken while held back", n_requests);
    cycles(30);
    if (n_requests != misses_before + 6) fail("requests lost under back-pressure", n_requests - misses_before);
    for (d = 0; d < 6; d = d + 1) begin
      wait_request(make_line(8 + d, 80 + d), entry_a);
      fill_at(cyc + 2, entry_a);
      cycles(4);
    end
    cycles(10);
    for (d = 0; d < 6; d = d + 1) begin
      replay(d, make_line(8 + d, 80 + d));
    end
    report("request back-pressure");

    // Random traffic over 24 lines in 4 sets, with error fills and back-pressure.
    auto_rays = 1'b1;
    auto_pick = 1'b1;
    auto_fill = 1'b1;
    pool_base = 100;
    pool_tags = 6;
    pool_sets = 4;
    err_percent = 3;
    nreq_ready_percent = 70;
    latency_max = 30;
    cycles(8000);
    drain(3000);
    report("random traffic, small pool");

    // Random traffic over 512 lines, more than the cache holds.
    pool_base = 200;
    pool_tags = 4;
    pool_sets = 128;
    err_percent = 1;
    nreq_ready_percent = 90;
    latency_max = 12;
    auto_rays = 1'b1;
    cycles(6000);
    drain(3000);
    report("random traffic, large pool");

    // Random traffic with an L1 that answers at once, so that fills can meet hits
    // still queued for the way they replace.
    pool_base = 250;
    pool_tags = 3;
    pool_sets = 2;
    err_percent = 0;
    nreq_ready_percent = 100;
    latency_max = 0;
    auto_rays = 1'b1;
    cycles(4000);
    drain(3000);
    $display("fills held back by queued hits: %0d cycles", n_fill_blocked);
    report("random traffic, fast L1");

    // All hits: 16 lines that stay in the cache; measure the issue rate.
    pool_base = 300;
    pool_tags = 1;
    pool_sets = 16;
    err_percent = 0;
    auto_rays = 1'b1;
    cycles(600);
    misses_before = n_ev_miss;
    d = n_issues;
    base = cyc;
    cycles(2000);
    $display("FIGURE hit_issues_per_cycle %0.3f (%0d misses in the window)", (n_issues - d) * 1.0 / (cyc - base), n_ev_miss - misses_before);
    drain(3000);
    report("all hits");

    // cache_inv while idle: lines that hit before miss after.
    auto_pick = 1'b0;
    auto_fill = 1'b0;
    expect_hit(1, make_line(300, 3));
    expect_hit(2, make_line(300, 4));
    drain(100);
    script_inv_cycle = cyc + 2;
    cycles(3);
    expect_miss(1, make_line(300, 3));
    expect_miss(2, make_line(300, 4));
    auto_fill = 1'b1;
    auto_pick = 1'b1;
    drain(500);
    report("cache_inv");

    // Reset in mid-traffic with misses outstanding. The old fills come back after it,
    // in the first cycle on, while requests are held back, and must be dropped; a
    // lookup in the first cycle after the reset must miss.
    pool_base = 400;
    pool_tags = 6;
    pool_sets = 4;
    err_percent = 0;
    latency_max = 40;
    nreq_ready_percent = 100;
    auto_rays = 1'b1;
    auto_fill = 1'b0;
    cycles(300);
    keep_l1_over_reset = 1'b1;
    reset_from = cyc + 2;
    reset_until = cyc + 6;
    auto_rays = 1'b0;
    auto_pick = 1'b0;
    pick_at(reset_until, 5, make_line(400, 0));
    nreq_stall_until = reset_until + 40;
    cycles(44);
    if (n_drops != n_drops_expected) fail("old fills not dropped", n_drops_expected - n_drops);
    if (n_drops_expected == 0) fail("no fill was outstanding at the reset", 0);
    if (slot_outcome[5] != O_PARK) fail("lookup after reset did not miss", slot_outcome[5]);
    keep_l1_over_reset = 1'b0;
    auto_fill = 1'b1;
    auto_pick = 1'b1;
    auto_rays = 1'b1;
    cycles(2000);
    drain(3000);
    report("reset in mid-traffic");

    if (n_ev_miss != n_requests) fail("miss events and requests differ", n_ev_miss - n_requests);

    $display("lookups %0d hits %0d parks %0d retries %0d fill-cycle joins %0d wakes %0d error wakes %0d",
             n_lookups, n_hits, n_parks, n_retries, n_fill_joins, n_wakes, n_error_wakes);
    $display("requests %0d drops %0d issues %0d longest hit wait %0d, request stall cycles %0d",
             n_requests, n_drops, n_issues, max_wait, n_stall_cycles);
    if (errors == 0) begin
      $display("BENCH PASS node cache LANES=%0d seed=%0d", LANES, seed);
    end else begin
      $error("BENCH FAIL node cache: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2000000;
    $error("BENCH FAIL node cache: time-out");
    $finish;
  end

endmodule
