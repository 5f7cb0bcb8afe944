# ============================================================================
# chip_macros.tcl
# Banks in four rows and lanes in their band
# ============================================================================

source [file dirname [info script]]/setup.tcl
load_stage chip_2_pads

set block [ord::get_db_block]
set core  [$block getCoreArea]
set dbu   [$block getDbUnitsPerMicron]
set core_left   [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_width  [expr {double([$core dx]) / $dbu}]

set site_width 0.48
set row_height 3.78

# ----------------------------------------------------------------------------
# Instances by master
# ----------------------------------------------------------------------------

# The index in the instance name gives the bank or lane number
proc numbered {master word} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    if {![regexp "${word}\[^0-9\]*(\[0-9\]+)" [$inst getName] -> digits]} {
      error "[$inst getName] carries no $word number"
    }
    scan $digits %d index
    if {[dict exists $found $index]} { error "two ${word}s numbered $index" }
    dict set found $index $inst
  }
  return $found
}

proc snap {value pitch} { expr {round($value / $pitch) * $pitch} }

proc place_at {inst x y orient} {
  set x [snap [expr {$::core_left + $x}] $::site_width]
  set y [expr {$::core_bottom + [snap $y $::row_height]}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "%-32s %-3s %9.2f %9.2f" [$inst getName] $orient \
    [expr {double([$box xMin]) / $::dbu}] [expr {double([$box yMin]) / $::dbu}]]
}

# ----------------------------------------------------------------------------
# Bands, south to north
# ----------------------------------------------------------------------------

set bank_width 784.48

# Band        height (um). The hub band takes what the others leave of the
# core's height. The lane band gives each lane about 150 um of free rows
# above it for its decap and its nets to the inner channels. At 150 um the
# horizontal channels overflowed where inner channels of 500 um opened
# into them, and 200 um overflowed more than 250 um.
set bands {
  lane        560.0
  D           627.0
  channel_C   235.0
  C           627.0
  hub         0.0
  B           627.0
  channel_A   235.0
  A           627.0
}
set core_height [expr {double([$core dy]) / $dbu}]
dict set bands hub [expr {$core_height - [tcl::mathop::+ {*}[dict values $bands]]}]
puts [format "hub band %.2f um" [dict get $bands hub]]

set base 0.0
foreach {name height} $bands {
  set band($name) $base
  set base [expr {$base + $height}]
}

# Rows A and C face their pins down, rows B and D up, each toward its channel
set row_of_bank {A A A B B B C C C D D D}
array set row_orient {A R0 B MX C R0 D MX}

# ----------------------------------------------------------------------------
# Columns
# ----------------------------------------------------------------------------

# The inner vertical channels carry nearly all hub-to-bank nets and the
# lane streams, and most of the hub's logic and its decap. At 200 um they
# overflowed on Metal2 and Metal4 beside rows A to C, and at 400 um still
# beside rows B and C and where channels A and C open into them. The outer
# channels carry only the side pads' few nets, which cross the bank rows on
# Metal5, so they keep 40 um and the inner channels take the rest of the
# width (669 um each).
set outer_channel 40.0
set inner_channel [expr {($core_width - 3 * $bank_width - 2 * $outer_channel) / 2}]
for {set column 0} {$column < 3} {incr column} {
  set column_x($column) [expr {$outer_channel + $column * ($bank_width + $inner_channel)}]
}


# ----------------------------------------------------------------------------
# Banks
# ----------------------------------------------------------------------------

set banks [numbered RM_IHPSG13_1P_2048x64_c2_bm_bist bank]
if {[dict size $banks] != 12} { error "found [dict size $banks] banks, not 12" }

dict for {index inst} $banks {
  set row [lindex $row_of_bank $index]
  place_at $inst $column_x([expr {$index % 3}]) $band($row) $row_orient($row)
}

# ----------------------------------------------------------------------------
# Lanes
# ----------------------------------------------------------------------------

# The lanes are spread evenly over the band's width, centred at a sixth,
# a half and five sixths of it, so that the free rows within the decap's
# near distance of one lane (200 um) reach little of another lane's and
# none beyond the core's edge. They stand just above the DCLK strips, which
# leaves the rest of the band above each lane for its decap and for the
# nets between the lane and the inner channels.
set lanes [numbered scn_lane lane]
set lane_master [[ord::get_db] findMaster scn_lane]
set lane_width  [expr {double([$lane_master getWidth]) / $dbu}]
set lane_height [expr {double([$lane_master getHeight]) / $dbu}]
set lane_y 45.36

dict for {index inst} $lanes {
  set x [expr {$core_width * (2 * $index + 1) / 6.0 - $lane_width / 2}]
  place_at $inst $x $lane_y R0
}

# ----------------------------------------------------------------------------
# Placement regions
# ----------------------------------------------------------------------------

# Regions are inclusive: the named registers must stay inside, and other
# cells may use the room too. Logic that synthesis flattened carries no
# module name and follows its registers by wire length. A region is one box,
# less the spans of x given as gaps.
proc hold_in_region {name patterns x0 y0 x1 y1 {gaps {}}} {
  set region [odb::dbRegion_create $::block $name]
  $region setRegionType INCLUSIVE
  set spans {}
  set left $x0
  foreach gap [lsort -real -index 0 $gaps] {
    lassign $gap gap_left gap_right
    if {$gap_right <= $left || $gap_left >= $x1} continue
    if {$gap_left > $left} { lappend spans [list $left $gap_left] }
    set left [expr {max($left, $gap_right)}]
  }
  if {$left < $x1} { lappend spans [list $left $x1] }
  foreach span $spans {
    lassign $span left right
    odb::dbBox_create $region [expr {round($left * $::dbu)}] [expr {round($y0 * $::dbu)}] \
      [expr {round($right * $::dbu)}] [expr {round($y1 * $::dbu)}]
  }
  set count 0
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getRegion] ne "NULL"} continue
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        $region addInst $inst
        incr count
        break
      }
    }
  }
  puts [format "%-18s %5d cells in (%.1f %.1f) (%.1f %.1f)" $name $count $x0 $y0 $x1 $y1]
}

