# ============================================================================
# chip_pads.tcl
# Pad ring in the specified order
# ============================================================================

source [file dirname [info script]]/setup.tcl
load_stage chip_1_floorplan

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Pad order
# ----------------------------------------------------------------------------

# Sides list west to east (south, north) or south to north (west, east).
# Supply pads are named by kind, signal pads by their port.
proc bus {name first last} {
  set bits {}
  for {set i $first} {$i <= $last} {incr i} { lappend bits "${name}\[$i\]" }
  return $bits
}

set order(south) [concat IOVDD IOVSS \
  [bus rx0_data 0 5] rx0_dclk rx0_frame [bus rx0_data 6 11] \
  [bus rx1_data 0 5] rx1_dclk rx1_frame [bus rx1_data 6 11] \
  IOVSS IOVDD]
set order(west)  {VDD VSS IOVDD clk rst_n gps_pps spi_sclk spi_cs_n spi_mosi spi_miso IOVSS VDD VSS}
set order(east)  [concat VDD VSS IOVDD irq\[0\] irq\[1\] frame_out test_mode scan_en \
  [bus scan_in 0 1] [bus scan_out 0 1] IOVSS VDD VSS]
set order(north) {VDD VSS IOVDD IOVSS}

set supply_master(VDD)   sg13g2_IOPadVdd
set supply_master(VSS)   sg13g2_IOPadVss
set supply_master(IOVDD) sg13g2_IOPadIOVdd
set supply_master(IOVSS) sg13g2_IOPadIOVss

# ----------------------------------------------------------------------------
# Pad lookup
# ----------------------------------------------------------------------------

proc pad_of_port {port} {
  set bterm [$::block findBTerm $port]
  if {$bterm eq "NULL"} { error "no port $port for the pad ring" }
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} { return $inst }
  }
  error "port $port reaches no pad cell"
}

# A supply pad whose name carries the side is taken first, so that named
# pads keep their side; the others go in name order.
proc supply_pad {kind side} {
  set free {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] ne $::supply_master($kind)} continue
    if {[info exists ::taken([$inst getName])]} continue
    lappend free [$inst getName]
  }
  set free [lsort -dictionary $free]
  if {![llength $free]} { error "too few $kind pads for the $side side" }
  set named [lsearch -all -inline -nocase $free "*${side}*"]
  set name [lindex [expr {[llength $named] ? $named : $free}] 0]
  set ::taken($name) 1
  return [$::block findInst $name]
}

# ----------------------------------------------------------------------------
# Rows and pads
# ----------------------------------------------------------------------------

add_global_connection -net VDD   -pin_pattern {^vdd$}   -power
add_global_connection -net VSS   -pin_pattern {^vss$}   -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# The platform's pad library has no corner site, so both sites are made here.
# The pad cells stand 70 um of bond pad inside the 70 um seal ring gap.
set bond_size 70.0
set seal_gap  70.0
set pad_height 180.0
make_fake_io_site -name IOLibSite  -width 1           -height $pad_height
make_fake_io_site -name IOLibCSite -width $pad_height -height $pad_height
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite \
  -corner_site IOLibCSite -offset [expr {$bond_size + $seal_gap}]

set all_pads {}
foreach side {south west east north} {
  set names {}
  foreach item $order($side) {
    if {[info exists supply_master($item)]} {
      set inst [supply_pad $item $side]
    } else {
      set inst [pad_of_port $item]
    }
    lappend names [$inst getName]
  }
  puts "pads $side: [llength $names]"
  place_pads -row IO_[string toupper $side] $names
  lappend all_pads {*}$names
}

place_corners sg13g2_Corner

# ----------------------------------------------------------------------------
# Fillers and bond pads
# ----------------------------------------------------------------------------

set fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
foreach side {NORTH EAST SOUTH WEST} {
  place_io_fill -row IO_$side {*}$fillers
}

connect_by_abutment
place_bondpad -bond bondpad_70x70 $all_pads -offset [list 5.0 [expr {-$bond_size}]]
remove_io_rows

global_connect

save_stage chip_2_pads
