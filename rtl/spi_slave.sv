// SPI mode 0 slave with a toggle request toward the register bank
//
// The frame logic runs on spi_sclk gated by spi_cs_n and is cleared while spi_cs_n is high. A read request leaves
// at the 24th rising edge and its answer is loaded into the shift register at the 32nd. A write leaves at the 64th.
// The request toggle, address and write data sit behind a second gate that passes only those two edges and are
// cleared by rst_n alone, so they stay stable until the core acknowledges, even if spi_cs_n rises at once.
module spi_slave (
  input  logic        spi_clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        test_enable,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        req_toggle,
  output logic        req_write,
  output logic [15:0] req_addr,
  output logic [31:0] req_wdata,
  input  logic        ack_toggle,
  input  logic [31:0] ack_rdata
);

  localparam logic [7:0] CMD_WRITE = 8'h02;
  localparam logic [7:0] CMD_READ = 8'h03;

  logic        frame_clear_n;
  logic        frame_clk;
  logic        request_clk;
  logic        request_gate_open;
  logic [6:0]  bit_count;
  logic [31:0] shift;
  logic        read_armed;
  logic        write_armed;
  logic        ack_sync;
  logic        request_free;
  logic [7:0]  command;
  logic [15:0] address;
  logic        at_address_end;
  logic        at_turnaround_end;
  logic        at_frame_end;
  logic [31:0] read_word;
  logic        miso_bit;

  // Frame clear, bypassed in test mode so that scan controls it
  assign frame_clear_n = rst_n & (test_mode | ~spi_cs_n);

  // The chip-select gate stops the frame logic while another slave on the bus is addressed. spi_cs_n settles
  // half a clock ahead of the first rising edge, so it can drive the gate directly.
  clock_gate u_frame_gate (
    .clk_in      (spi_clk),
    .enable      (~spi_cs_n),
    .test_enable (test_enable),
    .clk_out     (frame_clk)
  );

  clock_gate u_request_gate (
    .clk_in      (spi_clk),
    .enable      (request_gate_open),
    .test_enable (test_enable),
    .clk_out     (request_clk)
  );

  sync_2ff u_ack_sync (
    .clk   (frame_clk),
    .rst_n (rst_n),
    .d     (ack_toggle),
    .q     (ack_sync)
  );

  // Frame decode
  assign command = shift[22:15];
  assign address = {shift[14:0], spi_mosi};
  assign at_address_end = bit_count == 7'd23;
  assign at_turnaround_end = bit_count == 7'd31;
  assign at_frame_end = bit_count == 7'd63;
  assign request_free = ack_sync == req_toggle;

  // A read the core has not answered by the end of the turnaround returns zero
  assign read_word = request_free ? ack_rdata : 32'h0;

  // Bit counter, stops after the 64th clock
  always_ff @(posedge frame_clk or negedge frame_clear_n) begin
    if (!frame_clear_n) begin
      bit_count <= 7'd0;
    end else if (!bit_count[6]) begin
      bit_count <= bit_count + 7'd1;
    end
  end

  // Shift register
  always_ff @(posedge frame_clk or negedge frame_clear_n) begin
    if (!frame_clear_n) begin
      shift <= 32'h0;
    end else if (at_turnaround_end && read_armed) begin
      shift <= read_word;
    end else begin
      shift <= {shift[30:0], spi_mosi};
    end
  end

  // Frame type, taken only while no earlier request is open
  always_ff @(posedge frame_clk or negedge frame_clear_n) begin
    if (!frame_clear_n) begin
      read_armed <= 1'b0;
      write_armed <= 1'b0;
    end else if (at_address_end && request_free) begin
      read_armed <= command == CMD_READ;
      write_armed <= command == CMD_WRITE;
    end
  end

  // Opens the request gate for the 24th and the 64th rising edge
  always_ff @(posedge frame_clk or negedge frame_clear_n) begin
    if (!frame_clear_n) begin
      request_gate_open <= 1'b0;
    end else begin
      request_gate_open <= (bit_count == 7'd22) | ((bit_count == 7'd62) & write_armed);
    end
  end

  // Request registers
  always_ff @(posedge request_clk or negedge rst_n) begin
    if (!rst_n) begin
      req_write <= 1'b0;
      req_addr <= 16'h0;
    end else if (at_address_end && request_free && (command == CMD_READ || command == CMD_WRITE)) begin
      req_write <= command == CMD_WRITE;
      req_addr <= address;
    end
  end

  always_ff @(posedge request_clk or negedge rst_n) begin
    if (!rst_n) begin
      req_wdata <= 32'h0;
    end else if (at_frame_end && write_armed) begin
      req_wdata <= {shift[30:0], spi_mosi};
    end
  end

  always_ff @(posedge request_clk or negedge rst_n) begin
    if (!rst_n) begin
      req_toggle <= 1'b0;
    end else if (at_address_end && request_free && command == CMD_READ) begin
      req_toggle <= ~req_toggle;
    end else if (at_frame_end && write_armed) begin
      req_toggle <= ~req_toggle;
    end
  end

  // Read data leaves on the falling edge, from the flop beside the pad
  assign miso_bit = read_armed & (bit_count[6:5] == 2'b01) & shift[31];

  always_ff @(negedge frame_clk or negedge frame_clear_n) begin
    if (!frame_clear_n) begin
      spi_miso <= 1'b0;
    end else begin
      spi_miso <= miso_bit;
    end
  end

endmodule
