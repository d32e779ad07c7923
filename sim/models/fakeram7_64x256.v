// Simulation model of the fakeram7_64x256 macro: one access a cycle; read data is valid
// only in the cycle after a read and unknown after a write or an idle cycle.
module fakeram7_64x256 (
  input              clk,
  input              ce_in,
  input              we_in,
  input  [5:0]       addr_in,
  input  [255:0]     wd_in,
  output reg [255:0] rd_out
);

  reg [255:0] mem [0:63];

  always @(posedge clk) begin
    if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
      rd_out <= {256{1'bx}};
    end else if (ce_in) begin
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= {256{1'bx}};
    end
  end

endmodule
