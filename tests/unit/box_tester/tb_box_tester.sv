// Box tester unit bench: model vectors in, hit masks and keys compared bit-exactly
`timescale 1ns/1ps
module tb_box_tester #(
  parameter LANES = 3
);

  localparam GROUPS = (6 + LANES - 1) / LANES;
  localparam LATENCY = GROUPS + 5;
  localparam DEPTH = 4096;

  reg          clk = 1'b0;
  reg          rst_n = 1'b0;
  reg          in_valid = 1'b0;
  reg  [511:0] in_node;
  reg  [255:0] in_ray;
  reg  [31:0]  in_tmax;
  reg  [63:0]  in_side = 64'd0;
  wire         out_valid;
  wire [5:0]   out_hit;
  wire [95:0]  out_key;
  wire [63:0]  out_side;

  rt_box_tester #(.LANES(LANES), .SIDE_W(64)) dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .checks_off (1'b0),
    .scan_en   (1'b0),
    .in_valid  (in_valid),
    .in_node   (in_node),
    .in_ray    (in_ray),
    .in_tmax   (in_tmax),
    .in_side   (in_side),
    .out_valid (out_valid),
    .out_hit   (out_hit),
    .out_key   (out_key),
    .out_side  (out_side)
  );

  always #5 clk = ~clk;

  reg [903:0] vectors [0:DEPTH-1];
  integer     sent_cycle [0:DEPTH-1];
  integer     count;
  integer     cycle = 0;
  integer     checked = 0;
  integer     errors = 0;
  integer     spare;
  integer     index;
  integer     result;
  reg [31:0]  lfsr = 32'h1234_5678;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // compare every result against its vector
  always @(posedge clk) begin
    if (in_valid) begin
      sent_cycle[in_side[31:0]] = cycle;
    end
    if (rst_n && out_valid) begin
      result = out_side[31:0];
      if (out_hit !== vectors[result][805:800] || out_key !== vectors[result][903:808]) begin
        errors = errors + 1;
        if (errors <= 10) begin
          $display("MISMATCH vector %0d: hit %b expected %b, keys %h expected %h", result,
                   out_hit, vectors[result][805:800], out_key, vectors[result][903:808]);
        end
      end
      if (cycle - sent_cycle[result] != LATENCY) begin
        errors = errors + 1;
        $display("LATENCY vector %0d: %0d cycles, expected %0d", result, cycle - sent_cycle[result], LATENCY);
      end
      checked = checked + 1;
    end
  end

  // results only when a node went in LATENCY cycles before
  always @(posedge clk) begin
    if (rst_n && out_valid === 1'bx) begin
      errors = errors + 1;
      $display("out_valid unknown at cycle %0d", cycle);
    end
  end

  // inputs change on the falling edge, clear of the gated clocks' rising edges
  task send(input integer number);
    begin
      in_valid = 1'b1;
      in_node = vectors[number][511:0];
      in_ray = vectors[number][767:512];
      in_tmax = vectors[number][799:768];
      in_side = {32'd0, number[31:0]};
      @(negedge clk);
      in_valid = 1'b0;
      in_node = {512{1'bx}};
      in_ray = {256{1'bx}};
      in_tmax = {32{1'bx}};
      in_side = {64{1'bx}};
    end
  endtask

  initial begin
    $readmemh("tests/cases/box_tester/vectors.hex", vectors);
    count = 0;
    while (count < DEPTH && vectors[count][807:800] !== 8'hFF) begin
      count = count + 1;
    end
    if (count < 100) begin
      $error("only %0d vectors read", count);
    end

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    // first half back to back at the minimum interval, the rest with random gaps
    for (index = 0; index < count; index = index + 1) begin
      send(index);
      repeat (GROUPS - 1) @(negedge clk);
      if (index >= count / 2) begin
        lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
        spare = lfsr[1:0];
        repeat (spare) @(negedge clk);
      end
    end

    repeat (LATENCY + 4) @(negedge clk);
    if (checked != count) begin
      $error("%0d results for %0d vectors", checked, count);
    end else if (errors != 0) begin
      $error("%0d mismatches in %0d vectors", errors, count);
    end else begin
      $display("FIGURE box_vectors %0d", count);
      $display("BENCH PASS");
    end
    $finish;
  end

  initial begin
    #2000000;
    $error("watchdog");
    $finish;
  end

endmodule
