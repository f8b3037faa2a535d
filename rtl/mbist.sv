// March C- sequencer for the line FIFO macros, one link's pair at a time
//
// A control part on the ungated core clock accepts or refuses the start, switches each pair's BIST enable with the
// BIST gate closed for four cycles before and after, and opens the gate while a pair runs. The March engine behind
// the gate walks up w0, up r0w1, up r1w0, down r0w1, down r1w0, up r0 on both macros of the pair in parallel, reads
// and writes interleaved at one operation per cycle. A collar mismatch comes back three cycles after its read.
module mbist (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_enable,

  input  logic       start,
  input  logic [3:0] link_reset,
  input  logic       datapath_reset,
  input  logic [3:0] flushed,

  output logic       bist_clk,
  output logic [3:0] bist_en,
  output logic [3:0] bist_read_clock,
  output logic       bist_write,
  output logic       bist_read,
  output logic [9:0] bist_addr,
  output logic       bist_data,
  input  logic [1:0] bist_mismatch [4],

  output logic       busy,
  output logic       done,
  output logic       refused,
  output logic [7:0] pass,
  output logic       failed,
  output logic [2:0] fail_sram,
  output logic [9:0] fail_addr
);

  // Control phases, bit 3 opens the BIST gate
  localparam logic [3:0] IDLE = 4'b0000;
  localparam logic [3:0] BEFORE_ON = 4'b0001;
  localparam logic [3:0] AFTER_ON = 4'b0010;
  localparam logic [3:0] BEFORE_OFF = 4'b0011;
  localparam logic [3:0] AFTER_OFF = 4'b0100;
  localparam logic [3:0] REFUSE = 4'b1000;
  localparam logic [3:0] INIT = 4'b1001;
  localparam logic [3:0] RUN = 4'b1010;
  localparam logic [3:0] FINISH = 4'b1011;

  // March elements, then the drain and idle steps
  localparam logic [2:0] ELEMENT_LAST = 3'd5;
  localparam logic [2:0] DRAIN = 3'd6;
  localparam logic [2:0] STOPPED = 3'd7;

  logic [3:0] phase;
  logic [1:0] settle_count;
  logic [1:0] pair;
  logic       settled;
  logic       start_allowed;

  logic [2:0] element;
  logic       second_op;
  logic       pair_done;
  logic       drain_seen;
  logic [2:0] next_element;
  logic       next_second_op;
  logic [9:0] next_addr;
  logic       single_op;
  logic       going_down;
  logic       element_end;
  logic       next_inner;
  logic       read_delay1;
  logic       read_delay2;
  logic       read_delay3;
  logic [9:0] addr_delay1;
  logic [9:0] addr_delay2;
  logic [9:0] addr_delay3;
  logic [1:0] mismatch;
  logic       fail_now;

  assign start_allowed = (&link_reset) & datapath_reset & (&flushed);
  assign settled = settle_count == 2'd3;
  assign busy = (phase != IDLE) & (phase != REFUSE);

  // Control, on the ungated clock
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
    end else begin
      case (phase)
        IDLE:       phase <= start ? (start_allowed ? INIT : REFUSE) : IDLE;
        REFUSE:     phase <= IDLE;
        INIT:       phase <= BEFORE_ON;
        BEFORE_ON:  phase <= settled ? AFTER_ON : BEFORE_ON;
        AFTER_ON:   phase <= settled ? RUN : AFTER_ON;
        RUN:        phase <= pair_done ? BEFORE_OFF : RUN;
        BEFORE_OFF: phase <= settled ? AFTER_OFF : BEFORE_OFF;
        AFTER_OFF:  phase <= settled ? (pair == 2'd3 ? FINISH : AFTER_ON) : AFTER_OFF;
        FINISH:     phase <= IDLE;
        default:    phase <= IDLE;
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle_count <= 2'd0;
    end else if (phase == BEFORE_ON || phase == AFTER_ON || phase == BEFORE_OFF || phase == AFTER_OFF) begin
      settle_count <= settle_count + 2'd1;
    end else begin
      settle_count <= 2'd0;
    end
  end

  // Pair select and BIST enables, switched only at the end of a settle wait. The wait after one pair is switched
  // off is also the wait before the next is switched on.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair <= 2'd0;
      bist_en <= 4'h0;
    end else if (phase == INIT) begin
      pair <= 2'd0;
    end else if (phase == BEFORE_ON && settled) begin
      bist_en[pair] <= 1'b1;
    end else if (phase == BEFORE_OFF && settled) begin
      bist_en <= 4'h0;
    end else if (phase == AFTER_OFF && settled && pair != 2'd3) begin
      pair <= pair + 2'd1;
      bist_en[pair + 2'd1] <= 1'b1;
    end
  end

  // The pair's read-side gate opens with the BIST gate, so its B port is clocked while the pair runs
  assign bist_read_clock = {4{phase[3]}} & bist_en;

  clock_gate u_bist_gate (
    .clk_in      (clk),
    .enable      (phase[3]),
    .test_enable (test_enable),
    .clk_out     (bist_clk)
  );

  // March sequence
  assign single_op = (element == 3'd0) | (element == ELEMENT_LAST);
  assign going_down = (element == 3'd3) | (element == 3'd4);
  assign element_end = going_down ? (bist_addr == 10'd0) : (bist_addr == 10'd1023);

  always_comb begin
    next_element = element;
    next_second_op = 1'b0;
    next_addr = bist_addr;
    if (element == STOPPED) begin
      next_element = 3'd0;
      next_addr = 10'd0;
    end else if (!single_op && !second_op) begin
      next_second_op = 1'b1;
    end else if (!element_end) begin
      next_addr = going_down ? bist_addr - 10'd1 : bist_addr + 10'd1;
    end else begin
      next_element = element + 3'd1;
      next_addr = (element == 3'd2 || element == 3'd3) ? 10'd1023 : 10'd0;
    end
  end

  assign next_inner = (next_element != 3'd0) & (next_element <= 3'd4);

  always_ff @(posedge bist_clk or negedge rst_n) begin
    if (!rst_n) begin
      element <= STOPPED;
      second_op <= 1'b0;
      bist_addr <= 10'd0;
      bist_write <= 1'b0;
      bist_read <= 1'b0;
      bist_data <= 1'b0;
    end else if (element == DRAIN) begin
      element <= STOPPED;
    end else if (element != STOPPED || (phase == RUN && !pair_done && !drain_seen)) begin
      element <= next_element;
      second_op <= next_second_op;
      bist_addr <= next_addr;
      bist_write <= (next_element == 3'd0) | (next_inner & next_second_op);
      bist_read <= (next_inner & ~next_second_op) | (next_element == ELEMENT_LAST);
      bist_data <= next_inner & (next_second_op ^ ~next_element[0]);
    end
  end

  // Raised two cycles after the drain, so the gate closes after the last mismatch is taken
  always_ff @(posedge bist_clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_seen <= 1'b0;
      pair_done <= 1'b0;
    end else begin
      drain_seen <= element == DRAIN;
      pair_done <= drain_seen;
    end
  end

  // Mismatch of the pair under test
  always_ff @(posedge bist_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_delay1 <= 1'b0;
      read_delay2 <= 1'b0;
      read_delay3 <= 1'b0;
      addr_delay1 <= 10'd0;
      addr_delay2 <= 10'd0;
      addr_delay3 <= 10'd0;
    end else begin
      read_delay1 <= bist_read;
      read_delay2 <= read_delay1;
      read_delay3 <= read_delay2;
      addr_delay1 <= bist_addr;
      addr_delay2 <= addr_delay1;
      addr_delay3 <= addr_delay2;
    end
  end

  assign mismatch = bist_mismatch[pair] & {2{read_delay3}};
  assign fail_now = mismatch != 2'b00;

  // Results
  always_ff @(posedge bist_clk or negedge rst_n) begin
    if (!rst_n) begin
      refused <= 1'b0;
    end else if (phase == REFUSE) begin
      refused <= 1'b1;
    end else if (phase == INIT) begin
      refused <= 1'b0;
    end
  end

  always_ff @(posedge bist_clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else if (phase == FINISH) begin
      done <= 1'b1;
    end else if (phase == INIT) begin
      done <= 1'b0;
    end
  end

  always_ff @(posedge bist_clk or negedge rst_n) begin
    if (!rst_n) begin
      pass <= 8'h00;
    end else if (phase == INIT) begin
      pass <= 8'hFF;
    end else if (fail_now) begin
      pass[{pair, 1'b0}] <= pass[{pair, 1'b0}] & ~mismatch[0];
      pass[{pair, 1'b1}] <= pass[{pair, 1'b1}] & ~mismatch[1];
    end
  end

  // The first failure is kept; when both macros fail on one read, macro 0 is reported
  always_ff @(posedge bist_clk or negedge rst_n) begin
    if (!rst_n) begin
      failed <= 1'b0;
      fail_sram <= 3'd0;
      fail_addr <= 10'd0;
    end else if (phase == INIT) begin
      failed <= 1'b0;
      fail_sram <= 3'd0;
      fail_addr <= 10'd0;
    end else if (fail_now && !failed) begin
      failed <= 1'b1;
      fail_sram <= {pair, ~mismatch[0]};
      fail_addr <= addr_delay3;
    end
  end

endmodule
