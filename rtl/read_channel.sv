// Read side of one link in the scheduler
//
// The channel keeps the link's read pointer, loads the header word of the oldest committed packet into the head
// register, and steps the pointer over every word it reads or discards. It runs on the link's read-side gated clock,
// which it opens one cycle ahead for a read, a discard, a flush, or a head that can be granted in the next cycle, so a
// head that waits behind a busy output stops it. The committed pointer synchronizer has a gate of its own, opened by
// the write side's wake-up level and by a flush. The wake-up and flush handshake flops stay on the ungated clock.
module read_channel #(
  parameter int VC_CONTEXTS = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_enable,
  output logic                   rd_clk,
  input  logic [11:0]            wr_commit_gray,
  input  logic                   wr_awake,
  output logic [11:0]            rd_ptr_gray,
  output logic                   rd_enable,
  output logic [10:0]            rd_addr,
  input  logic [31:0]            rd_data,
  input  logic [VC_CONTEXTS-1:0] ctx_enable,
  input  logic [VC_CONTEXTS-1:0] remap_output,
  input  logic [VC_CONTEXTS-1:0][3:0] remap_vc,
  input  logic                   flush_req,
  input  logic                   bist_clock,
  input  logic                   busy,
  input  logic                   wake,
  input  logic                   take,
  input  logic                   pop,
  output logic                   clocked,
  output logic                   pop_ready,
  output logic                   wr_hold,
  output logic                   flush_done,
  output logic                   head_ready,
  output logic                   head_output,
  output logic [3:0]             head_vc,
  output logic                   head_long,
  output logic                   head_error,
  output logic [5:0]             head_dt,
  output logic [15:0]            head_wc,
  output logic [11:0]            occupancy,
  output logic                   occupancy_move,
  output logic [15:0]            discard_count
);

  localparam int CTX_BITS = $clog2(VC_CONTEXTS);

  logic        sync_clk;
  logic        sync_enable;
  logic        commit_wake;
  logic        settle_start;
  logic [2:0]  settle;
  logic        gate_enable;
  logic        visible;
  logic [11:0] commit_gray;
  logic [11:0] commit_ptr;

  logic [11:0] rd_ptr;
  logic [2:0]  fetch;
  logic        read_issued;
  logic        head_valid;
  logic        discarding;
  logic [10:0] remaining;
  logic [3:0]  head_ctx;

  logic        head_enabled;
  logic [11:0] committed_words;
  logic [11:0] committed_less_one;
  logic        ahead;
  logic        fetching;
  logic        fetch_request;
  logic        pop_accept;
  logic        discard_active;
  logic        discard_step;
  logic        discard_finish;
  logic        cleared;
  logic        flushing;
  logic        wr_hold_next;
  logic        flush_clear;
  logic        flush_reset;
  logic        advance;
  logic [11:0] rd_ptr_next;
  logic [10:0] head_words;
  logic        active;

  // Committed pointer synchronizer
  // The write side's gate is open at every edge that moves the committed pointer, and opens at least three link cycles
  // before the first move, so its enable, synchronized here, opens this gate before the pointer starts to move. A flush
  // resets the write side and so the pointer at an unknown time, and the gate stays open while that is still to come.
  // After each cause the gate stays open for eight more edges, enough for a last change to pass both stages.
  sync_2ff u_wake_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (wr_awake),
    .q     (commit_wake)
  );

  assign settle_start = commit_wake | (wr_hold & (commit_gray != 12'd0));

  clock_gate u_sync_gate (
    .clk_in      (clk),
    .enable      (sync_enable),
    .test_enable (test_enable),
    .clk_out     (sync_clk)
  );

  always_ff @(posedge sync_clk or negedge rst_n) begin
    if (!rst_n) begin
      settle <= 3'd0;
    end else if (settle_start) begin
      settle <= 3'd7;
    end else if (settle != 3'd0) begin
      settle <= settle - 3'd1;
    end
  end

  gray_pointer_sync u_commit_sync (
    .clk            (sync_clk),
    .rst_n          (rst_n),
    .pointer_in     (wr_commit_gray),
    .pointer_gray   (commit_gray),
    .pointer_binary (commit_ptr)
  );

  clock_gate u_read_gate (
    .clk_in      (clk),
    .enable      (gate_enable),
    .test_enable (test_enable),
    .clk_out     (rd_clk)
  );

  // Context lookup of the head
  always_comb begin
    head_enabled = 1'b0;
    head_output = 1'b0;
    head_vc = 4'h0;
    if (32'(head_ctx) < VC_CONTEXTS) begin
      head_enabled = ctx_enable[head_ctx[CTX_BITS-1:0]];
      head_output = remap_output[head_ctx[CTX_BITS-1:0]];
      head_vc = remap_vc[head_ctx[CTX_BITS-1:0]];
    end
  end

  // The committed pointer walks one word per link cycle, and pops and discards may overtake it inside a packet whose
  // header it has passed. A difference of more than 2,048 words therefore means that the read pointer is ahead.
  assign committed_words = commit_ptr - rd_ptr;
  assign committed_less_one = committed_words - 12'd1;
  assign ahead = ~committed_less_one[11];

  // The visible flag is a cycle old, so no fetch follows a read in the next cycle, when the pointer has just moved
  assign fetching = |fetch;
  assign fetch_request = visible & ~head_valid & ~fetching & ~read_issued & ~pop_ready & ~flushing;
  assign pop_ready = remaining != 11'd0;
  assign pop_accept = pop & pop_ready;
  assign discard_active = head_valid & ~busy & ~flushing & (discarding | ~head_enabled);
  assign discard_step = discard_active & pop_ready;
  assign discard_finish = discard_active & ~pop_ready;
  assign cleared = ~busy & (rd_ptr == 12'd0) & ~head_valid & ~fetching & ~pop_ready;

  // Flush
  // Once started, a flush runs to its end even if the request falls early. The write side stays held until the read
  // side is clear and the committed pointer reads zero, so both pointers leave the flush at zero.
  assign flushing = flush_req | wr_hold;
  assign wr_hold_next = flush_req | (wr_hold & ~(cleared & (commit_gray == 12'd0)));
  assign flush_clear = flushing & ~busy;

  // The read pointer is cleared once the committed pointer reads zero, while the write side is still held
  assign flush_reset = flush_clear & (commit_gray == 12'd0);

  assign rd_enable = fetch_request | pop_accept;
  assign rd_addr = rd_ptr[10:0];
  assign advance = rd_enable | discard_step;
  assign rd_ptr_next = rd_ptr + 12'd1;

  assign head_ready = head_valid & ~busy & ~discarding & head_enabled & ~flushing;
  assign occupancy = (ahead & ~wr_hold) ? committed_words : 12'd0;

  // The occupancy can only move on an edge that one of its pointers or the hold flop takes
  assign occupancy_move = gate_enable | sync_enable | (wr_hold_next ^ wr_hold);
  assign head_words = rd_data[12:2] + {10'd0, |rd_data[1:0]};

  // Gate opening: a read needs three more edges to reach rd_data, the head loads on the fourth
  assign active = fetch_request | read_issued | fetch[1] | (busy & pop_ready) | discard_active | (head_ready & wake)
                | (flush_clear & ~cleared);
  assign clocked = gate_enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_enable <= 1'b0;
      gate_enable <= 1'b0;
      visible <= 1'b0;
      wr_hold <= 1'b0;
      flush_done <= 1'b0;
    end else begin
      sync_enable <= settle_start | (settle != 3'd0);
      gate_enable <= active | bist_clock;
      visible <= ahead & ~flushing;
      wr_hold <= wr_hold_next;
      flush_done <= flush_req & wr_hold & cleared & (commit_gray == 12'd0);
    end
  end

  // Read pointer
  always_ff @(posedge rd_clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_ptr <= 12'd0;
      rd_ptr_gray <= 12'd0;
    end else if (flush_reset) begin
      rd_ptr <= 12'd0;
      rd_ptr_gray <= 12'd0;
    end else if (advance) begin
      rd_ptr <= rd_ptr_next;
      rd_ptr_gray <= rd_ptr_next ^ (rd_ptr_next >> 1);
    end
  end

  // Header fetch pipeline: request register, macro, capture
  always_ff @(posedge rd_clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch <= 3'b000;
      read_issued <= 1'b0;
    end else if (flush_clear) begin
      fetch <= 3'b000;
      read_issued <= 1'b0;
    end else begin
      fetch <= {fetch[1:0], fetch_request};
      read_issued <= rd_enable;
    end
  end

  // Head state and the words still to pop or skip
  always_ff @(posedge rd_clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      discarding <= 1'b0;
      remaining <= 11'd0;
    end else if (flush_clear) begin
      head_valid <= 1'b0;
      discarding <= 1'b0;
      remaining <= 11'd0;
    end else begin
      if (fetch[2]) begin
        head_valid <= 1'b1;
        remaining <= rd_data[30] ? head_words : 11'd0;
      end else if (pop_accept || discard_step) begin
        remaining <= remaining - 11'd1;
      end
      if (discard_step) begin
        discarding <= 1'b1;
      end
      if (discard_finish || take) begin
        head_valid <= 1'b0;
        discarding <= 1'b0;
      end
    end
  end

  always_ff @(posedge rd_clk) begin
    if (fetch[2]) begin
      head_error <= rd_data[31];
      head_long <= rd_data[30];
      head_ctx <= rd_data[29:26];
      head_dt <= rd_data[25:20];
      head_wc <= rd_data[15:0];
    end
  end

  always_ff @(posedge rd_clk or negedge rst_n) begin
    if (!rst_n) begin
      discard_count <= 16'd0;
    end else if (discard_finish) begin
      discard_count <= discard_count + 16'd1;
    end
  end

endmodule
