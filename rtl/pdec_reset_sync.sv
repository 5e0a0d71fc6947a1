// Reset synchronizer

module pdec_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst
);

  logic rst_n_synced;

  // Synchronize assertion and release
  // Both edges are synchronized because every flop behind this resets synchronously.
  pdec_sync #(.WIDTH(1)) u_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (rst_n),
    .q   (rst_n_synced)
  );

  // Bypass in test mode
  assign rst = test_mode ? ~rst_n : ~rst_n_synced;

endmodule
