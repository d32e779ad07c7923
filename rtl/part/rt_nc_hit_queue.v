// Node cache hit queue: four entries in front of the issue register (stage X). The
// issue register is loaded no more often than the box tester takes a node, from the
// oldest queued hit or, with the queue empty, straight from the compare. The fill
// asks here whether a queued hit still reads the way that it is about to overwrite.

module rt_nc_hit_queue #(
  parameter GAP = 2
) (
  input         clk,
  input         rst_n,
  input         checks_off,
  input         scan_en,

  input         push_valid,
  input  [70:0] push_data,

  output        x_valid,
  output [70:0] x_data,

  input         fill_check,
  input  [7:0]  fill_way_set,
  output        fill_blocked,

  output        empty
);

  localparam [2:0] COOLDOWN = GAP - 2;

  // entry data: {state, way, slot}; the set is state[6:0]
  reg  [3:0]  used;
  reg  [1:0]  read_ptr;
  reg  [1:0]  write_ptr;
  wire [70:0] entry_data [0:3];

  // issue spacing
  reg  [2:0]  cooldown;
  reg         x_valid_q;
  wire        load_ok;
  wire        queue_any;
  wire        take_queue;
  wire        take_push;
  wire        push_queue;

  assign load_ok = !x_valid_q && cooldown == 3'd0;
  assign queue_any = |used;
  assign take_queue = load_ok && queue_any;
  assign take_push = load_ok && !queue_any && push_valid;
  assign push_queue = push_valid && !take_push;

  always @(posedge clk) begin
    if (!rst_n) begin
      cooldown <= 3'd0;
    end else if (x_valid_q) begin
      cooldown <= COOLDOWN;
    end else if (cooldown != 3'd0) begin
      cooldown <= cooldown - 3'd1;
    end
  end

  // queue entries
  genvar i;
  generate
    for (i = 0; i < 4; i = i + 1) begin : g_entry
      wire       write_here;
      wire       entry_clk;
      reg [70:0] data;

      assign write_here = push_queue && write_ptr == i;

      rt_clock_gate u_gate (
        .clk     (clk),
        .enable  (write_here),
        .test_en (scan_en),
        .gclk    (entry_clk)
      );

      always @(posedge entry_clk) begin
        data <= push_data;
      end

      assign entry_data[i] = data;

      always @(posedge clk) begin
        if (!rst_n) begin
          used[i] <= 1'b0;
        end else if (write_here) begin
          used[i] <= 1'b1;
        end else if (take_queue && read_ptr == i) begin
          used[i] <= 1'b0;
        end
      end
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n) begin
      read_ptr <= 2'd0;
      write_ptr <= 2'd0;
    end else begin
      if (take_queue) begin
        read_ptr <= read_ptr + 2'd1;
      end
      if (push_queue) begin
        write_ptr <= write_ptr + 2'd1;
      end
    end
  end

  // issue register
  wire        x_load;
  wire        x_clk;
  reg  [70:0] x_data_q;

  assign x_load = take_queue || take_push;

  rt_clock_gate u_x_gate (
    .clk     (clk),
    .enable  (x_load),
    .test_en (scan_en),
    .gclk    (x_clk)
  );

  always @(posedge x_clk) begin
    x_data_q <= take_queue ? entry_data[read_ptr] : push_data;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      x_valid_q <= 1'b0;
    end else begin
      x_valid_q <= x_load;
    end
  end

  assign x_valid = x_valid_q;
  assign x_data = x_data_q;
  assign empty = !queue_any;

  // Queued hits on the way that a fill replaces are found once, when the fill is
  // checked, and each is crossed off as it leaves. No hit can join them later because
  // the way has been pending since its allocation.
  wire [3:0] conflict;
  wire [3:0] leaving;
  reg  [3:0] blocked;

  generate
    for (i = 0; i < 4; i = i + 1) begin : g_conflict
      assign conflict[i] = used[i] && {entry_data[i][6], entry_data[i][13:7]} == fill_way_set;
      assign leaving[i] = take_queue && read_ptr == i;
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n) begin
      blocked <= 4'd0;
    end else if (fill_check) begin
      blocked <= conflict & ~leaving;
    end else begin
      blocked <= blocked & ~leaving;
    end
  end

  assign fill_blocked = |blocked;

  // checks
  always @(posedge clk) begin
    if (rst_n && !checks_off) begin
      assert (!(push_queue && used[write_ptr] && !(take_queue && read_ptr == write_ptr)));
    end
  end

  genvar g;
  generate
    for (g = 1; g < GAP; g = g + 1) begin : g_spacing
      assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || checks_off !== 1'b0) x_valid_q |-> !$past(x_valid_q, g));
    end
  endgenerate

endmodule
