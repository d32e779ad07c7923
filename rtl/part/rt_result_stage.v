// Result stage: the only sender of results. It takes one candidate slot at a time
// (finished, not stepping, no leaf outstanding), reads the ray id and class from the
// static SRAM when the port is free, and frees the slot on the result handshake.
module rt_result_stage (
  input             clk,
  input             rst_n,
  input             scan_en,

  input      [63:0] candidate,

  output            read_request,
  input             read_grant,
  output     [5:0]  slot,
  input      [255:0] static_data,
  input             hit,
  input      [2:0]  code,

  output            res_valid,
  input             res_ready,
  output     [31:0] res_data,

  output            release_valid,
  output            holding
);

  reg        chosen_q;
  reg        reading_q;
  reg        out_valid_q;
  reg [5:0]  slot_q;
  reg [31:0] result_q;

  wire [5:0] candidate_index;
  wire       candidate_any;

  rt_lowest64 u_pick (
    .request (candidate),
    .grant   (),
    .below   (),
    .index   (candidate_index),
    .any     (candidate_any)
  );

  wire choose = ~chosen_q & ~reading_q & ~out_valid_q & candidate_any;

  assign read_request = chosen_q;
  assign slot = slot_q;

  wire result_clk;
  rt_clock_gate u_result_gate (
    .clk     (clk),
    .enable  (reading_q),
    .test_en (scan_en),
    .gclk    (result_clk)
  );

  // class, hit, end code, ray id
  always @(posedge result_clk) begin
    result_q <= {static_data[31:28], hit, code, static_data[23:0]};
  end

  always @(posedge clk) begin
    if (choose) begin
      slot_q <= candidate_index;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      chosen_q <= 1'b0;
      reading_q <= 1'b0;
      out_valid_q <= 1'b0;
    end else begin
      if (choose) begin
        chosen_q <= 1'b1;
      end else if (read_grant) begin
        chosen_q <= 1'b0;
      end

      reading_q <= chosen_q & read_grant;

      if (reading_q) begin
        out_valid_q <= 1'b1;
      end else if (res_ready) begin
        out_valid_q <= 1'b0;
      end
    end
  end

  assign res_valid = out_valid_q;
  assign res_data = result_q;
  assign release_valid = out_valid_q & res_ready;
  assign holding = chosen_q | reading_q | out_valid_q;

endmodule
