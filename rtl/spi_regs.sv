// SPI slave and register bank
module spi_regs #(
  parameter int VC_CONTEXTS = 8
) (
  input  logic                   spi_clk,
  input  logic                   clk,
  input  logic                   chip_rst_n,
  input  logic                   rst_n,
  input  logic                   test_mode,
  input  logic                   test_enable,
  input  logic                   bank_gate_force,

  input  logic                   spi_cs_n,
  input  logic                   spi_mosi,
  output logic                   spi_miso,

  output logic [3:0]             reg_req,
  output logic [3:0]             reg_write,
  output logic [7:0]             reg_addr,
  output logic [31:0]            reg_wdata,
  input  logic [3:0]             reg_ack,
  input  logic [31:0]            reg_rdata [4],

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

  logic        spi_req;
  logic        spi_write;
  logic [15:0] spi_addr;
  logic [31:0] spi_wdata;
  logic        spi_ack;
  logic [31:0] spi_rdata;

  spi_slave u_slave (
    .spi_clk     (spi_clk),
    .rst_n       (chip_rst_n),
    .test_mode   (test_mode),
    .test_enable (test_enable),
    .spi_cs_n    (spi_cs_n),
    .spi_mosi    (spi_mosi),
    .spi_miso    (spi_miso),
    .req_toggle  (spi_req),
    .req_write   (spi_write),
    .req_addr    (spi_addr),
    .req_wdata   (spi_wdata),
    .ack_toggle  (spi_ack),
    .ack_rdata   (spi_rdata)
  );

  reg_bank #(
    .VC_CONTEXTS (VC_CONTEXTS)
  ) u_bank (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_enable    (bank_gate_force),
    .spi_req        (spi_req),
    .spi_write      (spi_write),
    .spi_addr       (spi_addr),
    .spi_wdata      (spi_wdata[8:0]),
    .spi_ack        (spi_ack),
    .spi_rdata      (spi_rdata),
    .link_req       (reg_req),
    .link_write     (reg_write),
    .link_ack       (reg_ack),
    .link_rdata     (reg_rdata),
    .link_reset     (link_reset),
    .datapath_reset (datapath_reset),
    .out_enable     (out_enable),
    .ctx_enable     (ctx_enable),
    .remap_output   (remap_output),
    .remap_vc       (remap_vc),
    .flushed        (flushed),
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

  // The request registers stay stable until acknowledged, so the receivers take them as they are. A receiver that
  // answers after its timeout then sees its write flag low and only reads.
  assign reg_addr = spi_addr[7:0];
  assign reg_wdata = spi_wdata;

endmodule
