// Gray pointer synchronizer, one sync_2ff per bit, with the binary value decoded behind it
module gray_pointer_sync #(
  parameter int WIDTH = 12
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] pointer_in,
  output logic [WIDTH-1:0] pointer_gray,
  output logic [WIDTH-1:0] pointer_binary
);

  for (genvar index = 0; index < WIDTH; index++) begin : g_bit
    sync_2ff u_sync (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (pointer_in[index]),
      .q     (pointer_gray[index])
    );
  end

  always_comb begin
    pointer_binary[WIDTH-1] = pointer_gray[WIDTH-1];
    for (int index = WIDTH - 2; index >= 0; index--) begin
      pointer_binary[index] = pointer_binary[index+1] ^ pointer_gray[index];
    end
  end

endmodule
