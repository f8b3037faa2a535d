// Link transmitter replaying one generated stream at the pins
`timescale 1ns/1ps

module link_driver #(
  parameter int INDEX = 0,
  parameter int DEPTH = 262144
) (
  input  logic       link_clk,
  output logic [3:0] data,
  output logic       ctl
);

  localparam realtime QUARTER = 5.0;

  // bit 10 mark, bit 9 error, bit 8 valid, bits 7:0 byte, and 0x800 ends the stream
  logic [11:0] stream [0:DEPTH-1];
  int          length;
  int          position;
  bit          running;
  int          pause_at;
  int          marks;
  realtime     mark_time [1:64];
  logic [15:0] junk;

  // Also called between the parts of a run, with the link stopped
  task automatic load(input string test);
    for (int i = 0; i < DEPTH; i++) begin
      stream[i] = 12'h800;
    end
    $readmemh($sformatf("tests/cases/%s/link%0d.hex", test, INDEX), stream);
    length = 0;
    while (length < DEPTH && !stream[length][11]) begin
      length++;
    end
    position = 0;
    running = 1'b0;
    pause_at = -1;
    marks = 0;
  endtask

  initial begin
    string test;
    if (!$value$plusargs("test=%s", test)) begin
      test = "full_load";
    end
    load(test);
  end

  // Inputs change a quarter period after each edge, with the low nibble and
  // valid for the rising edge, then the high nibble and valid XOR error for the falling one.
  initial begin
    logic [11:0] record;
    data = 4'h0;
    ctl = 1'b0;
    junk = 16'hACE1 ^ 16'(INDEX * 977);
    forever begin
      @(negedge link_clk);
      #(QUARTER);
      if (running && position < length && position != pause_at) begin
        record = stream[position];
        position++;
      end else begin
        junk = {junk[14:0], junk[15] ^ junk[13] ^ junk[12] ^ junk[10]};
        record = {2'b00, junk[11], 1'b0, junk[7:0]};
      end
      data = record[3:0];
      ctl = record[8];
      @(posedge link_clk);
      if (record[10] && marks < 64) begin
        marks++;
        mark_time[marks] = $realtime;
      end
      #(QUARTER);
      data = record[7:4];
      ctl = record[8] ^ record[9];
    end
  end

endmodule
