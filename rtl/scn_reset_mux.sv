// ============================================================================
// scn_reset_mux.sv
// Test-mode bypass of a synchronized reset
// ============================================================================

module scn_reset_mux (
  input  logic rst_n_functional,
  input  logic rst_n_test,
  input  logic select,
  output logic rst_n_out
);

  sg13g2_mux2_2 u_cell (
    .X  (rst_n_out),
    .A0 (rst_n_functional),
    .A1 (rst_n_test),
    .S  (select)
  );

endmodule
