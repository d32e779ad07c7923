// Node cache line state: valid, pending and LRU bits of every set in reset flops.
// The set of the ray in T is read out and registered; at C the one cycle of updates
// that the read missed (the previous compare and the previous fill) is merged in.
// Nothing here is ever rewritten from a copy, each update touches only its own bits.

module rt_nc_state (
  input          clk,
  input          rst_n,
  input          checks_off,
  input          cache_inv,

  input  [6:0]   t_set,
  input          c_active,
  input  [6:0]   c_set,

  // compare result of this cycle
  input          upd_valid,
  input          upd_alloc,
  input  [6:0]   upd_set,
  input          upd_way,

  // fill write of this cycle
  input          fill_valid,
  input          fill_ok,
  input  [6:0]   fill_set,
  input          fill_way,

  output [1:0]   c_valid,
  output [1:0]   c_pending,
  output         c_lru,

  output [255:0] pending_flat
);

  reg [127:0] valid_0;
  reg [127:0] valid_1;
  reg [127:0] pending_0;
  reg [127:0] pending_1;
  reg [127:0] lru;

  // updates
  always @(posedge clk) begin
    if (!rst_n) begin
      valid_0 <= 128'd0;
      valid_1 <= 128'd0;
      pending_0 <= 128'd0;
      pending_1 <= 128'd0;
      lru <= 128'd0;
    end else if (cache_inv) begin
      valid_0 <= 128'd0;
      valid_1 <= 128'd0;
      lru <= 128'd0;
    end else begin
      if (upd_valid) begin
        lru[upd_set] <= ~upd_way;
      end
      if (upd_valid && upd_alloc && !upd_way) begin
        valid_0[upd_set] <= 1'b0;
        pending_0[upd_set] <= 1'b1;
      end
      if (upd_valid && upd_alloc && upd_way) begin
        valid_1[upd_set] <= 1'b0;
        pending_1[upd_set] <= 1'b1;
      end
      if (fill_valid && !fill_way) begin
        valid_0[fill_set] <= fill_ok;
        pending_0[fill_set] <= 1'b0;
      end
      if (fill_valid && fill_way) begin
        valid_1[fill_set] <= fill_ok;
        pending_1[fill_set] <= 1'b0;
      end
    end
  end

  // read at T
  reg [4:0] t_bits_q;

  always @(posedge clk) begin
    t_bits_q <= {lru[t_set], pending_1[t_set], pending_0[t_set], valid_1[t_set], valid_0[t_set]};
  end

  // last cycle's updates
  reg        last_upd_valid;
  reg        last_upd_alloc;
  reg [6:0]  last_upd_set;
  reg        last_upd_way;
  reg        last_fill_valid;
  reg        last_fill_ok;
  reg [6:0]  last_fill_set;
  reg        last_fill_way;

  always @(posedge clk) begin
    if (!rst_n) begin
      last_upd_valid <= 1'b0;
      last_fill_valid <= 1'b0;
    end else begin
      last_upd_valid <= upd_valid;
      last_fill_valid <= fill_valid;
    end
  end

  always @(posedge clk) begin
    last_upd_alloc <= upd_alloc;
    last_upd_set <= upd_set;
    last_upd_way <= upd_way;
    last_fill_ok <= fill_ok;
    last_fill_set <= fill_set;
    last_fill_way <= fill_way;
  end

  // merge at C
  wire upd_here;
  wire fill_here;

  assign upd_here = last_upd_valid && last_upd_set == c_set;
  assign fill_here = last_fill_valid && last_fill_set == c_set;

  wire [1:0] alloc_way_here;
  wire [1:0] fill_way_here;

  assign alloc_way_here[0] = upd_here && last_upd_alloc && !last_upd_way;
  assign alloc_way_here[1] = upd_here && last_upd_alloc && last_upd_way;
  assign fill_way_here[0] = fill_here && !last_fill_way;
  assign fill_way_here[1] = fill_here && last_fill_way;

  assign c_valid[0] = fill_way_here[0] ? last_fill_ok : (alloc_way_here[0] ? 1'b0 : t_bits_q[0]);
  assign c_valid[1] = fill_way_here[1] ? last_fill_ok : (alloc_way_here[1] ? 1'b0 : t_bits_q[1]);
  assign c_pending[0] = fill_way_here[0] ? 1'b0 : (alloc_way_here[0] | t_bits_q[2]);
  assign c_pending[1] = fill_way_here[1] ? 1'b0 : (alloc_way_here[1] | t_bits_q[3]);
  assign c_lru = upd_here ? ~last_upd_way : t_bits_q[4];

  // flat view for the cross checks in the node cache
  genvar s;
  generate
    for (s = 0; s < 128; s = s + 1) begin : g_flat
      assign pending_flat[s] = pending_0[s];
      assign pending_flat[128 + s] = pending_1[s];
    end
  endgenerate

  // checks: a way is never allocated and filled in one cycle, and the merged bits at
  // C are those of the flops
  always @(posedge clk) begin
    if (rst_n && !checks_off) begin
      assert (!(upd_valid && upd_alloc && fill_valid && upd_set == fill_set && upd_way == fill_way));
      if (c_active) begin
        assert (c_valid == {valid_1[c_set], valid_0[c_set]});
        assert (c_pending == {pending_1[c_set], pending_0[c_set]});
        assert (c_lru == lru[c_set]);
      end
    end
  end

endmodule
