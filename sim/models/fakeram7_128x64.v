// Simulation model of the fakeram7_128x64 macro: one access a cycle; read data is valid
// only in the cycle after a read and unknown after a write or an idle cycle.
module fakeram7_128x64 (
  input              clk,
  input              ce_in,
  input              we_in,
  input  [6:0]       addr_in,
  input  [63:0]     wd_in,
  output reg [63:0] rd_out
);

  reg [63:0] mem [0:127];

  always @(posedge clk) begin
    if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
      rd_out <= {64{1'bx}};
    end else if (ce_in) begin
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= {64{1'bx}};
    end
  end

endmodule
