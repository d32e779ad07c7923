// Node cache tag store: one SRAM word holds both 19-bit tags of a set.
// A tag word is written only at allocation, two cycles after the compare, in the
// cycle that hold_pick has kept free of lookups. Reads issued before such a write
// lands are patched from the write pipeline, at T for the older two writes and at C
// for the newest, so the compare always sees the word as it will be.

module rt_nc_tags (
  input         clk,
  input         rst_n,
  input         checks_off,

  input         lookup_valid,
  input  [6:0]  lookup_set,
  input  [6:0]  t_set,
  input  [6:0]  c_set,

  input         alloc_valid,
  input  [6:0]  alloc_set,
  input  [37:0] alloc_word,

  output        hold_pick,
  output        write_busy,
  output [37:0] c_word
);

  // write pipeline: w1 holds the scheduler, w2 writes the SRAM
  reg        w1_valid;
  reg [6:0]  w1_set;
  reg [37:0] w1_word;
  reg        w2_valid;
  reg [6:0]  w2_set;
  reg [37:0] w2_word;

  always @(posedge clk) begin
    if (!rst_n) begin
      w1_valid <= 1'b0;
      w2_valid <= 1'b0;
    end else begin
      w1_valid <= alloc_valid;
      w2_valid <= w1_valid;
    end
  end

  always @(posedge clk) begin
    w1_set <= alloc_set;
    w1_word <= alloc_word;
    w2_set <= w1_set;
    w2_word <= w1_word;
  end

  assign hold_pick = w1_valid;
  assign write_busy = w1_valid | w2_valid;

  // SRAM
  wire        sram_ce;
  wire [6:0]  sram_addr;
  wire [63:0] sram_rdata;

  assign sram_ce = w2_valid | lookup_valid;
  assign sram_addr = w2_valid ? w2_set : lookup_set;

  rt_sram_128x64 u_tag_sram (
    .clk   (clk),
    .ce    (sram_ce),
    .we    (w2_valid),
    .addr  (sram_addr),
    .wdata ({26'd0, w2_word}),
    .rdata (sram_rdata)
  );

  // merge at T
  wire [37:0] t_word;

  assign t_word = (w1_valid && w1_set == t_set) ? w1_word :
                  (w2_valid && w2_set == t_set) ? w2_word :
                  sram_rdata[37:0];

  reg [37:0] t_word_q;

  always @(posedge clk) begin
    t_word_q <= t_word;
  end

  // merge at C
  assign c_word = (w1_valid && w1_set == c_set) ? w1_word : t_word_q;

  // The scheduler holds its pick for us, so no lookup can meet a write.
  always @(posedge clk) begin
    if (rst_n && !checks_off) begin
      assert (!(w2_valid && lookup_valid));
    end
  end

endmodule
