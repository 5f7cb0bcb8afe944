// ============================================================================
// scn_pad_supply.sv
// Core or I/O supply pad wrapper
// ============================================================================

module scn_pad_supply #(
  parameter string KIND = "VDD"
) ();

  // The cells have no signal pins, so they are marked keep for synthesis
  if (KIND == "VDD") begin : g_vdd
    (* keep *) sg13g2_IOPadVdd u_cell ();
  end else if (KIND == "VSS") begin : g_vss
    (* keep *) sg13g2_IOPadVss u_cell ();
  end else if (KIND == "IOVDD") begin : g_iovdd
    (* keep *) sg13g2_IOPadIOVdd u_cell ();
  end else begin : g_iovss
    (* keep *) sg13g2_IOPadIOVss u_cell ();
  end

  // The bond pad shares the cell's supply, which the RTL does not carry. Its
  // pin is left open here and joined to the supply net by the pad ring.
  (* keep *) bondpad_70x70 u_bond (
    .pad   ()
  );

endmodule
