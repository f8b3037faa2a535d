// CSI-2 payload CRC-16, one byte per step
// The polynomial x^16 + x^12 + x^5 + 1 runs least significant bit first, so the register shifts right with the
// reflected constant 0x8408.
module csi2_crc16 (
  input  logic [15:0] crc_in,
  input  logic [7:0]  data,
  output logic [15:0] crc_out
);

  always_comb begin
    crc_out = crc_in;
    for (int i = 0; i < 8; i++) begin
      if (crc_out[0] ^ data[i]) begin
        crc_out = (crc_out >> 1) ^ 16'h8408;
      end else begin
        crc_out = crc_out >> 1;
      end
    end
  end

endmodule
