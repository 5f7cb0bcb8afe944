# ============================================================================
# chip_route.tcl
# Global route of the placed chip
# ============================================================================

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/buffer_tree.tcl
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
report_checks -path_delay max -through [get_pins -hierarchical */A_DOUT*] \
  -group_path_count 3 -format full_clock_expanded -digits 3 > $build/chip_route.sram_read.rpt
report_worst_slack -max -digits 3 >  $build/chip_route.summary.rpt
report_worst_slack -min -digits 3 >> $build/chip_route.summary.rpt
report_tns -digits 3              >> $build/chip_route.summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build/chip_route.summary.rpt
report_tree_levels $build/chip_route.trees.rpt 64

save_stage chip_8_route
