// CSI-2 packet header ECC check with 4-bit virtual channels
// The 26 covered bits are the data identifier, the word count and VC[3:2] from bits 7:6 of the ECC byte. A syndrome
// equal to a data column corrects that bit, a single-bit syndrome is an error in the ECC itself, and anything else
// rejects the header.
module csi2_header_ecc (
  input  logic [31:0] header,
  output logic [25:0] data,
  output logic        corrected,
  output logic        uncorrectable
);

  logic [25:0] covered;
  logic [5:0]  check;
  logic [5:0]  syndrome;
  logic [25:0] data_match;
  logic        check_match;
  logic        single;

  logic [5:0]  columns [26];

  // Each data bit's syndrome column is the ECC of that bit alone
  for (genvar bit_index = 0; bit_index < 26; bit_index++) begin : g_column
    header_ecc_gen u_column (
      .data (26'd1 << bit_index),
      .ecc  (columns[bit_index])
    );
  end

  assign covered = {header[31:30], header[23:0]};

  // Syndrome
  header_ecc_gen u_check (
    .data (covered),
    .ecc  (check)
  );

  assign syndrome = header[29:24] ^ check;

  // Classification and correction
  always_comb begin
    for (int i = 0; i < 26; i++) begin
      data_match[i] = (syndrome == columns[i]);
    end
  end

  assign check_match   = (syndrome != 6'd0) & ((syndrome & (syndrome - 6'd1)) == 6'd0);
  assign single        = (|data_match) | check_match;
  assign corrected     = single;
  assign uncorrectable = (syndrome != 6'd0) & ~single;
  assign data          = covered ^ data_match;

endmodule
