// ============================================================================
// scn_pad_in.sv
// Input pad wrapper
// ============================================================================

module scn_pad_in (
  input  logic pad,
  output logic core
);

  // The cell's pad pin is inout. Passing the port through a wire keeps the
  // simulator from taking the cell as a driver of an input port.
  wire pad_net;

  assign pad_net = pad;

  // Supply pins are joined by the flow's global connections. The cell is kept
  // because scan_in has no reader until the chains are stitched.
  (* keep *) sg13g2_IOPadIn u_cell (
    .pad   (pad_net),
    .p2c   (core)
  );

  (* keep *) bondpad_70x70 u_bond (
    .pad   (pad_net)
  );

endmodule
