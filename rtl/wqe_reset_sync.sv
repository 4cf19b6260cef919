// Reset synchronizer, bypassed by the reset pin in test mode.
module wqe_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic synced;

  wqe_sync u_sync (
    .clk (clk),
    .d   (rst_n_in),
    .q   (synced)
  );

  // Scan needs the reset straight from the pin so that it is controllable
  assign rst_n_out = test_mode ? rst_n_in : synced;

endmodule
