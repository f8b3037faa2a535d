// Block aligner of one link
// Valid bytes go round a ring of ten byte slots, and only the slot being written is clocked. After every nine bytes the
// candidate block at the current bit offset is rotated out of the ring and goes to the decoder. While hunting, a block
// whose syndrome is not zero moves the boundary one bit later, and 64 zero syndromes in a row give lock. While locked,
// 16 uncorrectable blocks in a 64-block window drop the lock, and the hunt carries on from the same boundary.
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
  output logic [3:0]  byte_count,
  output logic [15:0] blocks_corrected,
  output logic [15:0] blocks_uncorrectable,
  output logic [15:0] byte_errors,
  output logic [15:0] lock_losses
);

  logic        window_clk;
  logic [9:0]  slot_clk;
  logic [9:0]  slot_select;
  logic [9:0]  slot_next;
  logic [9:0][8:0] ring;
  logic [3:0]  oldest;
  logic [3:0]  oldest_next;
  logic [6:0]  rotation;
  logic [6:0]  shift;
  logic [79:0] stage [8];
  logic [9:0]  ring_error;
  logic        oldest_error;
  logic        other_error;
  logic        strobe;
  logic        skip_byte;
  logic [2:0]  offset;
  logic [5:0]  good_count;
  logic [5:0]  window_count;
  logic [3:0]  bad_count;
  logic        slip;
  logic        gain;

  // Byte ring
  // The valid flop of the retimed byte opens the ring clock, and the one-hot slot select, which moves on every valid
  // byte, opens the clock of the one slot that takes it.
  clock_gate u_window_gate (
    .clk_in      (clk),
    .enable      (byte_valid),
    .test_enable (test_enable),
    .clk_out     (window_clk)
  );

  assign slot_next = {slot_select[8:0], slot_select[9]};

  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_select <= 10'd1;
    end else begin
      slot_select <= slot_next;
    end
  end

  for (genvar slot = 0; slot < 10; slot++) begin : g_slot
    clock_gate u_slot_gate (
      .clk_in      (window_clk),
      .enable      (slot_select[slot]),
      .test_enable (test_enable),
      .clk_out     (slot_clk[slot])
    );

    logic [8:0] held;

    always_ff @(posedge slot_clk[slot]) begin
      held <= {byte_error, byte_data};
    end

    assign ring[slot] = held;
  end

  // Rotator select, loaded with the strobe byte
  // It names the oldest slot, the one after the slot the strobe byte goes into. Between strobes it holds, so only the
  // slot being overwritten switches through the rotator.
  assign strobe = byte_valid & ~skip_byte & (byte_count == 4'd8);

  assign oldest_next[0] = slot_next[1] | slot_next[3] | slot_next[5] | slot_next[7] | slot_next[9];
  assign oldest_next[1] = slot_next[2] | slot_next[3] | slot_next[6] | slot_next[7];
  assign oldest_next[2] = slot_next[4] | slot_next[5] | slot_next[6] | slot_next[7];
  assign oldest_next[3] = slot_next[8] | slot_next[9];

  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      oldest <= 4'd0;
    end else if (strobe) begin
      oldest <= oldest_next;
    end
  end

  // Candidate block
  // The ring's bits are rotated once, by the bit position of the candidate's first bit, which is eight bits above the
  // oldest slot's first bit less the offset. The rotation and both selects only change with the strobe and a slip.
  assign rotation = {oldest, 3'b000} + {3'b000, 4'd8 - {1'b0, offset}};
  assign shift = (rotation == 7'd80) ? 7'd0 : rotation;

  always_comb begin
    for (int slot = 0; slot < 10; slot++) begin
      stage[0][8 * slot +: 8] = ring[slot][7:0];
      ring_error[slot] = ring[slot][8];
    end
    for (int step = 0; step < 7; step++) begin
      for (int position = 0; position < 80; position++) begin
        if (shift[step]) begin
          stage[step+1][position] = stage[step][(position + (1 << step)) % 80];
        end else begin
          stage[step+1][position] = stage[step][position];
        end
      end
    end
  end

  assign block = stage[7][71:0];

  // Bit 0 of the oldest byte is never part of a candidate, nor is its error flag at offset 0
  assign oldest_error = ring_error[oldest];
  assign other_error = |(ring_error & ~(10'd1 << oldest));
  assign block_error = other_error | ((offset != 3'd0) & oldest_error);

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
      block_ready <= strobe;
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
