// Ray dispatcher model: offers queued rays and takes results
`timescale 1ns/1ps

module rt_tb_dispatcher (
  input  logic         clk,
  input  logic         rst_n,

  output logic         ray_valid,
  input  logic         ray_ready,
  output logic [287:0] ray_data,

  input  logic         res_valid,
  output logic         res_ready,
  input  logic [31:0]  res_data
);

  import rt_tb_pkg::*;

  // knobs
  bit  enable = 1'b0;
  int  gap_percent = 0;
  int  max_in_flight = 1 << 30;
  int  res_ready_percent = 100;
  bit  res_hold_low = 1'b0;

  int  current = -1;
  int  taken_total = 0;
  longint last_result_cycle = 0;
  longint last_take_cycle = 0;

  logic        res_stall;
  logic [31:0] res_stall_data;
  logic        ray_stall;
  logic [287:0] ray_stall_data;

  initial begin
    ray_valid = 1'b0;
    ray_data = '0;
    res_ready = 1'b0;
    res_stall = 1'b0;
    ray_stall = 1'b0;
  end

  function automatic int in_flight();
    return count_rays - count_results;
  endfunction

  always @(posedge clk) begin
    // handshakes at this edge
    if (ray_valid && ray_ready === 1'b1) begin
      if (core_reset_active) fail("ray taken while rst_n is low");
      if (cycle - supply_good_cycle > 4) fail("ray taken while VDD_RT is not up");
      trace($sformatf("ray %0h taken", current));
      sb_ray_taken(current);
      taken_total++;
      last_take_cycle = cycle;
      current = -1;
      ray_valid <= 1'b0;
    end
    if (res_valid === 1'b1 && res_ready) begin
      if (core_outputs_reset) fail("result sent while rst_n is low");
      else if ($isunknown(res_data)) fail($sformatf("result data unknown: %h", res_data));
      else begin
        trace($sformatf("result %08h", res_data));
        sb_result(res_data);
      end
      last_result_cycle = cycle;
    end

    // result link rules: valid and data held until taken
    if (!core_outputs_reset && res_stall) begin
      if (res_valid !== 1'b1) fail("res_valid fell before the result was taken");
      else if (res_data !== res_stall_data) fail("res_data changed while res_ready was low");
    end
    res_stall <= (res_valid === 1'b1) && !res_ready && !core_outputs_reset;
    res_stall_data <= res_data;

    // next ray
    if (current < 0 && enable && ray_queue.size() > 0 && in_flight() < max_in_flight
        && ($urandom % 100) >= gap_percent) begin
      current = ray_queue.pop_front();
      ray_valid <= 1'b1;
      ray_data <= ray_with_id(current);
    end
    if (current < 0 && !(enable && ray_queue.size() > 0)) begin
      ray_valid <= 1'b0;
    end

    if (res_hold_low) res_ready <= 1'b0;
    else res_ready <= (($urandom % 100) < res_ready_percent);
  end

  // take back an offered ray that the tile has not taken; it goes to the queue's head
  task automatic withdraw();
    @(posedge clk);
    if (current >= 0 && !(ray_valid && ray_ready === 1'b1)) begin
      ray_queue.push_front(current);
      current = -1;
      ray_valid <= 1'b0;
    end
  endtask

endmodule
