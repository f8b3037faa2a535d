// CSI-2 payload CRC-16, one byte per step, least significant bit first
module payload_crc16 (
  input  logic [15:0] crc_in,
  input  logic [7:0]  data,
  output logic [15:0] crc_out
);

  logic feedback;

  always_comb begin
    crc_out = crc_in;
    for (int index = 0; index < 8; index++) begin
      feedback = crc_out[0] ^ data[index];
      crc_out = crc_out >> 1;
      if (feedback) begin
        crc_out = crc_out ^ 16'h8408;
      end
    end
  end

endmodule
