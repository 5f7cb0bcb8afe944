# ============================================================================
# lane_place.tcl
# Global and detailed placement of the lane
# ============================================================================

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/scan.tcl
source [file dirname [info script]]/buffer_tree.tcl
load_stage lane_4_grid
set_wire_values

set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

global_placement -timing_driven -density 0.70 -random_seed 1

# ----------------------------------------------------------------------------
# Scan chain
# ----------------------------------------------------------------------------

# One chain from scan_in to scan_out, stitched in strips of 20 um across the
# first placement
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set scan_in [$block findBTerm scan_in]
if {[$scan_in getNet] eq "NULL"} { $scan_in connect [odb::dbNet_create $block scan_in] }

set items [order_chain_items [chain_items {}] [expr {round(20.0 * $dbu)}]]
set lengths [stitch_chains scan_chain_ $items [list [$scan_in getNet] [$block findBTerm scan_out]]]
remove_idle_ties

# Each port gets a buffer of its own, so that the top sees one known pin
# load and drive, and scan_out has a net apart from its last flop's
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4
set report [open $build/scan_chains.rpt w]
puts $report "chains [llength $lengths] flops [tcl::mathop::+ {*}$lengths] lengths $lengths"
close $report

# Spare cells, added once the chain is stitched
source [file dirname [info script]]/spares.tcl

# ----------------------------------------------------------------------------
# Reset and scan enable trees
# ----------------------------------------------------------------------------

# Both nets reach every flop. Placed trees keep them short, where repair
# alone strings its buffers into long chains.
set index 0
foreach root [reset_roots 64] {
  build_buffer_tree $root reset_tree_[incr index]
}
build_buffer_tree [[$block findBTerm scan_en] getNet] scan_enable_tree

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
report_tree_levels $build/lane_place.trees.rpt 64

save_stage lane_5_place
write_verilog $build/lane_5_place.v
