// AHB-Lite register block on hclk. Valid accesses (aligned words at the listed
// offsets) complete with no wait state; anything else gets the two-cycle ERROR
// response and changes nothing. Read data is registered in the address phase, with
// a write in the data phase of the same cycle passed through. The root pointer
// holding register, the request toggles and the shadows are reset by the core reset
// only, so an hresetn alone never disturbs a capture or a refresh in progress.
module rt_ahb_regs #(
  parameter HELD_BITS = 7*32 + 15
) (
  input                  hclk,
  input                  bus_rst_n,
  input                  link_rst_n,

  input                  hsel,
  input  [7:0]           haddr,
  input  [1:0]           htrans,
  input                  hwrite,
  input  [2:0]           hsize,
  input  [31:0]          hwdata,
  input                  hready,
  output                 hreadyout,
  output [31:0]          hrdata,
  output                 hresp,

  output                 ctrl_dispatch_enable,
  output                 ctrl_tile_on,
  output [7:0]           ctrl_part_enable,
  output [25:0]          root_hold,
  output                 root_request,
  input                  root_ack,
  output [7:0]           clear_toggle,

  output                 snapshot_request,
  input                  snapshot_ack,
  input  [HELD_BITS-1:0] held
);

  localparam CTRL = 4'd0;
  localparam ROOT = 4'd1;
  localparam CLEAR = 4'd3;

  // address phase
  wire       address_phase;
  wire       access_valid;
  wire       error_start;
  wire [3:0] index;

  assign address_phase = hsel & hready & htrans[1];
  assign index = haddr[5:2];
  assign access_valid = (hsize == 3'b010) & (haddr[1:0] == 2'b00) & (haddr[7:2] <= 6'd10);
  assign error_start = address_phase & ~access_valid;

  reg        write_q;
  reg [3:0]  write_index_q;
  reg        error_first_q;
  reg        hreadyout_q;
  reg        hresp_q;
  reg [31:0] rdata_q;

  // registers and their values after the write in the data phase
  reg        dispatch_enable_q;
  reg        tile_on_q;
  reg [7:0]  part_enable_q;
  reg [25:0] root_q;
  reg [25:0] root_hold_q;
  reg        root_request_q;
  reg [7:0]  clear_toggle_q;

  wire        root_ack_sync;
  wire        write_ctrl;
  wire        write_root;
  wire        write_clear;
  wire        capture;
  wire        pending;
  wire        pending_next;
  wire        dispatch_enable_next;
  wire        tile_on_next;
  wire [7:0]  part_enable_next;
  wire [25:0] root_next;
  wire        root_request_next;

  rt_sync u_root_ack_sync (
    .clk   (hclk),
    .rst_n (link_rst_n),
    .d     (root_ack),
    .q     (root_ack_sync)
  );

  assign write_ctrl = write_q & (write_index_q == CTRL);
  assign write_root = write_q & (write_index_q == ROOT);
  assign write_clear = write_q & (write_index_q == CLEAR);

  assign pending = root_request_q != root_ack_sync;
  assign capture = write_ctrl & hwdata[0] & ~dispatch_enable_q & ~pending;

  assign dispatch_enable_next = write_ctrl ? hwdata[0] : dispatch_enable_q;
  assign tile_on_next = write_ctrl ? hwdata[1] : tile_on_q;
  assign part_enable_next = write_ctrl ? hwdata[15:8] : part_enable_q;
  assign root_next = write_root ? hwdata[31:6] : root_q;
  assign root_request_next = root_request_q ^ capture;
  assign pending_next = root_request_next != root_ack_sync;

  always @(posedge hclk) begin
    if (!bus_rst_n) begin
      dispatch_enable_q <= 1'b0;
      tile_on_q <= 1'b0;
      part_enable_q <= 8'd0;
      root_q <= 26'd0;
    end else begin
      dispatch_enable_q <= dispatch_enable_next;
      tile_on_q <= tile_on_next;
      part_enable_q <= part_enable_next;
      root_q <= root_next;
    end
  end

  // The holding register has no reset, and the toggles only the core reset: the
  // core may be reading the holding register while hresetn is asserted.
  always @(posedge hclk) begin
    if (capture) begin
      root_hold_q <= root_q;
    end
  end

  always @(posedge hclk) begin
    if (!link_rst_n) begin
      root_request_q <= 1'b0;
      clear_toggle_q <= 8'd0;
    end else begin
      root_request_q <= root_request_next;
      if (write_clear) begin
        clear_toggle_q <= clear_toggle_q ^ {hwdata[8], hwdata[6:0]};
      end
    end
  end

  // shadows
  wire                 snapshot_ack_sync;
  reg                  snapshot_request_q;
  reg  [HELD_BITS-1:0] shadow_q;

  rt_sync u_snapshot_ack_sync (
    .clk   (hclk),
    .rst_n (link_rst_n),
    .d     (snapshot_ack),
    .q     (snapshot_ack_sync)
  );

  always @(posedge hclk) begin
    if (!link_rst_n) begin
      snapshot_request_q <= 1'b0;
      shadow_q <= {HELD_BITS{1'b0}};
    end else if (snapshot_ack_sync == snapshot_request_q) begin
      snapshot_request_q <= ~snapshot_request_q;
      shadow_q <= held;
    end
  end

  // read data
  reg [31:0] read_value;

  always @(*) begin
    case (index)
      4'd0: read_value = {16'd0, part_enable_next, 6'd0, tile_on_next, dispatch_enable_next};
      4'd1: read_value = {root_next, 6'd0};
      4'd2: read_value = {16'd0, shadow_q[7*32 + 14 : 7*32 + 7], pending_next, shadow_q[7*32 + 6 : 7*32]};
      4'd4: read_value = shadow_q[31:0];
      4'd5: read_value = shadow_q[63:32];
      4'd6: read_value = shadow_q[95:64];
      4'd7: read_value = shadow_q[127:96];
      4'd8: read_value = shadow_q[159:128];
      4'd9: read_value = shadow_q[191:160];
      4'd10: read_value = shadow_q[223:192];
      default: read_value = 32'd0;
    endcase
  end

  // bus response
  always @(posedge hclk) begin
    if (!bus_rst_n) begin
      write_q <= 1'b0;
      write_index_q <= 4'd0;
      error_first_q <= 1'b0;
      hreadyout_q <= 1'b1;
      hresp_q <= 1'b0;
      rdata_q <= 32'd0;
    end else begin
      write_q <= address_phase & access_valid & hwrite;
      write_index_q <= index;
      error_first_q <= error_start;
      hreadyout_q <= ~error_start;
      hresp_q <= error_start | error_first_q;
      if (address_phase && access_valid && !hwrite) begin
        rdata_q <= read_value;
      end else begin
        rdata_q <= 32'd0;
      end
    end
  end

  assign hreadyout = hreadyout_q;
  assign hresp = hresp_q;
  assign hrdata = rdata_q;

  assign ctrl_dispatch_enable = dispatch_enable_q;
  assign ctrl_tile_on = tile_on_q;
  assign ctrl_part_enable = part_enable_q;
  assign root_hold = root_hold_q;
  assign root_request = root_request_q;
  assign clear_toggle = clear_toggle_q;
  assign snapshot_request = snapshot_request_q;

endmodule
