// Register bank in the core domain, served by a toggle handshake from the SPI slave
//
// A request from the SPI slave is seen through a synchronizer on the ungated core clock, which opens the bank's gate.
// Chip registers, REMAP and the core copy of the CTX_BIND enables are answered here in one cycle. Other link
// registers go to the link's receiver by a second toggle handshake, which times out after 48 cycles with all ones.
// A link that has not answered its last request gets no new one and reads as all ones until it catches up.
module reg_bank #(
  parameter int VC_CONTEXTS = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_enable,

  input  logic                   spi_req,
  input  logic                   spi_write,
  input  logic [15:0]            spi_addr,
  input  logic [8:0]             spi_wdata,
  output logic                   spi_ack,
  output logic [31:0]            spi_rdata,

  output logic [3:0]             link_req,
  output logic [3:0]             link_write,
  input  logic [3:0]             link_ack,
  input  logic [31:0]            link_rdata [4],

  output logic [3:0]             link_reset,
  output logic                   datapath_reset,
  output logic [1:0]             out_enable,
  output logic [VC_CONTEXTS-1:0] ctx_enable [4],
  output logic [VC_CONTEXTS-1:0] remap_output [4],
  output logic [3:0]             remap_vc [4][VC_CONTEXTS],
  input  logic [3:0]             flushed,
  input  logic [15:0]            discard_count [4],

  output logic                   bist_start,
  input  logic                   bist_busy,
  input  logic                   bist_done,
  input  logic                   bist_refused,
  input  logic [7:0]             bist_pass,
  input  logic                   bist_failed,
  input  logic [2:0]             bist_fail_sram,
  input  logic [9:0]             bist_fail_addr
);

  localparam logic [31:0] CHIP_ID = 32'h414E4401;
  localparam logic [7:0] ADDR_CHIP_ID = 8'h00;
  localparam logic [7:0] ADDR_RESET_CONTROL = 8'h01;
  localparam logic [7:0] ADDR_RESET_STATUS = 8'h02;
  localparam logic [7:0] ADDR_OUT_ENABLE = 8'h03;
  localparam logic [7:0] ADDR_BIST_CONTROL = 8'h04;
  localparam logic [7:0] ADDR_BIST_STATUS = 8'h05;
  localparam logic [7:0] ADDR_BIST_FAIL = 8'h06;
  localparam logic [3:0] PAGE_CTX_BIND = 4'h1;
  localparam logic [3:0] PAGE_REMAP = 4'h2;
  localparam logic [5:0] TIMEOUT_LAST = 6'd47;
  localparam int CONTEXT_BITS = $clog2(VC_CONTEXTS);

  logic        bank_clk;
  logic        bank_wake;
  logic        spi_req_sync;
  logic        pending;
  logic [3:0]  link_ack_sync;
  logic        link_waiting;
  logic [5:0]  wait_count;

  logic        chip_page;
  logic        link_page;
  logic [1:0]  link_index;
  logic [7:0]  offset;
  logic [CONTEXT_BITS-1:0] context_index;
  logic        context_valid;
  logic        remap_access;
  logic        bind_write;
  logic        link_answered;
  logic        link_timeout;
  logic        serve_local;
  logic        serve_link;
  logic        serve_dead;
  logic        finish;

  logic        datapath_held;
  logic [31:0] chip_rdata;
  logic [31:0] remap_rdata;
  logic [31:0] local_rdata;

  // Wake-up
  sync_2ff u_spi_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (spi_req),
    .q     (spi_req_sync)
  );

  assign pending = spi_req_sync ^ spi_ack;

  // The gate passes one more edge after the acknowledge, which clears bist_start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_wake <= 1'b0;
    end else begin
      bank_wake <= pending;
    end
  end

  clock_gate u_bank_gate (
    .clk_in      (clk),
    .enable      (bank_wake),
    .test_enable (test_enable),
    .clk_out     (bank_clk)
  );

  // On the ungated clock, so that an answer that came after a timeout is seen at the next request
  for (genvar n = 0; n < 4; n++) begin : g_link_ack_sync
    sync_2ff u_sync (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (link_ack[n]),
      .q     (link_ack_sync[n])
    );
  end

  // Address decode
  assign offset = spi_addr[7:0];
  assign context_index = spi_addr[CONTEXT_BITS-1:0];
  assign chip_page = spi_addr[15:8] == 8'h00;
  assign link_page = (spi_addr[15:11] == 5'h00) & (spi_addr[10:8] != 3'd0) & (spi_addr[10:8] <= 3'd4);
  assign link_index = spi_addr[9:8] - 2'd1;
  assign context_valid = {28'h0, spi_addr[3:0]} < VC_CONTEXTS;
  assign remap_access = link_page & (offset[7:4] == PAGE_REMAP);
  assign bind_write = spi_write & (offset[7:4] == PAGE_CTX_BIND) & context_valid;

  assign link_answered = link_ack_sync[link_index] == link_req[link_index];
  assign serve_local = pending & ~link_waiting & ~(link_page & ~remap_access);
  assign serve_link = pending & ~link_waiting & link_page & ~remap_access & link_answered;
  assign serve_dead = pending & ~link_waiting & link_page & ~remap_access & ~link_answered;
  assign link_timeout = wait_count == TIMEOUT_LAST;
  assign finish = serve_local | serve_dead | (link_waiting & (link_answered | link_timeout));

  // Read data of the chip page and of REMAP
  assign datapath_held = datapath_reset & (&flushed);

  always_comb begin
    case (offset)
      ADDR_CHIP_ID:       chip_rdata = CHIP_ID;
      ADDR_RESET_CONTROL: chip_rdata = {23'h0, datapath_reset, 4'h0, link_reset};
      ADDR_RESET_STATUS:  chip_rdata = {23'h0, datapath_held, 4'h0, flushed};
      ADDR_OUT_ENABLE:    chip_rdata = {30'h0, out_enable};
      ADDR_BIST_STATUS:   chip_rdata = {16'h0, bist_pass, 5'h0, bist_refused, bist_done, bist_busy};
      ADDR_BIST_FAIL:     chip_rdata = {bist_failed, 17'h0, bist_fail_sram, 1'b0, bist_fail_addr};
      8'h10:              chip_rdata = {16'h0, discard_count[0]};
      8'h11:              chip_rdata = {16'h0, discard_count[1]};
      8'h12:              chip_rdata = {16'h0, discard_count[2]};
      8'h13:              chip_rdata = {16'h0, discard_count[3]};
      default:            chip_rdata = 32'h0;
    endcase
  end

  always_comb begin
    remap_rdata = 32'h0;
    if (context_valid) begin
      remap_rdata[7:4] = remap_vc[link_index][context_index];
      remap_rdata[0] = remap_output[link_index][context_index];
    end
  end

  always_comb begin
    if (chip_page) begin
      local_rdata = chip_rdata;
    end else if (remap_access) begin
      local_rdata = remap_rdata;
    end else begin
      local_rdata = 32'h0;
    end
  end

  // Handshake toward the receivers and the timeout
  always_ff @(posedge bank_clk or negedge rst_n) begin
    if (!rst_n) begin
      link_req <= 4'h0;
      link_waiting <= 1'b0;
      wait_count <= 6'd0;
    end else if (serve_link) begin
      link_req[link_index] <= ~link_req[link_index];
      link_waiting <= 1'b1;
      wait_count <= 6'd0;
    end else if (link_waiting && (link_answered || link_timeout)) begin
      link_waiting <= 1'b0;
    end else if (link_waiting) begin
      wait_count <= wait_count + 6'd1;
    end
  end

  // A write flag per link, dropped at the answer or the timeout, so that a late receiver can only read
  always_ff @(posedge bank_clk or negedge rst_n) begin
    if (!rst_n) begin
      link_write <= 4'h0;
    end else if (serve_link) begin
      link_write[link_index] <= spi_write;
    end else if (link_waiting && (link_answered || link_timeout)) begin
      link_write <= 4'h0;
    end
  end

  // Answer toward the SPI slave
  always_ff @(posedge bank_clk or negedge rst_n) begin
    if (!rst_n) begin
      spi_ack <= 1'b0;
    end else if (finish) begin
      spi_ack <= ~spi_ack;
    end
  end

  always_ff @(posedge bank_clk or negedge rst_n) begin
    if (!rst_n) begin
      spi_rdata <= 32'h0;
    end else if (serve_local && !spi_write) begin
      spi_rdata <= local_rdata;
    end else if (link_waiting && link_answered && !spi_write) begin
      spi_rdata <= link_rdata[link_index];
    end else if ((serve_dead || (link_waiting && link_timeout)) && !spi_write) begin
      spi_rdata <= 32'hFFFFFFFF;
    end
  end

  // Chip registers
  always_ff @(posedge bank_clk or negedge rst_n) begin
    if (!rst_n) begin
      link_reset <= 4'h0;
      datapath_reset <= 1'b0;
    end else if (serve_local && spi_write && chip_page && offset == ADDR_RESET_CONTROL) begin
      link_reset <= spi_wdata[3:0];
      datapath_reset <= spi_wdata[8];
    end
  end

  always_ff @(posedge bank_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_enable <= 2'b11;
    end else if (serve_local && spi_write && chip_page && offset == ADDR_OUT_ENABLE) begin
      out_enable <= spi_wdata[1:0];
    end
  end

  always_ff @(posedge bank_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_start <= 1'b0;
    end else begin
      bist_start <= serve_local & spi_write & chip_page & (offset == ADDR_BIST_CONTROL) & spi_wdata[0];
    end
  end

  // REMAP entries
  always_ff @(posedge bank_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int n = 0; n < 4; n++) begin
        remap_output[n] <= '0;
        for (int c = 0; c < VC_CONTEXTS; c++) begin
          remap_vc[n][c] <= 4'h0;
        end
      end
    end else if (serve_local && spi_write && remap_access && context_valid) begin
      remap_output[link_index][context_index] <= spi_wdata[0];
      remap_vc[link_index][context_index] <= spi_wdata[7:4];
    end
  end

  // Core copy of the CTX_BIND enables, written when the receiver takes the write, so that a write lost to a
  // stopped link clock changes neither copy
  always_ff @(posedge bank_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int n = 0; n < 4; n++) begin
        ctx_enable[n] <= '0;
      end
    end else if (link_waiting && link_answered && bind_write) begin
      ctx_enable[link_index][context_index] <= spi_wdata[0];
    end
  end

endmodule
