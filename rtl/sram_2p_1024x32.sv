// Two-port 1024x32 SRAM: port A writes, port B reads, BIST ports passed through
module sram_2p_1024x32 (
  input  logic        a_clk,
  input  logic        a_enable,
  input  logic        a_write,
  input  logic [9:0]  a_addr,
  input  logic [31:0] a_wdata,
  input  logic        b_clk,
  input  logic        b_enable,
  input  logic [9:0]  b_addr,
  output logic [31:0] b_rdata,
  input  logic        bist_clk,
  input  logic        bist_en,
  input  logic        bist_a_enable,
  input  logic        bist_a_write,
  input  logic [9:0]  bist_a_addr,
  input  logic [31:0] bist_a_wdata,
  input  logic        bist_b_enable,
  input  logic [9:0]  bist_b_addr
);

  logic [31:0] a_rdata_unused;

  // BIST reads also run on b_clk, because the macro's Liberty times B_DOUT only from B_CLK; bist_clk
  // clocks port A alone

  // A_DLY and B_DLY tied high as the datasheet requires
  RM_IHPSG13_2P_1024x32_c2_bm_bist u_macro (
    .A_CLK       (a_clk),
    .A_MEN       (a_enable),
    .A_WEN       (a_write),
    .A_REN       (1'b0),
    .A_ADDR      (a_addr),
    .A_DIN       (a_wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (a_rdata_unused),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (bist_clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_a_enable),
    .A_BIST_WEN  (bist_a_write),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (bist_a_addr),
    .A_BIST_DIN  (bist_a_wdata),
    .A_BIST_BM   ({32{1'b1}}),
    .B_CLK       (b_clk),
    .B_MEN       (b_enable),
    .B_WEN       (1'b0),
    .B_REN       (b_enable),
    .B_ADDR      (b_addr),
    .B_DIN       (32'h0),
    .B_DLY       (1'b1),
    .B_DOUT      (b_rdata),
    .B_BM        (32'h0),
    .B_BIST_CLK  (b_clk),
    .B_BIST_EN   (bist_en),
    .B_BIST_MEN  (bist_b_enable),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (bist_b_enable),
    .B_BIST_ADDR (bist_b_addr),
    .B_BIST_DIN  (32'h0),
    .B_BIST_BM   (32'h0)
  );

endmodule
