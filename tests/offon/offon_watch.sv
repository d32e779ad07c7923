// Off/on run on the final netlists: the partitions' supply and the tile's outputs
`timescale 1ns/1ps

package rt_offon_pkg;
  bit supply_down;
  int state_losses;
  int flops_seen;
  int flops_unknown;
endpackage

module rt_offon_watch (
  input        clk,
  input        rst_n,
  input        hclk,
  input        hresetn,
  input        rt_pwr_en,
  input        rt_pwr_good,
  input        ray_ready,
  input        res_valid,
  input [31:0] res_data,
  input        leaf_valid,
  input [63:0] leaf_data,
  input        upd_ready,
  input        nreq_valid,
  input [31:0] nreq_data,
  input        fill_ready,
  input        hreadyout,
  input        hresp
);

  localparam int MIN_CYCLES = 5000;
  localparam int SETTLE_CYCLES = 4;
  localparam int REPORTS = 10;

  int cycles = 0;
  int core_settle = 0;
  int fabric_settle = 0;
  int unknown_cycles = 0;
  int reports = 0;
  int downs = 0;
  int ups = 0;
  int clamp_unknown_cycles = 0;

  // VDD_RT
  // The partitions start unpowered. The supply counts as lost from the fall of
  // rt_pwr_en and as back only once power-good has risen, the widest window that the
  // regulator allows. It is set a little after time zero so that every power model is
  // already waiting on it.
  initial #0.005 rt_offon_pkg::supply_down = 1'b1;

  always @(rt_pwr_en or rt_pwr_good) begin
    if (cycles > 0 && rt_pwr_en !== 1'b1 && !rt_offon_pkg::supply_down) begin
      rt_offon_pkg::supply_down = 1'b1;
      downs++;
      $display("OFFON cycle %0d: rt_pwr_en fell, VDD_RT down", cycles);
    end else if (rt_pwr_en === 1'b1 && rt_pwr_good === 1'b1 && rt_offon_pkg::supply_down) begin
      rt_offon_pkg::supply_down = 1'b0;
      ups++;
      $display("OFFON cycle %0d: power-good rose, VDD_RT up", cycles);
    end
  end

  task automatic report(string what);
    unknown_cycles++;
    if (reports < REPORTS) $display("OFFON cycle %0d: unknown %s", cycles, what);
    reports++;
  endtask

  // Core outputs, on every falling edge once rst_n has been high a few cycles
  always @(negedge clk) begin
    cycles++;
    core_settle = (rst_n === 1'b1) ? core_settle + 1 : 0;
    if (core_settle > SETTLE_CYCLES) begin
      if ($isunknown({ray_ready, res_valid, leaf_valid, upd_ready, nreq_valid, fill_ready, rt_pwr_en})) begin
        report($sformatf("control output: ray_ready %b res_valid %b leaf_valid %b upd_ready %b nreq_valid %b fill_ready %b rt_pwr_en %b",
                         ray_ready, res_valid, leaf_valid, upd_ready, nreq_valid, fill_ready, rt_pwr_en));
      end else if ((res_valid && $isunknown(res_data)) || (leaf_valid && $isunknown(leaf_data))
                   || (nreq_valid && $isunknown(nreq_data))) begin
        report($sformatf("data with its valid high: res_data %h leaf_data %h nreq_data %h", res_data, leaf_data, nreq_data));
      end
    end

    // evidence that the power model acts: the clamps see unknown inputs while down
    if (rt_offon_pkg::supply_down && $isunknown({u_part_0.res_valid, u_part_7.nreq_valid})) clamp_unknown_cycles++;
  end

  // Bus outputs
  always @(negedge hclk) begin
    fabric_settle = (hresetn === 1'b1) ? fabric_settle + 1 : 0;
    if (fabric_settle > SETTLE_CYCLES && $isunknown({hreadyout, hresp})) begin
      report($sformatf("bus output: hreadyout %b hresp %b", hreadyout, hresp));
    end
  end

  final begin
    string problems;
    problems = "";
    if (cycles < MIN_CYCLES) problems = {problems, $sformatf(" the run took %0d cycles, fewer than %0d;", cycles, MIN_CYCLES)};
    if (downs < 1 || ups < 2) problems = {problems, $sformatf(" %0d power-downs and %0d power-ups, no off/on cycle;", downs, ups)};
    if (clamp_unknown_cycles == 0) problems = {problems, " the partition outputs were never unknown while down;"};
    if (rt_offon_pkg::state_losses != 8 * ups) begin
      problems = {problems, $sformatf(" %0d partition state losses, expected %0d;", rt_offon_pkg::state_losses, 8 * ups)};
    end
    if (rt_offon_pkg::flops_unknown * 10 < rt_offon_pkg::flops_seen * 9) begin
      problems = {problems, $sformatf(" only %0d of %0d flop outputs unknown after power-up;", rt_offon_pkg::flops_unknown, rt_offon_pkg::flops_seen)};
    end
    if (unknown_cycles) problems = {problems, $sformatf(" %0d unknown outputs;", unknown_cycles)};
    $display("OFFON %0d cycles, %0d power-downs, %0d power-ups, %0d cycles with unknown inputs at the clamps, %0d of %0d flop outputs unknown after power-up",
             cycles, downs, ups, clamp_unknown_cycles, rt_offon_pkg::flops_unknown, rt_offon_pkg::flops_seen);
    if (problems == "") $display("OFFON PASS");
    else $display("OFFON FAIL:%s", problems);
  end

endmodule

bind rt_tile rt_offon_watch watch (
  .clk         (clk),
  .rst_n       (rst_n),
  .hclk        (hclk),
  .hresetn     (hresetn),
  .rt_pwr_en   (rt_pwr_en),
  .rt_pwr_good (rt_pwr_good),
  .ray_ready   (ray_ready),
  .res_valid   (res_valid),
  .res_data    (res_data),
  .leaf_valid  (leaf_valid),
  .leaf_data   (leaf_data),
  .upd_ready   (upd_ready),
  .nreq_valid  (nreq_valid),
  .nreq_data   (nreq_data),
  .fill_ready  (fill_ready),
  .hreadyout   (hreadyout),
  .hresp       (hresp)
);
