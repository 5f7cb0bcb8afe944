# ============================================================================
# setup.tcl
# Libraries, threads and wire values for every stage
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set level    $::env(LEVEL)
set build    $::env(BUILD_DIR)

set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# The platform's views are the ones sign-off reads, so the layout takes them
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib

if {$level eq "scn_chip"} {
  read_lef $platform/lef/sg13g2_io.lef
  read_lef $platform/lef/bondpad_70x70.lef
  read_lef $platform/lef/RM_IHPSG13_1P_2048x64_c2_bm_bist.lef
  read_lef $::env(LANE_LEF)
  read_liberty $::env(LANE_LIB)
  read_liberty $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
  read_liberty $platform/lib/RM_IHPSG13_1P_2048x64_c2_bm_bist_slow_1p08V_125C.lib
}

# ----------------------------------------------------------------------------
# Stage helpers
# ----------------------------------------------------------------------------

proc load_stage {name} {
  read_db $::build/$name.odb
  read_sdc $::env(SDC_FILE)
}

proc save_stage {name} {
  write_db  $::build/$name.odb
  write_def $::build/$name.def
}

proc set_wire_values {} {
  source $::platform/setRC.tcl
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
