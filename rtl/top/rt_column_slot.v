// Column register for one incoming link, shared by the near and far partition of a
// column and placed below the column. The load comes from the top's shared logic, but
// the partitions' readies are seen only here: the shared logic learns of a take or a
// drop one cycle later, from the emptied flop, and keeps its own busy flag until then.
module rt_column_slot #(
  parameter WIDTH = 32
) (
  input              clk,
  input              rst_n,
  input              scan_en,

  input              load,
  input              load_far,
  input  [WIDTH-1:0] load_data,
  input              discard,

  output             near_valid,
  input              near_ready,
  output             far_valid,
  input              far_ready,
  output [WIDTH-1:0] data,

  output             emptied,
  output             dropping
);

  reg             valid_q;
  reg             far_q;
  reg             emptied_q;
  reg [WIDTH-1:0] data_n_q;
  wire            data_clk;
  wire            take;
  wire            drop;

  assign take = valid_q & (far_q ? far_ready : near_ready);
  assign drop = valid_q & discard & ~take;

  always @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      far_q <= 1'b0;
      emptied_q <= 1'b0;
    end else begin
      if (load) begin
        valid_q <= 1'b1;
        far_q <= load_far;
      end else if (take || drop) begin
        valid_q <= 1'b0;
      end
      emptied_q <= take | drop;
    end
  end

  rt_clock_gate u_gate (
    .clk     (clk),
    .enable  (load),
    .test_en (scan_en),
    .gclk    (data_clk)
  );

  // The register holds the complement. The kit's flops have only an inverted output,
  // so each flop then drives the partition pins itself, and the shared register that
  // loads it feeds it from its own inverted output, with no inverter on either side.
  always @(posedge data_clk) begin
    data_n_q <= ~load_data;
  end

  assign near_valid = valid_q & ~far_q;
  assign far_valid = valid_q & far_q;
  assign data = ~data_n_q;
  assign emptied = emptied_q;
  assign dropping = drop;

  // the shared logic never loads a register that is still full
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(load && valid_q));
    end
  end

endmodule
