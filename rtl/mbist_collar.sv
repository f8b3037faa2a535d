// BIST collar: passes the sequencer's operation to both macros and checks their read words beside them
module mbist_collar (
  input  logic        bist_clk,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic [9:0]  bist_addr,
  input  logic        bist_data,
  input  logic [31:0] read_data0,
  input  logic [31:0] read_data1,
  output logic        macro_write,
  output logic        macro_read,
  output logic [9:0]  macro_addr,
  output logic [31:0] macro_wdata,
  output logic [1:0]  bist_mismatch
);

  logic expected;
  logic expected_late;

  assign macro_write = bist_write;
  assign macro_read = bist_read;
  assign macro_addr = bist_addr;
  assign macro_wdata = {32{bist_data}};

  // The words come from the read-side capture flops, because B_DOUT alone takes most of a cycle at the slow corner.
  // These flops have no read qualifier and no reset, because the sequencer takes them only three cycles after its
  // own reads and the BIST runs while the soft resets are held.
  always_ff @(posedge bist_clk) begin
    expected <= bist_data;
    expected_late <= expected;
    bist_mismatch[0] <= read_data0 != {32{expected_late}};
    bist_mismatch[1] <= read_data1 != {32{expected_late}};
  end

endmodule
