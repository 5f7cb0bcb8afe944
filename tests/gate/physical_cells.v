// ============================================================================
// physical_cells.v
// Empty models of cells without logic
// ============================================================================

// The kit gives no Verilog view of the bond pad
module bondpad_70x70 (
  inout pad
);
endmodule
