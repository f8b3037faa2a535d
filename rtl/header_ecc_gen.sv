// CSI-2 packet header ECC over 24 header bits and VC[3:2]
module header_ecc_gen (
  input  logic [25:0] data,
  output logic [5:0]  ecc
);

  // Syndrome columns, six bits per data bit, D25 first
  localparam logic [155:0] COLUMNS = {
    6'h3E, 6'h3D,
    6'h3B, 6'h37, 6'h2F, 6'h1F, 6'h38, 6'h34, 6'h32, 6'h31,
    6'h2C, 6'h2A, 6'h29, 6'h26, 6'h25, 6'h23, 6'h1C, 6'h1A,
    6'h19, 6'h16, 6'h15, 6'h13, 6'h0E, 6'h0D, 6'h0B, 6'h07
  };

  always_comb begin
    ecc = 6'h00;
    for (int index = 0; index < 26; index++) begin
      if (data[index]) begin
        ecc = ecc ^ COLUMNS[index*6+:6];
      end
    end
  end

endmodule
