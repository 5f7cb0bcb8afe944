# ============================================================================
# lane_cts.tcl
# Clock tree and timing repair of the lane
# ============================================================================

source [file dirname [info script]]/setup.tcl
read_db $build/lane_5_place.odb
read_modes
set_wire_values

set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The Liberty fanout limit of 8 binds the tree, so leaf clusters hold 8 sinks
clock_tree_synthesis -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16 \
  -sink_clustering_size 8 -sink_clustering_max_diameter 60 -max_skew 0.15

# Port budgets follow the tree from here on
set ::clock_tree_built 1
read_modes

estimate_parasitics -placement
repair_clock_nets
detailed_placement

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design
repair_timing -setup -skip_pin_swap -setup_margin 0.2
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement
global_connect

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
foreach mode {func shift} {
  foreach corner $corners {
    set scene ${mode}_$corner
    report_checks -scenes $scene -path_delay max -group_path_count 3 -digits 3 > $build/lane_cts.setup_$scene.rpt
    report_checks -scenes $scene -path_delay min -group_path_count 3 -digits 3 > $build/lane_cts.hold_$scene.rpt
    report_checks -scenes $scene -path_delay max -group_path_count 50 -slack_max 0 -format end -digits 3 \
      > $build/lane_cts.violators_$scene.rpt
    report_checks -scenes $scene -path_delay min -group_path_count 50 -slack_max 0 -format end -digits 3 \
      >> $build/lane_cts.violators_$scene.rpt
  }
}
report_worst_slack -max -digits 3 >  $build/lane_cts.summary.rpt
report_worst_slack -min -digits 3 >> $build/lane_cts.summary.rpt
report_tns -digits 3              >> $build/lane_cts.summary.rpt
report_clock_skew -digits 3       >> $build/lane_cts.summary.rpt
report_design_area                >> $build/lane_cts.summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build/lane_cts.summary.rpt

save_stage lane_6_cts
