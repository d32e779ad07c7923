// Power sequencer for the partitions' switched supply. Power-up raises rt_pwr_en,
// waits for power-good to rise after that, runs the partition clocks under reset and
// releases reset, then isolation. Power-down waits for a quiet tile, isolates, stops
// the clocks, asserts reset and drops rt_pwr_en, and stays down until power-good is
// low and the minimum off time has passed. Power-good lost while the partitions are
// live isolates them at once and drops whatever is still owed to the tile.
module rt_power_seq (
  input            clk,
  input            rst_n,

  input            tile_on,
  input            pwr_good,
  input            clear_errors,

  input  [7:0]     part_idle,
  input            top_empty,
  input            ray_open,
  input            discard_done,

  output     [2:0] state,
  output           pwr_en,
  output     [7:0] isolate,
  output           clock_on,
  output           part_rst_n,
  output           dispatch_ok,
  output           deliver,
  output           discard,
  output           lost,
  output           quiet,
  output           tile_idle,
  output     [7:0] idle,
  output           timeout_error,
  output           lost_error
);

  localparam OFF = 3'd0;
  localparam POWER_UP = 3'd1;
  localparam RESET = 3'd2;
  localparam ON = 3'd3;
  localparam DRAIN = 3'd4;
  localparam ISOLATE = 3'd5;
  localparam POWER_DOWN = 3'd6;

  // timings in clk cycles
  localparam [12:0] OFF_TIME = 13'd256;
  localparam [12:0] GOOD_TIMEOUT = 13'd4095;
  localparam [12:0] RESET_RELEASE = 13'd15;
  localparam [12:0] ISOLATION_RELEASE = 13'd19;

  reg [2:0]  state_q;
  reg [12:0] timer_q;
  reg        pwr_en_q;
  // one copy of the isolation flop per partition, each driving that partition's clamps
  reg [7:0]  isolate_q;
  reg        clock_on_q;
  reg        part_rst_n_q;
  reg        discard_q;
  reg        timeout_error_q;
  reg        lost_error_q;
  reg        seen_low_q;
  reg        good_confirmed_q;
  reg [7:0]  idle_q;
  reg [2:0]  quiet_count_q;

  wire power_lost;
  wire quiet_now;
  wire quiet_held;
  wire timer_done_off;

  // Quiet: nothing in flight anywhere and no ray can be taken, held longer than the
  // idle status takes to arrive. A ray can still be taken in the cycle after drain
  // starts, which is why ray_ready counts.
  assign quiet_now = (&idle_q) & top_empty & ~ray_open;
  assign quiet_held = quiet_now & (quiet_count_q == 3'd4);

  always @(posedge clk) begin
    if (!rst_n) begin
      idle_q <= 8'hff;
      quiet_count_q <= 3'd0;
    end else begin
      idle_q <= part_idle;
      if (!quiet_now) begin
        quiet_count_q <= 3'd0;
      end else if (quiet_count_q != 3'd4) begin
        quiet_count_q <= quiet_count_q + 3'd1;
      end
    end
  end

  // good_confirmed_q is set from power-up to power-down: power-good must stay high
  assign power_lost = good_confirmed_q & ~pwr_good;
  assign timer_done_off = timer_q >= OFF_TIME;

  // sequence
  always @(posedge clk) begin
    if (!rst_n) begin
      state_q <= OFF;
      timer_q <= 13'd0;
      pwr_en_q <= 1'b0;
      isolate_q <= 8'hff;
      clock_on_q <= 1'b0;
      part_rst_n_q <= 1'b0;
      discard_q <= 1'b0;
      timeout_error_q <= 1'b0;
      lost_error_q <= 1'b0;
      seen_low_q <= 1'b0;
      good_confirmed_q <= 1'b0;
    end else begin
      if (timer_q != 13'h1fff) begin
        timer_q <= timer_q + 13'd1;
      end

      if (clear_errors) begin
        timeout_error_q <= 1'b0;
        lost_error_q <= 1'b0;
      end

      if (discard_q && discard_done) begin
        discard_q <= 1'b0;
      end

      if (power_lost) begin
        state_q <= POWER_DOWN;
        timer_q <= 13'd0;
        pwr_en_q <= 1'b0;
        isolate_q <= 8'hff;
        clock_on_q <= 1'b0;
        part_rst_n_q <= 1'b0;
        discard_q <= 1'b1;
        lost_error_q <= 1'b1;
        good_confirmed_q <= 1'b0;
      end else begin
        case (state_q)
          OFF: begin
            if (tile_on && !timeout_error_q && !discard_q && !pwr_good && timer_done_off) begin
              state_q <= POWER_UP;
              timer_q <= 13'd0;
              pwr_en_q <= 1'b1;
              seen_low_q <= 1'b0;
            end
          end

          POWER_UP: begin
            if (!pwr_good) begin
              seen_low_q <= 1'b1;
            end
            if (seen_low_q && pwr_good) begin
              state_q <= RESET;
              timer_q <= 13'd0;
              clock_on_q <= 1'b1;
              good_confirmed_q <= 1'b1;
            end else if (timer_q == GOOD_TIMEOUT) begin
              state_q <= POWER_DOWN;
              timer_q <= 13'd0;
              pwr_en_q <= 1'b0;
              timeout_error_q <= 1'b1;
            end
          end

          RESET: begin
            if (timer_q == RESET_RELEASE) begin
              part_rst_n_q <= 1'b1;
            end
            if (timer_q == ISOLATION_RELEASE) begin
              state_q <= ON;
              isolate_q <= 8'h00;
            end
          end

          ON: begin
            if (!tile_on) begin
              state_q <= DRAIN;
            end
          end

          DRAIN: begin
            if (tile_on) begin
              state_q <= ON;
            end else if (quiet_held) begin
              state_q <= ISOLATE;
              timer_q <= 13'd0;
              isolate_q <= 8'hff;
            end
          end

          ISOLATE: begin
            if (timer_q == 13'd1) begin
              clock_on_q <= 1'b0;
            end
            if (timer_q == 13'd2) begin
              part_rst_n_q <= 1'b0;
            end
            if (timer_q == 13'd3) begin
              state_q <= POWER_DOWN;
              timer_q <= 13'd0;
              pwr_en_q <= 1'b0;
              good_confirmed_q <= 1'b0;
            end
          end

          POWER_DOWN: begin
            if (!pwr_good && timer_done_off) begin
              state_q <= OFF;
            end
          end

          default: begin
            state_q <= OFF;
          end
        endcase
      end
    end
  end

  assign state = state_q;
  assign pwr_en = pwr_en_q;
  assign isolate = isolate_q;
  assign clock_on = clock_on_q;
  assign part_rst_n = part_rst_n_q;
  assign dispatch_ok = state_q == ON;
  assign deliver = ~isolate_q[0];
  assign discard = discard_q;
  assign lost = power_lost;
  assign quiet = quiet_held;
  assign tile_idle = (&idle_q) & top_empty;
  assign idle = idle_q;
  assign timeout_error = timeout_error_q;
  assign lost_error = lost_error_q;

  // partitions leave reset and isolation only on a supply seen to come up
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(part_rst_n_q || !isolate_q[0]) || good_confirmed_q);
    end
  end

endmodule
