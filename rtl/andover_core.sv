// Core: four link receivers and line FIFOs, the scheduler, two output builders, registers and memory BIST
//
// The link_clk and spi_sclk trees start at a clock mux that takes core_clk in test mode. Each link's tree then passes
// a root gate, which stays open while the link's receiver or FIFO write side runs or a register request to the link
// is open, and closes four cycles after both are held with no request open. Soft resets and the scheduler's write
// holds reach the link domain through synchronizers on the ungated link clock.
module andover_core #(
  parameter int VC_CONTEXTS = 8
) (
  input  logic [3:0] link0_data,
  input  logic       link0_ctl,
  input  logic [3:0] link1_data,
  input  logic       link1_ctl,
  input  logic [3:0] link2_data,
  input  logic       link2_ctl,
  input  logic [3:0] link3_data,
  input  logic       link3_ctl,
  input  logic       link_clk,
  input  logic       core_clk,
  input  logic       rst_n,
  input  logic       spi_sclk,
  input  logic       spi_cs_n,
  input  logic       spi_mosi,
  output logic       spi_miso,
  input  logic       test_mode,
  input  logic       scan_en,
  output logic [7:0] out0_data,
  output logic       out0_valid,
  output logic       out0_clk,
  output logic [7:0] out1_data,
  output logic       out1_valid,
  output logic       out1_clk
);

  logic                   test_enable;
  logic                   core_gate_force;
  logic                   link_gate_force;
  logic                   link_root_clk;
  logic                   spi_root_clk;
  logic                   test_clk;
  logic                   core_rst_n;
  logic                   link_rst_n;

  // Link pins
  logic [3:0]             pin_data [4];
  logic [3:0]             pin_ctl;

  // Link domain
  logic [3:0]             link_gclk;
  logic [3:0]             link_hold;
  logic [3:0]             write_hold;
  logic [3:0]             request_seen;
  logic [3:0]             link_quiet;
  logic [1:0]             quiet_count [4];
  logic [3:0]             link_gate_enable;
  logic [3:0]             write_rst_n;

  // Receiver to FIFO
  logic [3:0]             pkt_header;
  logic [3:0]             pkt_start;
  logic [3:0]             pkt_long;
  logic [3:0]             pkt_ctx [4];
  logic [5:0]             pkt_dt [4];
  logic [15:0]            pkt_wc [4];
  logic [3:0]             pkt_byte_valid;
  logic [7:0]             pkt_byte [4];
  logic [3:0]             pkt_end;
  logic [3:0]             pkt_error;
  logic [3:0]             pkt_cut;
  logic [15:0]            overflow_count [4];

  // Register ports
  logic [3:0]             reg_req;
  logic [3:0]             reg_write;
  logic [7:0]             reg_addr;
  logic [31:0]            reg_wdata;
  logic [3:0]             reg_ack;
  logic [31:0]            reg_rdata [4];

  // FIFO read side
  logic [3:0]             rd_clk;
  logic [11:0]            wr_commit_gray [4];
  logic [3:0]             wr_awake;
  logic [11:0]            rd_ptr_gray [4];
  logic [3:0]             rd_enable;
  logic [10:0]            rd_addr [4];
  logic [31:0]            rd_data [4];

  // Control registers
  logic [3:0]             link_reset;
  logic                   datapath_reset;
  logic [1:0]             out_enable;
  logic [VC_CONTEXTS-1:0] ctx_enable [4];
  logic [VC_CONTEXTS-1:0] remap_output [4];
  logic [3:0]             remap_vc [4][VC_CONTEXTS];
  logic [15:0]            discard_count [4];
  logic [3:0]             flush_req;
  logic [3:0]             wr_hold;
  logic [3:0]             flush_done;

  // Scheduler to builders
  logic [1:0]             grant_valid;
  logic [1:0]             grant_long;
  logic [5:0]             grant_dt [2];
  logic [15:0]            grant_wc [2];
  logic [3:0]             grant_vc [2];
  logic [1:0]             grant_error;
  logic [1:0]             word_pop;
  logic [1:0]             word_valid;
  logic [31:0]            word_data [2];
  logic [1:0]             packet_done;
  logic [1:0]             waiting;
  logic [7:0]             out_data [2];
  logic [1:0]             out_valid;
  logic [1:0]             out_clk;

  // Memory BIST
  logic                   bist_start;
  logic                   bist_busy;
  logic                   bist_done;
  logic                   bist_refused;
  logic [7:0]             bist_pass;
  logic                   bist_failed;
  logic [2:0]             bist_fail_sram;
  logic [9:0]             bist_fail_addr;
  logic                   bist_clk;
  logic [3:0]             bist_en;
  logic                   bist_write;
  logic                   bist_read;
  logic [9:0]             bist_addr;
  logic [3:0]             bist_read_clock;
  logic                   bist_data;
  logic [1:0]             bist_mismatch [4];

  // Clock roots and resets
  assign test_enable = scan_en & test_mode;

  // The test branch of core_clk runs only in test mode, so its long run to the link_clk and spi_sclk muxes is
  // quiet in operation. test_mode is static, set before the clocks start.
  clock_gate u_test_clock_gate (
    .clk_in      (core_clk),
    .enable      (test_mode),
    .test_enable (1'b0),
    .clk_out     (test_clk)
  );

  clock_mux u_link_clock_mux (
    .clk_func    (link_clk),
    .clk_test    (test_clk),
    .select_test (test_mode),
    .clk_out     (link_root_clk)
  );

  clock_mux u_spi_clock_mux (
    .clk_func    (spi_sclk),
    .clk_test    (test_clk),
    .select_test (test_mode),
    .clk_out     (spi_root_clk)
  );

  reset_sync u_core_reset (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_rst_n)
  );

  reset_sync u_link_reset (
    .clk        (link_root_clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (link_rst_n)
  );

  // Every gate is held open while its domain is in reset, so gated flops also see clock edges under reset
  assign core_gate_force = test_enable | ~core_rst_n;
  assign link_gate_force = test_enable | ~link_rst_n;

  // Link pins go straight to the receivers' capture flops
  assign pin_data[0] = link0_data;
  assign pin_data[1] = link1_data;
  assign pin_data[2] = link2_data;
  assign pin_data[3] = link3_data;
  assign pin_ctl = {link3_ctl, link2_ctl, link1_ctl, link0_ctl};

  // BIST keeps every FIFO flushed while it runs, even if software clears a reset bit
  assign flush_req = link_reset | {4{datapath_reset | bist_busy}};

  for (genvar n = 0; n < 4; n++) begin : g_link

    sync_2ff u_hold_sync (
      .clk   (link_root_clk),
      .rst_n (link_rst_n),
      .d     (link_reset[n]),
      .q     (link_hold[n])
    );

    sync_2ff u_write_hold_sync (
      .clk   (link_root_clk),
      .rst_n (link_rst_n),
      .d     (wr_hold[n]),
      .q     (write_hold[n])
    );

    // A register request opens the gate of a held link, so bindings stay reachable under the link reset
    sync_2ff u_request_sync (
      .clk   (link_root_clk),
      .rst_n (link_rst_n),
      .d     (reg_req[n]),
      .q     (request_seen[n])
    );

    // Root gate
    assign link_quiet[n] = link_hold[n] & write_hold[n] & (request_seen[n] == reg_ack[n]);

    always_ff @(posedge link_root_clk or negedge link_rst_n) begin
      if (!link_rst_n) begin
        quiet_count[n] <= 2'd0;
        link_gate_enable[n] <= 1'b0;
      end else begin
        link_gate_enable[n] <= ~(link_quiet[n] & (quiet_count[n] == 2'd3));
        if (!link_quiet[n]) begin
          quiet_count[n] <= 2'd0;
        end else if (quiet_count[n] != 2'd3) begin
          quiet_count[n] <= quiet_count[n] + 2'd1;
        end
      end
    end

    // The gate opens in the cycle after the link stops being quiet, and is closed after four quiet cycles
    assert property (@(posedge link_root_clk) disable iff (!link_rst_n)
      ($past(link_rst_n) && !$past(link_quiet[n])) |-> link_gate_enable[n]);
    assert property (@(posedge link_root_clk) disable iff (!link_rst_n)
      ($past(link_rst_n, 4) && $past(link_quiet[n], 1) && $past(link_quiet[n], 2) && $past(link_quiet[n], 3)
        && $past(link_quiet[n], 4)) |-> !link_gate_enable[n]);

    clock_gate u_link_gate (
      .clk_in      (link_root_clk),
      .enable      (link_gate_enable[n]),
      .test_enable (link_gate_force),
      .clk_out     (link_gclk[n])
    );

    // The write side resets on either hold; in test mode only the chip reset pin resets it
    assign write_rst_n[n] = link_rst_n & (test_mode | ~(link_hold[n] | write_hold[n]));

    link_rx #(
      .VC_CONTEXTS (VC_CONTEXTS)
    ) u_rx (
      .clk            (link_gclk[n]),
      .rst_n          (link_rst_n),
      .hold           (link_hold[n]),
      .test_enable    (link_gate_force),
      .pin_data       (pin_data[n]),
      .pin_ctl        (pin_ctl[n]),
      .pkt_header     (pkt_header[n]),
      .pkt_start      (pkt_start[n]),
      .pkt_long       (pkt_long[n]),
      .pkt_ctx        (pkt_ctx[n]),
      .pkt_dt         (pkt_dt[n]),
      .pkt_wc         (pkt_wc[n]),
      .pkt_byte_valid (pkt_byte_valid[n]),
      .pkt_byte       (pkt_byte[n]),
      .pkt_end        (pkt_end[n]),
      .pkt_error      (pkt_error[n]),
      .pkt_cut        (pkt_cut[n]),
      .reg_req        (reg_req[n]),
      .reg_write      (reg_write[n]),
      .reg_addr       (reg_addr),
      .reg_wdata      (reg_wdata),
      .reg_ack        (reg_ack[n]),
      .reg_rdata      (reg_rdata[n]),
      .overflow_count (overflow_count[n])
    );

    line_fifo u_fifo (
      .wr_clk         (link_gclk[n]),
      .wr_rst_n       (write_rst_n[n]),
      .test_enable    (link_gate_force),
      .pkt_header     (pkt_header[n]),
      .pkt_start      (pkt_start[n]),
      .pkt_long       (pkt_long[n]),
      .pkt_ctx        (pkt_ctx[n]),
      .pkt_dt         (pkt_dt[n]),
      .pkt_wc         (pkt_wc[n]),
      .pkt_byte_valid (pkt_byte_valid[n]),
      .pkt_byte       (pkt_byte[n]),
      .pkt_end        (pkt_end[n]),
      .pkt_error      (pkt_error[n]),
      .pkt_cut        (pkt_cut[n]),
      .overflow_count (overflow_count[n]),
      .wr_commit_gray (wr_commit_gray[n]),
      .wr_awake       (wr_awake[n]),
      .rd_ptr_gray    (rd_ptr_gray[n]),
      .rd_clk         (rd_clk[n]),
      .rd_rst_n       (core_rst_n),
      .rd_enable      (rd_enable[n]),
      .rd_addr        (rd_addr[n]),
      .rd_data        (rd_data[n]),
      .bist_clk       (bist_clk),
      .bist_en        (bist_en[n]),
      .bist_write     (bist_write),
      .bist_read      (bist_read),
      .bist_addr      (bist_addr),
      .bist_data      (bist_data),
      .bist_mismatch  (bist_mismatch[n])
    );

  end

  // Core domain
  line_sched #(
    .VC_CONTEXTS (VC_CONTEXTS)
  ) u_sched (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .test_enable    (core_gate_force),
    .rd_clk         (rd_clk),
    .wr_commit_gray (wr_commit_gray),
    .wr_awake       (wr_awake),
    .rd_ptr_gray    (rd_ptr_gray),
    .rd_enable      (rd_enable),
    .rd_addr        (rd_addr),
    .rd_data        (rd_data),
    .ctx_enable     (ctx_enable),
    .remap_output   (remap_output),
    .remap_vc       (remap_vc),
    .out_enable     (out_enable),
    .grant_valid    (grant_valid),
    .grant_long     (grant_long),
    .grant_dt       (grant_dt),
    .grant_wc       (grant_wc),
    .grant_vc       (grant_vc),
    .grant_error    (grant_error),
    .word_pop       (word_pop),
    .word_valid     (word_valid),
    .word_data      (word_data),
    .packet_done    (packet_done),
    .waiting        (waiting),
    .discard_count  (discard_count),
    .flush_req      (flush_req),
    .bist_read_clock (bist_read_clock),
    .dp_clear       (datapath_reset),
    .wr_hold        (wr_hold),
    .flush_done     (flush_done)
  );

  for (genvar m = 0; m < 2; m++) begin : g_output
    csi2_tx u_tx (
      .clk         (core_clk),
      .rst_n       (core_rst_n),
      .test_enable (core_gate_force),
      .dp_clear    (datapath_reset),
      .waiting     (waiting[m]),
      .grant_valid (grant_valid[m]),
      .grant_long  (grant_long[m]),
      .grant_dt    (grant_dt[m]),
      .grant_wc    (grant_wc[m]),
      .grant_vc    (grant_vc[m]),
      .grant_error (grant_error[m]),
      .word_pop    (word_pop[m]),
      .word_valid  (word_valid[m]),
      .word_data   (word_data[m]),
      .packet_done (packet_done[m]),
      .out_clk     (out_clk[m]),
      .out_data    (out_data[m]),
      .out_valid   (out_valid[m])
    );
  end

  assign out0_data = out_data[0];
  assign out0_valid = out_valid[0];
  assign out0_clk = out_clk[0];
  assign out1_data = out_data[1];
  assign out1_valid = out_valid[1];
  assign out1_clk = out_clk[1];

  spi_regs #(
    .VC_CONTEXTS (VC_CONTEXTS)
  ) u_regs (
    .spi_clk        (spi_root_clk),
    .clk            (core_clk),
    .chip_rst_n     (rst_n),
    .rst_n          (core_rst_n),
    .test_mode      (test_mode),
    .test_enable    (test_enable),
    .bank_gate_force (core_gate_force),
    .spi_cs_n       (spi_cs_n),
    .spi_mosi       (spi_mosi),
    .spi_miso       (spi_miso),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .link_reset     (link_reset),
    .datapath_reset (datapath_reset),
    .out_enable     (out_enable),
    .ctx_enable     (ctx_enable),
    .remap_output   (remap_output),
    .remap_vc       (remap_vc),
    .flushed        (flush_done),
    .discard_count  (discard_count),
    .bist_start     (bist_start),
    .bist_busy      (bist_busy),
    .bist_done      (bist_done),
    .bist_refused   (bist_refused),
    .bist_pass      (bist_pass),
    .bist_failed    (bist_failed),
    .bist_fail_sram (bist_fail_sram),
    .bist_fail_addr (bist_fail_addr)
  );

  mbist u_bist (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .test_enable    (core_gate_force),
    .start          (bist_start),
    .link_reset     (link_reset),
    .datapath_reset (datapath_reset),
    .flushed        (flush_done),
    .bist_clk       (bist_clk),
    .bist_en        (bist_en),
    .bist_read_clock (bist_read_clock),
    .bist_write     (bist_write),
    .bist_read      (bist_read),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_mismatch  (bist_mismatch),
    .busy           (bist_busy),
    .done           (bist_done),
    .refused        (bist_refused),
    .pass           (bist_pass),
    .failed         (bist_failed),
    .fail_sram      (bist_fail_sram),
    .fail_addr      (bist_fail_addr)
  );

endmodule
