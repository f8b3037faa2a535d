// Link receiver: capture, block alignment and correction, descrambling, packet parsing and contexts of one link
// Only capture, the aligner's byte count, the serializer's control, the request synchronizer and the gate enables run
// on the receiver clock itself. The byte window opens on each valid byte, the decoder and descrambler once a block, the
// status gate (lock state and link counters) on block checks, errors and requests, the register gate (register port
// and bindings) on the status edges of a pending request, the parser gate while the parser has work, and each
// context's gate on its own updates. Every enable is decided by flops one cycle ahead.
module link_rx #(
  parameter int VC_CONTEXTS = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hold,
  input  logic        test_enable,
  input  logic [3:0]  pin_data,
  input  logic        pin_ctl,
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
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  input  logic [15:0] overflow_count
);

  logic        block_clk;
  logic        status_clk;
  logic        parser_clk;
  logic        register_clk;
  logic        status_enable;
  logic        parser_enable;
  logic        register_enable;

  logic        byte_valid;
  logic [7:0]  byte_data;
  logic        byte_error;
  logic        error_next;

  logic [71:0] block;
  logic        block_error;
  logic        block_ready;
  logic        block_check;
  logic [3:0]  byte_count;
  logic        locked;
  logic        deliver;
  logic        lock_lost;
  logic [15:0] blocks_corrected;
  logic [15:0] blocks_uncorrectable;
  logic [15:0] byte_errors;
  logic [15:0] lock_losses;

  logic [63:0] corrected_data;
  logic        syndrome_zero;
  logic        block_corrected;
  logic        block_uncorrectable;
  logic [63:0] block_data;

  logic        stream_valid;
  logic [7:0]  stream_byte;
  logic        stream_bad;
  logic        stream_gap;
  logic        stream_unlock;
  logic        stream_valid_next;
  logic        stream_nonzero_next;
  logic        stream_event_next;

  logic [3:0]  lookup_vc;
  logic        lookup_hit;
  logic [3:0]  lookup_context;
  logic        lookup_has_expected;
  logic [15:0] lookup_expected;
  logic [5:0]  lookup_expected_dt;
  logic        crc_error;
  logic        desync;
  logic [15:0] headers_corrected;
  logic [15:0] headers_uncorrectable;
  logic [15:0] packets_unbound;
  logic        parser_busy_next;
  logic        counting_zeros_next;

  logic        register_pending;
  logic        bind_write;
  logic [31:0] context_bind;
  logic [31:0] context_frame;
  logic [31:0] context_errors;

  // Clock gates
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_enable <= 1'b0;
      parser_enable <= 1'b0;
    end else begin
      status_enable <= hold | block_ready | error_next | register_pending;
      parser_enable <= hold | parser_busy_next | stream_nonzero_next | stream_event_next |
                       (stream_valid_next & counting_zeros_next);
    end
  end

  clock_gate u_block_gate (
    .clk_in      (clk),
    .enable      (block_ready),
    .test_enable (test_enable),
    .clk_out     (block_clk)
  );

  clock_gate u_status_gate (
    .clk_in      (clk),
    .enable      (status_enable),
    .test_enable (test_enable),
    .clk_out     (status_clk)
  );

  clock_gate u_parser_gate (
    .clk_in      (clk),
    .enable      (parser_enable),
    .test_enable (test_enable),
    .clk_out     (parser_clk)
  );

  // The register port and the bindings only change while a request is pending, so their gate takes the status
  // enable only for those cycles.
  assign register_enable = status_enable & register_pending;

  clock_gate u_register_gate (
    .clk_in      (clk),
    .enable      (register_enable),
    .test_enable (test_enable),
    .clk_out     (register_clk)
  );

  // Line side
  link_capture u_capture (
    .clk        (clk),
    .rst_n      (rst_n),
    .hold       (hold),
    .pin_data   (pin_data),
    .pin_ctl    (pin_ctl),
    .byte_valid (byte_valid),
    .byte_data  (byte_data),
    .byte_error (byte_error),
    .error_next (error_next)
  );

  block_align u_align (
    .clk                  (clk),
    .status_clk           (status_clk),
    .rst_n                (rst_n),
    .hold                 (hold),
    .test_enable          (test_enable),
    .byte_valid           (byte_valid),
    .byte_data            (byte_data),
    .byte_error           (byte_error),
    .syndrome_zero        (syndrome_zero),
    .block_corrected      (block_corrected),
    .block_uncorrectable  (block_uncorrectable),
    .block                (block),
    .block_error          (block_error),
    .block_ready          (block_ready),
    .block_check          (block_check),
    .locked               (locked),
    .deliver              (deliver),
    .lock_lost            (lock_lost),
    .byte_count           (byte_count),
    .blocks_corrected     (blocks_corrected),
    .blocks_uncorrectable (blocks_uncorrectable),
    .byte_errors          (byte_errors),
    .lock_losses          (lock_losses)
  );

  secded_72_64 u_decoder (
    .clk           (block_clk),
    .block         (block),
    .block_error   (block_error),
    .data          (corrected_data),
    .syndrome_zero (syndrome_zero),
    .corrected     (block_corrected),
    .uncorrectable (block_uncorrectable)
  );

  descrambler u_descrambler (
    .clk       (block_clk),
    .scrambled (corrected_data),
    .data      (block_data)
  );

  block_serializer u_serializer (
    .clk                 (clk),
    .rst_n               (rst_n),
    .hold                (hold),
    .test_enable         (test_enable),
    .byte_valid          (byte_valid),
    .byte_count          (byte_count),
    .block_ready         (block_ready),
    .block_check         (block_check),
    .deliver             (deliver),
    .lock_lost           (lock_lost),
    .block_uncorrectable (block_uncorrectable),
    .block_data          (block_data),
    .stream_valid        (stream_valid),
    .stream_byte         (stream_byte),
    .stream_bad          (stream_bad),
    .stream_gap          (stream_gap),
    .stream_unlock       (stream_unlock),
    .next_valid          (stream_valid_next),
    .next_nonzero        (stream_nonzero_next),
    .next_event          (stream_event_next)
  );

  // Packet side
  packet_parser u_parser (
    .clk                   (parser_clk),
    .rst_n                 (rst_n),
    .hold                  (hold),
    .stream_valid          (stream_valid),
    .stream_byte           (stream_byte),
    .stream_bad            (stream_bad),
    .stream_gap            (stream_gap),
    .stream_unlock         (stream_unlock),
    .lookup_vc             (lookup_vc),
    .lookup_hit            (lookup_hit),
    .lookup_context        (lookup_context),
    .lookup_has_expected   (lookup_has_expected),
    .lookup_expected       (lookup_expected),
    .lookup_expected_dt    (lookup_expected_dt),
    .pkt_header            (pkt_header),
    .pkt_start             (pkt_start),
    .pkt_long              (pkt_long),
    .pkt_ctx               (pkt_ctx),
    .pkt_dt                (pkt_dt),
    .pkt_wc                (pkt_wc),
    .pkt_byte_valid        (pkt_byte_valid),
    .pkt_byte              (pkt_byte),
    .pkt_end               (pkt_end),
    .pkt_error             (pkt_error),
    .pkt_cut               (pkt_cut),
    .crc_error             (crc_error),
    .desync                (desync),
    .headers_corrected     (headers_corrected),
    .headers_uncorrectable (headers_uncorrectable),
    .packets_unbound       (packets_unbound),
    .busy_next             (parser_busy_next),
    .counting_zeros_next   (counting_zeros_next)
  );

  context_table #(
    .VC_CONTEXTS (VC_CONTEXTS)
  ) u_contexts (
    .clk                 (clk),
    .bind_clk            (register_clk),
    .rst_n               (rst_n),
    .hold                (hold),
    .test_enable         (test_enable),
    .parser_enable       (parser_enable),
    .lookup_vc           (lookup_vc),
    .lookup_hit          (lookup_hit),
    .lookup_context      (lookup_context),
    .lookup_has_expected (lookup_has_expected),
    .lookup_expected     (lookup_expected),
    .lookup_expected_dt  (lookup_expected_dt),
    .header_valid        (pkt_start),
    .header_long         (pkt_long),
    .header_context      (pkt_ctx),
    .header_dt           (pkt_dt),
    .header_wc           (pkt_wc),
    .crc_error           (crc_error),
    .bind_write          (bind_write),
    .bind_index          (reg_addr[3:0]),
    .bind_data           (reg_wdata[7:0]),
    .read_index          (reg_addr[3:0]),
    .read_bind           (context_bind),
    .read_frame          (context_frame),
    .read_errors         (context_errors)
  );

  // Register port
  link_reg_port u_reg_port (
    .clk                   (clk),
    .reg_clk               (register_clk),
    .rst_n                 (rst_n),
    .reg_req               (reg_req),
    .reg_write             (reg_write),
    .reg_addr              (reg_addr),
    .reg_ack               (reg_ack),
    .reg_rdata             (reg_rdata),
    .pending               (register_pending),
    .bind_write            (bind_write),
    .locked                (locked),
    .desync                (desync),
    .blocks_corrected      (blocks_corrected),
    .blocks_uncorrectable  (blocks_uncorrectable),
    .byte_errors           (byte_errors),
    .headers_corrected     (headers_corrected),
    .headers_uncorrectable (headers_uncorrectable),
    .packets_unbound       (packets_unbound),
    .overflow_count        (overflow_count),
    .lock_losses           (lock_losses),
    .context_bind          (context_bind),
    .context_frame         (context_frame),
    .context_errors        (context_errors)
  );

endmodule
