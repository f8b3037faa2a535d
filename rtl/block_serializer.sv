// Byte stream from the descrambler to the parser
// The eight data bytes of each block delivered in lock leave one per cycle, byte 0 first, while the decoder holds the
// block. A fall of valid on the link is passed on as a gap event once the bytes of every block completed before it
// have left, so a cut lands at the same place in the stream as on the link, give or take the unfinished block.
module block_serializer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hold,
  input  logic        byte_valid,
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
  logic [2:0] index;
  logic       valid_before;
  logic       gap_pending;
  logic       gap_release;
  logic       unlock_next;
  logic [7:0] next_byte;

  assign next_byte    = block_data[8 * index +: 8];
  assign gap_release  = gap_pending & ~active & ~block_check;
  assign unlock_next  = block_check & lock_lost;
  assign next_valid   = active;
  assign next_nonzero = active & (next_byte != 8'd0);
  assign next_event   = gap_release | unlock_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active        <= 1'b0;
      index         <= '0;
      valid_before  <= 1'b0;
      gap_pending   <= 1'b0;
      stream_valid  <= 1'b0;
      stream_bad    <= 1'b0;
      stream_gap    <= 1'b0;
      stream_unlock <= 1'b0;
    end else if (hold) begin
      active        <= 1'b0;
      index         <= '0;
      valid_before  <= 1'b0;
      gap_pending   <= 1'b0;
      stream_valid  <= 1'b0;
      stream_bad    <= 1'b0;
      stream_gap    <= 1'b0;
      stream_unlock <= 1'b0;
    end else begin
      valid_before <= byte_valid;
      gap_pending  <= (valid_before & ~byte_valid) | (gap_pending & ~gap_release);
      if (block_check) begin
        active <= deliver;
        index  <= '0;
      end else if (active) begin
        index <= index + 3'd1;
        if (index == 3'd7) begin
          active <= 1'b0;
        end
      end
      stream_valid  <= active;
      stream_bad    <= block_uncorrectable;
      stream_gap    <= gap_release;
      stream_unlock <= unlock_next;
    end
  end

  always_ff @(posedge clk) begin
    stream_byte <= next_byte;
  end

endmodule
