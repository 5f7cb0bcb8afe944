# ============================================================================
# lane_floorplan.tcl
# Die, core, rows and tracks of the lane
# ============================================================================

source [file dirname [info script]]/setup.tcl

read_verilog $::env(NETLIST)
link_design scn_lane
read_sdc $::env(SDC_FILE)

# ----------------------------------------------------------------------------
# Die and core
# ----------------------------------------------------------------------------

# The first synthesis gave 5,377 cells in 104,000 um2, and scan flops add
# about 12% (116,500 um2); placed and repaired, the cells take 136,000 um2.
# A core of 1,000 um by 299 um (2,084 sites by 79 rows, 298,700 um2) leaves
# over half of it free, so that the lane holds about 40% of its decap
# budget in its own rows. It is wide and low, which leaves the chip's lane
# band room above each lane for the rest. The margins of about 10 um, on
# the site and row grid, carry the straps out to the edge.
set core_width  1000.32
set core_height 298.62
set margin_x    10.08
set margin_y    11.34

initialize_floorplan -site CoreSite \
  -die_area  [list 0 0 [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]] \
  -core_area [list $margin_x $margin_y [expr {$core_width + $margin_x}] [expr {$core_height + $margin_y}]]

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

set_routing_layers -signal Metal1-Metal4 -clock Metal2-Metal4

save_stage lane_1_floorplan
