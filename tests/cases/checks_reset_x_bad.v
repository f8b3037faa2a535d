// Chip ports with out0_valid from a flop that no reset reaches, so it stays unknown
module andover_chip (link0_data, link0_ctl, link1_data, link1_ctl, link2_data, link2_ctl, link3_data, link3_ctl,
                     link_clk, core_clk, rst_n, spi_sclk, spi_cs_n, spi_mosi, spi_miso, test_mode, scan_en,
                     out0_data, out0_valid, out0_clk, out1_data, out1_valid, out1_clk);
  input [3:0] link0_data;
  input link0_ctl;
  input [3:0] link1_data;
  input link1_ctl;
  input [3:0] link2_data;
  input link2_ctl;
  input [3:0] link3_data;
  input link3_ctl;
  input link_clk;
  input core_clk;
  input rst_n;
  input spi_sclk;
  input spi_cs_n;
  input spi_mosi;
  output spi_miso;
  input test_mode;
  input scan_en;
  output [7:0] out0_data;
  output out0_valid;
  output out0_clk;
  output [7:0] out1_data;
  output out1_valid;
  output out1_clk;
  wire high;
  wire low;

  sg13g2_tiehi u_tie_high (.L_HI(high));
  sg13g2_tielo u_tie_low (.L_LO(low));
  sg13g2_dfrbpq_1 u_valid (.CLK(core_clk), .D(out0_valid), .RESET_B(high), .Q(out0_valid));

  assign spi_miso = low;
  assign out0_data = {8{low}};
  assign out0_clk = low;
  assign out1_data = {8{low}};
  assign out1_valid = low;
  assign out1_clk = low;
endmodule
