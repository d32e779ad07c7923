// Reset from all-X on a final netlist: no control output may stay unknown after reset
`timescale 1ns/1ps

module xcheck_tb;

  `include "dut.svh"

  localparam real CLK_NS = 0.909;
  localparam real HCLK_NS = 2.5;
  localparam real POWER_GOOD_NS = 20.0;
  localparam int RESET_CYCLES = 32;
  localparam int RUN_CYCLES = 1000;
  localparam int POWER_UP_CYCLE = 100;
  localparam logic [31:0] CTRL_ON = 32'h0000_ff02;  // tile on, every partition enabled

  int unknown_cycles = 0;
  int first_unknown = -1;

  initial begin
    clk = 1'b0;
    forever #(CLK_NS / 2) clk = ~clk;
  end

`ifdef HAS_HCLK
  initial begin
    hclk = 1'b0;
    #(HCLK_NS / 3);
    forever #(HCLK_NS / 2) hclk = ~hclk;
  end
`endif

  // Regulator: power-good follows the enable, and is low while the enable is unknown
`ifdef HAS_RT_PWR_GOOD
  initial rt_pwr_good = 1'b0;
  always @(rt_pwr_en) begin
    $display("%t: rt_pwr_en %b", $realtime, rt_pwr_en);
    rt_pwr_good <= #(POWER_GOOD_NS) (rt_pwr_en === 1'b1);
  end
`endif

  bit hold_data = 1'b0;
  always @(negedge clk) if (!hold_data) set_data();

  // Tile: turn it on over the bus, so that the partitions leave their reset too
`ifdef HAS_HSEL
  task automatic bus_write(input logic [7:0] address, input logic [31:0] value);
    @(negedge hclk);
    hold_data = 1'b1;
    hsel = 1'b1;
    htrans = 2'b10;
    hwrite = 1'b1;
    hsize = 3'b010;
    haddr = address;
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = value;
    @(negedge hclk);
    hold_data = 1'b0;
  endtask

  task automatic bus_read(input logic [7:0] address, output logic [31:0] value);
    @(negedge hclk);
    hold_data = 1'b1;
    hsel = 1'b1;
    htrans = 2'b10;
    hwrite = 1'b0;
    hsize = 3'b010;
    haddr = address;
    @(negedge hclk);
    value = hrdata;
    hsel = 1'b0;
    htrans = 2'b00;
    hold_data = 1'b0;
  endtask

  initial begin
    wait (hresetn === 1'b1);
    repeat (POWER_UP_CYCLE) @(negedge clk);
    bus_write(8'h00, CTRL_ON);
    $display("CTRL written with %h", CTRL_ON);
  end
`endif

  initial begin
    // both resets asserted from time zero, released on their own clock's falling edge
    set_resets(1'b0);
    set_controls(1'b0);
    set_data();
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
`ifdef HAS_HCLK
    @(negedge hclk);
    hresetn = 1'b1;
`endif

    for (int cycle = 0; cycle < RUN_CYCLES; cycle++) begin
      @(negedge clk);
      if (unknown_controls(0)) begin
        if (first_unknown < 0) begin
          first_unknown = cycle;
          $display("cycle %0d after reset:", cycle);
          void'(unknown_controls(1));
        end
        unknown_cycles++;
      end
    end

    $display("control outputs (%0d): %s", CONTROLS, control_names());
`ifdef HAS_HSEL
    // the tile must have come up, with every partition's idle known
    begin
      logic [31:0] status;
      bus_read(8'h08, status);
      $display("STATUS %h: power state %0d, partition idle %b", status, status[2:0], status[15:8]);
      if ($isunknown(status[15:0]) || status[2:0] !== 3'd3) begin
        $error("the tile did not reach power state 3 (on) with a known status");
        unknown_cycles++;
      end
    end
`endif
    if (unknown_cycles) begin
      $error("a control output was unknown in %0d of %0d cycles after reset", unknown_cycles, RUN_CYCLES);
      $display("XCHECK FAIL");
    end else begin
      $display("XCHECK PASS: %0d control outputs known for %0d cycles after reset", CONTROLS, RUN_CYCLES);
    end
    $finish;
  end

endmodule
