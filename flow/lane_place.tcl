# ============================================================================
# lane_place.tcl
# Global and detailed placement of the lane
# ============================================================================

source [file dirname [info script]]/setup.tcl
load_stage lane_3_grid
set_wire_values

set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

global_placement -timing_driven -density 0.70 -random_seed 1

# ----------------------------------------------------------------------------
# Repair and legalisation
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design
detailed_placement

# Setup only, since hold waits for the clock tree. Logic and pin order stay
# as synthesized, which keeps the equivalence check of this netlist short.
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
detailed_placement
check_placement

# Buffers from repair join the supply rules saved with the grid
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_checks -path_delay max -format full_clock_expanded -digits 3 > $build/lane_place.setup.rpt
report_checks -path_delay max -group_path_count 5 -format end -digits 3 >> $build/lane_place.setup.rpt
report_checks -path_delay min -group_path_count 3 -digits 3 > $build/lane_place.hold.rpt
report_worst_slack -max -digits 3 >  $build/lane_place.summary.rpt
report_worst_slack -min -digits 3 >> $build/lane_place.summary.rpt
report_tns -digits 3              >> $build/lane_place.summary.rpt
report_design_area                >> $build/lane_place.summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build/lane_place.summary.rpt

save_stage lane_4_place
write_verilog $build/lane_4_place.v
