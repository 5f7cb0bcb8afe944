# ============================================================================
# lane_grid.tcl
# Lane supply grid up to TopMetal1
# ============================================================================

source [file dirname [info script]]/setup.tcl
load_stage lane_3_scan

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Grid
# ----------------------------------------------------------------------------

# Signals stop at Metal4. The rails join TopMetal1 directly, because Metal5
# runs parallel to them. The TopMetal1 straps are the block's pins, and the
# top lands its TopMetal2 on them.
define_pdn_grid -name lane_grid -voltage_domains CORE -pins TopMetal1

add_pdn_stripe -grid lane_grid -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid lane_grid -layer TopMetal1 -width 4.0  -pitch 40.0  -offset 10.0  -extend_to_boundary

add_pdn_connect -grid lane_grid -layers {Metal1 TopMetal1}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

save_stage lane_4_grid
