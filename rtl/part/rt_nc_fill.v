// Node cache fill register: takes one fill when empty and holds it until it is written
// or dropped.

module rt_nc_fill (
  input          clk,
  input          rst_n,
  input          scan_en,

  input          fill_valid,
  output         fill_ready,
  input  [516:0] fill_data,

  output         full,
  output [516:0] data,
  input          take
);

  reg         full_q;
  reg         ready_q;
  reg [516:0] data_q;
  wire        accept;
  wire        data_clk;

  // Ready leaves from a flop, low in reset, so the port has no path from rst_n.
  assign fill_ready = ready_q;
  assign accept = fill_valid && ready_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      full_q <= 1'b0;
    end else if (accept) begin
      full_q <= 1'b1;
    end else if (take) begin
      full_q <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= !(accept || (full_q && !take));
    end
  end

  rt_clock_gate u_gate (
    .clk     (clk),
    .enable  (accept),
    .test_en (scan_en),
    .gclk    (data_clk)
  );

  always @(posedge data_clk) begin
    data_q <= fill_data;
  end

  assign full = full_q;
  assign data = data_q;

endmodule
