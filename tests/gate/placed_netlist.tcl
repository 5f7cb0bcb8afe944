# ============================================================================
# placed_netlist.tcl
# Verilog netlist of the placed chip
# ============================================================================

set platform_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
foreach lef {sg13g2_tech.lef sg13g2_stdcell.lef sg13g2_io.lef bondpad_70x70.lef RM_IHPSG13_1P_2048x64_c2_bm_bist.lef} {
  read_lef $platform_lef/$lef
}
read_lef $::env(GATE_LANE_LEF)
read_def $::env(GATE_DEF)

write_verilog $::env(GATE_NETLIST)
