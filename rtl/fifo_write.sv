// FIFO write side on the link clock
//
// A packet is admitted in the cycle after pkt_start if its header word and payload words fit beside the read pointer
// synchronized from the core domain, and the write pointer reserves them at once. Payload bytes are packed four to a
// word from the slot after the header. From pkt_end the partial last word, then zero words up to the reserved end,
// and last the header word are written one per cycle. The committed pointer follows one word per cycle, so its Gray
// code never changes by more than one bit.
module fifo_write (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        pkt_header,
  input  logic        pkt_start,
  input  logic        pkt_long,
  input  logic [3:0]  pkt_ctx,
  input  logic [5:0]  pkt_dt,
  input  logic [15:0] pkt_wc,
  input  logic        pkt_byte_valid,
  input  logic [7:0]  pkt_byte,
  input  logic        pkt_end,
  input  logic        pkt_error,
  input  logic        pkt_cut,
  input  logic [11:0] rd_ptr_gray,
  output logic [15:0] overflow_count,
  output logic [11:0] wr_commit_gray,
  output logic        awake,
  output logic        mem_clk,
  output logic [1:0]  mem_enable,
  output logic [9:0]  mem_addr,
  output logic [31:0] mem_data
);

  typedef enum logic [1:0] {
    IDLE,
    PAYLOAD,
    CLOSING
  } state_t;

  logic        start_pending;
  logic        start_loaded;
  logic        gate_enable;
  logic        header_long;
  logic [3:0]  header_ctx;
  logic [5:0]  header_dt;
  logic [15:0] header_wc;

  logic        write_clk;
  state_t      state;
  logic        header_error;
  logic [11:0] write_ptr;
  logic [11:0] fill_ptr;
  logic [11:0] header_ptr;
  logic [11:0] commit_ptr;
  logic [23:0] pack;
  logic [1:0]  lane;

  logic [11:0] read_ptr;
  logic [13:0] payload_words;
  logic [14:0] need;
  logic [11:0] used;
  logic        fits;
  logic        admit;
  logic        drop;
  logic        take_byte;
  logic        word_full;
  logic        fill_room;
  logic        fill_write;
  logic        mem_write;
  logic [10:0] mem_word_addr;
  logic [11:0] commit_target;
  logic        commit_step;
  logic [11:0] commit_next;
  logic        busy;

  // Wake-up on the ungated clock
  // The gate opens while the parser takes a header, at least two edges before pkt_start, so the header fields and the
  // read pointer synchronizer can sit behind it. The synchronized pointer is only used in the cycle after pkt_start,
  // and by then it has seen as many edges as it would on the ungated clock.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_enable <= 1'b0;
    end else begin
      gate_enable <= pkt_header | pkt_start | start_pending | busy;
    end
  end

  clock_gate u_write_gate (
    .clk_in      (clk),
    .enable      (gate_enable),
    .test_enable (test_enable),
    .clk_out     (write_clk)
  );

  assign awake = gate_enable;

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      start_pending <= 1'b0;
      start_loaded <= 1'b0;
    end else begin
      start_pending <= pkt_start;
      start_loaded <= pkt_start & (state == IDLE);
    end
  end

  // These fields are also the open packet's header, so a start that arrives while a packet is open, and can only be
  // dropped, must not load them.
  always_ff @(posedge write_clk) begin
    if (pkt_start && state == IDLE) begin
      header_long <= pkt_long;
      header_ctx <= pkt_ctx;
      header_dt <= pkt_dt;
      header_wc <= pkt_wc;
    end
  end

  gray_pointer_sync u_read_sync (
    .clk            (write_clk),
    .rst_n          (rst_n),
    .pointer_in     (rd_ptr_gray),
    .pointer_gray   (),
    .pointer_binary (read_ptr)
  );

  // Admission
  assign payload_words = header_wc[15:2] + {13'd0, |header_wc[1:0]};
  assign need = header_long ? {1'b0, payload_words} + 15'd1 : 15'd1;
  assign used = write_ptr - read_ptr;
  assign fits = {3'd0, used} + need <= 15'd2048;
  assign admit = start_loaded & fits;
  assign drop = start_pending & ~admit;

  // Word writes, at most one per cycle
  assign take_byte = pkt_byte_valid & ((state == PAYLOAD) | admit);
  assign word_full = take_byte & (lane == 2'd3);
  assign fill_room = fill_ptr != write_ptr;
  assign fill_write = fill_room & (((state == PAYLOAD) & word_full) | (state == CLOSING));

  always_comb begin
    mem_write = fill_write;
    mem_word_addr = fill_ptr[10:0];
    mem_data = {8'h00, pack};
    if (state == PAYLOAD) begin
      mem_data = {pkt_byte, pack};
    end else if (state == CLOSING && !fill_room) begin
      mem_write = 1'b1;
      mem_word_addr = header_ptr[10:0];
      mem_data = {header_error, header_long, header_ctx, header_dt, 4'h0, header_wc};
    end
  end

  assign mem_enable[0] = mem_write & ~mem_word_addr[10];
  assign mem_enable[1] = mem_write & mem_word_addr[10];
  assign mem_addr = mem_word_addr[9:0];
  assign mem_clk = write_clk;

  // Packet state
  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
    end else if (admit && pkt_end) begin
      state <= CLOSING;
    end else if (admit) begin
      state <= PAYLOAD;
    end else if (state == PAYLOAD && pkt_end) begin
      state <= CLOSING;
    end else if (state == CLOSING && !fill_room) begin
      state <= IDLE;
    end
  end

  // Reservation, fill pointer and error mark
  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      header_error <= 1'b0;
      write_ptr <= 12'd0;
      fill_ptr <= 12'd0;
      header_ptr <= 12'd0;
    end else begin
      if (admit) begin
        header_error <= pkt_end & (pkt_error | pkt_cut);
        header_ptr <= write_ptr;
        write_ptr <= write_ptr + need[11:0];
      end else if (state == PAYLOAD && pkt_end) begin
        header_error <= header_error | pkt_error | pkt_cut;
      end
      if (admit) begin
        fill_ptr <= write_ptr + 12'd1;
      end else if (fill_write) begin
        fill_ptr <= fill_ptr + 12'd1;
      end
    end
  end

  // Byte packing; a partial word is written by the first closing cycle, after which the pack register reads zero
  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      pack <= 24'd0;
      lane <= 2'd0;
    end else if (state == CLOSING || word_full) begin
      pack <= 24'd0;
      lane <= 2'd0;
    end else if (take_byte) begin
      for (int k = 0; k < 3; k++) begin
        if (lane == 2'(k)) begin
          pack[8 * k +: 8] <= pkt_byte;
        end
      end
      lane <= lane + 2'd1;
    end
  end

  // Committed pointer
  assign commit_target = (state == IDLE) ? write_ptr : header_ptr;
  assign commit_step = commit_ptr != commit_target;
  assign commit_next = commit_ptr + 12'd1;

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_ptr <= 12'd0;
      wr_commit_gray <= 12'd0;
    end else if (commit_step) begin
      commit_ptr <= commit_next;
      wr_commit_gray <= commit_next ^ (commit_next >> 1);
    end
  end

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      overflow_count <= 16'd0;
    end else if (drop) begin
      overflow_count <= overflow_count + 16'd1;
    end
  end

  assign busy = (state != IDLE) | commit_step;

endmodule
