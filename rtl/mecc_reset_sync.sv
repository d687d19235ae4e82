// Reset synchronizer, bypassed by the port in test mode
module mecc_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic reset,
  output logic reset_next
);

  logic rst_n_synced;
  logic reset_delayed;

  mecc_sync u_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (rst_n_synced)
  );

  // One more stage, so that ready outputs can fall a cycle before the
  // logic behind them enters reset and rise only once it has left it
  always_ff @(posedge clk) begin
    reset_delayed <= !rst_n_synced;
  end

  assign reset_next = test_mode ? !rst_n : !rst_n_synced;
  assign reset = test_mode ? !rst_n : reset_delayed;

endmodule
