// Chip top: the pad ring around the core
module andover_chip #(
  parameter int VC_CONTEXTS = 4
) (
  input  wire [3:0] link0_data,
  input  wire       link0_ctl,
  input  wire [3:0] link1_data,
  input  wire       link1_ctl,
  input  wire [3:0] link2_data,
  input  wire       link2_ctl,
  input  wire [3:0] link3_data,
  input  wire       link3_ctl,
  input  wire       link_clk,
  input  wire       core_clk,
  input  wire       rst_n,
  input  wire       spi_sclk,
  input  wire       spi_cs_n,
  input  wire       spi_mosi,
  output wire       spi_miso,
  input  wire       test_mode,
  input  wire       scan_en,
  output wire [7:0] out0_data,
  output wire       out0_valid,
  output wire       out0_clk,
  output wire [7:0] out1_data,
  output wire       out1_valid,
  output wire       out1_clk
);

  wire [3:0] link_data_core [4];
  wire [3:0] link_ctl_core;
  wire       link_clk_core;
  wire       core_clk_core;
  wire       rst_n_core;
  wire       spi_sclk_core;
  wire       spi_cs_n_core;
  wire       spi_mosi_core;
  wire       spi_miso_core;
  wire       test_mode_core;
  wire       scan_en_core;
  wire [7:0] out_data_core [2];
  wire [1:0] out_valid_core;
  wire [1:0] out_clk_core;

  // Link inputs, west and south
  (* keep *) sg13g2_IOPadIn u_pad_link0_data_0 (.pad(link0_data[0]), .p2c(link_data_core[0][0]));
  (* keep *) sg13g2_IOPadIn u_pad_link0_data_1 (.pad(link0_data[1]), .p2c(link_data_core[0][1]));
  (* keep *) sg13g2_IOPadIn u_pad_link0_data_2 (.pad(link0_data[2]), .p2c(link_data_core[0][2]));
  (* keep *) sg13g2_IOPadIn u_pad_link0_data_3 (.pad(link0_data[3]), .p2c(link_data_core[0][3]));
  (* keep *) sg13g2_IOPadIn u_pad_link0_ctl (.pad(link0_ctl), .p2c(link_ctl_core[0]));
  (* keep *) sg13g2_IOPadIn u_pad_link1_data_0 (.pad(link1_data[0]), .p2c(link_data_core[1][0]));
  (* keep *) sg13g2_IOPadIn u_pad_link1_data_1 (.pad(link1_data[1]), .p2c(link_data_core[1][1]));
  (* keep *) sg13g2_IOPadIn u_pad_link1_data_2 (.pad(link1_data[2]), .p2c(link_data_core[1][2]));
  (* keep *) sg13g2_IOPadIn u_pad_link1_data_3 (.pad(link1_data[3]), .p2c(link_data_core[1][3]));
  (* keep *) sg13g2_IOPadIn u_pad_link1_ctl (.pad(link1_ctl), .p2c(link_ctl_core[1]));
  (* keep *) sg13g2_IOPadIn u_pad_link2_data_0 (.pad(link2_data[0]), .p2c(link_data_core[2][0]));
  (* keep *) sg13g2_IOPadIn u_pad_link2_data_1 (.pad(link2_data[1]), .p2c(link_data_core[2][1]));
  (* keep *) sg13g2_IOPadIn u_pad_link2_data_2 (.pad(link2_data[2]), .p2c(link_data_core[2][2]));
  (* keep *) sg13g2_IOPadIn u_pad_link2_data_3 (.pad(link2_data[3]), .p2c(link_data_core[2][3]));
  (* keep *) sg13g2_IOPadIn u_pad_link2_ctl (.pad(link2_ctl), .p2c(link_ctl_core[2]));
  (* keep *) sg13g2_IOPadIn u_pad_link3_data_0 (.pad(link3_data[0]), .p2c(link_data_core[3][0]));
  (* keep *) sg13g2_IOPadIn u_pad_link3_data_1 (.pad(link3_data[1]), .p2c(link_data_core[3][1]));
  (* keep *) sg13g2_IOPadIn u_pad_link3_data_2 (.pad(link3_data[2]), .p2c(link_data_core[3][2]));
  (* keep *) sg13g2_IOPadIn u_pad_link3_data_3 (.pad(link3_data[3]), .p2c(link_data_core[3][3]));
  (* keep *) sg13g2_IOPadIn u_pad_link3_ctl (.pad(link3_ctl), .p2c(link_ctl_core[3]));
  (* keep *) sg13g2_IOPadIn u_pad_link_clk (.pad(link_clk), .p2c(link_clk_core));

  // Control, clocks and SPI, north
  (* keep *) sg13g2_IOPadIn u_pad_core_clk (.pad(core_clk), .p2c(core_clk_core));
  (* keep *) sg13g2_IOPadIn u_pad_rst_n (.pad(rst_n), .p2c(rst_n_core));
  (* keep *) sg13g2_IOPadIn u_pad_spi_sclk (.pad(spi_sclk), .p2c(spi_sclk_core));
  (* keep *) sg13g2_IOPadIn u_pad_spi_cs_n (.pad(spi_cs_n), .p2c(spi_cs_n_core));
  (* keep *) sg13g2_IOPadIn u_pad_spi_mosi (.pad(spi_mosi), .p2c(spi_mosi_core));
  (* keep *) sg13g2_IOPadIn u_pad_test_mode (.pad(test_mode), .p2c(test_mode_core));
  (* keep *) sg13g2_IOPadIn u_pad_scan_en (.pad(scan_en), .p2c(scan_en_core));
  (* keep *) sg13g2_IOPadOut30mA u_pad_spi_miso (.pad(spi_miso), .c2p(spi_miso_core));

  // Outputs, east
  (* keep *) sg13g2_IOPadOut16mA u_pad_out0_data_0 (.pad(out0_data[0]), .c2p(out_data_core[0][0]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_out0_data_1 (.pad(out0_data[1]), .c2p(out_data_core[0][1]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_out0_data_2 (.pad(out0_data[2]), .c2p(out_data_core[0][2]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_out0_data_3 (.pad(out0_data[3]), .c2p(out_data_core[0][3]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_out0_data_4 (.pad(out0_data[4]), .c2p(out_data_core[0][4]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_out0_data_5 (.pad(out0_data[5]), .c2p(out_data_core[0][5]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_out0_data_6 (.pad(out0_data[6]), .c2p(out_data_core[0][6]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_out0_data_7 (.pad(out0_data[7]), .c2p(out_data_core[0][7]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_out0_valid (.pad(out0_valid), .c2p(out_valid_core[0]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_out0_clk (.pad(out0_clk), .c2p(out_clk_core[0]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_out1_data_0 (.pad(out1_data[0]), .c2p(out_data_core[1][0]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_out1_data_1 (.pad(out1_data[1]), .c2p(out_data_core[1][1]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_out1_data_2 (.pad(out1_data[2]), .c2p(out_data_core[1][2]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_out1_data_3 (.pad(out1_data[3]), .c2p(out_data_core[1][3]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_out1_data_4 (.pad(out1_data[4]), .c2p(out_data_core[1][4]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_out1_data_5 (.pad(out1_data[5]), .c2p(out_data_core[1][5]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_out1_data_6 (.pad(out1_data[6]), .c2p(out_data_core[1][6]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_out1_data_7 (.pad(out1_data[7]), .c2p(out_data_core[1][7]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_out1_valid (.pad(out1_valid), .c2p(out_valid_core[1]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_out1_clk (.pad(out1_clk), .c2p(out_clk_core[1]));

  // Supplies: five core pairs, four I/O pairs
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_west_0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_west_0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_west_0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_west_0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_south_0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_south_0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_south_0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_south_0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_east_0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_east_0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_east_1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_east_1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_east_0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_east_0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_east_1 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_east_1 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_north_0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_north_0 ();

  andover_core #(
    .VC_CONTEXTS (VC_CONTEXTS)
  ) u_core (
    .link0_data (link_data_core[0]),
    .link0_ctl  (link_ctl_core[0]),
    .link1_data (link_data_core[1]),
    .link1_ctl  (link_ctl_core[1]),
    .link2_data (link_data_core[2]),
    .link2_ctl  (link_ctl_core[2]),
    .link3_data (link_data_core[3]),
    .link3_ctl  (link_ctl_core[3]),
    .link_clk   (link_clk_core),
    .core_clk   (core_clk_core),
    .rst_n      (rst_n_core),
    .spi_sclk   (spi_sclk_core),
    .spi_cs_n   (spi_cs_n_core),
    .spi_mosi   (spi_mosi_core),
    .spi_miso   (spi_miso_core),
    .test_mode  (test_mode_core),
    .scan_en    (scan_en_core),
    .out0_data  (out_data_core[0]),
    .out0_valid (out_valid_core[0]),
    .out0_clk   (out_clk_core[0]),
    .out1_data  (out_data_core[1]),
    .out1_valid (out_valid_core[1]),
    .out1_clk   (out_clk_core[1])
  );

endmodule
