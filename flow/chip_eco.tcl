# ============================================================================
# chip_eco.tcl
# Hold and setup repair of the routed chip
# ============================================================================

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/eco.tcl
read_db $build/chip_9_route.odb
set ::clock_tree_built 1
read_modes
set_wire_values
source [file dirname [info script]]/route_capacity.tcl

set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# The SRAM inputs ask 0.4 ns of hold at the fast corner, and placement
# estimates come out short of the extracted wires there. The electrical
# stage after this one reroutes some nets, which took 24 ps of hold from a
# path that had 50 ps here.
repair_routed $platform/rcx_patterns.rules 0.1 0.0

# Plain fill only, since decap cells leave the router thousands of Metal1
# violations. The wider fill cells come first: with fill_2 alone the empty
# rows held too little Activ for the kit's 25% in every 800 um window, and
# fill_8 holds 28.8% of its area against 21.5% for fill_2.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

detailed_route -output_drc $build/chip_eco.drc.rpt -verbose 1
check_antennas -report_file $build/chip_eco.antenna.rpt

save_stage chip_10_eco
