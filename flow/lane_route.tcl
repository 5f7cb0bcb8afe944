# ============================================================================
# lane_route.tcl
# Global route of the placed lane
# ============================================================================

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/buffer_tree.tcl
load_stage lane_5_place
set_wire_values
source [file dirname [info script]]/route_capacity.tcl

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

global_route -guide_file $build/lane_6_route.guide -congestion_report_file $build/lane_route.congestion.rpt \
  -allow_congestion -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
report_checks -path_delay max -format full_clock_expanded -digits 3 > $build/lane_route.setup.rpt
report_checks -path_delay max -group_path_count 5 -format end -digits 3 >> $build/lane_route.setup.rpt
report_worst_slack -max -digits 3 >  $build/lane_route.summary.rpt
report_worst_slack -min -digits 3 >> $build/lane_route.summary.rpt
report_tns -digits 3              >> $build/lane_route.summary.rpt
report_tree_levels $build/lane_route.trees.rpt 64

save_stage lane_6_route
