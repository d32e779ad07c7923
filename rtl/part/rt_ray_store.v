// Ray store: static SRAM and state register file, with their port priorities.
// The static SRAM has one port: issue reads first, then result reads, then new-ray
// writes. The state file reads at pick and writes from W, then updates, then new
// rays; W never writes the distance and updates write nothing else.
module rt_ray_store (
  input          clk,

  // static SRAM users
  input          issue_valid,
  input  [5:0]   issue_slot,
  input          result_request,
  input  [5:0]   result_slot,
  output         result_grant,
  input          new_static_request,
  input  [5:0]   new_slot,
  input  [255:0] new_static_data,
  output         new_static_grant,
  output [255:0] static_data,

  // state file read at P, data at R
  input          pick_valid,
  input  [5:0]   pick_slot,
  output [63:0]  state_data,

  // state file writers
  input          step_write,
  input  [5:0]   step_slot,
  input  [63:0]  step_word,
  input  [63:0]  step_mask,
  input          update_write,
  input  [5:0]   update_slot,
  input  [31:0]  update_distance,
  input          new_state_request,
  input  [63:0]  new_state_word,
  output         new_state_grant
);

  // static SRAM
  assign result_grant = ~issue_valid;
  assign new_static_grant = ~issue_valid & ~result_request;

  wire static_write = new_static_request & new_static_grant;
  wire static_enable = issue_valid | result_request | new_static_request;

  reg [5:0] static_address;
  always @(*) begin
    if (issue_valid) begin
      static_address = issue_slot;
    end else if (result_request) begin
      static_address = result_slot;
    end else begin
      static_address = new_slot;
    end
  end

  rt_sram_64x256 u_static (
    .clk   (clk),
    .ce    (static_enable),
    .we    (static_write),
    .addr  (static_address),
    .wdata (new_static_data),
    .rdata (static_data)
  );

  // state register file
  assign new_state_grant = ~step_write & ~update_write;

  wire state_write = step_write | update_write | new_state_request;

  reg [5:0]  state_address;
  reg [63:0] state_word;
  reg [63:0] state_mask;
  always @(*) begin
    if (step_write) begin
      state_address = step_slot;
      state_word = step_word;
      state_mask = step_mask;
    end else if (update_write) begin
      state_address = update_slot;
      state_word = {6'd0, update_distance, 26'd0};
      state_mask = {6'd0, {32{1'b1}}, 26'd0};
    end else begin
      state_address = new_slot;
      state_word = new_state_word;
      state_mask = {64{1'b1}};
    end
  end

  rt_rf_64x64 u_state (
    .clk     (clk),
    .rd_en   (pick_valid),
    .rd_addr (pick_slot),
    .rd_data (state_data),
    .wr_en   (state_write),
    .wr_addr (state_address),
    .wr_data (state_word),
    .wr_mask (state_mask)
  );

endmodule
