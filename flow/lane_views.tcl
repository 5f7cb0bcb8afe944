# ============================================================================
# lane_views.tcl
# Timing view of the routed lane at one corner
# ============================================================================

# One corner per session, because with several corners loaded the fast view
# takes the slow clock-to-output and hides hold misses at the top.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set build    $::env(BUILD_DIR)
set corner   $::env(CORNER)

set_thread_count $::env(THREADS)

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_liberty $platform/lib/sg13g2_stdcell_$corner.lib
read_db $build/lane_7_route.odb

# The board-side driver of the lane's own SDC would be counted into every arc
# of the view, so the view is written from a copy without it. The copy also
# leaves scan_en free, so that one view times the top in both modes.
set source [open $::env(SDC_FILE)]
set text   [read $source]
close $source
set filtered [open $build/views_$corner.sdc w]
foreach line [split $text "\n"] {
  set line_text [string trim $line]
  if {![string match "set_driving_cell*" $line_text] && ![string match "set_case_analysis*scan_en*" $line_text]} {
    puts $filtered $line
  }
}
close $filtered
set ::clock_tree_built 1
read_sdc $build/views_$corner.sdc
read_spef $build/scn_lane.spef

write_timing_model -library_name scn_lane $build/scn_lane_$corner.lib
