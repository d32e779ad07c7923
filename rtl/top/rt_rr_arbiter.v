// Round-robin arbiter: the search starts just after the last grant used
module rt_rr_arbiter #(
  parameter N          = 4,
  parameter INDEX_BITS = 2
) (
  input                       clk,
  input                       rst_n,
  input      [N-1:0]          request,
  input                       advance,
  output reg [N-1:0]          grant,
  output reg [INDEX_BITS-1:0] grant_index,
  output                      any
);

  reg [INDEX_BITS-1:0] last_q;
  reg [INDEX_BITS-1:0] index;
  reg                  found;
  integer              offset;

  // N is a power of two, so the index wraps by itself
  always @(*) begin
    grant = {N{1'b0}};
    grant_index = {INDEX_BITS{1'b0}};
    found = 1'b0;
    index = {INDEX_BITS{1'b0}};
    for (offset = 1; offset <= N; offset = offset + 1) begin
      index = last_q + offset[INDEX_BITS-1:0];
      if (!found && request[index]) begin
        grant[index] = 1'b1;
        grant_index = index;
        found = 1'b1;
      end
    end
  end

  assign any = |request;

  always @(posedge clk) begin
    if (!rst_n) begin
      last_q <= {INDEX_BITS{1'b1}};
    end else if (advance && any) begin
      last_q <= grant_index;
    end
  end

endmodule
