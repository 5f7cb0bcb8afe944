// ============================================================================
// scn_scan_out_gate.sv
// Scan output gate wrapper
// ============================================================================

module scn_scan_out_gate (
  input  logic chain_end,
  input  logic test_mode,
  output logic scan_out
);

  // Kept although the RTL ties chain_end low, since the layout stitches the
  // chain's last register to pin A
  (* keep *) sg13g2_and2_1 u_cell (
    .X (scan_out),
    .A (chain_end),
    .B (test_mode)
  );

endmodule
