// Scan shift through every chain of a final netlist, from all-X
`timescale 1ns/1ps

module scan_tb;

  `include "dut.svh"
  `include "chains.svh"

  localparam real PERIOD_NS = 10.0;
  localparam int COMPARED = 128;

  // Each chain shifts its own pseudo-random stream. The receiving copy of the stream
  // starts once the chain's length has passed, so no history is kept.
  bit [31:0] sent [CHAINS];
  bit [31:0] expected [CHAINS];
  int known_early [CHAINS];
  int mismatches [CHAINS];
  int compared [CHAINS];
  int longest = 0;
  int failed = 0;
  // Edges of the shift at which the regulator's enable was not high: test mode must
  // hold it on, whatever the chains put into the sequencer (design review R7)
  int power_off_edges = 0;

  function automatic bit [31:0] step(input bit [31:0] state);
    return (state >> 1) ^ ({32{state[0]}} & 32'h8020_0003);
  endfunction

  initial begin
    set_clocks(1'b0);
    forever begin
      #(PERIOD_NS / 2) set_clocks(1'b1);
      #(PERIOD_NS / 2) set_clocks(1'b0);
    end
  end

  task automatic present_next();
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = sent[chain][0];
      sent[chain] = step(sent[chain]);
    end
  endtask

  task automatic judge(input int edges);
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic out = scan_out[chain];
      if (edges < LENGTH[chain]) begin
        // the chain still holds its start state, which is unknown
        if (!$isunknown(out) && known_early[chain]++ == 0)
          $display("chain %0d: scan_out known after %0d of %0d edges", chain, edges, LENGTH[chain]);
      end else if (compared[chain] < COMPARED) begin
        logic want = expected[chain][0] ^ INVERT[chain];
        expected[chain] = step(expected[chain]);
        compared[chain]++;
        if (out !== want && mismatches[chain]++ == 0)
          $display("chain %0d: edge %0d, scan_out %b, expected %b", chain, edges, out, want);
      end
    end
  endtask

  initial begin
    set_resets(1'b1);
    set_controls(1'b1);
    set_data();
    for (int chain = 0; chain < CHAINS; chain++) begin
      sent[chain] = 32'h1ace_b00c ^ (32'h9e37_79b9 * (chain + 1));
      expected[chain] = sent[chain];
      if (LENGTH[chain] > longest) longest = LENGTH[chain];
    end

    present_next();
    for (int edges = 1; edges < longest + COMPARED; edges++) begin
      @(posedge clk);
      #(PERIOD_NS / 4);
      judge(edges);
`ifdef HAS_RT_PWR_EN
      if (rt_pwr_en !== 1'b1 && power_off_edges++ == 0)
        $display("rt_pwr_en %b at edge %0d of the shift", rt_pwr_en, edges);
`endif
      present_next();
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic bit ok = known_early[chain] == 0 && mismatches[chain] == 0 && compared[chain] == COMPARED;
      $display("%s chain %0d: %0d flops, %0s, %0d bits compared, %0d mismatches, known %0d edges early",
               ok ? "PASS" : "FAIL", chain, LENGTH[chain], INVERT[chain] ? "inverting" : "not inverting",
               compared[chain], mismatches[chain], known_early[chain]);
      if (!ok) failed++;
    end
`ifdef HAS_RT_PWR_EN
    $display("%s rt_pwr_en: low or unknown at %0d of %0d edges of the shift",
             power_off_edges == 0 ? "PASS" : "FAIL", power_off_edges, longest + COMPARED - 1);
    if (power_off_edges) failed++;
`endif
    if (failed) begin
      $error("%0d failed, of %0d chains and the regulator's enable", failed, CHAINS);
      $display("SCAN FAIL");
    end else begin
      $display("SCAN PASS: %0d chains", CHAINS);
    end
    $finish;
  end

endmodule
