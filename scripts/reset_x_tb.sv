// Four-state reset test of the chip netlist: no control output may be unknown after rst_n is released
`timescale 1ns/1ps

module reset_x_tb;

  localparam realtime RESET_NS = 1000.0;
  localparam realtime CHECK_NS = 8000.0;
  localparam [31:0] CHIP_ID = 32'h414E4401;

  reg        core_clk = 1'b0;
  reg        link_clk = 1'b0;
  reg        rst_n = 1'b1;
  reg        spi_sclk = 1'b0;
  reg        spi_cs_n = 1'b1;
  reg        spi_mosi = 1'b0;
  reg  [3:0] link_data = 4'h0;
  reg        link_ctl = 1'b0;
  wire       spi_miso;
  wire [7:0] out0_data;
  wire       out0_valid;
  wire       out0_clk;
  wire [7:0] out1_data;
  wire       out1_valid;
  wire       out1_clk;

  reg        checking = 1'b0;
  integer    unknowns = 0;
  reg [31:0] read_data;

  andover_chip dut (
    .link0_data(link_data),
    .link0_ctl (link_ctl),
    .link1_data(link_data),
    .link1_ctl (link_ctl),
    .link2_data(link_data),
    .link2_ctl (link_ctl),
    .link3_data(link_data),
    .link3_ctl (link_ctl),
    .link_clk  (link_clk),
    .core_clk  (core_clk),
    .rst_n     (rst_n),
    .spi_sclk  (spi_sclk),
    .spi_cs_n  (spi_cs_n),
    .spi_mosi  (spi_mosi),
    .spi_miso  (spi_miso),
    .test_mode (1'b0),
    .scan_en   (1'b0),
    .out0_data (out0_data),
    .out0_valid(out0_valid),
    .out0_clk  (out0_clk),
    .out1_data (out1_data),
    .out1_valid(out1_valid),
    .out1_clk  (out1_clk)
  );

  always #5.0 core_clk = ~core_clk;

  initial begin
    #3.7;
    forever #10.0 link_clk = ~link_clk;
  end

  // Sample on every change and on every core clock, so an output stuck at X is seen too
  task check_outputs;
    begin
      if ((^{out0_valid, out1_valid, out0_clk, out1_clk, spi_miso}) === 1'bx) begin
        unknowns = unknowns + 1;
        if (unknowns <= 10) begin
          $display("X at %0.1f ns: out0_valid %b out1_valid %b out0_clk %b out1_clk %b spi_miso %b", $realtime,
                   out0_valid, out1_valid, out0_clk, out1_clk, spi_miso);
        end
      end
    end
  endtask

  always @(out0_valid or out1_valid or out0_clk or out1_clk or spi_miso) begin
    if (checking) begin
      check_outputs;
    end
  end

  always @(posedge core_clk or negedge core_clk) begin
    if (checking) begin
      check_outputs;
    end
  end

  // SPI mode 0 read of CHIP_ID, so spi_miso is driven by its shift register once
  task spi_read(input [15:0] address, output [31:0] data);
    reg [63:0] frame;
    integer k;
    begin
      frame = {8'h03, address, 8'h00, 32'h0};
      data = 32'h0;
      spi_cs_n = 1'b0;
      spi_mosi = frame[63];
      #50.0;
      for (k = 1; k <= 64; k = k + 1) begin
        spi_sclk = 1'b1;
        if (k > 32) begin
          data = {data[30:0], spi_miso};
        end
        #50.0;
        spi_sclk = 1'b0;
        if (k < 64) begin
          spi_mosi = frame[63 - k];
        end
        #50.0;
      end
      spi_cs_n = 1'b1;
      spi_mosi = 1'b0;
    end
  endtask

  initial begin
    #10.0;
    rst_n = 1'b0;
    #(RESET_NS);
    rst_n = 1'b1;
    checking = 1'b1;
    check_outputs;
    fork
      begin
        #1000.0;
        spi_read(16'h0000, read_data);
      end
      #(CHECK_NS);
    join
    checking = 1'b0;
    if (read_data !== CHIP_ID) begin
      $display("CHIP_ID reads %h, expected %h", read_data, CHIP_ID);
    end
    $display("%0d unknown samples on the control outputs in %0.1f us after reset", unknowns, CHECK_NS / 1000.0);
    if (unknowns == 0 && read_data === CHIP_ID) begin
      $display("RESET X CHECK PASS");
    end else begin
      $display("RESET X CHECK FAIL");
    end
    $finish;
  end

endmodule
