# ============================================================================
# chip_scan.tcl
# Scan flops of the chip
# ============================================================================

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/scan.tcl
load_stage chip_4_tapcell

# Flops are swapped before the supply grid is built, the order in which scan
# replacement is known to work on this kit
replace_scan_flops

# Scan enable from the core side of its pad
set block [ord::get_db_block]
set pad [[lindex [[[$block findBTerm scan_en] getNet] getITerms] 0] getInst]
connect_scan_enable [[$pad findITerm p2c] getNet]

save_stage chip_5_scan