proc pad_span {ports} {
  set low  1e9
  set high -1e9
  foreach port $ports {
    foreach iterm [[[$::block findBTerm $port] getNet] getITerms] {
      set box [[$iterm getInst] getBBox]
      set low  [expr {min($low,  double([$box xMin]) / $::dbu)}]
      set high [expr {max($high, double([$box xMax]) / $::dbu)}]
    }
  }
  return [list $low $high]
}

# The DCLK side of each sample port, capture and FIFO words included, takes
# the rows along the core's south edge under its own pads, beneath the
# lanes too. Data and DCLK then reach their registers over short wires, and
# the DCLK tree spans only that strip.
set lane_bottom 1e9
dict for {index inst} $lanes {
  set lane_bottom [expr {min($lane_bottom, double([[$inst getBBox] yMin]) / $dbu)}]
}
set strip_top [expr {$lane_bottom - 2.0}]
foreach port {0 1} {
  set pins [list rx${port}_dclk rx${port}_frame]
  for {set bit 0} {$bit < 12} {incr bit} { lappend pins "rx${port}_data\[$bit\]" }
  lassign [pad_span $pins] low high
  set side {capture_* have_i* memory* write_binary* write_gray* dropped* u_read_pointer_sync.* u_dclk_reset.* u_clock_mux.*}
  hold_in_region u_port${port}_dclk_region [lmap item $side { string cat u_port${port}. $item }] \
    $low $core_bottom $high $strip_top
}

# The rest of each sample port stays in the lane band under its own pads.
# The lanes' columns are left out, since the rows beside a lane carry its
# stream and control pins, and port logic placed there overflowed. The
# region starts above the DCLK strip, because the legalizer keeps a region's
# cells out of every other region. Where the two overlapped, the DCLK cells
# had only the strip's part under the lanes, and port 1 packed its FIFO
# words at lane 2's east corner.
set lane_band_top [expr {$core_bottom + $band(D) - 10.0}]
set lane_columns {}
dict for {index inst} $lanes {
  set box [$inst getBBox]
  lappend lane_columns [list [expr {double([$box xMin]) / $dbu - 10.0}] [expr {double([$box xMax]) / $dbu + 10.0}]]
}
foreach port {0 1} {
  set pins [list rx${port}_dclk rx${port}_frame]
  for {set bit 0} {$bit < 12} {incr bit} { lappend pins "rx${port}_data\[$bit\]" }
  lassign [pad_span $pins] low high
  hold_in_region u_port${port}_region "u_port${port}.*" $low $strip_top $high $lane_band_top $lane_columns
}

# A bank's request and read registers take its half of the channel that its
# pins face, 10 um clear of the bank
set half_channel 117.5
dict for {index inst} $banks {
  set box [$inst getBBox]
  set x0 [expr {double([$box xMin]) / $dbu}]
  set x1 [expr {double([$box xMax]) / $dbu}]
  if {[$inst getOrient] eq "R0"} {
    set y1 [expr {double([$box yMin]) / $dbu - 10.0}]
    set y0 [expr {$y1 - $half_channel + 10.0}]
  } else {
    set y0 [expr {double([$box yMax]) / $dbu + 10.0}]
    set y1 [expr {$y0 + $half_channel - 10.0}]
  }
  set wrapper [format u_bank_%02d $index]
  hold_in_region ${wrapper}_region "${wrapper}.*" $x0 $y0 $x1 $y1
}

# The crossbar has no region of its own. Cells outside a region keep out of
# it, and a region over the hub band left that band empty, so that the
# hub's logic spread along the inner channels and crossed between them
# through the horizontal channels.

# ----------------------------------------------------------------------------
# Placement blockages
# ----------------------------------------------------------------------------

# The outer channels beside the bank rows carry wires only. The data flow
# runs from the lane band and the hub through the inner channels to the
# horizontal channels, so cells that spread there would only lengthen its
# nets. The hub band, both horizontal channels and the lane band stay open
# over the whole width.
set core_right [expr {$core_left + $core_width}]
set array_left  [expr {$core_left + $column_x(0) - 10.0}]
set array_right [expr {$core_left + $column_x(2) + $bank_width + 10.0}]
foreach row {A B C D} {
  set y0 [expr {$core_bottom + $band($row)}]
  set y1 [expr {$y0 + [dict get $bands $row]}]
  create_blockage -region [list $core_left $y0 $array_left $y1]
  create_blockage -region [list $array_right $y0 $core_right $y1]
}

# The lane band above each lane holds the lane's decap, so the hub's cells
# are kept out of it and settle in the inner channels. The route stage
# opens it to the decap.
dict for {index inst} $lanes {
  set box [$inst getBBox]
  create_blockage -region [list [expr {double([$box xMin]) / $dbu - 10.0}] [expr {double([$box yMax]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu + 10.0}] [expr {$core_bottom + $band(D)}]]
}

save_stage chip_3_macros
