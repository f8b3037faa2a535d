// Self-synchronizing descrambler for x^58 + x^39 + 1, one 64-bit block at a time
module descrambler (
  input  logic        clk,
  input  logic [63:0] scrambled,
  output logic [63:0] data
);

  logic [57:0]  history;
  logic [121:0] stream;

  // The history takes the block that the decoder releases, on the same edge that loads the next block.
  always_ff @(posedge clk) begin
    history <= scrambled[63:6];
  end

  // Stream bit k is the scrambled bit at block position k - 58
  assign stream = {scrambled, history};

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      data[i] = stream[i + 58] ^ stream[i + 19] ^ stream[i];
    end
  end

endmodule
