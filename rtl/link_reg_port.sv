// Link register port: serves the link's registers to the register bank over a toggle handshake
// The request toggle is synchronized here, and the address, write flag and write data are stable while it is open.
// The read data is loaded on one edge and the acknowledge follows on the next, so the read data is settled before
// the acknowledge crosses back.
module link_reg_port (
  input  logic        clk,
  input  logic        reg_clk,
  input  logic        rst_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        pending,
  output logic        bind_write,
  input  logic        locked,
  input  logic        desync,
  input  logic [15:0] blocks_corrected,
  input  logic [15:0] blocks_uncorrectable,
  input  logic [15:0] byte_errors,
  input  logic [15:0] headers_corrected,
  input  logic [15:0] headers_uncorrectable,
  input  logic [15:0] packets_unbound,
  input  logic [15:0] overflow_count,
  input  logic [15:0] lock_losses,
  input  logic [31:0] context_bind,
  input  logic [31:0] context_frame,
  input  logic [31:0] context_errors
);

  logic        request;
  logic        served;
  logic [31:0] read_data;

  sync_2ff u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (reg_req),
    .q     (request)
  );

  assign pending    = request ^ reg_ack;
  assign bind_write = pending & ~served & reg_write & (reg_addr[7:4] == 4'h1);

  // Read multiplexer
  // REMAP lives in the core domain, so its offsets read 0 here like every unlisted one.
  always_comb begin
    read_data = '0;
    case (reg_addr[7:4])
      4'h0: begin
        case (reg_addr[3:0])
          4'h0:    read_data = {30'd0, desync, locked};
          4'h1:    read_data = {16'd0, blocks_corrected};
          4'h2:    read_data = {16'd0, blocks_uncorrectable};
          4'h3:    read_data = {16'd0, byte_errors};
          4'h4:    read_data = {16'd0, headers_corrected};
          4'h5:    read_data = {16'd0, headers_uncorrectable};
          4'h6:    read_data = {16'd0, packets_unbound};
          4'h7:    read_data = {16'd0, overflow_count};
          4'h8:    read_data = {16'd0, lock_losses};
          default: read_data = '0;
        endcase
      end
      4'h1:    read_data = context_bind;
      4'h3:    read_data = context_frame;
      4'h4:    read_data = context_errors;
      default: read_data = '0;
    endcase
  end

  // Handshake
  always_ff @(posedge reg_clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_ack   <= 1'b0;
      reg_rdata <= '0;
      served    <= 1'b0;
    end else if (served) begin
      reg_ack <= request;
      served  <= 1'b0;
    end else if (pending) begin
      reg_rdata <= read_data;
      served    <= 1'b1;
    end
  end

endmodule
