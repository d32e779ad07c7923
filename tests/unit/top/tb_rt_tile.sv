// Unit testbench of the tile's top with stand-in partitions, a regulator, a
// dispatcher, a primitive unit, an L1 and an AHB-Lite manager.
`timescale 1ps/1ps

module tb;

  localparam NREQ_CREDITS = 16;

  localparam [7:0] CTRL = 8'h00;
  localparam [7:0] ROOT = 8'h04;
  localparam [7:0] STATUS = 8'h08;
  localparam [7:0] CLEAR = 8'h0C;
  localparam [7:0] RAYS = 8'h10;
  localparam [7:0] RESULTS = 8'h14;
  localparam [7:0] NODE_TESTS = 8'h18;
  localparam [7:0] MISSES = 8'h1C;
  localparam [7:0] LEAVES = 8'h20;
  localparam [7:0] FILL_DROPS = 8'h24;
  localparam [7:0] UPD_DROPS = 8'h28;

  localparam OFF = 0;
  localparam POWER_UP = 1;
  localparam RESET = 2;
  localparam ON = 3;
  localparam DRAIN = 4;
  localparam ISOLATE = 5;
  localparam POWER_DOWN = 6;

  // clocks: 910 ps core, 2.5 ns fabric
  reg clk = 1'b0;
  reg hclk = 1'b0;

  always #455 clk = ~clk;
  always #1250 hclk = ~hclk;

  // ports
  reg          rst_n = 1'b0;
  reg          hresetn = 1'b0;
  reg          ray_valid = 1'b0;
  wire         ray_ready;
  reg  [287:0] ray_data = 288'd0;
  wire         res_valid;
  reg          res_ready = 1'b0;
  wire [31:0]  res_data;
  wire         leaf_valid;
  reg          leaf_ready = 1'b0;
  wire [63:0]  leaf_data;
  reg          upd_valid = 1'b0;
  wire         upd_ready;
  reg  [47:0]  upd_data = 48'd0;
  wire         nreq_valid;
  wire [31:0]  nreq_data;
  reg          nreq_credit = 1'b0;
  reg          fill_valid = 1'b0;
  wire         fill_ready;
  reg  [519:0] fill_data = 520'd0;
  reg          hsel = 1'b0;
  reg  [7:0]   haddr = 8'd0;
  reg  [1:0]   htrans = 2'd0;
  reg          hwrite = 1'b0;
  reg  [2:0]   hsize = 3'd0;
  reg  [31:0]  hwdata = 32'd0;
  wire         hreadyout;
  wire [31:0]  hrdata;
  wire         hresp;
  wire         rt_pwr_en;
  reg          rt_pwr_good = 1'b0;
  reg          scan_en = 1'b0;
  reg          test_mode = 1'b0;
  reg  [34:0]  scan_in = 35'd0;
  wire [34:0]  scan_out;

  rt_tile #(
    .NREQ_CREDITS (NREQ_CREDITS)
  ) u_dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .hclk        (hclk),
    .hresetn     (hresetn),
    .ray_valid   (ray_valid),
    .ray_ready   (ray_ready),
    .ray_data    (ray_data),
    .res_valid   (res_valid),
    .res_ready   (res_ready),
    .res_data    (res_data),
    .leaf_valid  (leaf_valid),
    .leaf_ready  (leaf_ready),
    .leaf_data   (leaf_data),
    .upd_valid   (upd_valid),
    .upd_ready   (upd_ready),
    .upd_data    (upd_data),
    .nreq_valid  (nreq_valid),
    .nreq_data   (nreq_data),
    .nreq_credit (nreq_credit),
    .fill_valid  (fill_valid),
    .fill_ready  (fill_ready),
    .fill_data   (fill_data),
    .hsel        (hsel),
    .haddr       (haddr),
    .htrans      (htrans),
    .hwrite      (hwrite),
    .hsize       (hsize),
    .hwdata      (hwdata),
    .hready      (hreadyout),
    .hreadyout   (hreadyout),
    .hrdata      (hrdata),
    .hresp       (hresp),
    .rt_pwr_en   (rt_pwr_en),
    .rt_pwr_good (rt_pwr_good),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  integer errors = 0;
  integer cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic void fail(input string text);
    errors = errors + 1;
    $display("ERROR %0t: %s", $time, text);
  endfunction

  // ---------------------------------------------------------------------------
  // regulator: VDD_RT and power-good follow rt_pwr_en after delays
  reg     vdd_rt = 1'b0;
  integer up_delay = 200;
  integer down_delay = 60;
  bit     never_good = 1'b0;
  bit     supply_fault = 1'b0;
  reg     pwr_en_last = 1'b0;
  integer pwr_en_age = 0;
  bit     good_rose = 1'b0;
  bit     good_seen_low = 1'b0;
  integer supply_off_age = 0;
  integer pwr_en_rise_cycle = 0;

  always @(posedge clk) begin
    pwr_en_last <= rt_pwr_en;
    if (rt_pwr_en !== pwr_en_last) begin
      pwr_en_age <= 0;
    end else begin
      pwr_en_age <= pwr_en_age + 1;
    end
    if (rt_pwr_en === 1'b1) begin
      if (pwr_en_last !== 1'b1) begin
        pwr_en_rise_cycle <= cycle;
        good_rose <= 1'b0;
        good_seen_low <= !rt_pwr_good;
      end else if (!rt_pwr_good) begin
        good_seen_low <= 1'b1;
      end
      if (!supply_fault && pwr_en_last === 1'b1 && pwr_en_age >= up_delay) begin
        vdd_rt <= 1'b1;
        if (!never_good) begin
          rt_pwr_good <= 1'b1;
          if (!rt_pwr_good && good_seen_low) begin
            good_rose <= 1'b1;
          end
        end
      end
    end else begin
      supply_fault <= 1'b0;
      if (pwr_en_last !== 1'b1 && pwr_en_age >= down_delay) begin
        vdd_rt <= 1'b0;
        rt_pwr_good <= 1'b0;
      end
    end
    if (vdd_rt) begin
      supply_off_age <= 0;
    end else begin
      supply_off_age <= supply_off_age + 1;
    end
  end

  // power-good falls ahead of the supply, as the regulator warns before VDD_RT leaves its range
  task automatic lose_supply();
    supply_fault = 1'b1;
    rt_pwr_good = 1'b0;
    repeat (8) @(posedge clk);
    vdd_rt = 1'b0;
  endtask

  // Partition reset and isolation are released only on a supply that came up after
  // rt_pwr_en rose; isolation is on whenever the supply has been off a few cycles.
  always @(posedge clk) begin
    if (rst_n && !test_mode) begin
      if ((|u_dut.col_part_reset_n === 1'b1 || u_dut.clamp_enable[0] === 1'b0) && !good_rose) begin
        fail("partition reset or isolation released without a power-good rise");
      end
      if (supply_off_age > 4 && u_dut.clamp_enable !== 8'hff) begin
        fail("isolation off while VDD_RT is off");
      end
    end
    if (test_mode && rt_pwr_en !== 1'b1) begin
      fail("rt_pwr_en low in test mode");
    end
  end

  // no unknown at the tile's outputs once out of reset
  bit check_unknown = 1'b0;

  always @(posedge clk) begin
    if (check_unknown) begin
      if ($isunknown({ray_ready, res_valid, leaf_valid, upd_ready, nreq_valid, fill_ready, rt_pwr_en, scan_out})) begin
        fail("unknown on a core-side control output");
      end
      if (res_valid && $isunknown(res_data)) begin
        fail("unknown result data");
      end
      if (leaf_valid && $isunknown(leaf_data)) begin
        fail("unknown leaf data");
      end
      if (nreq_valid && $isunknown(nreq_data)) begin
        fail("unknown node request data");
      end
    end
  end

  always @(posedge hclk) begin
    if (check_unknown && $isunknown({hreadyout, hresp, hrdata})) begin
      fail("unknown on an AHB output");
    end
  end

  // ---------------------------------------------------------------------------
  // dispatcher: sends rays, takes results, checks one result per ray
  integer      rays_to_send = 0;
  integer      rays_sent = 0;
  integer      results_taken = 0;
  integer      ray_rate = 75;
  integer      res_rate = 80;
  reg [23:0]   next_id = 24'd1;
  bit [3:0]    ray_class [int];
  bit          ray_lost_ok = 1'b0;

  always @(posedge clk) begin
    if (ray_valid && ray_ready) begin
      ray_class[ray_data[23:0]] = ray_data[31:28];
      rays_sent = rays_sent + 1;
    end
    if (!ray_valid || ray_ready) begin
      if (rays_sent + (ray_valid ? 1 : 0) < rays_to_send && ($urandom % 100) < ray_rate) begin
        ray_valid <= 1'b1;
        ray_data <= {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, next_id[3:0], 3'b000, next_id[5], next_id};
        next_id = next_id + 24'd1;
      end else begin
        ray_valid <= 1'b0;
      end
    end
    if (res_valid && res_ready) begin
      if (!ray_class.exists(res_data[23:0])) begin
        fail($sformatf("result for ray %0d not outstanding", res_data[23:0]));
      end else begin
        if (ray_class[res_data[23:0]] != res_data[31:28]) begin
          fail("result class differs from the ray's");
        end
        ray_class.delete(res_data[23:0]);
      end
      results_taken = results_taken + 1;
    end
    res_ready <= ($urandom % 100) < res_rate;
  end

  // primitive unit: takes leaf references, answers each with one leaf-done update
  integer      leaf_rate = 80;
  integer      leaves_taken = 0;
  integer      updates_sent = 0;
  bit [7:0]    partitions_used = 8'd0;
  bit [47:0]   update_queue [$];
  integer      update_due [$];
  bit          count_partition = 1'b1;

  always @(posedge clk) begin
    if (leaf_valid && leaf_ready) begin
      leaves_taken = leaves_taken + 1;
      partitions_used[leaf_data[32:30]] = 1'b1;
      if (leaf_data[63] != leaf_data[5]) begin
        fail("leaf first-hit bit lost");
      end
      update_queue.push_back({leaf_data[3:0], 1'b0, 1'b1, leaf_data[0], 32'h3f800000, leaf_data[32:24]});
      update_due.push_back(cycle + 3 + ($urandom % 20));
    end
    leaf_ready <= ($urandom % 100) < leaf_rate;
    if (upd_valid && upd_ready) begin
      updates_sent = updates_sent + 1;
    end
    if (!upd_valid || upd_ready) begin
      if (update_queue.size() > 0 && update_due[0] <= cycle) begin
        upd_valid <= 1'b1;
        upd_data <= update_queue.pop_front();
        void'(update_due.pop_front());
      end else begin
        upd_valid <= 1'b0;
      end
    end
  end

  // L1: counts credits, answers each request with a fill of its line
  integer      credit_delay = 6;
  integer      fill_delay = 12;
  integer      requests_taken = 0;
  integer      fills_sent = 0;
  integer      l1_held = 0;
  integer      l1_held_max = 0;
  bit          check_root = 1'b1;
  reg [25:0]   expected_root = 26'd0;
  integer      credit_due [$];
  bit [519:0]  fill_queue [$];
  integer      fill_due [$];

  always @(posedge clk) begin
    nreq_credit <= 1'b0;
    if (nreq_valid) begin
      requests_taken = requests_taken + 1;
      l1_held = l1_held + 1;
      if (l1_held > l1_held_max) begin
        l1_held_max = l1_held;
      end
      if (l1_held > NREQ_CREDITS) begin
        fail("node request sent without a credit");
      end
      if (check_root && nreq_data[25:0] != expected_root) begin
        fail($sformatf("node request for line %h, root is %h", nreq_data[25:0], expected_root));
      end
      credit_due.push_back(cycle + credit_delay);
      fill_queue.push_back({nreq_data[31:29], nreq_data[28:26], 2'b00, 486'd0, nreq_data[25:0]});
      fill_due.push_back(cycle + fill_delay);
    end
    if (credit_due.size() > 0 && credit_due[0] <= cycle) begin
      nreq_credit <= 1'b1;
      l1_held = l1_held - 1;
      void'(credit_due.pop_front());
    end
    if (fill_valid && fill_ready) begin
      fills_sent = fills_sent + 1;
    end
    if (!fill_valid || fill_ready) begin
      if (fill_queue.size() > 0 && fill_due[0] <= cycle) begin
        fill_valid <= 1'b1;
        fill_data <= fill_queue.pop_front();
        void'(fill_due.pop_front());
      end else begin
        fill_valid <= 1'b0;
      end
    end
  end

  // the L1, the dispatcher and the primitive unit share rst_n with the tile
  task automatic clear_models();
    rays_to_send = rays_sent;
    ray_class.delete();
    update_queue.delete();
    update_due.delete();
    credit_due.delete();
    fill_queue.delete();
    fill_due.delete();
    l1_held = 0;
    ray_valid <= 1'b0;
    upd_valid <= 1'b0;
    fill_valid <= 1'b0;
    nreq_credit <= 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // AHB-Lite manager. One process runs every access, so the tests only post a request
  // and wait for it; the response of each data phase is sampled mid-cycle.
  localparam SINGLE = 0;
  localparam WRITE_PAIR = 1;
  localparam WRITE_READ = 2;

  bit          ahb_busy = 1'b0;
  integer      ahb_kind;
  reg  [7:0]   ahb_address_first;
  reg  [7:0]   ahb_address_second;
  bit          ahb_write;
  reg  [2:0]   ahb_size;
  reg  [31:0]  ahb_data_first;
  reg  [31:0]  ahb_data_second;
  logic [31:0] ahb_read_data;
  bit          ahb_error;
  integer      wait_cycles;

  task automatic ahb_data_phase();
    wait_cycles = 0;
    @(negedge hclk);
    while (!hreadyout) begin
      if (!hresp) begin
        fail("wait state without an error response");
      end
      wait_cycles = wait_cycles + 1;
      @(negedge hclk);
    end
    ahb_error = hresp;
    ahb_read_data = hrdata;
    if (ahb_error && wait_cycles != 1) begin
      fail("ERROR response not two cycles");
    end
    if (!ahb_error && wait_cycles != 0) begin
      fail("wait state on a valid access");
    end
  endtask

  initial begin
    forever begin
      wait (ahb_busy);
      @(posedge hclk);
      #1;
      hsel = 1'b1;
      haddr = ahb_address_first;
      htrans = 2'b10;
      hwrite = ahb_write;
      hsize = ahb_size;
      @(posedge hclk);
      #1;
      hwdata = ahb_data_first;
      if (ahb_kind == SINGLE) begin
        hsel = 1'b0;
        htrans = 2'b00;
        hwrite = 1'b0;
      end else begin
        haddr = ahb_address_second;
        hwrite = ahb_kind == WRITE_PAIR;
        hsize = 3'd2;
      end
      ahb_data_phase();
      if (ahb_kind != SINGLE) begin
        @(posedge hclk);
        #1;
        hsel = 1'b0;
        htrans = 2'b00;
        hwrite = 1'b0;
        hwdata = ahb_data_second;
        ahb_data_phase();
      end
      ahb_busy = 1'b0;
    end
  end

  task automatic ahb_request(input integer kind, input [7:0] first, input bit write, input [2:0] size, input [31:0] first_data, input [7:0] second, input [31:0] second_data);
    ahb_kind = kind;
    ahb_address_first = first;
    ahb_write = write;
    ahb_size = size;
    ahb_data_first = first_data;
    ahb_address_second = second;
    ahb_data_second = second_data;
    ahb_busy = 1'b1;
    wait (!ahb_busy);
  endtask

  task automatic write_reg(input [7:0] address, input [31:0] data);
    ahb_request(SINGLE, address, 1'b1, 3'd2, data, 8'd0, 32'd0);
    if (ahb_error) begin
      fail($sformatf("write to %h answered with ERROR", address));
    end
  endtask

  task automatic read_reg(input [7:0] address, output [31:0] data);
    ahb_request(SINGLE, address, 1'b0, 3'd2, 32'd0, 8'd0, 32'd0);
    data = ahb_read_data;
    if (ahb_error) begin
      fail($sformatf("read of %h answered with ERROR", address));
    end
  endtask

  task automatic expect_error(input [7:0] address, input bit write, input [2:0] size);
    ahb_request(SINGLE, address, write, size, 32'hffffffff, 8'd0, 32'd0);
    if (!ahb_error) begin
      fail($sformatf("access to %h size %0d not refused", address, size));
    end
  endtask

  // two writes back to back: the second address phase overlaps the first data phase
  task automatic write_pair(input [7:0] first, input [31:0] first_data, input [7:0] second, input [31:0] second_data);
    ahb_request(WRITE_PAIR, first, 1'b1, 3'd2, first_data, second, second_data);
  endtask

  // a write, then a read of the same register in the next cycle
  task automatic write_then_read(input [7:0] address, input [31:0] data, output [31:0] read_data);
    ahb_request(WRITE_READ, address, 1'b1, 3'd2, data, address, 32'd0);
    read_data = ahb_read_data;
  endtask

  task automatic read_status(output [31:0] status);
    read_reg(STATUS, status);
  endtask

  task automatic wait_state(input integer state, input integer limit);
    logic [31:0] status;
    integer      tries;
    tries = 0;
    read_status(status);
    while (status[2:0] != state && tries < limit) begin
      tries = tries + 1;
      read_status(status);
    end
    if (status[2:0] != state) begin
      fail($sformatf("power state %0d, waited for %0d", status[2:0], state));
    end
  endtask

  task automatic wait_clk(input integer cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_results(input integer limit);
    integer waited;
    waited = 0;
    while ((results_taken < rays_to_send || rays_sent < rays_to_send) && waited < limit) begin
      @(posedge clk);
      waited = waited + 1;
    end
    if (results_taken != rays_to_send) begin
      fail($sformatf("%0d results for %0d rays", results_taken, rays_to_send));
    end
  endtask

  task automatic expect_count(input [7:0] address, input integer value);
    logic [31:0] data;
    read_reg(address, data);
    if (data != value) begin
      fail($sformatf("counter %h reads %0d, expected %0d", address, data, value));
    end
  endtask

  // ---------------------------------------------------------------------------
  // resets and bring-up
  task automatic full_reset();
    check_unknown = 1'b0;
    rst_n = 1'b0;
    hresetn = 1'b0;
    clear_models();
    rays_to_send = 0;
    rays_sent = 0;
    results_taken = 0;
    leaves_taken = 0;
    updates_sent = 0;
    requests_taken = 0;
    fills_sent = 0;
    l1_held_max = 0;
    partitions_used = 8'd0;
    never_good = 1'b0;
    supply_fault = 1'b0;
    wait_clk(20);
    @(posedge hclk);
    #1;
    rst_n = 1'b1;
    hresetn = 1'b1;
    wait_clk(8);
    check_unknown = 1'b1;
  endtask

  task automatic power_on(input [7:0] partitions);
    write_reg(CTRL, {16'd0, partitions, 6'd0, 2'b10});
    wait_state(ON, 400);
  endtask

  task automatic start_dispatch(input [7:0] partitions, input [25:0] root);
    logic [31:0] status;
    expected_root = root;
    write_reg(ROOT, {root, 6'd0});
    write_reg(CTRL, {16'd0, partitions, 6'd0, 2'b11});
    repeat (20) begin
      read_status(status);
    end
    if (!status[6] || status[7]) begin
      fail($sformatf("dispatch not running after start, status %h", status));
    end
  endtask

  task automatic run_rays(input integer count);
    rays_to_send = rays_to_send + count;
    wait_results(20000);
  endtask

  // ---------------------------------------------------------------------------
  // tests
  task automatic test_traffic();
    full_reset();
    power_on(8'hff);
    start_dispatch(8'hff, 26'h123456);
    run_rays(400);
    if (partitions_used != 8'hff) begin
      fail($sformatf("rays reached partitions %b only", partitions_used));
    end
    wait_clk(100);
    expect_count(RAYS, 400);
    expect_count(RESULTS, 400);
    expect_count(LEAVES, 400);
    expect_count(NODE_TESTS, 400);
    expect_count(MISSES, 400);
    expect_count(FILL_DROPS, 0);
    expect_count(UPD_DROPS, 0);
    write_reg(CLEAR, 32'h0000_0003);
    wait_clk(60);
    expect_count(RAYS, 0);
    expect_count(RESULTS, 0);
    expect_count(LEAVES, 400);

    // partition enables
    partitions_used = 8'd0;
    write_reg(CTRL, {16'd0, 8'b1010_0101, 6'd0, 2'b11});
    wait_clk(10);
    run_rays(200);
    if (partitions_used != 8'b1010_0101) begin
      fail($sformatf("partition enables 10100101, rays reached %b", partitions_used));
    end
  endtask

  task automatic test_credits();
    full_reset();
    credit_delay = 300;
    fill_delay = 20;
    power_on(8'hff);
    start_dispatch(8'hff, 26'h0abcde);
    run_rays(200);
    if (l1_held_max != NREQ_CREDITS) begin
      fail($sformatf("at most %0d requests held in the L1", l1_held_max));
    end
    credit_delay = 6;
    fill_delay = 12;
  endtask

  task automatic test_back_pressure();
    full_reset();
    power_on(8'hff);
    start_dispatch(8'hff, 26'h000040);
    res_rate = 0;
    leaf_rate = 0;
    rays_to_send = rays_to_send + 300;
    wait_clk(2000);
    if (results_taken != 0 || leaves_taken != 0) begin
      fail("transfer taken with ready low");
    end
    leaf_rate = 100;
    wait_clk(2000);
    res_rate = 100;
    wait_results(20000);
    res_rate = 80;
    leaf_rate = 80;
  endtask

  // power-down with traffic in flight, then power-up, with timing checks
  task automatic test_power_cycle();
    logic [31:0] status;
    integer      start;
    integer      down_at;
    full_reset();
    power_on(8'hff);
    start_dispatch(8'hff, 26'h00f00d);
    rays_to_send = rays_to_send + 300;
    wait_clk(150);
    res_rate = 10;
    write_reg(CTRL, 32'h0000_ff01);
    start = cycle;
    wait_state(DRAIN, 50);
    while (rt_pwr_en === 1'b1 && cycle - start < 30000) begin
      @(posedge clk);
      if (ray_ready) begin
        fail("ray_ready high while the tile powers down");
      end
    end
    down_at = cycle;
    if (ray_class.size() != 0 || res_valid) begin
      fail($sformatf("rt_pwr_en dropped with %0d rays outstanding", ray_class.size()));
    end
    if (!u_dut.clamp_enable[0] || |u_dut.col_part_reset_n || u_dut.clock_on) begin
      fail("rt_pwr_en dropped before isolation, clock stop and reset");
    end
    res_rate = 80;
    wait_state(OFF, 400);
    if (cycle - down_at < 256) begin
      fail("power-down shorter than the minimum off time");
    end

    // on again, rays that were not sent yet go out now
    write_reg(CTRL, 32'h0000_ff03);
    while (u_dut.clamp_enable[0] === 1'b1) begin
      @(posedge clk);
    end
    if (cycle - pwr_en_rise_cycle < up_delay + 16) begin
      fail($sformatf("isolation released %0d cycles after rt_pwr_en rose", cycle - pwr_en_rise_cycle));
    end
    wait_results(20000);
    read_status(status);
    if (status[5:4] != 2'b00) begin
      fail("error bit set by an ordinary power cycle");
    end
  endtask

  // power-good never rises: time-out error, back down, no retry until cleared
  task automatic test_never_good();
    logic [31:0] status;
    full_reset();
    never_good = 1'b1;
    write_reg(CTRL, 32'h0000_ff02);
    wait_state(POWER_UP, 400);
    wait_clk(4000);
    read_status(status);
    if (status[2:0] != POWER_UP || status[4]) begin
      fail("time-out too early");
    end
    wait_clk(200);
    wait_state(OFF, 400);
    read_status(status);
    if (!status[4]) begin
      fail("no time-out error");
    end
    wait_clk(500);
    if (rt_pwr_en) begin
      fail("power-up retried with the time-out error set");
    end
    never_good = 1'b0;
    write_reg(CLEAR, 32'h0000_0100);
    wait_state(ON, 400);
    read_status(status);
    if (status[4]) begin
      fail("time-out error not cleared");
    end
  endtask

  // power-good falls while on with traffic: isolate, error, drop what is owed
  task automatic test_good_lost();
    logic [31:0] status;
    logic [31:0] fill_drops;
    logic [31:0] update_drops;
    full_reset();
    power_on(8'hff);
    start_dispatch(8'hff, 26'h000777);
    fill_delay = 40;
    rays_to_send = rays_to_send + 200;
    wait_clk(300);
    lose_supply();
    if (u_dut.clamp_enable !== 8'hff) begin
      fail("not isolated before VDD_RT left its range");
    end
    rays_to_send = rays_sent;
    repeat (10) begin
      read_status(status);
    end
    if (!status[5]) begin
      fail("no power-good lost error");
    end

    // the tile comes back by itself with tile on still set, once nothing is owed
    while (rt_pwr_en === 1'b0 || u_dut.clamp_enable[0] === 1'b1) begin
      @(posedge clk);
    end
    if (u_dut.u_fill_path.owed_q != 0 || u_dut.u_update_router.leaves_owed_q != 0) begin
      fail("power-up with fills or updates still owed");
    end
    wait_clk(100);
    read_reg(FILL_DROPS, fill_drops);
    read_reg(UPD_DROPS, update_drops);
    $display("  power-good lost: %0d fills and %0d updates dropped", fill_drops, update_drops);
    if (fill_drops == 0 && update_drops == 0) begin
      fail("nothing owed was dropped");
    end
    ray_class.delete();
    fill_delay = 12;
    write_reg(CLEAR, 32'h0000_0100);
    rays_to_send = rays_sent;
    results_taken = rays_sent;
    run_rays(100);
  endtask

  // power-down requested from 4 cycles before to 4 cycles after one ray enters an
  // idle tile; the synchronized tile-on bit is forced to place the request exactly
  task automatic test_drain_offsets();
    integer offset;
    integer outstanding;
    for (offset = -4; offset <= 4; offset = offset + 1) begin
      full_reset();
      power_on(8'hff);
      start_dispatch(8'hff, 26'h000321);
      wait_clk(20);
      if (offset < 0) begin
        force u_dut.tile_on = 1'b0;
        wait_clk(-offset);
        rays_to_send = rays_to_send + 1;
      end else begin
        rays_to_send = rays_to_send + 1;
        wait_clk(offset);
        force u_dut.tile_on = 1'b0;
      end
      while (rt_pwr_en === 1'b1) begin
        @(posedge clk);
      end
      outstanding = ray_class.size();
      if (outstanding != 0) begin
        fail($sformatf("offset %0d: rt_pwr_en dropped with a ray in the tile", offset));
      end
      release u_dut.tile_on;
      wait_results(5000);
    end
  endtask

  // tile on again during drain: back to on, no power cycle
  task automatic test_on_during_drain();
    full_reset();
    power_on(8'hff);
    start_dispatch(8'hff, 26'h000100);
    rays_to_send = rays_to_send + 200;
    wait_clk(200);
    write_reg(CTRL, 32'h0000_ff01);
    wait_state(DRAIN, 50);
    write_reg(CTRL, 32'h0000_ff03);
    wait_state(ON, 50);
    if (rt_pwr_en !== 1'b1) begin
      fail("rt_pwr_en dropped on a cancelled power-down");
    end
    wait_results(20000);
  endtask

  // tile off during power-up: finishes power-up, then powers down
  task automatic test_off_during_power_up();
    full_reset();
    write_reg(CTRL, 32'h0000_ff02);
    wait_state(POWER_UP, 400);
    write_reg(CTRL, 32'h0000_ff00);
    wait_state(OFF, 2000);
    write_reg(CTRL, 32'h0000_ff02);
    wait_state(ON, 1000);
  endtask

  // AHB in every power state, errors, bypass, read-only registers
  task automatic test_ahb();
    logic [31:0] data;
    logic [31:0] status;
    integer      state;
    full_reset();
    expect_error(8'h2C, 1'b0, 3'd2);
    expect_error(8'h80, 1'b1, 3'd2);
    expect_error(8'h01, 1'b0, 3'd2);
    expect_error(8'h02, 1'b1, 3'd2);
    expect_error(8'h00, 1'b0, 3'd1);
    expect_error(8'h04, 1'b1, 3'd0);
    expect_error(8'h10, 1'b0, 3'd3);
    read_reg(CTRL, data);
    if (data != 0) begin
      fail("an ERROR access changed CTRL");
    end
    write_then_read(ROOT, 32'hdeadbeef, data);
    if (data != 32'hdeadbec0) begin
      fail($sformatf("ROOT read back %h after a write in the cycle before", data));
    end
    write_then_read(CTRL, 32'hffff_fffc, data);
    if (data != 32'h0000_ff00) begin
      fail($sformatf("CTRL read back %h", data));
    end
    write_reg(STATUS, 32'hffffffff);
    write_reg(RAYS, 32'h12345678);
    expect_count(RAYS, 0);
    expect_count(CLEAR, 0);

    // walk the power states, reading STATUS all along
    up_delay = 400;
    write_reg(CTRL, 32'h0000_ff02);
    state = -1;
    repeat (200) begin
      read_status(status);
      if (status[2:0] != state) begin
        state = status[2:0];
        $display("  state %0d at cycle %0d", state, cycle);
      end
    end
    write_reg(CTRL, 32'h0000_ff00);
    repeat (300) begin
      read_status(status);
      if (status[2:0] != state) begin
        state = status[2:0];
        $display("  state %0d at cycle %0d", state, cycle);
      end
    end
    if (state != OFF) begin
      fail("power states not walked back to off");
    end
    up_delay = 200;
  endtask

  // root capture: a ROOT write right after the enable, and hresetn soon after it
  task automatic test_root_capture();
    logic [31:0] status;
    full_reset();
    power_on(8'hff);
    write_reg(ROOT, {26'h0aaaaa, 6'd0});
    expected_root = 26'h0aaaaa;
    write_pair(CTRL, 32'h0000_ff03, ROOT, {26'h155555, 6'd0});
    run_rays(100);

    // hresetn one hclk cycle after the enable
    write_reg(CTRL, 32'h0000_ff02);
    wait_clk(20);
    write_reg(ROOT, {26'h033333, 6'd0});
    expected_root = 26'h033333;
    write_reg(CTRL, 32'h0000_ff03);
    @(posedge hclk);
    #1;
    hresetn = 1'b0;
    @(posedge hclk);
    #1;
    hresetn = 1'b1;
    if (u_dut.u_ahb_regs.root_hold_q != 26'h033333) begin
      fail("holding register changed by hresetn");
    end
    wait_clk(200);

    // CTRL is 0 again, so the tile is powering down; bring it back with the same root
    write_reg(CTRL, 32'h0000_ff02);
    wait_state(ON, 2000);
    write_reg(CTRL, 32'h0000_ff03);
    repeat (20) begin
      read_status(status);
    end
    run_rays(100);

    // a core reset alone: the holding register is taken again at the next start
    write_reg(ROOT, {26'h011111, 6'd0});
    @(posedge clk);
    rst_n = 1'b0;
    clear_models();
    wait_clk(5);
    rst_n = 1'b1;
    wait_state(ON, 2000);
    repeat (20) begin
      read_status(status);
    end
    run_rays(100);
  endtask

  // each reset alone in mid-traffic, with an access in the first cycle after it
  task automatic test_resets();
    logic [31:0] data;
    logic [31:0] status;
    full_reset();
    power_on(8'hff);
    start_dispatch(8'hff, 26'h002000);
    rays_to_send = rays_to_send + 300;
    wait_clk(200);

    // core reset alone: sequencer off, credits full, register block still serving
    @(posedge clk);
    #1;
    rst_n = 1'b0;
    clear_models();
    read_reg(CTRL, data);
    if (data != 32'h0000_ff03) begin
      fail("CTRL changed by the core reset");
    end
    wait_clk(4);
    if (ray_ready || upd_ready || fill_ready || res_valid || leaf_valid || nreq_valid || rt_pwr_en) begin
      fail("core port active in core reset");
    end
    @(posedge clk);
    #1;
    rst_n = 1'b1;
    wait_clk(3);
    if (u_dut.u_nreq_arbiter.credits_q != NREQ_CREDITS) begin
      fail("credits not back to their reset value");
    end
    read_status(status);
    if (status[2:0] != OFF) begin
      fail("sequencer not off after the core reset");
    end
    rays_sent = 0;
    results_taken = 0;
    rays_to_send = 0;
    wait_state(ON, 2000);
    repeat (20) begin
      read_status(status);
    end
    run_rays(200);
    wait_clk(60);
    expect_count(RAYS, 200);

    // hresetn alone: CTRL to 0, so the core drains and powers down; counters stay
    rays_to_send = rays_to_send + 200;
    wait_clk(200);
    @(posedge hclk);
    #1;
    hresetn = 1'b0;
    @(posedge hclk);
    #1;
    hresetn = 1'b1;
    // first access once the synchronizer has let the register block go
    @(posedge hclk);
    @(posedge hclk);
    read_reg(CTRL, data);
    if (data != 0) begin
      fail("CTRL not reset by hresetn");
    end
    rays_to_send = rays_sent;
    wait_state(OFF, 20000);
    wait_results(20000);
    read_reg(RAYS, data);
    if (data != rays_sent) begin
      fail($sformatf("RAYS reads %0d after hresetn, %0d sent", data, rays_sent));
    end
  endtask

  // test mode: supply enable, clamps open, clocks on and resets released whatever the state
  task automatic test_test_mode();
    full_reset();
    wait_clk(300);
    check_unknown = 1'b0;
    rst_n = 1'b0;
    test_mode = 1'b1;
    wait_clk(2);
    if (rt_pwr_en !== 1'b1 || u_dut.clamp_enable !== 8'h00 || u_dut.col_part_reset_n !== 4'hf || u_dut.part_clock_enable !== 1'b1) begin
      fail("test mode does not override the sequencer's outputs");
    end
    test_mode = 1'b0;
    wait_clk(2);
    if (rt_pwr_en !== 1'b0) begin
      fail("rt_pwr_en high after test mode in off");
    end
    rst_n = 1'b1;
  endtask

  // ---------------------------------------------------------------------------
  string test_name;

  task automatic run(input string name);
    integer errors_before;
    errors_before = errors;
    $display("TEST %s", name);
    case (name)
      "traffic": test_traffic();
      "credits": test_credits();
      "back_pressure": test_back_pressure();
      "power_cycle": test_power_cycle();
      "never_good": test_never_good();
      "good_lost": test_good_lost();
      "drain_offsets": test_drain_offsets();
      "on_during_drain": test_on_during_drain();
      "off_during_power_up": test_off_during_power_up();
      "ahb": test_ahb();
      "root_capture": test_root_capture();
      "resets": test_resets();
      "test_mode": test_test_mode();
      default: fail({"no test ", name});
    endcase
    $display("%s %s", (errors == errors_before) ? "PASS" : "FAIL", name);
  endtask

  initial begin
    if ($value$plusargs("test=%s", test_name)) begin
      run(test_name);
    end else begin
      run("ahb");
      run("traffic");
      run("credits");
      run("back_pressure");
      run("power_cycle");
      run("never_good");
      run("good_lost");
      run("drain_offsets");
      run("on_during_drain");
      run("off_during_power_up");
      run("root_capture");
      run("resets");
      run("test_mode");
    end
    if (errors == 0) begin
      $display("ALL TESTS PASSED");
    end else begin
      $display("%0d ERRORS", errors);
      $error("testbench failed");
    end
    $finish;
  end

  initial begin
    #2000000000;
    $display("ERROR: testbench time limit");
    $error("time limit");
    $finish;
  end

endmodule
