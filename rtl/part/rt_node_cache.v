// Node cache: 256 lines of 64 bytes, two ways of 128 sets, with an 8-entry miss queue
// and a 4-entry hit queue in front of the data SRAMs.
// A lookup arrives at R with the ray's state word; its set addresses the tag SRAM,
// the tags and the set's state bits are registered at the end of T, and the compare
// at C joins a live miss entry, hits, allocates a miss entry and a victim way, or
// sends the ray back. Outcomes of a compare are reported from flops one cycle later.

module rt_node_cache #(
  parameter LANES = 3
) (
  input          clk,
  input          rst_n,
  input          checks_off,
  input          scan_en,
  input          cache_inv,

  // stage R: state register file output of the picked slot
  input          lookup_valid,
  input  [5:0]   lookup_slot,
  input  [63:0]  lookup_state,

  // outcomes of the compare at C, reported in the following cycle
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

  localparam GAP = (6 + LANES - 1) / LANES;

  // T and C registers
  reg        t_valid;
  reg [5:0]  t_slot;
  reg [63:0] t_state;
  reg        c_valid;
  reg [5:0]  c_slot;
  reg [63:0] c_state;

  always @(posedge clk) begin
    if (!rst_n) begin
      t_valid <= 1'b0;
      c_valid <= 1'b0;
    end else begin
      t_valid <= lookup_valid;
      c_valid <= t_valid;
    end
  end

  always @(posedge clk) begin
    t_slot <= lookup_slot;
    t_state <= lookup_state;
    c_slot <= t_slot;
    c_state <= t_state;
  end

  wire [25:0] c_line;
  wire [18:0] c_tag;
  wire [6:0]  c_set;

  assign c_line = c_state[25:0];
  assign c_tag = c_line[25:7];
  assign c_set = c_line[6:0];

  // compare outcome, declared ahead of the units that take it
  wire        hit;
  wire        hit_way;
  wire        alloc;
  wire        victim;
  wire [37:0] alloc_word;
  wire        park;
  wire [2:0]  park_entry;

  // fill, declared ahead of the units that take it
  wire         fill_full;
  wire [516:0] fill_q;
  wire [2:0]   fill_index;
  wire         fill_ok;
  wire         fill_live;
  wire [6:0]   fill_set;
  wire         fill_way;
  wire [6:0]   fill_entry_set;
  wire         fill_entry_way;
  wire         fill_write;
  wire         fill_done;
  wire         fill_drop;
  wire         fill_blocked;
  reg          fill_checked;
  reg          fill_checked_live;
  reg  [6:0]   fill_checked_set;
  reg          fill_checked_way;

  // tags
  wire [37:0] c_word;
  wire        tag_write_busy;

  rt_nc_tags u_tags (
    .clk          (clk),
    .rst_n        (rst_n),
    .checks_off   (checks_off),
    .lookup_valid (lookup_valid),
    .lookup_set   (lookup_state[6:0]),
    .t_set        (t_state[6:0]),
    .c_set        (c_set),
    .alloc_valid  (alloc),
    .alloc_set    (c_set),
    .alloc_word   (alloc_word),
    .hold_pick    (hold_pick),
    .write_busy   (tag_write_busy),
    .c_word       (c_word)
  );

  // valid, pending, LRU
  wire [1:0]   c_way_valid;
  wire [1:0]   c_way_pending;
  wire         c_lru;
  wire [255:0] pending_flat;

  rt_nc_state u_state (
    .clk          (clk),
    .rst_n        (rst_n),
    .checks_off   (checks_off),
    .cache_inv    (cache_inv),
    .t_set        (t_state[6:0]),
    .c_active     (c_valid),
    .c_set        (c_set),
    .upd_valid    (hit | alloc),
    .upd_alloc    (alloc),
    .upd_set      (c_set),
    .upd_way      (alloc ? victim : hit_way),
    .fill_valid   (fill_done),
    .fill_ok      (fill_ok),
    .fill_set     (fill_set),
    .fill_way     (fill_way),
    .c_valid      (c_way_valid),
    .c_pending    (c_way_pending),
    .c_lru        (c_lru),
    .pending_flat (pending_flat)
  );

  // miss queue
  wire [7:0]  c_match;
  wire [1:0]  c_busy;
  wire        free_any;
  wire [2:0]  free_index;
  wire [7:0]  replay_wait;
  wire        miss_queue_empty;
  wire [7:0]  entry_miss;
  wire [7:0]  entry_used;
  wire [63:0] entry_way_set;

  rt_nc_miss_queue u_miss_queue (
    .clk           (clk),
    .rst_n         (rst_n),
    .checks_off    (checks_off),
    .c_line        (c_line),
    .c_match       (c_match),
    .c_busy        (c_busy),
    .free_any      (free_any),
    .free_index    (free_index),
    .alloc_valid   (alloc),
    .alloc_way     (victim),
    .fill_index    (fill_index),
    .fill_live     (fill_live),
    .fill_set      (fill_entry_set),
    .fill_way      (fill_entry_way),
    .fill_done     (fill_done),
    .fill_ok       (fill_ok),
    .replay_wait   (replay_wait),
    .nreq_valid    (nreq_valid),
    .nreq_ready    (nreq_ready),
    .nreq_data     (nreq_data),
    .empty         (miss_queue_empty),
    .entry_miss    (entry_miss),
    .entry_used    (entry_used),
    .entry_way_set (entry_way_set)
  );

  // compare at C
  wire       joins;
  wire [2:0] join_entry;
  wire       hit_0;
  wire       hit_1;
  wire [1:0] allowed;
  wire       can_alloc;
  wire       miss;

  assign joins = c_valid && |c_match;
  assign join_entry[0] = c_match[1] | c_match[3] | c_match[5] | c_match[7];
  assign join_entry[1] = c_match[2] | c_match[3] | c_match[6] | c_match[7];
  assign join_entry[2] = c_match[4] | c_match[5] | c_match[6] | c_match[7];

  assign hit_0 = c_way_valid[0] && c_word[18:0] == c_tag;
  assign hit_1 = c_way_valid[1] && c_word[37:19] == c_tag;
  assign hit = c_valid && !joins && (hit_0 || hit_1);
  assign hit_way = hit_1;

  // victim: the invalid way where only one is, else the LRU way
  assign allowed = ~c_busy & ~c_way_pending;
  assign can_alloc = free_any && |allowed;
  assign victim = (&allowed) ? ((c_way_valid[0] ^ c_way_valid[1]) ? c_way_valid[0] : c_lru) : allowed[1];

  assign miss = c_valid && !joins && !(hit_0 || hit_1);
  assign alloc = miss && can_alloc;
  assign park = joins || alloc;
  assign park_entry = joins ? join_entry : free_index;

  // The other way keeps its tag as merged at C.
  assign alloc_word = victim ? {c_tag, c_word[18:0]} : {c_word[37:19], c_tag};

  // waiters
  wire        c_woken;

  rt_nc_waiters u_waiters (
    .clk           (clk),
    .rst_n         (rst_n),
    .checks_off    (checks_off),
    .c_done        (c_valid),
    .c_slot        (c_slot),
    .c_park        (park),
    .c_entry       (park_entry),
    .fill_done     (fill_done),
    .fill_ok       (fill_ok),
    .fill_index    (fill_index),
    .release_valid (release_valid),
    .release_slot  (release_slot),
    .entry_miss    (entry_miss),
    .c_woken       (c_woken),
    .replay_wait   (replay_wait),
    .wake_valid    (wake_valid),
    .wake_mask     (wake_mask),
    .wake_error    (wake_error)
  );

  // hit queue and issue
  wire        x_valid;
  wire [70:0] x_data;
  wire        hit_queue_empty;

  rt_nc_hit_queue #(
    .GAP (GAP)
  ) u_hit_queue (
    .clk           (clk),
    .rst_n         (rst_n),
    .checks_off    (checks_off),
    .scan_en       (scan_en),
    .push_valid    (hit),
    .push_data     ({c_state, hit_way, c_slot}),
    .x_valid       (x_valid),
    .x_data        (x_data),
    .fill_check    (fill_full && !fill_checked),
    .fill_way_set  ({fill_entry_way, fill_entry_set}),
    .fill_blocked  (fill_blocked),
    .empty         (hit_queue_empty)
  );

  assign issue_valid = x_valid;
  assign issue_slot = x_data[5:0];
  assign issue_state = x_data[70:7];

  // fill register
  rt_nc_fill u_fill (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .fill_valid (fill_valid),
    .fill_ready (fill_ready),
    .fill_data  (fill_data),
    .full       (fill_full),
    .data       (fill_q),
    .take       (fill_done | fill_drop)
  );

  // The fill's miss slot is looked up in the cycle after the fill is taken, and the
  // result registered, to keep the entry mux off the path into the state flops.
  // An entry that is live then stays live until this fill retires it.
  always @(posedge clk) begin
    if (!rst_n) begin
      fill_checked <= 1'b0;
    end else if (fill_done || fill_drop) begin
      fill_checked <= 1'b0;
    end else if (fill_full) begin
      fill_checked <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (fill_full && !fill_checked) begin
      fill_checked_live <= fill_live;
      fill_checked_set <= fill_entry_set;
      fill_checked_way <= fill_entry_way;
    end
  end

  // A fill writes in a cycle without an issue, and waits while a queued hit still
  // reads the way that it replaces. An error fill writes no data and goes at once.
  assign fill_index = fill_q[516:514];
  assign fill_ok = fill_q[513:512] == 2'b00;
  assign fill_set = fill_checked_set;
  assign fill_way = fill_checked_way;
  assign fill_write = fill_checked && fill_checked_live && fill_ok && !x_valid && !fill_blocked;
  assign fill_done = fill_write || (fill_checked && fill_checked_live && !fill_ok);
  assign fill_drop = fill_checked && !fill_checked_live;

  // data SRAMs, quarter q in node bits 128q+127:128q
  wire       data_ce;
  wire [7:0] data_addr;

  assign data_ce = x_valid | fill_write;
  assign data_addr = x_valid ? {x_data[6], x_data[13:7]} : {fill_way, fill_set};

  genvar q;
  generate
    for (q = 0; q < 4; q = q + 1) begin : g_data
      rt_sram_256x128 u_data_sram (
        .clk   (clk),
        .ce    (data_ce),
        .we    (fill_write),
        .addr  (data_addr),
        .wdata (fill_q[128 * q + 127:128 * q]),
        .rdata (node_data[128 * q + 127:128 * q])
      );
    end
  endgenerate

  // outcome registers
  reg       park_q;
  reg       retry_q;
  reg       credit_q;
  reg [5:0] outcome_slot_q;
  reg       ev_miss_q;
  reg       ev_fill_drop_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      park_q <= 1'b0;
      retry_q <= 1'b0;
      credit_q <= 1'b0;
      outcome_slot_q <= 6'd0;
      ev_miss_q <= 1'b0;
      ev_fill_drop_q <= 1'b0;
    end else begin
      park_q <= park && !c_woken;
      retry_q <= miss && !can_alloc;
      credit_q <= miss || joins;
      outcome_slot_q <= c_slot;
      ev_miss_q <= alloc;
      ev_fill_drop_q <= fill_drop;
    end
  end

  assign park_valid = park_q;
  assign park_slot = outcome_slot_q;
  assign retry_valid = retry_q;
  assign retry_slot = outcome_slot_q;
  assign credit_miss = credit_q;
  assign ev_miss = ev_miss_q;
  assign ev_fill_drop = ev_fill_drop_q;

  assign idle = !t_valid && !c_valid && miss_queue_empty && !fill_full && hit_queue_empty &&
                !x_valid && !tag_write_busy && !park_q && !retry_q && !credit_q && !wake_valid;

  // checks
  always @(posedge clk) begin
    if (rst_n && !checks_off) begin
      if (cache_inv) begin
        assert (entry_used == 8'd0 && !t_valid && !c_valid);
      end
      if (c_valid) begin
        assert ((c_match & (c_match - 8'd1)) == 8'd0);
        assert (!(hit_0 && hit_1));
        assert (!(hit && c_way_pending[hit_way]));
      end
    end
  end

  // every pending way has exactly one miss entry
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || checks_off !== 1'b0) $countones(pending_flat) == $countones(entry_miss));

  genvar e;
  genvar f;
  generate
    for (e = 0; e < 8; e = e + 1) begin : g_entry_check
      assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || checks_off !== 1'b0)
        entry_miss[e] |-> pending_flat[entry_way_set[8 * e + 7:8 * e]]);
      for (f = e + 1; f < 8; f = f + 1) begin : g_pair
        assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || checks_off !== 1'b0)
          !(entry_used[e] && entry_used[f] && entry_way_set[8 * e + 7:8 * e] == entry_way_set[8 * f + 7:8 * f]));
      end
    end
  endgenerate

endmodule
