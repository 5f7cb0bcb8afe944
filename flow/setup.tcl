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

# The platform's views are the ones sign-off reads, so the layout takes them.
# Stages up to placement time the slow corner alone, and the later stages
# repair hold at the fast corner too (CORNERS="slow fast").
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "slow"}]
set corner_names {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set io_names     {slow slow_1p08V_3p0V_125C typ typ_1p2V_3p3V_25C fast fast_1p32V_3p6V_m40C}
set sram_names   {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
if {$level eq "scn_chip"} {
  read_lef $platform/lef/sg13g2_io.lef
  read_lef $platform/lef/bondpad_70x70.lef
  read_lef $platform/lef/RM_IHPSG13_1P_2048x64_c2_bm_bist.lef
  read_lef $::env(LANE_LEF)
}

# Each corner's libraries by file. With several corners, every mode and
# corner becomes a timing scene of its own.
set corner_libraries {}
foreach corner $corners {
  set name  [dict get $corner_names $corner]
  set files [list $platform/lib/sg13g2_stdcell_$name.lib]
  if {$level eq "scn_chip"} {
    lappend files [string map [list slow_1p08V_125C $name] $::env(LANE_LIB)]
    lappend files $platform/lib/sg13g2_io_[dict get $io_names $corner].lib
    lappend files $platform/lib/RM_IHPSG13_1P_2048x64_c2_bm_bist_[dict get $sram_names $corner].lib
  }
  foreach file $files { read_liberty $file }
  dict set corner_libraries $corner $files
}

# ----------------------------------------------------------------------------
# Stage helpers
# ----------------------------------------------------------------------------

proc load_stage {name} {
  read_db $::build/$name.odb
  read_sdc $::env(SDC_FILE)
}

# Functional and shift constraints as modes, each timed at every corner
set scenes_defined 0
proc read_modes {} {
  set modes [list func $::env(SDC_FILE) shift $::env(SHIFT_SDC_FILE)]
  foreach {mode file} $modes {
    read_sdc -mode $mode $file
  }
  if {$::scenes_defined} return
  foreach {mode file} $modes {
    foreach corner $::corners {
      define_scene ${mode}_$corner -mode $mode -liberty [dict get $::corner_libraries $corner]
    }
  }
  set ::scenes_defined 1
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
