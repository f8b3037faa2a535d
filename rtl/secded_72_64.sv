// Hsiao (72,64) decoder of one link block
// The block register loads on the block clock only, so the syndrome and correction logic switches once a block. A
// syndrome equal to a data column inverts that bit, one equal to a check column needs no data change, and any other
// non-zero syndrome, or a byte flagged by the front end, makes the block uncorrectable and leaves its data as received.
module secded_72_64 (
  input  logic        clk,
  input  logic [71:0] block,
  input  logic        block_error,
  output logic [63:0] data,
  output logic        syndrome_zero,
  output logic        corrected,
  output logic        uncorrectable
);

  logic [71:0] received;
  logic        received_error;
  logic [7:0]  check;
  logic [7:0]  syndrome;
  logic [63:0] data_match;
  logic        check_match;
  logic        single;

  // Parity-check columns of the data bits
  // Bits 0 to 55 take the three-of-eight patterns and bits 56 to 63 the first five-of-eight patterns, each in
  // lexicographic order of their set bits.
  function automatic logic [7:0] column(input logic [5:0] index);
    case (index)
      6'd0:  column = 8'h07;
      6'd1:  column = 8'h0B;
      6'd2:  column = 8'h13;
      6'd3:  column = 8'h23;
      6'd4:  column = 8'h43;
      6'd5:  column = 8'h83;
      6'd6:  column = 8'h0D;
      6'd7:  column = 8'h15;
      6'd8:  column = 8'h25;
      6'd9:  column = 8'h45;
      6'd10: column = 8'h85;
      6'd11: column = 8'h19;
      6'd12: column = 8'h29;
      6'd13: column = 8'h49;
      6'd14: column = 8'h89;
      6'd15: column = 8'h31;
      6'd16: column = 8'h51;
      6'd17: column = 8'h91;
      6'd18: column = 8'h61;
      6'd19: column = 8'hA1;
      6'd20: column = 8'hC1;
      6'd21: column = 8'h0E;
      6'd22: column = 8'h16;
      6'd23: column = 8'h26;
      6'd24: column = 8'h46;
      6'd25: column = 8'h86;
      6'd26: column = 8'h1A;
      6'd27: column = 8'h2A;
      6'd28: column = 8'h4A;
      6'd29: column = 8'h8A;
      6'd30: column = 8'h32;
      6'd31: column = 8'h52;
      6'd32: column = 8'h92;
      6'd33: column = 8'h62;
      6'd34: column = 8'hA2;
      6'd35: column = 8'hC2;
      6'd36: column = 8'h1C;
      6'd37: column = 8'h2C;
      6'd38: column = 8'h4C;
      6'd39: column = 8'h8C;
      6'd40: column = 8'h34;
      6'd41: column = 8'h54;
      6'd42: column = 8'h94;
      6'd43: column = 8'h64;
      6'd44: column = 8'hA4;
      6'd45: column = 8'hC4;
      6'd46: column = 8'h38;
      6'd47: column = 8'h58;
      6'd48: column = 8'h98;
      6'd49: column = 8'h68;
      6'd50: column = 8'hA8;
      6'd51: column = 8'hC8;
      6'd52: column = 8'h70;
      6'd53: column = 8'hB0;
      6'd54: column = 8'hD0;
      6'd55: column = 8'hE0;
      6'd56: column = 8'h1F;
      6'd57: column = 8'h2F;
      6'd58: column = 8'h4F;
      6'd59: column = 8'h8F;
      6'd60: column = 8'h37;
      6'd61: column = 8'h57;
      6'd62: column = 8'h97;
      default: column = 8'h67;
    endcase
  endfunction

  always_ff @(posedge clk) begin
    received       <= block;
    received_error <= block_error;
  end

  // Syndrome
  always_comb begin
    check = '0;
    for (int i = 0; i < 64; i++) begin
      if (received[i]) begin
        check = check ^ column(6'(i));
      end
    end
  end

  assign syndrome = received[71:64] ^ check;

  // Classification and correction
  always_comb begin
    for (int i = 0; i < 64; i++) begin
      data_match[i] = (syndrome == column(6'(i)));
    end
  end

  assign check_match   = (syndrome != 8'd0) & ((syndrome & (syndrome - 8'd1)) == 8'd0);
  assign single        = (|data_match) | check_match;
  assign syndrome_zero = (syndrome == 8'd0);
  assign corrected     = ~received_error & single;
  assign uncorrectable = received_error | (~syndrome_zero & ~single);
  assign data          = received[63:0] ^ (data_match & {64{~received_error}});

endmodule
