// Packet parser of one link
// Between packets the parser looks for the sync byte, then checks the four header bytes by their ECC and looks the
// virtual channel up in the context table. A header of a bound context starts a packet whose payload bytes and CRC
// result go to the line FIFO, and a header of an unbound channel is skipped by its word count. After a rejected or
// damaged header, or a cut packet, the parser waits for eight zero bytes in a row and then takes only a header that
// needed no correction and, for a long packet of its context's expected data type, only one with the expected word
// count.
module packet_parser (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hold,
  input  logic        stream_valid,
  input  logic [7:0]  stream_byte,
  input  logic        stream_bad,
  input  logic        stream_gap,
  input  logic        stream_unlock,
  output logic [3:0]  lookup_vc,
  input  logic        lookup_hit,
  input  logic [3:0]  lookup_context,
  input  logic        lookup_has_expected,
  input  logic [15:0] lookup_expected,
  input  logic [5:0]  lookup_expected_dt,
  output logic        pkt_header,
  output logic        pkt_start,
  output logic        pkt_long,
  output logic [3:0]  pkt_ctx,
  output logic [5:0]  pkt_dt,
  output logic [15:0] pkt_wc,
  output logic        pkt_byte_valid,
  output logic [7:0]  pkt_byte,
  output logic        pkt_end,
  output logic        pkt_error,
  output logic        pkt_cut,
  output logic        crc_error,
  output logic        desync,
  output logic [15:0] headers_corrected,
  output logic [15:0] headers_uncorrectable,
  output logic [15:0] packets_unbound,
  output logic        busy_next,
  output logic        counting_zeros_next
);

  localparam logic [7:0] SYNC = 8'hB8;

  typedef enum logic [2:0] {
    IDLE,
    ZEROS,
    ARMED,
    HEADER,
    PAYLOAD,
    CRC_LOW,
    CRC_HIGH
  } state_t;

  state_t      state;
  state_t      state_next;
  logic [1:0]  header_index;
  logic [1:0]  header_index_next;
  logic [23:0] header_bytes;
  logic [23:0] header_bytes_next;
  logic        header_bad;
  logic        header_bad_next;
  logic        packet_bad;
  logic        packet_bad_next;
  logic        first_header;
  logic        first_header_next;
  logic        skipping;
  logic        skipping_next;
  logic [2:0]  zero_count;
  logic [2:0]  zero_count_next;
  logic [15:0] remaining;
  logic [15:0] remaining_next;
  logic [15:0] crc;
  logic [15:0] crc_next;
  logic [15:0] crc_updated;
  logic [7:0]  crc_low;
  logic [7:0]  crc_low_next;
  logic        short_end;
  logic        short_end_next;
  logic        desync_next;

  logic        pkt_start_next;
  logic        pkt_long_next;
  logic [3:0]  pkt_ctx_next;
  logic [5:0]  pkt_dt_next;
  logic [15:0] pkt_wc_next;
  logic        pkt_byte_valid_next;
  logic        pkt_end_next;
  logic        pkt_error_next;
  logic        pkt_cut_next;
  logic        crc_error_next;
  logic        count_corrected;
  logic        count_uncorrectable;
  logic        count_unbound;

  logic [25:0] header_data;
  logic        ecc_corrected;
  logic        ecc_uncorrectable;
  logic [5:0]  header_dt;
  logic [15:0] header_wc;
  logic        header_long;
  logic        expected_mismatch;
  logic        header_reject;
  logic        crc_mismatch;
  logic        cut;
  logic        in_packet;

  // Header check on the fourth header byte
  csi2_header_ecc u_header_ecc (
    .header        ({stream_byte, header_bytes}),
    .data          (header_data),
    .corrected     (ecc_corrected),
    .uncorrectable (ecc_uncorrectable)
  );

  assign header_dt   = header_data[5:0];
  assign header_wc   = header_data[23:8];
  assign header_long = (header_dt[5:4] != 2'b00);
  assign lookup_vc   = {header_data[25:24], header_data[7:6]};

  assign expected_mismatch = header_long & lookup_hit & lookup_has_expected & (header_dt == lookup_expected_dt) &
                             (header_wc != lookup_expected);
  assign header_reject     = ecc_uncorrectable | header_bad | stream_bad |
                             (first_header & (ecc_corrected | expected_mismatch));

  // Payload CRC
  csi2_crc16 u_crc (
    .crc_in  (crc),
    .data    (stream_byte),
    .crc_out (crc_updated)
  );

  assign crc_mismatch = ({stream_byte, crc_low} != crc);

  // Next state
  assign cut       = stream_gap | stream_unlock;
  assign in_packet = (state == HEADER) | (state == PAYLOAD) | (state == CRC_LOW) | (state == CRC_HIGH);

  always_comb begin
    state_next          = state;
    header_index_next   = header_index;
    header_bytes_next   = header_bytes;
    header_bad_next     = header_bad;
    packet_bad_next     = packet_bad;
    first_header_next   = first_header;
    skipping_next       = skipping;
    zero_count_next     = zero_count;
    remaining_next      = remaining;
    crc_next            = crc;
    crc_low_next        = crc_low;
    short_end_next      = 1'b0;
    desync_next         = desync;
    pkt_start_next      = 1'b0;
    pkt_long_next       = pkt_long;
    pkt_ctx_next        = pkt_ctx;
    pkt_dt_next         = pkt_dt;
    pkt_wc_next         = pkt_wc;
    pkt_byte_valid_next = 1'b0;
    pkt_end_next        = 1'b0;
    pkt_error_next      = pkt_error;
    pkt_cut_next        = pkt_cut;
    crc_error_next      = 1'b0;
    count_corrected     = 1'b0;
    count_uncorrectable = 1'b0;
    count_unbound       = 1'b0;

    // A short packet ends in the cycle after its start
    if (short_end) begin
      pkt_end_next   = 1'b1;
      pkt_error_next = packet_bad;
      pkt_cut_next   = 1'b0;
    end

    // A gap event comes with the first byte after the fall, and acts ahead of it
    if (cut) begin
      if (in_packet) begin
        state_next      = ZEROS;
        zero_count_next = '0;
        desync_next     = 1'b1;
        if (state != HEADER && !skipping) begin
          pkt_end_next   = 1'b1;
          pkt_error_next = 1'b1;
          pkt_cut_next   = 1'b1;
        end
      end else if (stream_unlock) begin
        state_next      = ZEROS;
        zero_count_next = '0;
        desync_next     = 1'b1;
      end
    end

    if (stream_valid && cut && (in_packet || stream_unlock)) begin
      if (stream_byte == 8'd0) begin
        zero_count_next = 3'd1;
      end
    end else if (stream_valid) begin
      case (state)
        IDLE,
        ARMED: begin
          if (stream_byte == SYNC) begin
            state_next        = HEADER;
            header_index_next = '0;
            header_bad_next   = 1'b0;
            packet_bad_next   = stream_bad;
            first_header_next = (state == ARMED);
          end
        end

        ZEROS: begin
          if (stream_byte == 8'd0) begin
            zero_count_next = zero_count + 3'd1;
            if (zero_count == 3'd7) begin
              state_next = ARMED;
            end
          end else begin
            zero_count_next = '0;
          end
        end

        HEADER: begin
          header_index_next = header_index + 2'd1;
          header_bad_next   = header_bad | stream_bad;
          if (header_index != 2'd3) begin
            for (int k = 0; k < 3; k++) begin
              if (header_index == 2'(k)) begin
                header_bytes_next[8 * k +: 8] = stream_byte;
              end
            end
          end else if (header_reject) begin
            state_next          = ZEROS;
            zero_count_next     = '0;
            desync_next         = 1'b1;
            count_uncorrectable = 1'b1;
          end else begin
            desync_next     = 1'b0;
            count_corrected = ecc_corrected;
            count_unbound   = ~lookup_hit;
            skipping_next   = ~lookup_hit;
            remaining_next  = header_wc;
            crc_next        = 16'hFFFF;
            if (lookup_hit) begin
              pkt_start_next = 1'b1;
              pkt_long_next  = header_long;
              pkt_ctx_next   = lookup_context;
              pkt_dt_next    = header_dt;
              pkt_wc_next    = header_wc;
            end
            if (!header_long) begin
              state_next     = IDLE;
              short_end_next = lookup_hit;
            end else if (header_wc == 16'd0) begin
              state_next = CRC_LOW;
            end else begin
              state_next = PAYLOAD;
            end
          end
        end

        PAYLOAD: begin
          packet_bad_next     = packet_bad | stream_bad;
          remaining_next      = remaining - 16'd1;
          crc_next            = crc_updated;
          pkt_byte_valid_next = ~skipping;
          if (remaining == 16'd1) begin
            state_next = CRC_LOW;
          end
        end

        CRC_LOW: begin
          packet_bad_next = packet_bad | stream_bad;
          crc_low_next    = stream_byte;
          state_next      = CRC_HIGH;
        end

        CRC_HIGH: begin
          state_next = IDLE;
          if (!skipping) begin
            pkt_end_next   = 1'b1;
            pkt_error_next = packet_bad | stream_bad | crc_mismatch;
            pkt_cut_next   = 1'b0;
            crc_error_next = crc_mismatch;
          end
        end

        default: begin
          state_next = IDLE;
        end
      endcase
    end
  end

  // Clock gate request, one cycle ahead
  // Every pulse needs one more edge to fall again.
  assign busy_next = (state_next == HEADER) | (state_next == PAYLOAD) | (state_next == CRC_LOW) |
                     (state_next == CRC_HIGH) | pkt_start_next | pkt_byte_valid_next | pkt_end_next |
                     short_end_next | crc_error_next;

  assign counting_zeros_next = (state_next == ZEROS);

  // Header warning to the FIFO write side, which opens its gate at least two edges before pkt_start
  assign pkt_header = (state == HEADER);

  // Reset and hold leave the parser desynchronized, like a lock loss, so a lock gained inside a packet never
  // takes payload bytes for a header
  localparam logic [45:0] CLEARED = {ZEROS, 2'd0, 1'b0, 1'b0, 1'b0, 1'b0, 3'd0, 16'd0, 16'd0, 1'b0, 1'b1};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      {state, header_index, header_bad, packet_bad, first_header, skipping, zero_count, remaining, crc, short_end,
       desync} <= CLEARED;
    end else if (hold) begin
      {state, header_index, header_bad, packet_bad, first_header, skipping, zero_count, remaining, crc, short_end,
       desync} <= CLEARED;
    end else begin
      {state, header_index, header_bad, packet_bad, first_header, skipping, zero_count, remaining, crc, short_end,
       desync} <= {state_next, header_index_next, header_bad_next, packet_bad_next, first_header_next, skipping_next,
                   zero_count_next, remaining_next, crc_next, short_end_next, desync_next};
    end
  end

  always_ff @(posedge clk) begin
    header_bytes <= header_bytes_next;
    crc_low      <= crc_low_next;
  end

  // Packet interface
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pkt_start      <= 1'b0;
      pkt_long       <= 1'b0;
      pkt_ctx        <= '0;
      pkt_dt         <= '0;
      pkt_wc         <= '0;
      pkt_byte_valid <= 1'b0;
      pkt_end        <= 1'b0;
      pkt_error      <= 1'b0;
      pkt_cut        <= 1'b0;
      crc_error      <= 1'b0;
    end else if (hold) begin
      pkt_start      <= 1'b0;
      pkt_long       <= 1'b0;
      pkt_ctx        <= '0;
      pkt_dt         <= '0;
      pkt_wc         <= '0;
      pkt_byte_valid <= 1'b0;
      pkt_end        <= 1'b0;
      pkt_error      <= 1'b0;
      pkt_cut        <= 1'b0;
      crc_error      <= 1'b0;
    end else begin
      pkt_start      <= pkt_start_next;
      pkt_long       <= pkt_long_next;
      pkt_ctx        <= pkt_ctx_next;
      pkt_dt         <= pkt_dt_next;
      pkt_wc         <= pkt_wc_next;
      pkt_byte_valid <= pkt_byte_valid_next;
      pkt_end        <= pkt_end_next;
      pkt_error      <= pkt_error_next;
      pkt_cut        <= pkt_cut_next;
      crc_error      <= crc_error_next;
    end
  end

  always_ff @(posedge clk) begin
    pkt_byte <= stream_byte;
  end

  // Header counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      headers_corrected     <= '0;
      headers_uncorrectable <= '0;
      packets_unbound       <= '0;
    end else if (hold) begin
      headers_corrected     <= '0;
      headers_uncorrectable <= '0;
      packets_unbound       <= '0;
    end else begin
      if (count_corrected) begin
        headers_corrected <= headers_corrected + 16'd1;
      end
      if (count_uncorrectable) begin
        headers_uncorrectable <= headers_uncorrectable + 16'd1;
      end
      if (count_unbound) begin
        packets_unbound <= packets_unbound + 16'd1;
      end
    end
  end

endmodule
