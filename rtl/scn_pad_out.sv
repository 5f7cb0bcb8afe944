// ============================================================================
// scn_pad_out.sv
// 16 mA output pad wrapper
// ============================================================================

module scn_pad_out (
  input  logic core,
  output wire  pad
);

  // Supply pins are joined by the flow's global connections
  sg13g2_IOPadOut16mA u_cell (
    .pad   (pad),
    .c2p   (core)
  );

  (* keep *) bondpad_70x70 u_bond (
    .pad   (pad)
  );

endmodule
