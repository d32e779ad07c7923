// Dispatch start. When the synchronized dispatch enable rises, we wait for the tile
// to be on and quiet, pulse cache_inv to every partition, then take the root pointer
// held by the register block and let rays in. The held pointer does not change
// until we acknowledge it, so it can be read here across the clock domains.
module rt_dispatch_start (
  input             clk,
  input             rst_n,

  input             dispatch_enable,
  input             dispatch_ok,
  input             quiet,

  input      [25:0] root_hold,
  input             root_request,
  output reg        root_ack,
  output     [25:0] root_line,

  output            cache_inv,
  output            running
);

  localparam IDLE = 2'd0;
  localparam WAIT = 2'd1;
  localparam INVALIDATE = 2'd2;
  localparam RUN = 2'd3;

  reg [1:0]  state_q;
  reg        enable_q;
  reg [1:0]  settle_q;
  reg [25:0] root_line_q;

  wire rise;

  assign rise = dispatch_enable & ~enable_q;

  // The root request toggle crosses beside the enable and can arrive one cycle
  // later, so we let the enable settle for two cycles before taking the pointer.
  always @(posedge clk) begin
    if (!rst_n) begin
      state_q <= IDLE;
      enable_q <= 1'b0;
      settle_q <= 2'd0;
      root_line_q <= 26'd0;
      root_ack <= 1'b0;
    end else begin
      enable_q <= dispatch_enable;
      if (!dispatch_enable) begin
        state_q <= IDLE;
      end else begin
        case (state_q)
          IDLE: begin
            if (rise) begin
              state_q <= WAIT;
              settle_q <= 2'd0;
            end
          end
          WAIT: begin
            if (settle_q != 2'd3) begin
              settle_q <= settle_q + 2'd1;
            end
            if (settle_q[1] && dispatch_ok && quiet) begin
              state_q <= INVALIDATE;
            end
          end
          INVALIDATE: begin
            state_q <= RUN;
            root_line_q <= root_hold;
            root_ack <= root_request;
          end
          default: begin
            state_q <= RUN;
          end
        endcase
      end
    end
  end

  assign cache_inv = state_q == INVALIDATE;
  assign running = state_q == RUN;
  assign root_line = root_line_q;

endmodule
