// Node cache miss queue: eight entries, each naming a line and the way that the line
// will fill. An entry is a miss from allocation until its fill, and is then held
// (way valid, not pending) until every ray woken by the fill has replayed, so that
// the way cannot be taken from under them. Entries are requested in index order
// through one output register that waits for nreq_ready.

module rt_nc_miss_queue (
  input          clk,
  input          rst_n,
  input          checks_off,

  // compare at C
  input  [25:0]  c_line,
  output [7:0]   c_match,
  output [1:0]   c_busy,
  output         free_any,
  output [2:0]   free_index,

  input          alloc_valid,
  input          alloc_way,

  // fill
  input  [2:0]   fill_index,
  output         fill_live,
  output [6:0]   fill_set,
  output         fill_way,
  input          fill_done,
  input          fill_ok,

  // entries with woken rays still to replay
  input  [7:0]   replay_wait,

  output         nreq_valid,
  input          nreq_ready,
  output [28:0]  nreq_data,

  output         empty,
  output [7:0]   entry_miss,
  output [7:0]   entry_used,
  output [63:0]  entry_way_set
);

  reg [7:0]  miss;
  reg [7:0]  held;
  reg [7:0]  queued;
  reg [7:0]  sent;
  reg [25:0] line [0:7];
  reg [7:0]  way;

  wire [7:0] used;

  assign used = miss | held;

  // compare
  genvar e;
  generate
    for (e = 0; e < 8; e = e + 1) begin : g_compare
      assign c_match[e] = miss[e] && line[e] == c_line;
      assign entry_way_set[8 * e + 7:8 * e] = {way[e], line[e][6:0]};
    end
  endgenerate

  wire [7:0] hold_way_0;
  wire [7:0] hold_way_1;

  generate
    for (e = 0; e < 8; e = e + 1) begin : g_busy
      assign hold_way_0[e] = used[e] && !way[e] && line[e][6:0] == c_line[6:0];
      assign hold_way_1[e] = used[e] && way[e] && line[e][6:0] == c_line[6:0];
    end
  endgenerate

  assign c_busy[0] = |hold_way_0;
  assign c_busy[1] = |hold_way_1;

  // lowest free entry
  reg [2:0] free_pick;
  integer i;

  always @(*) begin
    free_pick = 3'd0;
    for (i = 7; i >= 0; i = i - 1) begin
      if (!used[i]) begin
        free_pick = i[2:0];
      end
    end
  end

  assign free_any = ~&used;
  assign free_index = free_pick;

  // fill lookup
  assign fill_live = miss[fill_index] && sent[fill_index];
  assign fill_set = line[fill_index][6:0];
  assign fill_way = way[fill_index];

  // node request register
  reg        req_valid;
  reg [2:0]  req_index;
  reg [25:0] req_line;

  wire       req_load;
  wire [7:0] req_wanted;
  reg  [2:0] req_pick;
  integer    j;

  assign req_wanted = miss & ~queued;
  assign req_load = !req_valid || nreq_ready;

  always @(*) begin
    req_pick = 3'd0;
    for (j = 7; j >= 0; j = j - 1) begin
      if (req_wanted[j]) begin
        req_pick = j[2:0];
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
      req_index <= 3'd0;
      req_line <= 26'd0;
    end else if (req_load) begin
      req_valid <= |req_wanted;
      if (|req_wanted) begin
        req_index <= req_pick;
        req_line <= line[req_pick];
      end
    end
  end

  assign nreq_valid = req_valid;
  assign nreq_data = {req_index, req_line};

  // entry state
  wire [7:0] alloc_here;
  wire [7:0] fill_here;
  wire [7:0] queue_here;
  wire [7:0] sent_here;

  assign alloc_here = alloc_valid ? 8'd1 << free_index : 8'd0;
  assign fill_here = fill_done ? 8'd1 << fill_index : 8'd0;
  assign queue_here = (req_load && |req_wanted) ? 8'd1 << req_pick : 8'd0;
  assign sent_here = (req_valid && nreq_ready) ? 8'd1 << req_index : 8'd0;

  generate
    for (e = 0; e < 8; e = e + 1) begin : g_entry
      always @(posedge clk) begin
        if (!rst_n) begin
          miss[e] <= 1'b0;
          held[e] <= 1'b0;
          queued[e] <= 1'b0;
          sent[e] <= 1'b0;
        end else if (alloc_here[e]) begin
          miss[e] <= 1'b1;
          queued[e] <= 1'b0;
          sent[e] <= 1'b0;
        end else if (fill_here[e]) begin
          miss[e] <= 1'b0;
          held[e] <= fill_ok;
        end else begin
          if (held[e] && !replay_wait[e]) begin
            held[e] <= 1'b0;
          end
          if (queue_here[e]) begin
            queued[e] <= 1'b1;
          end
          if (sent_here[e]) begin
            sent[e] <= 1'b1;
          end
        end
      end

      always @(posedge clk) begin
        if (alloc_here[e]) begin
          line[e] <= c_line;
          way[e] <= alloc_way;
        end
      end
    end
  endgenerate

  assign empty = ~|used;
  assign entry_miss = miss;
  assign entry_used = used;

  // checks
  always @(posedge clk) begin
    if (rst_n && !checks_off) begin
      assert (!(alloc_valid && !free_any));
      assert (!(fill_done && !fill_live));
    end
  end

endmodule
