// Line FIFO of one link: write side, two macros, read request and capture registers, BIST collar
module line_fifo (
  input  logic        wr_clk,
  input  logic        wr_rst_n,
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
  output logic [15:0] overflow_count,
  output logic [11:0] wr_commit_gray,
  output logic        wr_awake,
  input  logic [11:0] rd_ptr_gray,
  input  logic        rd_clk,
  input  logic        rd_rst_n,
  input  logic        rd_enable,
  input  logic [10:0] rd_addr,
  output logic [31:0] rd_data,
  input  logic        bist_clk,
  input  logic        bist_en,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic [9:0]  bist_addr,
  input  logic        bist_data,
  output logic [1:0]  bist_mismatch
);

  logic        write_clk;
  logic [1:0]  write_enable;
  logic [9:0]  write_addr;
  logic [31:0] write_data;

  logic [1:0]  read_enable;
  logic [9:0]  read_addr;
  logic        select_macro;
  logic        select_capture;
  logic [31:0] macro_rdata [2];
  logic [31:0] capture [2];

  logic        bist_macro_write;
  logic        bist_macro_read;
  logic [9:0]  bist_macro_addr;
  logic [31:0] bist_macro_wdata;

  fifo_write u_write (
    .clk            (wr_clk),
    .rst_n          (wr_rst_n),
    .test_enable    (test_enable),
    .pkt_header     (pkt_header),
    .pkt_start      (pkt_start),
    .pkt_long       (pkt_long),
    .pkt_ctx        (pkt_ctx),
    .pkt_dt         (pkt_dt),
    .pkt_wc         (pkt_wc),
    .pkt_byte_valid (pkt_byte_valid),
    .pkt_byte       (pkt_byte),
    .pkt_end        (pkt_end),
    .pkt_error      (pkt_error),
    .pkt_cut        (pkt_cut),
    .rd_ptr_gray    (rd_ptr_gray),
    .overflow_count (overflow_count),
    .wr_commit_gray (wr_commit_gray),
    .awake          (wr_awake),
    .mem_clk        (write_clk),
    .mem_enable     (write_enable),
    .mem_addr       (write_addr),
    .mem_data       (write_data)
  );

  // Read request register, one macro enabled per access
  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      read_enable <= 2'b00;
    end else begin
      read_enable[0] <= rd_enable & ~rd_addr[10];
      read_enable[1] <= rd_enable & rd_addr[10];
    end
  end

  // Macro select, following the read through the macro and the capture register
  always_ff @(posedge rd_clk) begin
    read_addr <= rd_addr[9:0];
    select_macro <= read_enable[1];
    select_capture <= select_macro;
  end

  for (genvar macro = 0; macro < 2; macro++) begin : g_macro
    sram_2p_1024x32 u_sram (
      .a_clk         (write_clk),
      .a_enable      (write_enable[macro]),
      .a_write       (write_enable[macro]),
      .a_addr        (write_addr),
      .a_wdata       (write_data),
      .b_clk         (rd_clk),
      .b_enable      (read_enable[macro]),
      .b_addr        (read_addr),
      .b_rdata       (macro_rdata[macro]),
      .bist_clk      (bist_clk),
      .bist_en       (bist_en),
      .bist_a_enable (bist_macro_write),
      .bist_a_write  (bist_macro_write),
      .bist_a_addr   (bist_macro_addr),
      .bist_a_wdata  (bist_macro_wdata),
      .bist_b_enable (bist_macro_read),
      .bist_b_addr   (bist_macro_addr)
    );

    // B_DOUT leaves the macro 7.6 ns after its clock at the slow corner, so it goes straight into a flop at the pins
    // with no logic in front. The select between the macros comes after, in the cycle that crosses the core.
    always_ff @(posedge rd_clk) begin
      capture[macro] <= macro_rdata[macro];
    end
  end

  assign rd_data = select_capture ? capture[1] : capture[0];

  mbist_collar u_collar (
    .bist_clk      (bist_clk),
    .bist_write    (bist_write),
    .bist_read     (bist_read),
    .bist_addr     (bist_addr),
    .bist_data     (bist_data),
    .read_data0    (capture[0]),
    .read_data1    (capture[1]),
    .macro_write   (bist_macro_write),
    .macro_read    (bist_macro_read),
    .macro_addr    (bist_macro_addr),
    .macro_wdata   (bist_macro_wdata),
    .bist_mismatch (bist_mismatch)
  );

endmodule
