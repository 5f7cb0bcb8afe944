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

# The bond pads are on the signal nets from synthesis on, and in the default
# mode the placer would then align the pads to them. Uniform spacing is asked
# for, as before the bond pads were in the netlist.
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
  place_pads -row IO_[string toupper $side] -mode uniform $names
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
global_connect

# Each pad wrapper holds its own bond pad (u_bond), which stands outside the
# pad cell's outer edge, 5 um along it, in the cell's orientation. The offset
# is turned with the cell, as place_bondpad turns it.
set bond_offset [list 5.0 [expr {-$bond_size}]]
set dbu [$block getDbUnitsPerMicron]
set offset_x [expr {round([lindex $bond_offset 0] * $dbu)}]
set offset_y [expr {round([lindex $bond_offset 1] * $dbu)}]
set turned {
  R0    {{1 0} {0 1}}   R90   {{0 -1} {1 0}}  R180  {{-1 0} {0 -1}}  R270  {{0 1} {-1 0}}
  MY    {{-1 0} {0 1}}  MX    {{1 0} {0 -1}}  MXR90 {{0 1} {1 0}}    MYR90 {{0 -1} {-1 0}}
}

# A supply pad's bond pad joins the supply that the cell brings out
set supply_pin {
  sg13g2_IOPadVdd   vdd
  sg13g2_IOPadVss   vss
  sg13g2_IOPadIOVdd iovdd
  sg13g2_IOPadIOVss iovss
}

set bonds {}
foreach pad_name $all_pads {
  set pad  [$block findInst $pad_name]
  set name [regsub {(\.g_\w+)?\.u_cell$} $pad_name .u_bond]
  set bond [$block findInst $name]
  if {$bond eq "NULL" || [[$bond getMaster] getName] ne "bondpad_70x70"} {
    error "pad $pad_name has no bond pad $name"
  }

  set orient [$pad getOrient]
  lassign [dict get $turned $orient] row_x row_y
  lassign [$pad getOrigin] origin_x origin_y
  $bond setOrient $orient
  $bond setOrigin \
    [expr {$origin_x + [lindex $row_x 0] * $offset_x + [lindex $row_x 1] * $offset_y}] \
    [expr {$origin_y + [lindex $row_y 0] * $offset_x + [lindex $row_y 1] * $offset_y}]
  $bond setPlacementStatus FIRM

  set bond_term [$bond findITerm pad]
  set master [[$pad getMaster] getName]
  if {[dict exists $supply_pin $master]} {
    $bond_term connect [[$pad findITerm [dict get $supply_pin $master]] getNet]
  }
  set net [$bond_term getNet]
  if {$net eq "NULL"} { error "bond pad $name is on no net" }

  if {[$net get1stBTerm] eq "NULL"} {
    puts "port [$net getName] is made for its bond pads"
    odb::dbBTerm_create $net [$net getName]
  }
  lappend bonds $bond

  # Pad nets are special, with the type of any supply pin on them
  set type [$net getSigType]
  foreach iterm [$net getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} { set type [$iterm getSigType] }
  }
  $net setSpecial
  $net setSigType $type
  foreach iterm [$net getITerms] { $iterm setSpecial }
  foreach bterm [$net getBTerms] {
    $bterm setSpecial
    $bterm setSigType $type
  }
}

# One pin of the package on each bond pad. They are made in the reverse
# order so that a supply port lists its pins as place_bondpad did. A signal
# pin stands on the bond pad's Metal5, the top signal routing layer, and a
# supply pin on its top metal.
set signal_layer [[ord::get_db_tech] findLayer Metal5]
set supply_layer [[ord::get_db_tech] findLayer TopMetal2]
foreach bond [lreverse $bonds] {
  set net [[$bond findITerm pad] getNet]
  set pin [odb::dbBPin_create [$net get1stBTerm]]
  set box [$bond getBBox]
  set layer [expr {[$net getSigType] in {POWER GROUND} ? $supply_layer : $signal_layer}]
  odb::dbBox_create $pin $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  $pin setPlacementStatus FIRM
}

remove_io_rows

global_connect

save_stage chip_2_pads
