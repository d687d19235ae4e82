// Reset synchronizer, bypassed by the port in test mode
module mecc_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic reset
);

  logic rst_n_synced;

  mecc_sync u_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (rst_n_synced)
  );

  assign reset = test_mode ? !rst_n : !rst_n_synced;

endmodule
