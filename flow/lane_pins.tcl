# ============================================================================
# lane_pins.tcl
# Lane pins by data flow
# ============================================================================

source [file dirname [info script]]/setup.tcl
load_stage lane_1_floorplan

# ----------------------------------------------------------------------------
# Sides
# ----------------------------------------------------------------------------

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] { lappend names [get_full_name $port] }
  }
  return $names
}

# Samples arrive from the sample ports at the south pads
set south [port_names {in_*}]

# Results, configuration and NCO adjustment face the hub to the north, with
# the clock, reset and test controls that come down from it
set north [port_names {out_* cfg_* adj_* clk rst_n test_mode scan_en}]

# The chain runs from lane to lane along the band
set west [port_names {scan_in}]
set east [port_names {scan_out}]

set_io_pin_constraint -region bottom:* -pin_names $south
set_io_pin_constraint -region top:*    -pin_names $north
set_io_pin_constraint -region left:*   -pin_names $west
set_io_pin_constraint -region right:*  -pin_names $east

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

place_pins -hor_layers Metal3 -ver_layers {Metal2 Metal4} -corner_avoidance 20 -min_distance 2 \
  -write_pin_placement $build/lane_pins.txt

save_stage lane_2_pins
