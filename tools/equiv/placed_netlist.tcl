# ============================================================================
# placed_netlist.tcl
# Verilog netlist of a placed DEF
# ============================================================================

foreach lef $::env(EQUIV_LEFS) {
  read_lef $lef
}
read_def $::env(EQUIV_DEF)

# Bond pads, corners and pad fillers have no logic and no Liberty view
write_verilog -remove_cells {bondpad_70x70 sg13g2_Corner sg13g2_Filler*} $::env(EQUIV_NETLIST)
