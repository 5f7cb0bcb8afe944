# ============================================================================
# lane_scan.tcl
# Scan flops of the lane
# ============================================================================

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/scan.tcl
load_stage lane_2_pins

# Flops are swapped before the supply grid is built, the order in which scan
# replacement is known to work on this kit
replace_scan_flops

set block [ord::get_db_block]
connect_scan_enable [[$block findBTerm scan_en] getNet]

save_stage lane_3_scan
