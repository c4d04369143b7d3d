// Test-mode reset bypass
module trk_reset_mux (
  input  logic released_n,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_out
);

  // One kit mux, so that synthesis never merges the raw reset into other
  // logic: in functional mode only the synchronized reset passes
  sg13g2_mux2_1 u_cell (
    .A0(released_n),
    .A1(rst_n),
    .S (test_mode),
    .X (rst_n_out)
  );

endmodule
