// SPI mode 0 master at 10 MHz
`timescale 1ns/1ps

module spi_master (
  output logic sclk,
  output logic cs_n,
  output logic mosi,
  input  logic miso
);

  localparam realtime HALF = 50.0;
  localparam realtime CS_GAP = 100.0;

  int errors;

  // spi_cs_n rises at 10 ns, together with the fall of rst_n, so the SPI shift logic's
  // reset sees an edge in simulation
  initial begin
    sclk = 1'b0;
    cs_n = 1'b0;
    mosi = 1'b0;
    errors = 0;
    #(10.0);
    cs_n = 1'b1;
  end

  // One frame of up to 64 clocks. With cs_at_fall, spi_cs_n rises together with
  // the falling edge after the last clock instead of half a period later.
  task automatic frame(input logic [7:0] command, input logic [15:0] address, input logic [31:0] write_data,
                       input int clocks, input bit cs_at_fall, output logic [31:0] read_data);
    logic [63:0] bits;
    bit quiet_failed;
    bits = {command, address, 8'h00, write_data};
    read_data = '0;
    quiet_failed = 1'b0;
    if (miso !== 1'b0) begin
      errors++;
      $error("spi_miso is %b while spi_cs_n is high", miso);
    end
    cs_n = 1'b0;
    mosi = bits[63];
    #(HALF);
    for (int k = 1; k <= clocks; k++) begin
      sclk = 1'b1;
      if (k > 32) begin
        read_data = {read_data[30:0], miso};
      end else if (miso !== 1'b0 && !quiet_failed) begin
        quiet_failed = 1'b1;
        errors++;
        $error("spi_miso is %b at clock %0d of a frame, before the read data", miso, k);
      end
      #(HALF);
      sclk = 1'b0;
      if (k == clocks && cs_at_fall) begin
        cs_n = 1'b1;
      end
      if (k < 64) begin
        mosi = bits[63 - k];
      end
      #(HALF);
    end
    cs_n = 1'b1;
    mosi = 1'b0;
    #(CS_GAP);
  endtask

  task automatic write(input logic [15:0] address, input logic [31:0] value);
    logic [31:0] unused;
    frame(8'h02, address, value, 64, 1'b0, unused);
  endtask

  task automatic read(input logic [15:0] address, output logic [31:0] value);
    frame(8'h03, address, 32'h0, 64, 1'b0, value);
  endtask

endmodule
