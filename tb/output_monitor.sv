// Output checker framing packets on outM_clk and matching them to the expected ones
`timescale 1ns/1ps

module output_monitor #(
  parameter int INDEX = 0,
  parameter int DEPTH = 65536,
  parameter int ENTRIES = 4096
) (
  input logic       rst_n,
  input logic       out_clk,
  input logic [7:0] out_data,
  input logic       out_valid
);

  // entry flags, shared with the vector generator
  localparam int OPTIONAL = 1;
  localparam int TRUNCATABLE = 2;
  localparam int LINE = 4;
  localparam int MAX_BYTES = 65600;
  localparam int MESSAGES = 40;

  logic [31:0] expected [0:DEPTH-1];
  int          entry_word [4][ENTRIES];
  int          entry_count [4];
  int          head [4];

  real     period;
  int      errors;
  int      messages;
  int      rises;
  int      packets;
  int      pending_required;
  int      skipped;
  int      lines_skipped;
  int      seq_place;
  real     min_ratio;
  int      hdr_count;
  int      lines_started;
  int      last_vc;
  realtime mark_start [4][1:64];

  // capture state
  logic [7:0] bytes [MAX_BYTES];
  int      count;
  int      want;
  bit      in_packet;
  bit      gap_reported;
  int      gap_run;
  int      low_run;
  bit      ended_since_start;
  bit      first_after_start;
  bit      active;
  int      sample_index;
  int      first_index;
  int      last_index;
  realtime start_time;
  realtime last_rise;
  realtime last_fall;

  // Expected packets of one part of a run; errors and messages count over the whole run
  task automatic load(input string test);
    int word;
    for (int i = 0; i < DEPTH; i++) begin
      expected[i] = 32'hE000_0000;
    end
    $readmemh($sformatf("tests/cases/%s/out%0d.hex", test, INDEX), expected);
    pending_required = 0;
    for (int link = 0; link < 4; link++) begin
      entry_count[link] = 0;
      head[link] = 0;
      for (int mark = 1; mark <= 64; mark++) begin
        mark_start[link][mark] = -1.0;
      end
    end
    word = 0;
    while (word < DEPTH && expected[word][31:28] == 4'hA) begin
      automatic int link = int'(expected[word][27:24]);
      entry_word[link][entry_count[link]] = word;
      entry_count[link]++;
      if ((expected[word][23:16] & OPTIONAL) == 0) begin
        pending_required++;
      end
      word += 2 + (int'(expected[word][15:0]) + 3) / 4;
    end
    rises = 0;
    packets = 0;
    skipped = 0;
    lines_skipped = 0;
    seq_place = 0;
    min_ratio = 1.0e9;
    hdr_count = 0;
    lines_started = 0;
    last_vc = -1;
    in_packet = 1'b0;
    low_run = 0;
    ended_since_start = 1'b0;
    first_after_start = 1'b1;
    active = 1'b0;
    sample_index = 0;
    last_rise = -1.0;
    last_fall = -1.0;
  endtask

  initial begin
    string test;
    if (!$value$plusargs("test=%s", test)) begin
      test = "full_load";
    end
    if (!$value$plusargs("period_ns=%f", period)) begin
      period = 10.0;
    end
    errors = 0;
    messages = 0;
    load(test);
  end

  function automatic void fail(input string text);
    errors++;
    if (messages < MESSAGES) begin
      messages++;
      $error("out%0d at %0t: %s", INDEX, $realtime, text);
    end
  endfunction

  // entry access

  function automatic int entry_flags(input int word);
    return int'(expected[word][23:16]);
  endfunction

  function automatic int entry_length(input int word);
    return int'(expected[word][15:0]);
  endfunction

  function automatic logic [7:0] entry_byte(input int word, input int index);
    logic [31:0] packed_word;
    packed_word = expected[word + 2 + index / 4];
    return packed_word[8 * (index % 4) +: 8];
  endfunction

  function automatic bit entry_matches(input int word, input bit truncated);
    int length;
    length = entry_length(word);
    if (truncated) begin
      if ((entry_flags(word) & TRUNCATABLE) == 0 || count > length) begin
        return 1'b0;
      end
    end else if (count != length) begin
      return 1'b0;
    end
    for (int i = 0; i < count; i++) begin
      if (bytes[i] != entry_byte(word, i)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic string describe_difference(input int word);
    int length;
    length = entry_length(word);
    for (int i = 0; i < count && i < length; i++) begin
      if (bytes[i] != entry_byte(word, i)) begin
        return $sformatf("first difference at byte %0d: 0x%02x, expected 0x%02x", i, bytes[i], entry_byte(word, i));
      end
    end
    return $sformatf("%0d bytes, expected %0d", count, length);
  endfunction

  // match a finished packet

  function automatic void take_packet(input bit truncated);
    int found_link;
    int found_index;
    found_link = -1;
    found_index = -1;
    packets++;
    for (int link = 0; link < 4 && found_link < 0; link++) begin
      for (int index = head[link]; index < entry_count[link]; index++) begin
        automatic int word = entry_word[link][index];
        if (entry_matches(word, truncated)) begin
          found_link = link;
          found_index = index;
          break;
        end
        if ((entry_flags(word) & OPTIONAL) == 0) begin
          break;
        end
      end
    end
    if (found_link < 0) begin
      string text;
      text = $sformatf("%s packet of %0d bytes, header %02x %02x %02x %02x, matches no expected packet",
                       truncated ? "cut" : "whole", count, bytes[0], bytes[1], bytes[2], bytes[3]);
      for (int link = 0; link < 4; link++) begin
        if (head[link] < entry_count[link]) begin
          text = {text, $sformatf("; link %0d next: %s", link, describe_difference(entry_word[link][head[link]]))};
        end
      end
      // look further ahead, so that one lost packet is reported once and the rest still line up
      for (int link = 0; link < 4 && found_link < 0; link++) begin
        for (int index = head[link]; index < entry_count[link] && index < head[link] + 64; index++) begin
          if (entry_matches(entry_word[link][index], truncated)) begin
            found_link = link;
            found_index = index;
            break;
          end
        end
      end
      if (found_link < 0) begin
        fail(text);
        return;
      end
      for (int index = head[found_link]; index < found_index; index++) begin
        automatic int word = entry_word[found_link][index];
        if ((entry_flags(word) & OPTIONAL) == 0) begin
          pending_required--;
          if ((entry_flags(word) & LINE) != 0) begin
            lines_skipped++;
          end
          fail($sformatf("expected packet %0d of link %0d is missing, or out of order: %0d bytes, header %02x %02x %02x %02x",
                         index, found_link, entry_length(word), entry_byte(word, 0), entry_byte(word, 1),
                         entry_byte(word, 2), entry_byte(word, 3)));
        end else begin
          skipped++;
          if ((entry_flags(word) & LINE) != 0) begin
            lines_skipped++;
          end
        end
      end
      head[found_link] = found_index;
    end
    for (int index = head[found_link]; index < found_index; index++) begin
      automatic int word = entry_word[found_link][index];
      skipped++;
      if ((entry_flags(word) & LINE) != 0) begin
        lines_skipped++;
      end
    end
    head[found_link] = found_index + 1;
    begin
      automatic int word = entry_word[found_link][found_index];
      automatic int seq = int'(expected[word + 1][31:16]);
      automatic int mark = int'(expected[word + 1][15:0]);
      if ((entry_flags(word) & OPTIONAL) == 0) begin
        pending_required--;
      end
      if (seq != 0) begin
        seq_place++;
        if (seq != seq_place) begin
          fail($sformatf("packet of link %0d came in place %0d of the scheduling order, expected in place %0d",
                         found_link, seq_place, seq));
        end
      end
      if (mark > 0 && mark <= 64) begin
        mark_start[found_link][mark] = start_time;
      end
    end
    if (!truncated) begin
      real ratio;
      ratio = real'(count) / real'(last_index - first_index + 1);
      if (ratio < min_ratio) begin
        min_ratio = ratio;
      end
    end
  endfunction

  function automatic void end_packet(input bit truncated);
    in_packet = 1'b0;
    low_run = truncated ? gap_run : 0;
    ended_since_start = 1'b1;
    take_packet(truncated);
  endfunction

  // sample of the byte launched on the last rising edge

  function automatic void sample(input logic valid, input logic [7:0] value);
    sample_index++;
    if (first_after_start) begin
      first_after_start = 1'b0;
      if (valid !== 1'b0) begin
        fail("outM_valid is not low on the first edge after outM_clk started");
      end
    end
    if ($isunknown(valid) || (valid && $isunknown(value))) begin
      fail($sformatf("unknown output: valid %b, data %b", valid, value));
      return;
    end
    if (in_packet) begin
      if (valid) begin
        if (gap_run > 0 && !gap_reported) begin
          gap_reported = 1'b1;
          fail($sformatf("outM_valid low for %0d cycles inside a packet, after byte %0d", gap_run, count));
        end
        gap_run = 0;
        if (count < MAX_BYTES) begin
          bytes[count] = value;
        end
        count++;
        last_index = sample_index;
        if (count == 4) begin
          automatic int dt = int'(bytes[0][5:0]);
          want = dt >= 'h10 ? 4 + int'({bytes[2], bytes[1]}) + 2 : 4;
          last_vc = int'({bytes[3][7:6], bytes[0][7:6]});
          hdr_count++;
          if (dt >= 'h10) begin
            lines_started++;
          end
        end
        if (count >= 4 && count == want) begin
          end_packet(1'b0);
        end
      end else begin
        gap_run++;
        if (gap_run > 8) begin
          end_packet(1'b1);
        end
      end
    end else if (valid) begin
      if (ended_since_start && low_run < 2) begin
        fail($sformatf("outM_valid low for only %0d cycles between packets", low_run));
      end
      in_packet = 1'b1;
      gap_reported = 1'b0;
      gap_run = 0;
      bytes[0] = value;
      count = 1;
      want = 4;
      first_index = sample_index;
      last_index = sample_index;
      start_time = last_rise;
    end else if (low_run < 1000000) begin
      low_run++;
    end
  endfunction

  // tail of a burst after outM_clk stops
  function automatic void clock_restarted();
    if (in_packet) begin
      fail($sformatf("outM_clk stopped inside a packet, after byte %0d", count));
      end_packet(1'b1);
    end
    if (ended_since_start && low_run < 16) begin
      fail($sformatf("outM_clk stopped %0d cycles after the last byte, fewer than 16", low_run));
    end
    ended_since_start = 1'b0;
    first_after_start = 1'b1;
  endfunction

  always @(negedge rst_n) begin
    active = 1'b0;
    in_packet = 1'b0;
    ended_since_start = 1'b0;
  end

  always @(posedge rst_n) begin
    #100;
    if (rst_n) begin
      active = 1'b1;
      first_after_start = 1'b1;
      low_run = 0;
    end
  end

  always @(posedge out_clk) begin
    if (active) begin
      if (last_rise >= 0.0 && $realtime - last_rise > 1.5 * period) begin
        clock_restarted();
      end else if (last_fall >= 0.0 && last_fall > last_rise) begin
        if ($realtime - last_fall < 0.45 * period) begin
          fail($sformatf("outM_clk low for %0.3f ns", $realtime - last_fall));
        end
      end
      rises++;
    end
    last_rise = $realtime;
  end

  always @(negedge out_clk) begin
    if (active && last_rise >= 0.0) begin
      if ($realtime - last_rise < 0.45 * period || $realtime - last_rise > 0.55 * period) begin
        fail($sformatf("outM_clk high for %0.3f ns", $realtime - last_rise));
      end
      sample(out_valid, out_data);
    end
    last_fall = $realtime;
  end

  // packets that never came
  function automatic void finish();
    if (in_packet) begin
      fail($sformatf("run ended inside a packet, after byte %0d", count));
    end
    for (int link = 0; link < 4; link++) begin
      for (int index = head[link]; index < entry_count[link]; index++) begin
        automatic int word = entry_word[link][index];
        if ((entry_flags(word) & OPTIONAL) != 0) begin
          skipped++;
          if ((entry_flags(word) & LINE) != 0) begin
            lines_skipped++;
          end
        end else begin
          if ((entry_flags(word) & LINE) != 0) begin
            lines_skipped++;
          end
          fail($sformatf("expected packet %0d of link %0d never came: %0d bytes, header %02x %02x %02x %02x",
                         index, link, entry_length(word), entry_byte(word, 0), entry_byte(word, 1),
                         entry_byte(word, 2), entry_byte(word, 3)));
        end
      end
      head[link] = entry_count[link];
    end
  endfunction

endmodule
