// Trail store: 21 six-bit levels a slot across two register files, level L in bits
// 6L+5:6L of {upper, lower}. Read at X, level picked at D, written at W by bit mask.
module rt_trail_store (
  input        clk,

  input        read_valid,
  input  [5:0] read_slot,
  input  [4:0] read_depth,
  output [5:0] read_level,

  input        write_valid,
  input  [5:0] write_slot,
  input  [4:0] write_depth,
  input  [5:0] write_level
);

  wire [63:0] lower_data;
  wire [63:0] upper_data;
  wire [127:0] trail = {upper_data, lower_data};

  // depth never passes 20, so only 21 levels are decoded
  reg [5:0] level;
  integer i;
  always @(*) begin
    level = 6'd0;
    for (i = 0; i < 21; i = i + 1) begin
      if (read_depth == i) begin
        level = trail[6 * i +: 6];
      end
    end
  end

  assign read_level = level;

  // level data repeated in every field, the mask picks the level
  wire [127:0] write_data = {2'b00, {21{write_level}}};
  wire [127:0] write_mask = {122'd0, 6'b111111} << (6 * write_depth);

  wire lower_write = write_valid & (write_depth <= 5'd10);
  wire upper_write = write_valid & (write_depth >= 5'd10);

  rt_rf_64x64 u_lower (
    .clk     (clk),
    .rd_en   (read_valid),
    .rd_addr (read_slot),
    .rd_data (lower_data),
    .wr_en   (lower_write),
    .wr_addr (write_slot),
    .wr_data (write_data[63:0]),
    .wr_mask (write_mask[63:0])
  );

  rt_rf_64x64 u_upper (
    .clk     (clk),
    .rd_en   (read_valid),
    .rd_addr (read_slot),
    .rd_data (upper_data),
    .wr_en   (upper_write),
    .wr_addr (write_slot),
    .wr_data (write_data[127:64]),
    .wr_mask (write_mask[127:64])
  );

endmodule
