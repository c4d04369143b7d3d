// Reset synchronizer
module trk_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_out
);

  logic released;

  // Assert at once, release on the second edge
  trk_sync #(
    .RESET_VALUE(1'b0)
  ) u_sync (
    .clk     (clk),
    .rst_n   (rst_n),
    .data_in (1'b1),
    .data_out(released)
  );

  // Bypass in test mode, so that scan controls the reset
  trk_reset_mux u_bypass (
    .released_n(released),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_n_out)
  );

endmodule
