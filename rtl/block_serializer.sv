// Byte stream from the descrambler to the parser
// The eight data bytes of each block delivered in lock leave one per cycle, byte 0 first, while the decoder holds the
// block. A fall of valid on the link is marked in the block being received at the count of its data bytes already
// in, and the mark goes out as a gap event with the first byte after it, or after byte 7 for a fall in the check
// bits, so the parser sees the cut at the same place in the stream as on the link.
// Zero bytes are not loaded. A flop works out one cycle ahead whether the next byte is a nonzero one, opens the byte
// clock for it, and forces the output byte to zero otherwise.
module block_serializer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hold,
  input  logic        test_enable,
  input  logic        byte_valid,
  input  logic [3:0]  byte_count,
  input  logic        block_ready,
  input  logic        block_check,
  input  logic        deliver,
  input  logic        lock_lost,
  input  logic        block_uncorrectable,
  input  logic [63:0] block_data,
  output logic        stream_valid,
  output logic [7:0]  stream_byte,
  output logic        stream_bad,
  output logic        stream_gap,
  output logic        stream_unlock,
  output logic        next_valid,
  output logic        next_nonzero,
  output logic        next_event
);

  logic       active;
  logic       active_next;
  logic [2:0] index;
  logic [2:0] index_next;
  logic       nonzero_ahead;
  logic       nonzero_ahead_next;
  logic       stream_nonzero;
  logic       byte_clk;
  logic [7:0] held_byte;
  logic       valid_before;
  logic       fall;
  logic       gap_clk;
  logic [7:0] rx_marks;
  logic [7:0] block_marks;
  logic       gap_after;
  logic       gap_next;
  logic       unlock_next;
  logic [7:0] next_byte;

  assign next_byte    = block_data[8 * index +: 8];
  assign unlock_next  = block_check & lock_lost;
  assign next_valid   = active;
  assign next_nonzero = nonzero_ahead;
  assign next_event   = gap_next | unlock_next;

  // Gap marks
  // Bit j of a block's marks stands for a fall after its data byte j. A fall seen with the byte count at zero came
  // after the block's check bits, and that block has just left the ring, so the mark goes straight into its set.
  assign fall = valid_before & ~byte_valid;

  clock_gate u_gap_gate (
    .clk_in      (clk),
    .enable      (fall | (block_ready & ((rx_marks != 8'd0) | (block_marks != 8'd0)))),
    .test_enable (test_enable),
    .clk_out     (gap_clk)
  );

  always_ff @(posedge gap_clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_marks    <= '0;
      block_marks <= '0;
    end else if (block_ready) begin
      rx_marks    <= '0;
      block_marks <= rx_marks | {fall & (byte_count == 4'd0), 7'd0};
    end else if (fall && byte_count != 4'd0) begin
      rx_marks[byte_count - 4'd1] <= 1'b1;
    end
  end

  // The block's marks are read while its bytes go out, and the next block's replace them only at its block_ready,
  // which comes no earlier than the cycle of byte 7.
  assign gap_next = (active & (index != 3'd0) & block_marks[index - 3'd1]) | gap_after;

  always_comb begin
    active_next = active;
    index_next  = index;
    if (hold) begin
      active_next = 1'b0;
      index_next  = '0;
    end else if (block_check) begin
      active_next = deliver;
      index_next  = '0;
    end else if (active) begin
      index_next = index + 3'd1;
      if (index == 3'd7) begin
        active_next = 1'b0;
      end
    end
  end

  // The decoder only loads a new block while no byte is going out, so the block seen here one cycle ahead is the one
  // the next byte comes from.
  assign nonzero_ahead_next = active_next & (block_data[8 * index_next +: 8] != 8'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      nonzero_ahead  <= 1'b0;
      stream_nonzero <= 1'b0;
    end else begin
      nonzero_ahead  <= nonzero_ahead_next;
      stream_nonzero <= nonzero_ahead;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active        <= 1'b0;
      index         <= '0;
      valid_before  <= 1'b0;
      gap_after     <= 1'b0;
      stream_valid  <= 1'b0;
      stream_bad    <= 1'b0;
      stream_gap    <= 1'b0;
      stream_unlock <= 1'b0;
    end else if (hold) begin
      active        <= 1'b0;
      index         <= '0;
      valid_before  <= 1'b0;
      gap_after     <= 1'b0;
      stream_valid  <= 1'b0;
      stream_bad    <= 1'b0;
      stream_gap    <= 1'b0;
      stream_unlock <= 1'b0;
    end else begin
      active        <= active_next;
      index         <= index_next;
      valid_before  <= byte_valid;
      gap_after     <= active & (index == 3'd7) & block_marks[7];
      stream_valid  <= active;
      stream_bad    <= block_uncorrectable;
      stream_gap    <= gap_next;
      stream_unlock <= unlock_next;
    end
  end

  // Byte register
  clock_gate u_byte_gate (
    .clk_in      (clk),
    .enable      (nonzero_ahead),
    .test_enable (test_enable),
    .clk_out     (byte_clk)
  );

  always_ff @(posedge byte_clk) begin
    held_byte <= next_byte;
  end

  assign stream_byte = held_byte & {8{stream_nonzero}};

endmodule
