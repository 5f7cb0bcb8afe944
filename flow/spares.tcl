# ============================================================================
# spares.tcl
# Spare cell clusters for metal-only ECOs
# ============================================================================

# Sourced by the place stages after the scan chains are stitched, so that no
# spare joins a chain. Every spare and tie is named spare_*, which the checks
# and the hand-off list look for.

set spare_block [ord::get_db_block]
set spare_dbu   [$spare_block getDbUnitsPerMicron]
set spare_core  [$spare_block getCoreArea]

# Name, master and count in each cluster
set spare_mix {
  flop  sg13g2_sdfrbp_1 2
  nand2 sg13g2_nand2_1  2
  nor2  sg13g2_nor2_1   2
  inv   sg13g2_inv_1    2
  buf   sg13g2_buf_2    2
  mux2  sg13g2_mux2_1   1
  xor2  sg13g2_xor2_1   1
  a21oi sg13g2_a21oi_1  1
  o21ai sg13g2_o21ai_1  1
}
set spare_tie_master   sg13g2_tielo
set spare_tie_fanout   8
set spare_row_width    24.0
set spare_edge_margin  12.0

proc spare_um {value} { expr {round($value * $::spare_dbu)} }

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# Boxes that no spare may touch: every placement region (a spare that is to
# stand in one joins it instead), every blockage and every macro with its
# halo, since the legalizer keeps cells out of regions they do not belong to
set spare_keep_outs {}
foreach region [$spare_block getRegions] {
  foreach box [$region getBoundaries] {
    lappend spare_keep_outs [list [$region getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$spare_block getBlockages] {
  set box [$blockage getBBox]
  lappend spare_keep_outs [list blockage [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set spare_halo [spare_um $spare_edge_margin]
foreach inst [$spare_block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend spare_keep_outs [list macro [expr {[$box xMin] - $spare_halo}] [expr {[$box yMin] - $spare_halo}] \
    [expr {[$box xMax] + $spare_halo}] [expr {[$box yMax] + $spare_halo}]]
}

proc spare_blocked {x0 y0 x1 y1 own_region} {
  if {$x0 < [$::spare_core xMin] || $y0 < [$::spare_core yMin] ||
      $x1 > [$::spare_core xMax] || $y1 > [$::spare_core yMax]} { return 1 }
  foreach keep_out $::spare_keep_outs {
    lassign $keep_out name kx0 ky0 kx1 ky1
    if {$name eq $own_region} continue
    if {$x0 < $kx1 && $kx0 < $x1 && $y0 < $ky1 && $ky0 < $y1} { return 1 }
  }
  return 0
}

# ----------------------------------------------------------------------------
# Cluster
# ----------------------------------------------------------------------------

set spare_row_orient {}
foreach row [$spare_block getRows] {
  dict set spare_row_orient [[$row getBBox] yMin] [$row getOrient]
}
set spare_site       [[[lindex [$spare_block getRows] 0] getSite] getWidth]
set spare_row_height [[[lindex [$spare_block getRows] 0] getSite] getHeight]

# Offsets of each cell from the cluster's corner, packed into rows of
# spare_row_width, and the cluster's size
proc spare_layout {masters} {
  set limit [spare_um $::spare_row_width]
  set offsets {}
  set x 0
  set row 0
  set width 0
  foreach master $masters {
    set cell_width [$master getWidth]
    if {$x > 0 && $x + $cell_width > $limit} {
      set x 0
      incr row
    }
    lappend offsets [list $x [expr {$row * $::spare_row_height}]]
    incr x $cell_width
    set width [expr {max($width, $x)}]
  }
  list $offsets $width [expr {($row + 1) * $::spare_row_height}]
}

# Ties for a list of input pins, spare_tie_fanout pins to a tie, each on a
# net of its own. A net may not share its tie's name, which a Verilog
# reader takes for a second declaration.
proc spare_ties {prefix iterms} {
  set db [ord::get_db]
  set ties {}
  set index 0
  for {set first 0} {$first < [llength $iterms]} {incr first $::spare_tie_fanout} {
    set name ${prefix}_[incr index]
    set tie [odb::dbInst_create $::spare_block [$db findMaster $::spare_tie_master] $name]
    set net [odb::dbNet_create $::spare_block ${name}_net]
    [$tie findITerm L_LO] connect $net
    foreach iterm [lrange $iterms $first [expr {$first + $::spare_tie_fanout - 1}]] {
      $iterm connect $net
    }
    lappend ties $tie
  }
  return $ties
}

proc spare_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} continue
    lappend inputs $iterm
  }
  return $inputs
}

# Footprint of a cluster: its spares, then a tie for each flop and as many
# for the other spares' inputs as the fanout limit asks
set spare_masters {}
set spare_logic_inputs 0
set spare_flop_ties {}
foreach {kind master count} $spare_mix {
  set spare_master [[ord::get_db] findMaster $master]
  set spare_inputs_each 0
  foreach mterm [$spare_master getMTerms] {
    if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} { incr spare_inputs_each }
  }
  for {set number 0} {$number < $count} {incr number} {
    lappend spare_masters $spare_master
    if {[string match *df* $master]} {
      lappend spare_flop_ties {*}[lrepeat [expr {($spare_inputs_each + $spare_tie_fanout - 1) / $spare_tie_fanout}] $spare_tie_master]
    } else {
      incr spare_logic_inputs $spare_inputs_each
    }
  }
}
set spare_tie_count [expr {[llength $spare_flop_ties] + ($spare_logic_inputs + $spare_tie_fanout - 1) / $spare_tie_fanout}]
lappend spare_masters {*}[lrepeat $spare_tie_count [[ord::get_db] findMaster $spare_tie_master]]
lassign [spare_layout $spare_masters] spare_cluster_offsets spare_cluster_width spare_cluster_height

# Corner of a free place for a cluster: the grid point, else steps of 10 um
# round it up to 60 um away, or nothing
proc spare_place {x y region} {
  set step [spare_um 10.0]
  foreach reach {0 1 2 3 4 5 6} {
    foreach {dx dy} [list 0 0 0 $reach 0 -$reach $reach 0 -$reach 0 $reach $reach -$reach -$reach $reach -$reach -$reach $reach] {
      set x0 [expr {$x - $::spare_cluster_width / 2 + $dx * $step}]
      set y0 [expr {$y - $::spare_cluster_height / 2 + $dy * $step}]
      set x0 [expr {[$::spare_core xMin] + (($x0 - [$::spare_core xMin]) / $::spare_site) * $::spare_site}]
      set y0 [expr {[$::spare_core yMin] + (($y0 - [$::spare_core yMin]) / $::spare_row_height) * $::spare_row_height}]
      if {![spare_blocked $x0 $y0 [expr {$x0 + $::spare_cluster_width}] [expr {$y0 + $::spare_cluster_height}] $region]} {
        return [list $x0 $y0]
      }
    }
  }
  return ""
}

# One cluster near a point. Returns the number of spares made, 0 where no
# place was free.
proc spare_cluster {area index x y region} {
  set db     [ord::get_db]
  set prefix [format "spare_%s_%02d" $area $index]
  set corner [spare_place $x $y $region]
  if {$corner eq ""} {
    puts "spares: no free place for $prefix near ([expr {$x / $::spare_dbu}], [expr {$y / $::spare_dbu}]), left out"
    return 0
  }
  lassign $corner x0 y0

  # Flops first, each with a tie of its own: CLK, RESET_B, SCE, SCD and D
  # are held low, so the flop sits in reset and Q is 0 from power-up
  set spares {}
  set flops {}
  set logic {}
  foreach {kind master count} $::spare_mix {
    for {set number 0} {$number < $count} {incr number} {
      set inst [odb::dbInst_create $::spare_block [$db findMaster $master] ${prefix}_${kind}_$number]
      lappend spares $inst
      if {[string match *df* $master]} { lappend flops $inst } else { lappend logic $inst }
    }
  }
  set ties {}
  foreach flop $flops {
    lappend ties {*}[spare_ties "spare_tie_[string range [$flop getName] 6 end]" [spare_inputs $flop]]
  }
  set logic_inputs {}
  foreach inst $logic { lappend logic_inputs {*}[spare_inputs $inst] }
  lappend ties {*}[spare_ties "spare_tie_[string range $prefix 6 end]" $logic_inputs]

  # Combinational spares, every tie and every tie net are kept from repair,
  # which would otherwise merge the flops' ties. The flops are not: the
  # clock tree builder stops on a kept flop (ODB-0370).
  foreach inst [concat $logic $ties] {
    $inst setDoNotTouch 1
  }
  foreach tie $ties {
    [[$tie findITerm L_LO] getNet] setDoNotTouch 1
  }

  set region_object [expr {$region eq "" ? "NULL" : [$::spare_block findRegion $region]}]
  foreach inst [concat $spares $ties] offset $::spare_cluster_offsets {
    lassign $offset dx dy
    set cell_y [expr {$y0 + $dy}]
    if {[dict exists $::spare_row_orient $cell_y]} { $inst setOrient [dict get $::spare_row_orient $cell_y] }
    $inst setLocation [expr {$x0 + $dx}] $cell_y
    $inst setPlacementStatus PLACED
    if {$region_object ne "NULL"} { $region_object addInst $inst }
  }
  return [llength $spares]
}

# ----------------------------------------------------------------------------
# Grid
# ----------------------------------------------------------------------------

# Clusters on a grid over each box of an area, at the centres of cells of
# about pitch_x by pitch_y um. Region names a placement region that the
# spares join.
set spare_counts {}
proc spare_grid {area boxes pitch_x pitch_y {region ""}} {
  set index 0
  set spares 0
  dict set ::spare_counts $area 0
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set columns [expr {max(1, int(round(($x1 - $x0) / double([spare_um $pitch_x]))))}]
    set rows    [expr {max(1, int(round(($y1 - $y0) / double([spare_um $pitch_y]))))}]
    for {set row 0} {$row < $rows} {incr row} {
      for {set column 0} {$column < $columns} {incr column} {
        set x [expr {round($x0 + ($column + 0.5) * ($x1 - $x0) / $columns)}]
        set y [expr {round($y0 + ($row + 0.5) * ($y1 - $y0) / $rows)}]
        set made [spare_cluster $area [incr index] $x $y $region]
        if {$made} {
          incr spares $made
          dict incr ::spare_counts $area
        }
      }
    }
  }
  puts [format "spares: %-12s %3d clusters, %4d cells" $area [dict get $::spare_counts $area] $spares]
}

# ----------------------------------------------------------------------------
# Areas of the lane
# ----------------------------------------------------------------------------

if {$::env(LEVEL) eq "scn_lane"} {
  spare_grid lane [list [list [$spare_core xMin] [$spare_core yMin] [$spare_core xMax] [$spare_core yMax]]] 334.0 150.0
}

# ----------------------------------------------------------------------------
# Areas of the chip
# ----------------------------------------------------------------------------

if {$::env(LEVEL) eq "scn_chip"} {

  # Bank rows and columns, from the banks' boxes
  set bank_x {}
  set bank_y {}
  foreach inst [$spare_block getInsts] {
    if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_2048x64_c2_bm_bist"} continue
    set box [$inst getBBox]
    lappend bank_x [$box xMin] [$box xMax]
    lappend bank_y [$box yMin] [$box yMax]
  }
  set bank_x [lsort -integer -unique $bank_x]
  set bank_y [lsort -integer -unique $bank_y]
  if {[llength $bank_x] != 6 || [llength $bank_y] != 8} { error "spares: banks are not in three columns and four rows" }
  lassign $bank_y row_d_bottom - - row_c_top row_b_bottom - row_a_bottom -
  lassign $bank_x - west_inner_left west_inner_right east_inner_left east_inner_right -

  # Inner channels beside the engines and the crossbar, from the bottom of
  # row D to that of row A, less the hub band, which has a grid of its own
  set inner {}
  foreach {left right} [list $west_inner_left $west_inner_right $east_inner_left $east_inner_right] {
    lappend inner [list $left $row_d_bottom $right $row_c_top] [list $left $row_b_bottom $right $row_a_bottom]
  }
  spare_grid inner $inner 335.0 250.0

  # Hub band between the outer edges of the inner channels
  spare_grid hub [list [list $west_inner_left $row_c_top $east_inner_right $row_b_bottom]] 250.0 117.0

  # Host corner: the west end of the hub band, which the SPI pads face
  set spi_low  {}
  set spi_high {}
  foreach port {spi_sclk spi_cs_n spi_mosi spi_miso} {
    foreach iterm [[[$spare_block findBTerm $port] getNet] getITerms] {
      set box [[$iterm getInst] getBBox]
      lappend spi_low [$box yMin]
      lappend spi_high [$box yMax]
    }
  }
  set spi_low  [tcl::mathfunc::min {*}$spi_low]
  set spi_high [tcl::mathfunc::max {*}$spi_high]
  if {$spi_low > $row_b_bottom || $spi_high < $row_c_top} { error "spares: the SPI pads do not face the hub band" }
  spare_grid host [list [list [$spare_core xMin] $row_c_top $west_inner_left $row_b_bottom]] 330.0 117.0

  # Sample ports: each port's region in the lane band, above its DCLK strip.
  # These spares join the port's region.
  foreach port {0 1} {
    set strip_top [$spare_core yMin]
    foreach box [[$spare_block findRegion u_port${port}_dclk_region] getBoundaries] {
      set strip_top [expr {max($strip_top, [$box yMax])}]
    }
    set boxes {}
    foreach box [[$spare_block findRegion u_port${port}_region] getBoundaries] {
      lappend boxes [list [$box xMin] [expr {$strip_top + [spare_um 10.0]}] [$box xMax] [$box yMax]]
    }
    spare_grid port$port $boxes 340.0 240.0 u_port${port}_region
  }
}

set spare_report [open $build/spares.rpt w]
dict for {area clusters} $spare_counts {
  puts $spare_report [format "%-8s %3d clusters" $area $clusters]
}
close $spare_report
