// ============================================================================
// bondpad_70x70.v
// Behavioural view of the kit's 70 um bond pad
// ============================================================================

module bondpad_70x70 (
  inout wire pad
);

endmodule
