// Block aligner of one link
// Valid bytes shift into a ten-byte window, and after every nine bytes the candidate block at the current bit offset
// goes to the decoder. While hunting, a block whose syndrome is not zero moves the boundary one bit later, and 64 zero
// syndromes in a row give lock. While locked, 16 uncorrectable blocks in a 64-block window drop the lock, and the hunt
// carries on from the same boundary.
module block_align (
  input  logic        clk,
  input  logic        status_clk,
  input  logic        rst_n,
  input  logic        hold,
  input  logic        test_enable,
  input  logic        byte_valid,
  input  logic [7:0]  byte_data,
  input  logic        byte_error,
  input  logic        syndrome_zero,
  input  logic        block_corrected,
  input  logic        block_uncorrectable,
  output logic [71:0] block,
  output logic        block_error,
  output logic        block_ready,
  output logic        block_check,
  output logic        locked,
  output logic        deliver,
  output logic        lock_lost,
  output logic [15:0] blocks_corrected,
  output logic [15:0] blocks_uncorrectable,
  output logic [15:0] byte_errors,
  output logic [15:0] lock_losses
);

  logic        window_clk;
  logic [79:1] window;
  logic [9:0]  window_error;
  logic [3:0]  byte_count;
  logic        skip_byte;
  logic [2:0]  offset;
  logic [5:0]  good_count;
  logic [5:0]  window_count;
  logic [3:0]  bad_count;
  logic        slip;
  logic        gain;

  // Byte window, newest byte on top
  // The valid flop of the retimed byte opens the window clock. Bit 0 of the oldest byte is never part of a
  // candidate, so it is not kept.
  clock_gate u_window_gate (
    .clk_in      (clk),
    .enable      (byte_valid),
    .test_enable (test_enable),
    .clk_out     (window_clk)
  );

  always_ff @(posedge window_clk) begin
    window       <= {byte_data, window[79:9]};
    window_error <= {byte_error, window_error[9:1]};
  end

  // Candidate block ending at bit 7 - offset of the newest byte
  always_comb begin
    case (offset)
      3'd0:    block = window[79:8];
      3'd1:    block = window[78:7];
      3'd2:    block = window[77:6];
      3'd3:    block = window[76:5];
      3'd4:    block = window[75:4];
      3'd5:    block = window[74:3];
      3'd6:    block = window[73:2];
      default: block = window[72:1];
    endcase
  end

  assign block_error = (|window_error[9:1]) | ((offset != 3'd0) & window_error[0]);

  // Block timing
  // A slip from offset 0 to offset 7 moves the boundary into the next byte, so one byte is left out of the count.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      byte_count  <= '0;
      skip_byte   <= 1'b0;
      block_ready <= 1'b0;
      block_check <= 1'b0;
    end else if (hold) begin
      byte_count  <= '0;
      skip_byte   <= 1'b0;
      block_ready <= 1'b0;
      block_check <= 1'b0;
    end else begin
      block_ready <= byte_valid & ~skip_byte & (byte_count == 4'd8);
      block_check <= block_ready;
      if (byte_valid) begin
        if (skip_byte) begin
          skip_byte <= 1'b0;
        end else if (byte_count == 4'd8) begin
          byte_count <= '0;
        end else begin
          byte_count <= byte_count + 4'd1;
        end
      end
      if (slip && offset == 3'd0) begin
        skip_byte <= 1'b1;
      end
    end
  end

  // Lock decisions on the block in the decoder
  assign slip      = block_check & ~locked & ~syndrome_zero;
  assign gain      = block_check & ~locked & syndrome_zero & (good_count == 6'd63);
  assign lock_lost = block_check & locked & block_uncorrectable & (bad_count == 4'd15);
  assign deliver   = block_check & (locked ? ~lock_lost : gain);

  always_ff @(posedge status_clk or negedge rst_n) begin
    if (!rst_n) begin
      locked       <= 1'b0;
      offset       <= '0;
      good_count   <= '0;
      window_count <= '0;
      bad_count    <= '0;
    end else if (hold) begin
      locked       <= 1'b0;
      offset       <= '0;
      good_count   <= '0;
      window_count <= '0;
      bad_count    <= '0;
    end else if (block_check) begin
      if (locked) begin
        window_count <= window_count + 6'd1;
        if (lock_lost) begin
          locked     <= 1'b0;
          good_count <= '0;
          bad_count  <= '0;
        end else if (window_count == 6'd63) begin
          bad_count <= '0;
        end else if (block_uncorrectable) begin
          bad_count <= bad_count + 4'd1;
        end
      end else if (syndrome_zero) begin
        good_count <= good_count + 6'd1;
        if (gain) begin
          locked       <= 1'b1;
          window_count <= '0;
          bad_count    <= '0;
        end
      end else begin
        good_count <= '0;
        offset     <= offset - 3'd1;
      end
    end
  end

  // Link counters
  always_ff @(posedge status_clk or negedge rst_n) begin
    if (!rst_n) begin
      blocks_corrected     <= '0;
      blocks_uncorrectable <= '0;
      byte_errors          <= '0;
      lock_losses          <= '0;
    end else if (hold) begin
      blocks_corrected     <= '0;
      blocks_uncorrectable <= '0;
      byte_errors          <= '0;
      lock_losses          <= '0;
    end else begin
      if (block_check && locked && block_corrected) begin
        blocks_corrected <= blocks_corrected + 16'd1;
      end
      if (block_check && locked && block_uncorrectable) begin
        blocks_uncorrectable <= blocks_uncorrectable + 16'd1;
      end
      if (byte_error) begin
        byte_errors <= byte_errors + 16'd1;
      end
      if (lock_lost) begin
        lock_losses <= lock_losses + 16'd1;
      end
    end
  end

endmodule
