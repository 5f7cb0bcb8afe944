# ============================================================================
# chip_route.tcl
# Global route of the placed chip
# ============================================================================

source [file dirname [info script]]/setup.tcl
load_stage chip_7_place
set_wire_values
source [file dirname [info script]]/route_capacity.tcl

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

global_route -guide_file $build/chip_8_route.guide -congestion_report_file $build/chip_route.congestion.rpt \
  -allow_congestion -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
report_checks -path_delay max -format full_clock_expanded -digits 3 > $build/chip_route.setup.rpt
report_checks -path_delay max -group_path_count 5 -format end -digits 3 >> $build/chip_route.setup.rpt
report_worst_slack -max -digits 3 >  $build/chip_route.summary.rpt
report_worst_slack -min -digits 3 >> $build/chip_route.summary.rpt
report_tns -digits 3              >> $build/chip_route.summary.rpt

save_stage chip_8_route
