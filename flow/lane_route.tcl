# ============================================================================
# lane_route.tcl
# Global and detailed route of the lane
# ============================================================================

source [file dirname [info script]]/setup.tcl
read_db $build/lane_6_cts.odb
set ::clock_tree_built 1
read_modes
set_wire_values
source [file dirname [info script]]/route_capacity.tcl

set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# ----------------------------------------------------------------------------
# Global route and repair
# ----------------------------------------------------------------------------

global_route -congestion_report_file $build/lane_route.congestion.rpt -allow_congestion

estimate_parasitics -global_routing
repair_design
repair_timing -setup -skip_pin_swap -setup_margin 0.1
repair_timing -hold -hold_margin 0.05
detailed_placement

global_route -guide_file $build/lane_7_route.guide -congestion_report_file $build/lane_route.congestion.rpt \
  -allow_congestion -verbose
repair_antennas sg13g2_antennanp -ratio_margin 20
detailed_placement
check_placement

# ----------------------------------------------------------------------------
# Decap
# ----------------------------------------------------------------------------

# The lane's budget (specification, section 8.6) is more than its free rows
# hold. They take what they can, and the chip's lane band holds the rest.
# No repair follows the decap in the lane, so its cells keep no site clear
# of the logic.
source [file dirname [info script]]/decap.tcl
set decap_budget [read_decap_budget $::env(DECAP_BUDGET)]
set core [[ord::get_db_block] getCoreArea]
set dbu  [[ord::get_db_block] getDbUnitsPerMicron]
set lane_box [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] { expr {double($value) / $dbu} }]
place_decap decap [list [list lane [budget_of $decap_budget "lane 0"] [list $lane_box]]] 1.0 0
check_placement

# ----------------------------------------------------------------------------
# Fill and detailed route
# ----------------------------------------------------------------------------

filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect

detailed_route -output_drc $build/lane_route.drc.rpt -verbose 1
check_antennas -report_file $build/lane_route.antenna.rpt

save_stage lane_7_route
