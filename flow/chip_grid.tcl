# ============================================================================
# chip_grid.tcl
# Supply mesh, bank straps and lane joins
# ============================================================================

source [file dirname [info script]]/setup.tcl
load_stage chip_5_scan

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD   -pin_pattern {^VDD$}       -power
add_global_connection -net VSS   -pin_pattern {^VSS$}       -ground
add_global_connection -net VDD   -pin_pattern {^VDD!$}
add_global_connection -net VDD   -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS   -pin_pattern {^VSS!$}
add_global_connection -net VDD   -pin_pattern {^vdd$}
add_global_connection -net VSS   -pin_pattern {^vss$}
add_global_connection -net IOVDD -pin_pattern {^iovdd$}     -power
add_global_connection -net IOVSS -pin_pattern {^iovss$}     -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core mesh
# ----------------------------------------------------------------------------

# The ring takes the core supply pads on the west, east and north sides. The
# mesh is fed only from there, so the straps are wide for the 2.5% drop.
define_pdn_grid -name core_grid -voltage_domains CORE -pins {TopMetal1 TopMetal2}

add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} -widths 8.0 -spacings 5.0 \
  -core_offsets 4.5 -connect_to_pads

add_pdn_stripe -grid core_grid -layer Metal1    -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 10.0 -pitch 100.0 -offset 25.0 -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width 10.0 -pitch 100.0 -offset 25.0 -extend_to_core_ring

# Four cuts a layer carry a row's current many times over. A stack as wide
# as the strap took every vertical track under it on Metal2 and Metal4, a
# tenth of the core's vertical routing.
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1} -max_columns 4
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# ----------------------------------------------------------------------------
# Banks
# ----------------------------------------------------------------------------

# Metal5 straps cross every bank's upright Metal4 supply pins and rise to the
# TopMetal1 straps above.
define_pdn_grid -name bank_grid -macro -cells RM_IHPSG13_1P_2048x64_c2_bm_bist \
  -grid_over_boundary -voltage_domains CORE -halo {10.0 10.0 10.0 10.0}

add_pdn_stripe -grid bank_grid -layer Metal5 -width 4.0 -pitch 40.0 -offset 10.0

add_pdn_connect -grid bank_grid -layers {Metal4 Metal5}
add_pdn_connect -grid bank_grid -layers {Metal5 TopMetal1}

# ----------------------------------------------------------------------------
# Lanes
# ----------------------------------------------------------------------------

# A lane's grid ends in TopMetal1 pins, which the core's TopMetal2 straps join
define_pdn_grid -name lane_grid -macro -cells scn_lane \
  -grid_over_boundary -voltage_domains CORE -halo {10.0 10.0 10.0 10.0}

add_pdn_connect -grid lane_grid -layers {TopMetal1 TopMetal2}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

save_stage chip_6_grid
