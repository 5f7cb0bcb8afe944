// ============================================================================
// scn_clock_mux.sv
// Test clock multiplexer wrapper
// ============================================================================

module scn_clock_mux (
  input  logic clk_functional,
  input  logic clk_test,
  input  logic select,
  output logic clk_out
);

  sg13g2_mux2_2 u_cell (
    .X  (clk_out),
    .A0 (clk_functional),
    .A1 (clk_test),
    .S  (select)
  );

endmodule
