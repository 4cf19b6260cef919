// Reset synchronizer, bypassed by the reset pin in test mode.
module wqe_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic synced;
  logic functional_mode;

  wqe_sync u_sync (
    .clk (clk),
    .d   (rst_n_in),
    .q   (synced)
  );

  // BYPASS MUX
  // Built from kit cells so that test_mode = 0 cuts the pin's arc for timing; a synthesized mux merged
  // the two terms into one gate whose pin arc no case analysis removes.
  INVx1_ASAP7_75t_L u_mode_inv (
    .A  (test_mode),
    .Y  (functional_mode)
  );

  AO22x1_ASAP7_75t_L u_bypass (
    .A1 (test_mode),
    .A2 (rst_n_in),
    .B1 (functional_mode),
    .B2 (synced),
    .Y  (rst_n_out)
  );

endmodule
