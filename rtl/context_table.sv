// Contexts of one link: virtual channel bindings, frame state and per-context error counters
// The parser looks a header's virtual channel up combinationally, and the lowest enabled context bound to it wins.
// Only the context of the current packet ever changes, so its next state is worked out once from the packet fields
// and loaded through that context's own clock gate on the edge after the packet start or CRC error. The same gates
// open for the link hold with a zero next state, while the bindings sit on the register port clock and keep their
// value. VC_CONTEXTS may be 4 to 16.
module context_table #(
  parameter int VC_CONTEXTS = 8
) (
  input  logic        clk,
  input  logic        bind_clk,
  input  logic        rst_n,
  input  logic        hold,
  input  logic        test_enable,
  input  logic        parser_enable,
  input  logic [3:0]  lookup_vc,
  output logic        lookup_hit,
  output logic [3:0]  lookup_context,
  output logic        lookup_has_expected,
  output logic [15:0] lookup_expected,
  output logic [5:0]  lookup_expected_dt,
  input  logic        header_valid,
  input  logic        header_long,
  input  logic [3:0]  header_context,
  input  logic [5:0]  header_dt,
  input  logic [15:0] header_wc,
  input  logic        crc_error,
  input  logic        bind_write,
  input  logic [3:0]  bind_index,
  input  logic [7:0]  bind_data,
  input  logic [3:0]  read_index,
  output logic [31:0] read_bind,
  output logic [31:0] read_frame,
  output logic [31:0] read_errors
);

  logic        bind_enable  [VC_CONTEXTS];
  logic [3:0]  bind_vc      [VC_CONTEXTS];
  logic [15:0] frame_number [VC_CONTEXTS];
  logic [15:0] line_count   [VC_CONTEXTS];
  logic [15:0] expected_wc  [VC_CONTEXTS];
  logic [5:0]  expected_dt  [VC_CONTEXTS];
  logic        has_expected [VC_CONTEXTS];
  logic [15:0] crc_errors   [VC_CONTEXTS];
  logic [15:0] wc_errors    [VC_CONTEXTS];
  logic        update_enable [VC_CONTEXTS];
  logic        context_clk   [VC_CONTEXTS];

  logic        update_clk;
  logic        parser_clocked;

  logic        clearing;
  logic        header_update;
  logic        crc_update;
  logic        frame_start;
  logic        state_change;
  logic [15:0] current_frame;
  logic [15:0] current_line;
  logic [15:0] current_expected;
  logic [5:0]  current_expected_dt;
  logic        current_has_expected;
  logic [15:0] current_crc_errors;
  logic [15:0] current_wc_errors;
  logic [15:0] next_frame;
  logic [15:0] next_line;
  logic [15:0] next_expected;
  logic [5:0]  next_expected_dt;
  logic        next_has_expected;
  logic [15:0] next_crc_errors;
  logic [15:0] next_wc_errors;
  logic        read_in_range;

  // Lookup, lowest context first
  always_comb begin
    lookup_hit     = 1'b0;
    lookup_context = '0;
    for (int c = VC_CONTEXTS - 1; c >= 0; c--) begin
      if (bind_enable[c] && bind_vc[c] == lookup_vc) begin
        lookup_hit     = 1'b1;
        lookup_context = 4'(c);
      end
    end
  end

  assign lookup_has_expected = has_expected[lookup_context];
  assign lookup_expected     = expected_wc[lookup_context];
  assign lookup_expected_dt  = expected_dt[lookup_context];

  // Update timing
  // A packet start changes the frame state only for a frame start or a long packet.
  assign frame_start  = ~header_long & (header_dt == 6'h00);
  assign state_change = header_valid & (header_long | frame_start);

  // The packet fields only move on parser edges, so the flops that follow them and the hold are clocked on the edge
  // after a parser edge, and on every edge while the hold is up or has just fallen.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      parser_clocked <= 1'b0;
    end else begin
      parser_clocked <= parser_enable | hold;
    end
  end

  clock_gate u_update_gate (
    .clk_in      (clk),
    .enable      (parser_clocked | hold),
    .test_enable (test_enable),
    .clk_out     (update_clk)
  );

  always_ff @(posedge update_clk or negedge rst_n) begin
    if (!rst_n) begin
      clearing      <= 1'b0;
      header_update <= 1'b0;
      crc_update    <= 1'b0;
    end else begin
      clearing      <= hold;
      header_update <= state_change;
      crc_update    <= crc_error;
    end
  end

  // Next state of the current packet's context
  assign current_frame        = frame_number[header_context];
  assign current_line         = line_count[header_context];
  assign current_expected     = expected_wc[header_context];
  assign current_expected_dt  = expected_dt[header_context];
  assign current_has_expected = has_expected[header_context];
  assign current_crc_errors   = crc_errors[header_context];
  assign current_wc_errors    = wc_errors[header_context];

  always_comb begin
    next_frame        = current_frame;
    next_line         = current_line;
    next_expected     = current_expected;
    next_expected_dt  = current_expected_dt;
    next_has_expected = current_has_expected;
    next_crc_errors   = current_crc_errors;
    next_wc_errors    = current_wc_errors;
    if (clearing) begin
      next_frame        = '0;
      next_line         = '0;
      next_expected     = '0;
      next_expected_dt  = '0;
      next_has_expected = 1'b0;
      next_crc_errors   = '0;
      next_wc_errors    = '0;
    end else if (crc_update) begin
      next_crc_errors = current_crc_errors + 16'd1;
    end else if (header_update && !header_long) begin
      next_frame        = header_wc;
      next_line         = '0;
      next_has_expected = 1'b0;
    end else if (header_update) begin
      // A word count is only compared with one of the same data type
      next_line = current_line + 16'd1;
      if (!current_has_expected || header_dt != current_expected_dt) begin
        next_expected     = header_wc;
        next_expected_dt  = header_dt;
        next_has_expected = 1'b1;
      end else if (header_wc != current_expected) begin
        next_wc_errors = current_wc_errors + 16'd1;
      end
    end
  end

  for (genvar c = 0; c < VC_CONTEXTS; c++) begin : g_context
    // Binding
    always_ff @(posedge bind_clk or negedge rst_n) begin
      if (!rst_n) begin
        bind_enable[c] <= 1'b0;
        bind_vc[c]     <= '0;
      end else if (bind_write && bind_index == 4'(c)) begin
        bind_enable[c] <= bind_data[0];
        bind_vc[c]     <= bind_data[7:4];
      end
    end

    // Context clock, opened one cycle ahead of the update
    always_ff @(posedge update_clk or negedge rst_n) begin
      if (!rst_n) begin
        update_enable[c] <= 1'b0;
      end else begin
        update_enable[c] <= hold | ((state_change | crc_error) & (header_context == 4'(c)));
      end
    end

    clock_gate u_context_gate (
      .clk_in      (clk),
      .enable      (update_enable[c]),
      .test_enable (test_enable),
      .clk_out     (context_clk[c])
    );

    // Frame state and counters
    logic [15:0] frame_number_q;
    logic [15:0] line_count_q;
    logic [15:0] expected_wc_q;
    logic [5:0]  expected_dt_q;
    logic        has_expected_q;
    logic [15:0] crc_errors_q;
    logic [15:0] wc_errors_q;

    always_ff @(posedge context_clk[c] or negedge rst_n) begin
      if (!rst_n) begin
        frame_number_q <= '0;
        line_count_q   <= '0;
        expected_wc_q  <= '0;
        expected_dt_q  <= '0;
        has_expected_q <= 1'b0;
        crc_errors_q   <= '0;
        wc_errors_q    <= '0;
      end else begin
        frame_number_q <= next_frame;
        line_count_q   <= next_line;
        expected_wc_q  <= next_expected;
        expected_dt_q  <= next_expected_dt;
        has_expected_q <= next_has_expected;
        crc_errors_q   <= next_crc_errors;
        wc_errors_q    <= next_wc_errors;
      end
    end

    assign frame_number[c] = frame_number_q;
    assign line_count[c]   = line_count_q;
    assign expected_wc[c]  = expected_wc_q;
    assign expected_dt[c]  = expected_dt_q;
    assign has_expected[c] = has_expected_q;
    assign crc_errors[c]   = crc_errors_q;
    assign wc_errors[c]    = wc_errors_q;
  end

  // Register reads
  assign read_in_range = (32'(read_index) < 32'(VC_CONTEXTS));

  always_comb begin
    read_bind   = '0;
    read_frame  = '0;
    read_errors = '0;
    if (read_in_range) begin
      read_bind   = {24'd0, bind_vc[read_index], 3'd0, bind_enable[read_index]};
      read_frame  = {line_count[read_index], frame_number[read_index]};
      read_errors = {wc_errors[read_index], crc_errors[read_index]};
    end
  end

endmodule
