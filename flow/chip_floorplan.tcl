# ============================================================================
# chip_floorplan.tcl
# Die, core, rows and tracks of the chip
# ============================================================================

source [file dirname [info script]]/setup.tcl

read_verilog $::env(NETLIST)
link_design scn_chip
read_sdc $::env(SDC_FILE)

# ----------------------------------------------------------------------------
# Die and core
# ----------------------------------------------------------------------------

# The core is fixed at RTL freeze so that the cells and macros of the
# frozen netlist fill 52% of it: 862,497 um2 of the top's cells, 5,899,604
# um2 of SRAM and 3 x 210,586 um2 of lanes make 7,393,859 um2, so the core
# is 14.22 mm2, a square of 3,770.8 um. On the site and row grid that is
# 7,859 sites by 998 rows (3,772.32 by 3,772.44 um). The die leaves about
# 350 um on each side for the seal ring and its gap (70 um), the bond pads
# (70 um), the pad cells (180 um) and the supply ring.
set die_size    4472.4
set core_left   349.92
set core_bottom 347.76
set core_width  3772.32
set core_height 3772.44

initialize_floorplan -site CoreSite \
  -die_area  [list 0 0 $die_size $die_size] \
  -core_area [list $core_left $core_bottom \
                   [expr {$core_left + $core_width}] [expr {$core_bottom + $core_height}]]

# ----------------------------------------------------------------------------
# Tracks and layers
# ----------------------------------------------------------------------------

# Pitches follow the cells' grid (0.48 by 0.42), not the platform's tracks
make_tracks Metal1    -x_offset 0.0  -x_pitch 0.48 -y_offset 0.0  -y_pitch 0.42
make_tracks Metal2    -x_offset 0.0  -x_pitch 0.48 -y_offset 0.0  -y_pitch 0.42
make_tracks Metal3    -x_offset 0.0  -x_pitch 0.48 -y_offset 0.0  -y_pitch 0.42
make_tracks Metal4    -x_offset 0.0  -x_pitch 0.48 -y_offset 0.0  -y_pitch 0.42
make_tracks Metal5    -x_offset 0.0  -x_pitch 0.48 -y_offset 0.0  -y_pitch 0.42
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0

set_routing_layers -signal Metal1-Metal5 -clock Metal2-Metal5

save_stage chip_1_floorplan
