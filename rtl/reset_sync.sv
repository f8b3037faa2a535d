// Reset synchronizer: asynchronous assertion, synchronous release, bypassed in test mode
module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic released;

  sync_2ff u_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (released)
  );

  // In test mode the chip reset pin acts directly, so scan controls every reset
  assign rst_sync_n = test_mode ? rst_n : released;

endmodule
