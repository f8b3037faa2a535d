// Remap and line scheduler
//
// Four read channels hold the links' read pointers and head registers. For each output the common part grants a
// whole packet to one link whose head maps to it, the fullest FIFO first and, on equal occupancy, round-robin from the
// link after the one it served last. The granted link then serves the builder's word pops until the builder reports
// the packet done. Occupancy is registered once, so a grant also needs the common clock to have run on the edge before.
module line_sched #(
  parameter int VC_CONTEXTS = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_enable,
  output logic [3:0]             rd_clk,
  input  logic [11:0]            wr_commit_gray [4],
  input  logic [3:0]             wr_awake,
  output logic [11:0]            rd_ptr_gray [4],
  output logic [3:0]             rd_enable,
  output logic [10:0]            rd_addr [4],
  input  logic [31:0]            rd_data [4],
  input  logic [VC_CONTEXTS-1:0] ctx_enable [4],
  input  logic [VC_CONTEXTS-1:0] remap_output [4],
  input  logic [3:0]             remap_vc [4][VC_CONTEXTS],
  input  logic [1:0]             out_enable,
  output logic [1:0]             grant_valid,
  output logic [1:0]             grant_long,
  output logic [5:0]             grant_dt [2],
  output logic [15:0]            grant_wc [2],
  output logic [3:0]             grant_vc [2],
  output logic [1:0]             grant_error,
  input  logic [1:0]             word_pop,
  output logic [1:0]             word_valid,
  output logic [31:0]            word_data [2],
  input  logic [1:0]             packet_done,
  output logic [1:0]             waiting,
  output logic [15:0]            discard_count [4],
  input  logic [3:0]             flush_req,
  input  logic [3:0]             bist_read_clock,
  input  logic                   dp_clear,
  output logic [3:0]             wr_hold,
  output logic [3:0]             flush_done
);

  logic        common_clk;
  logic [1:0]  grant_clk;
  logic [1:0]  word_clk;
  logic        gate_enable;
  logic        awake;

  logic [3:0]  head_ready;
  logic [3:0]  head_output;
  logic [3:0]  head_vc [4];
  logic [3:0]  head_long;
  logic [3:0]  head_error;
  logic [5:0]  head_dt [4];
  logic [15:0] head_wc [4];
  logic [11:0] occupancy [4];
  logic [3:0]  occupancy_move;
  logic [3:0]  clocked;
  logic [3:0]  pop_ready;

  logic [11:0] occupancy_held [4];
  logic [3:0]  occupancy_stale;
  logic [3:0]  occupancy_clk;
  logic [1:0]  output_busy;
  logic [1:0]  served [2];
  logic [2:0]  pop_pipe [2];

  logic [VC_CONTEXTS-1:0][3:0] link_remap_vc [4];
  logic [3:0]  link_busy;
  logic [3:0]  link_pop;
  logic [3:0]  wake;
  logic [3:0]  take;
  logic [1:0]  output_free;
  logic [3:0]  ready_for [2];
  logic [3:0]  candidate [2];
  logic [3:0]  more [4];
  logic [3:0]  same [4];
  logic [3:0]  winner [2];
  logic [1:0]  winner_index [2];
  logic [1:0]  grant_now;
  logic [1:0]  pop_accept;
  logic        active;

  // Per-link channels
  for (genvar link = 0; link < 4; link++) begin : g_link
    for (genvar context_index = 0; context_index < VC_CONTEXTS; context_index++) begin : g_context
      assign link_remap_vc[link][context_index] = remap_vc[link][context_index];
    end

    read_channel #(
      .VC_CONTEXTS (VC_CONTEXTS)
    ) u_channel (
      .clk            (clk),
      .rst_n          (rst_n),
      .test_enable    (test_enable),
      .rd_clk         (rd_clk[link]),
      .wr_commit_gray (wr_commit_gray[link]),
      .wr_awake       (wr_awake[link]),
      .rd_ptr_gray    (rd_ptr_gray[link]),
      .rd_enable      (rd_enable[link]),
      .rd_addr        (rd_addr[link]),
      .rd_data        (rd_data[link]),
      .ctx_enable     (ctx_enable[link]),
      .remap_output   (remap_output[link]),
      .remap_vc       (link_remap_vc[link]),
      .flush_req      (flush_req[link]),
      .bist_clock     (bist_read_clock[link]),
      .busy           (link_busy[link]),
      .wake           (wake[link]),
      .take           (take[link]),
      .pop            (link_pop[link]),
      .clocked        (clocked[link]),
      .pop_ready      (pop_ready[link]),
      .wr_hold        (wr_hold[link]),
      .flush_done     (flush_done[link]),
      .head_ready     (head_ready[link]),
      .head_output    (head_output[link]),
      .head_vc        (head_vc[link]),
      .head_long      (head_long[link]),
      .head_error     (head_error[link]),
      .head_dt        (head_dt[link]),
      .head_wc        (head_wc[link]),
      .occupancy      (occupancy[link]),
      .occupancy_move (occupancy_move[link]),
      .discard_count  (discard_count[link])
    );
  end

  // Link and output status
  always_comb begin
    for (int link = 0; link < 4; link++) begin
      link_busy[link] = 1'b0;
      link_pop[link] = 1'b0;
      for (int out = 0; out < 2; out++) begin
        if (output_busy[out] && served[out] == 2'(link)) begin
          link_busy[link] = 1'b1;
          link_pop[link] = link_pop[link] | word_pop[out];
        end
      end
    end
  end

  // An output is free in the next cycle if it is idle now or its builder has just finished
  assign output_free = out_enable & (~output_busy | packet_done) & {2{~dp_clear}};

  always_comb begin
    for (int link = 0; link < 4; link++) begin
      wake[link] = output_free[head_output[link]];
    end
    for (int out = 0; out < 2; out++) begin
      for (int link = 0; link < 4; link++) begin
        ready_for[out][link] = head_ready[link] & (head_output[link] == 1'(out)) & out_enable[out];
        candidate[out][link] = ready_for[out][link] & clocked[link];
      end
    end
  end

  // Occupancy order, shared by both outputs
  always_comb begin
    for (int first = 0; first < 4; first++) begin
      for (int second = 0; second < 4; second++) begin
        more[first][second] = occupancy_held[first] > occupancy_held[second];
        same[first][second] = occupancy_held[first] == occupancy_held[second];
      end
    end
  end

  // Fullest first; on a tie the link nearer after the last one served wins
  always_comb begin
    logic [1:0] rank_first;
    logic [1:0] rank_second;
    logic       beats;
    for (int out = 0; out < 2; out++) begin
      winner_index[out] = 2'd0;
      for (int first = 0; first < 4; first++) begin
        winner[out][first] = candidate[out][first];
        rank_first = 2'(first) - served[out] - 2'd1;
        for (int second = 0; second < 4; second++) begin
          rank_second = 2'(second) - served[out] - 2'd1;
          beats = more[first][second] | (same[first][second] & (rank_first < rank_second));
          if (second != first && candidate[out][second] && !beats) begin
            winner[out][first] = 1'b0;
          end
        end
        if (winner[out][first]) begin
          winner_index[out] = 2'(first);
        end
      end
    end
  end

  // A grant needs this common edge and the one before it, so the occupancy it compares is one cycle old at most
  assign grant_now = waiting & {2{gate_enable & awake}} & ~output_busy & {2{~dp_clear}}
                   & {|candidate[1], |candidate[0]};
  assign take = (winner[0] & {4{grant_now[0]}}) | (winner[1] & {4{grant_now[1]}});

  always_comb begin
    for (int out = 0; out < 2; out++) begin
      pop_accept[out] = word_pop[out] & output_busy[out] & pop_ready[served[out]];
    end
  end

  // Wake-up flops on the ungated clock
  assign active = (|(head_ready & wake)) | (|output_busy) | (|grant_valid) | (|pop_pipe[0]) | (|pop_pipe[1])
                | (|word_valid);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_enable <= 1'b0;
      awake <= 1'b0;
      waiting <= 2'b00;
      occupancy_stale <= 4'b1111;
    end else begin
      gate_enable <= active;
      awake <= gate_enable;
      occupancy_stale <= occupancy_move | (occupancy_stale & ~{4{gate_enable}});
      waiting[0] <= |ready_for[0];
      waiting[1] <= |ready_for[1];
    end
  end

  clock_gate u_common_gate (
    .clk_in      (clk),
    .enable      (gate_enable),
    .test_enable (test_enable),
    .clk_out     (common_clk)
  );

  // Held occupancy
  // A link's copy is clocked only while it may differ from the channel's value, that is from a change in the channel
  // until the next common edge, so the copies of quiet links hold still.
  for (genvar link = 0; link < 4; link++) begin : g_occupancy
    logic [11:0] held;

    clock_gate u_occupancy_gate (
      .clk_in      (common_clk),
      .enable      (occupancy_stale[link]),
      .test_enable (test_enable),
      .clk_out     (occupancy_clk[link])
    );

    always_ff @(posedge occupancy_clk[link]) begin
      held <= occupancy[link];
    end

    assign occupancy_held[link] = held;
  end

  // Grants
  always_ff @(posedge common_clk or negedge rst_n) begin
    if (!rst_n) begin
      output_busy <= 2'b00;
      grant_valid <= 2'b00;
      served[0] <= 2'd3;
      served[1] <= 2'd3;
    end else begin
      for (int out = 0; out < 2; out++) begin
        grant_valid[out] <= grant_now[out];
        if (grant_now[out]) begin
          output_busy[out] <= 1'b1;
          served[out] <= winner_index[out];
        end else if (packet_done[out] || dp_clear) begin
          output_busy[out] <= 1'b0;
        end
      end
    end
  end

  // Grant fields and payload word of each output
  // Each output has its own gate below the common one. The grant fields are clocked while the output has a head
  // waiting, which every grant needs, and the word register only on the edge that loads a valid word, because the
  // builder reads it under word_valid alone.
  for (genvar out = 0; out < 2; out++) begin : g_output
    clock_gate u_grant_gate (
      .clk_in      (common_clk),
      .enable      (waiting[out]),
      .test_enable (test_enable),
      .clk_out     (grant_clk[out])
    );

    logic        long_held;
    logic        error_held;
    logic [5:0]  dt_held;
    logic [15:0] wc_held;
    logic [3:0]  vc_held;
    logic [31:0] word_held;

    always_ff @(posedge grant_clk[out]) begin
      if (grant_now[out]) begin
        long_held <= head_long[winner_index[out]];
        error_held <= head_error[winner_index[out]];
        dt_held <= head_dt[winner_index[out]];
        wc_held <= head_wc[winner_index[out]];
        vc_held <= head_vc[winner_index[out]];
      end
    end

    clock_gate u_word_gate (
      .clk_in      (common_clk),
      .enable      (pop_pipe[out][2]),
      .test_enable (test_enable),
      .clk_out     (word_clk[out])
    );

    always_ff @(posedge word_clk[out]) begin
      word_held <= rd_data[served[out]];
    end

    assign grant_long[out] = long_held;
    assign grant_error[out] = error_held;
    assign grant_dt[out] = dt_held;
    assign grant_wc[out] = wc_held;
    assign grant_vc[out] = vc_held;
    assign word_data[out] = word_held;
  end

  // Payload words: request register, macro and capture in the link's FIFO, then this register
  always_ff @(posedge common_clk or negedge rst_n) begin
    if (!rst_n) begin
      pop_pipe[0] <= 3'b000;
      pop_pipe[1] <= 3'b000;
      word_valid <= 2'b00;
    end else begin
      for (int out = 0; out < 2; out++) begin
        pop_pipe[out] <= dp_clear ? 3'b000 : {pop_pipe[out][1:0], pop_accept[out]};
        word_valid[out] <= pop_pipe[out][2] & ~dp_clear;
      end
    end
  end

endmodule
