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

  function automatic logic [5:0] column(input logic [4:0] index);
    case (index)
      5'd0:  column = 6'h07;
      5'd1:  column = 6'h0B;
      5'd2:  column = 6'h0D;
      5'd3:  column = 6'h0E;
      5'd4:  column = 6'h13;
      5'd5:  column = 6'h15;
      5'd6:  column = 6'h16;
      5'd7:  column = 6'h19;
      5'd8:  column = 6'h1A;
      5'd9:  column = 6'h1C;
      5'd10: column = 6'h23;
      5'd11: column = 6'h25;
      5'd12: column = 6'h26;
      5'd13: column = 6'h29;
      5'd14: column = 6'h2A;
      5'd15: column = 6'h2C;
      5'd16: column = 6'h31;
      5'd17: column = 6'h32;
      5'd18: column = 6'h34;
      5'd19: column = 6'h38;
      5'd20: column = 6'h1F;
      5'd21: column = 6'h2F;
      5'd22: column = 6'h37;
      5'd23: column = 6'h3B;
      5'd24: column = 6'h3D;
      default: column = 6'h3E;
    endcase
  endfunction

  assign covered = {header[31:30], header[23:0]};

  // Syndrome
  always_comb begin
    check = '0;
    for (int i = 0; i < 26; i++) begin
      if (covered[i]) begin
        check = check ^ column(5'(i));
      end
    end
  end

  assign syndrome = header[29:24] ^ check;

  // Classification and correction
  always_comb begin
    for (int i = 0; i < 26; i++) begin
      data_match[i] = (syndrome == column(5'(i)));
    end
  end

  assign check_match   = (syndrome != 6'd0) & ((syndrome & (syndrome - 6'd1)) == 6'd0);
  assign single        = (|data_match) | check_match;
  assign corrected     = single;
  assign uncorrectable = (syndrome != 6'd0) & ~single;
  assign data          = covered ^ data_match;

endmodule
