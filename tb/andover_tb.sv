// Andover-DES chip testbench, running one generated script per run
`timescale 1ns/1ps

module andover_tb;

  localparam realtime LINK_HALF = 10.0;
  localparam realtime WATCHDOG_NS = 6.0e6;
  localparam int SCRIPT_DEPTH = 4096;

  // script operations, shared with the vector generator
  localparam logic [7:0] START_LINKS = 8'h01;
  localparam logic [7:0] WAIT_POS = 8'h02;
  localparam logic [7:0] WAIT_NS = 8'h03;
  localparam logic [7:0] SPI_WRITE = 8'h04;
  localparam logic [7:0] SPI_READ = 8'h05;
  localparam logic [7:0] SPI_RANGE = 8'h06;
  localparam logic [7:0] SPI_POLL = 8'h07;
  localparam logic [7:0] CHIP_RESET = 8'h08;
  localparam logic [7:0] PAUSE = 8'h09;
  localparam logic [7:0] RESUME = 8'h0A;
  localparam logic [7:0] WAIT_OUT_HDR = 8'h0B;
  localparam logic [7:0] WAIT_DRAIN = 8'h0C;
  localparam logic [7:0] CHECK_LATENCY = 8'h0D;
  localparam logic [7:0] EDGE_MARK = 8'h0E;
  localparam logic [7:0] CHECK_NO_EDGES = 8'h0F;
  localparam logic [7:0] CHECK_QUIET = 8'h10;
  localparam logic [7:0] LINK_CLOCK = 8'h11;
  localparam logic [7:0] FIGURES = 8'h12;
  localparam logic [7:0] WAIT_SENT = 8'h13;
  localparam logic [7:0] CONTINUE = 8'h14;
  localparam logic [7:0] WAIT_EDGE = 8'h15;
  localparam logic [7:0] MARK = 8'h16;
  localparam logic [7:0] WAIT_LINE = 8'h17;
  localparam logic [7:0] CORE_CLOCK = 8'h18;
  localparam logic [7:0] END = 8'hFF;

  real  period_ns;
  logic core_clk;
  logic core_running;
  logic link_clk;
  logic link_running;
  logic rst_n;
  logic test_mode;
  logic scan_en;

  logic [3:0] link0_data;
  logic       link0_ctl;
  logic [3:0] link1_data;
  logic       link1_ctl;
  logic [3:0] link2_data;
  logic       link2_ctl;
  logic [3:0] link3_data;
  logic       link3_ctl;
  logic       spi_sclk;
  logic       spi_cs_n;
  logic       spi_mosi;
  wire        spi_miso;
  wire  [7:0] out0_data;
  wire        out0_valid;
  wire        out0_clk;
  wire  [7:0] out1_data;
  wire        out1_valid;
  wire        out1_clk;

  logic [127:0] script [0:SCRIPT_DEPTH-1];
  string        test;
  string        part;
  int           errors;
  int           edges_at_mark [2];
  bit           trace;

  andover_chip dut (
    .link0_data(link0_data),
    .link0_ctl (link0_ctl),
    .link1_data(link1_data),
    .link1_ctl (link1_ctl),
    .link2_data(link2_data),
    .link2_ctl (link2_ctl),
    .link3_data(link3_data),
    .link3_ctl (link3_ctl),
    .link_clk  (link_clk),
    .core_clk  (core_clk),
    .rst_n     (rst_n),
    .spi_sclk  (spi_sclk),
    .spi_cs_n  (spi_cs_n),
    .spi_mosi  (spi_mosi),
    .spi_miso  (spi_miso),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .out0_data (out0_data),
    .out0_valid(out0_valid),
    .out0_clk  (out0_clk),
    .out1_data (out1_data),
    .out1_valid(out1_valid),
    .out1_clk  (out1_clk)
  );

  link_driver #(.INDEX(0)) u_link0 (.link_clk(link_clk), .data(link0_data), .ctl(link0_ctl));
  link_driver #(.INDEX(1)) u_link1 (.link_clk(link_clk), .data(link1_data), .ctl(link1_ctl));
  link_driver #(.INDEX(2)) u_link2 (.link_clk(link_clk), .data(link2_data), .ctl(link2_ctl));
  link_driver #(.INDEX(3)) u_link3 (.link_clk(link_clk), .data(link3_data), .ctl(link3_ctl));

  output_monitor #(.INDEX(0)) u_out0 (.rst_n(rst_n), .out_clk(out0_clk), .out_data(out0_data),
                                      .out_valid(out0_valid));
  output_monitor #(.INDEX(1)) u_out1 (.rst_n(rst_n), .out_clk(out1_clk), .out_data(out1_data),
                                      .out_valid(out1_valid));

  spi_master u_spi (.sclk(spi_sclk), .cs_n(spi_cs_n), .mosi(spi_mosi), .miso(spi_miso));

  // core_clk, which can be held low
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 10.0;
    end
    core_clk = 1'b0;
    core_running = 1'b1;
    forever begin
      #(period_ns / 2.0);
      core_clk = core_running ? ~core_clk : 1'b0;
    end
  end

  // link_clk runs with an offset to the core clock, and can be held low
  initial begin
    link_clk = 1'b0;
    link_running = 1'b1;
    #3.7;
    forever begin
      #(LINK_HALF);
      link_clk = link_running ? ~link_clk : 1'b0;
    end
  end

  // access to the helpers by number

  function automatic int link_position(input int link);
    case (link)
      0: return u_link0.position;
      1: return u_link1.position;
      2: return u_link2.position;
      default: return u_link3.position;
    endcase
  endfunction

  function automatic realtime link_mark(input int link, input int mark);
    case (link)
      0: return u_link0.marks >= mark ? u_link0.mark_time[mark] : -1.0;
      1: return u_link1.marks >= mark ? u_link1.mark_time[mark] : -1.0;
      2: return u_link2.marks >= mark ? u_link2.mark_time[mark] : -1.0;
      default: return u_link3.marks >= mark ? u_link3.mark_time[mark] : -1.0;
    endcase
  endfunction

  function automatic void set_pause(input int link, input int at);
    case (link)
      0: u_link0.pause_at = at;
      1: u_link1.pause_at = at;
      2: u_link2.pause_at = at;
      default: u_link3.pause_at = at;
    endcase
  endfunction

  function automatic int output_rises(input int output_number);
    return output_number == 0 ? u_out0.rises : u_out1.rises;
  endfunction

  function automatic int output_headers(input int output_number);
    return output_number == 0 ? u_out0.hdr_count : u_out1.hdr_count;
  endfunction

  function automatic int output_vc(input int output_number);
    return output_number == 0 ? u_out0.last_vc : u_out1.last_vc;
  endfunction

  function automatic int output_taken(input int output_number, input int link);
    return output_number == 0 ? u_out0.head[link] : u_out1.head[link];
  endfunction

  function automatic int output_lines(input int output_number);
    return output_number == 0 ? u_out0.lines_started : u_out1.lines_started;
  endfunction

  function automatic void fail(input int step, input string text);
    errors++;
    $error("%s step %0d at %0t: %s", part, step, $realtime, text);
  endfunction

  // script steps

  task automatic wait_position(input int step, input int link, input int record);
    realtime deadline;
    deadline = $realtime + 4.0e6;
    while (link_position(link) < record && $realtime < deadline) begin
      #(2.0 * LINK_HALF);
    end
    if (link_position(link) < record) begin
      fail(step, $sformatf("link %0d stopped at record %0d before %0d", link, link_position(link), record));
    end
  endtask

  // Returns a quarter period after the rising link_clk edge at which the link reaches the record, so the next step
  // starts at a known phase of the link stream
  task automatic wait_edge(input int step, input int link, input int record);
    wait_position(step, link, record - 2);
    while (link_position(link) < record) begin
      @(posedge link_clk);
    end
    #(LINK_HALF / 2.0);
  endtask

  task automatic wait_header(input int step, input int output_number, input int vc);
    realtime deadline;
    int seen;
    bit found;
    deadline = $realtime + 200000.0;
    seen = output_headers(output_number);
    found = 1'b0;
    while (!found && $realtime < deadline) begin
      #(2.0 * LINK_HALF);
      if (output_headers(output_number) != seen) begin
        seen = output_headers(output_number);
        found = output_vc(output_number) == vc;
      end
    end
    if (!found) begin
      fail(step, $sformatf("no packet with VC %0d started on output %0d", vc, output_number));
    end
  endtask

  task automatic wait_lines(input int step, input int output_number, input int count, input int timeout_us);
    realtime deadline;
    deadline = $realtime + 1000.0 * timeout_us;
    while (output_lines(output_number) < count && $realtime < deadline) begin
      #(2.0 * LINK_HALF);
    end
    if (output_lines(output_number) < count) begin
      fail(step, $sformatf("output %0d started %0d of %0d lines in %0d us", output_number,
                           output_lines(output_number), count, timeout_us));
    end
  endtask

  // With a delay, link_clk starts or stops that long after this step begins, while the next steps run
  task automatic set_link_clock(input bit running, input int delay_ns);
    if (delay_ns == 0) begin
      link_running = running;
    end else begin
      fork
        begin
          #(1.0 * delay_ns);
          link_running = running;
        end
      join_none
    end
  endtask

  task automatic wait_sent(input int step, input int output_number, input int link, input int count,
                          input int timeout_us);
    realtime deadline;
    deadline = $realtime + 1000.0 * timeout_us;
    while (output_taken(output_number, link) < count && $realtime < deadline) begin
      #(100.0);
    end
    if (output_taken(output_number, link) < count) begin
      fail(step, $sformatf("output %0d has sent %0d of the first %0d expected packets of link %0d after %0d us",
                           output_number, output_taken(output_number, link), count, link, timeout_us));
    end
  endtask

  task automatic wait_drain(input int step, input int timeout_us, input int settle_ns);
    realtime deadline;
    deadline = $realtime + 1000.0 * timeout_us;
    while ((u_out0.pending_required > 0 || u_out1.pending_required > 0) && $realtime < deadline) begin
      #(100.0);
    end
    if (u_out0.pending_required > 0 || u_out1.pending_required > 0) begin
      fail(step, $sformatf("%0d and %0d expected packets still missing on outputs 0 and 1 after %0d us",
                           u_out0.pending_required, u_out1.pending_required, timeout_us));
    end
    #(1.0 * settle_ns);
  endtask

  task automatic spi_read_check(input int step, input logic [15:0] address, input logic [31:0] value,
                                input logic [31:0] mask);
    logic [31:0] data;
    u_spi.read(address, data);
    if ((data & mask) !== (value & mask)) begin
      fail(step, $sformatf("register 0x%04x reads 0x%08x, expected 0x%08x under mask 0x%08x", address, data, value,
                           mask));
    end
  endtask

  task automatic spi_range_check(input int step, input logic [15:0] address, input logic [31:0] low,
                                 input logic [31:0] high);
    logic [31:0] data;
    u_spi.read(address, data);
    if ($isunknown(data) || data < low || data > high) begin
      fail(step, $sformatf("register 0x%04x reads %0d, expected %0d to %0d", address, data, low, high));
    end
  endtask

  task automatic spi_poll(input int step, input logic [15:0] address, input logic [31:0] value,
                          input logic [31:0] mask, input int timeout_us);
    logic [31:0] data;
    realtime deadline;
    deadline = $realtime + 1000.0 * timeout_us;
    u_spi.read(address, data);
    while ((data & mask) !== (value & mask) && $realtime < deadline) begin
      #(1000.0);
      u_spi.read(address, data);
    end
    if ((data & mask) !== (value & mask)) begin
      fail(step, $sformatf("register 0x%04x still reads 0x%08x after %0d us, waiting for 0x%08x under mask 0x%08x",
                           address, data, timeout_us, value, mask));
    end
  endtask

  // The bound counts link cycles from the rising edge that carries the
  // packet's last byte, plus core cycles.
  task automatic check_latency(input int step, input int link, input int mark, input int link_cycles,
                               input int core_cycles);
    realtime sent;
    realtime seen;
    realtime bound;
    sent = link_mark(link, mark);
    seen = u_out0.mark_start[link][mark] >= 0.0 ? u_out0.mark_start[link][mark] : u_out1.mark_start[link][mark];
    bound = 2.0 * LINK_HALF * link_cycles + period_ns * core_cycles;
    if (sent < 0.0 || seen < 0.0) begin
      fail(step, $sformatf("latency of mark %0d on link %0d not measured", mark, link));
    end else if (seen - sent > bound) begin
      fail(step, $sformatf("first header byte %0.1f ns after the last link byte, bound %0.1f ns", seen - sent, bound));
    end else begin
      $display("latency of mark %0d on link %0d: %0.1f ns, bound %0.1f ns", mark, link, seen - sent, bound);
    end
  endtask

  task automatic figures(input int step);
    real ratio;
    int lost;
    u_out0.finish();
    u_out1.finish();
    ratio = u_out0.min_ratio < u_out1.min_ratio ? u_out0.min_ratio : u_out1.min_ratio;
    if (ratio > 1.0e8) begin
      ratio = 0.0;
    end
    lost = u_out0.lines_skipped + u_out1.lines_skipped;
    $display("FIGURE out_bytes_per_cycle %0.4f", ratio);
    $display("FIGURE lines_lost %0d", lost);
    if (ratio < 1.0) begin
      fail(step, $sformatf("a packet took more than one cycle per byte: %0.4f bytes per cycle", ratio));
    end
    if (lost != 0) begin
      fail(step, $sformatf("%0d lines lost", lost));
    end
  endtask

  task automatic load_script(input string name);
    for (int i = 0; i < SCRIPT_DEPTH; i++) begin
      script[i] = {END, 120'h0};
    end
    $readmemh($sformatf("tests/cases/%s/script.hex", name), script);
    if (script[0][127:120] == END) begin
      fail(-1, $sformatf("no script for %s", name));
    end
  endtask

  function automatic string unpack_name(input logic [119:0] packed_name);
    string name;
    name = "";
    for (int k = 14; k >= 0; k--) begin
      if (packed_name[8 * k +: 8] != 8'h00) begin
        name = $sformatf("%s%c", name, packed_name[8 * k +: 8]);
      end
    end
    return name;
  endfunction

  function automatic void part_summary();
    $display("%s: %0d and %0d packets in %0d and %0d clock cycles on outputs 0 and 1, %0d optional ones not sent",
             part, u_out0.packets, u_out1.packets, u_out0.rises, u_out1.rises, u_out0.skipped + u_out1.skipped);
  endfunction

  // The next part of the run starts from a chip reset with its own link streams, expected packets and script
  task automatic next_part(input string name);
    u_out0.finish();
    u_out1.finish();
    part_summary();
    rst_n = 1'b0;
    link_running = 1'b1;
    core_running = 1'b1;
    part = name;
    u_link0.load(part);
    u_link1.load(part);
    u_link2.load(part);
    u_link3.load(part);
    u_out0.load(part);
    u_out1.load(part);
    load_script(part);
    #(990.0);
    rst_n = 1'b1;
    #(1000.0);
  endtask

  task automatic run_script();
    for (int step = 0; step < SCRIPT_DEPTH; step++) begin
      logic [7:0] op;
      logic [23:0] a;
      logic [31:0] b;
      logic [31:0] c;
      logic [31:0] d;
      {op, a, b, c, d} = script[step];
      if (trace) begin
        $display("%s step %0d at %0.0f ns, link 0 at record %0d", part, step, $realtime, link_position(0));
      end
      case (op)
        START_LINKS: begin
          u_link0.running = 1'b1;
          u_link1.running = 1'b1;
          u_link2.running = 1'b1;
          u_link3.running = 1'b1;
        end
        WAIT_POS: wait_position(step, int'(a), int'(b));
        WAIT_EDGE: wait_edge(step, int'(a), int'(b));
        WAIT_NS: #(1.0 * b);
        SPI_WRITE: begin
          logic [31:0] unused;
          u_spi.frame(d[15:8] == 8'h00 ? 8'h02 : d[15:8], a[15:0], b, c == 0 ? 64 : int'(c), d[0], unused);
        end
        SPI_READ: spi_read_check(step, a[15:0], b, c);
        SPI_RANGE: spi_range_check(step, a[15:0], b, c);
        SPI_POLL: spi_poll(step, a[15:0], b, c, int'(d));
        CHIP_RESET: begin
          rst_n = 1'b0;
          #(1.0 * b);
          rst_n = 1'b1;
          #(10.0);
          u_spi.write(a[15:0], c);
        end
        PAUSE: begin
          for (int link = 0; link < 4; link++) begin
            if (a[link]) begin
              set_pause(link, int'(b));
            end
          end
        end
        RESUME: begin
          for (int link = 0; link < 4; link++) begin
            if (a[link]) begin
              set_pause(link, -1);
            end
          end
        end
        WAIT_OUT_HDR: wait_header(step, int'(a), int'(b));
        WAIT_DRAIN: wait_drain(step, int'(b), int'(c));
        CHECK_LATENCY: check_latency(step, int'(a), int'(b), int'(c), int'(d));
        EDGE_MARK: begin
          edges_at_mark[0] = output_rises(0);
          edges_at_mark[1] = output_rises(1);
        end
        CHECK_NO_EDGES: begin
          for (int output_number = 0; output_number < 2; output_number++) begin
            if (a[output_number] && output_rises(output_number) != edges_at_mark[output_number]) begin
              fail(step, $sformatf("out%0d_clk toggled %0d times while idle", output_number,
                                   output_rises(output_number) - edges_at_mark[output_number]));
            end
          end
        end
        CHECK_QUIET: begin
          if (a == 0 ? u_out0.in_packet || u_out0.low_run < 2 : u_out1.in_packet || u_out1.low_run < 2) begin
            fail(step, $sformatf("output %0d is not idle with valid low", a));
          end
        end
        LINK_CLOCK: set_link_clock(a[0], int'(b));
        CORE_CLOCK: core_running = a[0];
        FIGURES: figures(step);
        WAIT_SENT: wait_sent(step, int'(a), int'(b), int'(c), int'(d));
        WAIT_LINE: wait_lines(step, int'(a), int'(b), int'(c));
        MARK: $display("MARK %s %0.0f", unpack_name({a, b, c, d}), $realtime);
        CONTINUE: begin
          next_part(unpack_name({a, b, c, d}));
          step = -1;
        end
        END: return;
        default: begin
          fail(step, $sformatf("unknown script operation 0x%02x", op));
          return;
        end
      endcase
    end
  endtask

  task automatic finish_run();
    int total;
    u_out0.finish();
    u_out1.finish();
    total = errors + u_spi.errors + u_out0.errors + u_out1.errors;
    part_summary();
    $display("%s: %0d errors", test, total);
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  initial begin
    errors = 0;
    // Start high and fall at once, so every asynchronous reset sees an edge in simulation
    rst_n = 1'b1;
    test_mode = 1'b0;
    scan_en = 1'b0;
    if (!$value$plusargs("test=%s", test)) begin
      test = "full_load";
    end
    part = test;
    trace = $test$plusargs("trace");
    load_script(part);
    #(10.0);
    rst_n = 1'b0;
    #(990.0);
    rst_n = 1'b1;
    #(1000.0);
    run_script();
    finish_run();
  end

  initial begin
    #(WATCHDOG_NS);
    fail(-1, "watchdog: the run did not finish");
    finish_run();
  end

endmodule
