// ============================================================================
// bondpad_70x70.v
// Behavioural view of the kit's 70 um bond pad
// ============================================================================

// The kit's LEF gives the pin no direction, which reads as an input
module bondpad_70x70 (
  input wire pad
);

endmodule
