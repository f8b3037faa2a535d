// Eight flops, two of them behind a clock gate: 25% gated
module andover_chip (clk, enable, rst_n, d, q);
  input clk;
  input enable;
  input rst_n;
  input [7:0] d;
  output [7:0] q;
  wire gated_clk;
  wire buffered_clk;

  sg13g2_slgcp_1 u_gate (.CLK(clk), .GATE(enable), .SCE(1'b0), .GCLK(gated_clk));
  sg13g2_buf_1 u_clock_buffer (.A(clk), .X(buffered_clk));

  sg13g2_dfrbpq_1 u_flop_0 (.CLK(gated_clk), .D(d[0]), .RESET_B(rst_n), .Q(q[0]));
  sg13g2_dfrbpq_1 u_flop_1 (.CLK(gated_clk), .D(d[1]), .RESET_B(rst_n), .Q(q[1]));
  sg13g2_dfrbpq_1 u_flop_2 (.CLK(buffered_clk), .D(d[2]), .RESET_B(rst_n), .Q(q[2]));
  sg13g2_dfrbpq_1 u_flop_3 (.CLK(buffered_clk), .D(d[3]), .RESET_B(rst_n), .Q(q[3]));
  sg13g2_dfrbpq_1 u_flop_4 (.CLK(clk), .D(d[4]), .RESET_B(rst_n), .Q(q[4]));
  sg13g2_dfrbpq_1 u_flop_5 (.CLK(clk), .D(d[5]), .RESET_B(rst_n), .Q(q[5]));
  sg13g2_dfrbpq_1 u_flop_6 (.CLK(clk), .D(d[6]), .RESET_B(rst_n), .Q(q[6]));
  sg13g2_dfrbpq_1 u_flop_7 (.CLK(clk), .D(d[7]), .RESET_B(rst_n), .Q(q[7]));
endmodule
