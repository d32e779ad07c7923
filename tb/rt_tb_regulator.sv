// Package regulator model for VDD_RT, with power-good delays and faults
`timescale 1ns/1ps

module rt_tb_regulator (
  input  logic clk,
  input  logic rt_pwr_en,
  output logic rt_pwr_good,
  input  logic test_mode
);

  import rt_tb_pkg::*;

  // knobs, in ns
  real rise_ns = 150.0;
  real fall_ns = 60.0;
  bit  never_rise = 1'b0;

  bit  faulted = 1'b0;
  bit  seen_low_since_fall = 1'b1;
  bit  good_since_enable = 1'b0;
  bit  enable_seen_high = 1'b0;
  logic enable_last = 1'b0;
  real enable_change_ns = 0.0;
  int  enable_rises = 0;
  int  good_rises = 0;

  initial rt_pwr_good = 1'b0;

  // The regulator steps on its own 0.71 ns grid so that power-good moves with no relation to clk.
  always #(0.71) begin
    if (rt_pwr_en !== enable_last) begin
      enable_last = rt_pwr_en;
      enable_change_ns = $realtime;
      if (rt_pwr_en !== 1'b1) faulted = 1'b0;
    end
    if (rt_pwr_en === 1'b1 && !rt_pwr_good && !never_rise && !faulted && $realtime - enable_change_ns >= rise_ns) begin
      rt_pwr_good = 1'b1;
      good_rises++;
    end
    if (rt_pwr_en !== 1'b1 && rt_pwr_good && $realtime - enable_change_ns >= fall_ns) begin
      rt_pwr_good = 1'b0;
    end
  end

  // supply lost while on
  // Callers come here on a clock edge. The drop waits 0.3 ns so that it lands between
  // edges, and the tile's synchronizer and the supply check below both see it first at
  // the next edge, in whatever order the simulator runs them.
  task automatic drop_power();
    #0.3;
    faulted = 1'b1;
    rt_pwr_good = 1'b0;
  endtask

  // port rules on the core clock
  always @(posedge clk) begin
    if (test_mode === 1'b1 && rt_pwr_en !== 1'b1) fail("rt_pwr_en is not high while test_mode is high");
    if (!core_reset_active && $isunknown(rt_pwr_en)) fail("rt_pwr_en unknown");
    if (rt_pwr_good === 1'b0) seen_low_since_fall = 1'b1;
    if (rt_pwr_en === 1'b1 && !enable_seen_high) begin
      enable_rises++;
      if (!seen_low_since_fall && test_mode !== 1'b1) fail("rt_pwr_en rose again before power-good had fallen");
      good_since_enable = 1'b0;
    end
    if (rt_pwr_en !== 1'b1) begin
      seen_low_since_fall = (rt_pwr_good === 1'b0);
      good_since_enable = 1'b0;
    end
    if (rt_pwr_en === 1'b1 && rt_pwr_good === 1'b1) good_since_enable = 1'b1;
    if (rt_pwr_good !== 1'b1) good_since_enable = 1'b0;
    enable_seen_high = (rt_pwr_en === 1'b1);
    if (good_since_enable) supply_good_cycle = cycle;
  end

endmodule
