// Core side of the register crossing. Control bits and toggles from the register
// block pass two-flop synchronizers. Counters and status go back as held values: on
// each snapshot request toggle we load the held copy and answer with the ack toggle,
// and the register block copies the held values only after it sees the ack, when
// they are steady.
module rt_reg_bridge #(
  parameter HELD_BITS = 7*32 + 15
) (
  input                  clk,
  input                  rst_n,

  input                  ctrl_dispatch_enable,
  input                  ctrl_tile_on,
  input  [7:0]           ctrl_part_enable,
  input  [7:0]           clear_toggle,
  input                  snapshot_request,
  input                  root_request,

  output                 dispatch_enable,
  output                 tile_on,
  output [7:0]           part_enable,
  output [7:0]           clear,
  output                 root_request_sync,

  input  [HELD_BITS-1:0] live,
  output [HELD_BITS-1:0] held,
  output                 snapshot_ack
);

  genvar i;

  // control bits
  wire [9:0] ctrl_raw;
  wire [9:0] ctrl_sync;

  assign ctrl_raw = {ctrl_part_enable, ctrl_tile_on, ctrl_dispatch_enable};

  generate
    for (i = 0; i < 10; i = i + 1) begin : gen_ctrl_sync
      rt_sync u_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (ctrl_raw[i]),
        .q     (ctrl_sync[i])
      );
    end
  endgenerate

  assign dispatch_enable = ctrl_sync[0];
  assign tile_on = ctrl_sync[1];
  assign part_enable = ctrl_sync[9:2];

  // clear toggles to pulses
  wire [7:0] clear_sync;
  reg  [7:0] clear_last_q;

  generate
    for (i = 0; i < 8; i = i + 1) begin : gen_clear_sync
      rt_sync u_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (clear_toggle[i]),
        .q     (clear_sync[i])
      );
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n) begin
      clear_last_q <= 8'd0;
    end else begin
      clear_last_q <= clear_sync;
    end
  end

  assign clear = clear_sync ^ clear_last_q;

  // root request
  rt_sync u_root_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (root_request),
    .q     (root_request_sync)
  );

  // snapshot handshake
  wire                 request_sync;
  reg                  ack_q;
  reg  [HELD_BITS-1:0] held_q;

  rt_sync u_snapshot_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (snapshot_request),
    .q     (request_sync)
  );

  always @(posedge clk) begin
    if (!rst_n) begin
      ack_q <= 1'b0;
      held_q <= {HELD_BITS{1'b0}};
    end else if (request_sync != ack_q) begin
      ack_q <= request_sync;
      held_q <= live;
    end
  end

  assign held = held_q;
  assign snapshot_ack = ack_q;

endmodule
