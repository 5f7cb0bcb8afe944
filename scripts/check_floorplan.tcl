# ============================================================================
# check_floorplan.tcl
# Placed layout held to its floorplan and scan targets
# ============================================================================

set level    $::env(CHECK_LEVEL)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
set failed   0

proc verdict {item ok text} {
  puts [format "%-6s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $text]
  if {!$ok} { incr ::failed }
}

proc um {value} { expr {double($value) / $::dbu} }

read_lef $platform/sg13g2_tech.lef
read_lef $platform/sg13g2_stdcell.lef
foreach lef [split [string trim $::env(CHECK_LEFS)]] {
  if {$lef ne ""} { read_lef $lef }
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

# ----------------------------------------------------------------------------
# Settings of the flow
# ----------------------------------------------------------------------------

array set max_layer {scn_chip Metal5 scn_lane Metal4}
array set utilization_range {scn_chip {40.0 60.0} scn_lane {45.0 70.0}}
set halo 10.0

set script [open $::env(CHECK_FLOORPLAN_SCRIPT)]
set text [read $script]
close $script
set layers [regexp -inline {set_routing_layers -signal (\S+)} $text]
verdict routing_layers [expr {[lindex $layers 1] eq "Metal1-$max_layer($level)"}] \
  "signal layers [lindex $layers 1], wanted Metal1-$max_layer($level)"

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

set cell_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isPad] || [$master isCover]} continue
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {[$master isBlock]} { lappend macros $inst } else { lappend cells $inst }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * $cell_area / $core_area}]
lassign $utilization_range($level) least most
verdict utilization [expr {$utilization >= $least && $utilization <= $most}] \
  [format "%.1f%% of the core (%d cells, %d macros), wanted %.0f to %.0f%%" \
    $utilization [llength $cells] [llength $macros] $least $most]

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

set intruders 0
set margin [expr {round(($halo - 0.01) * $dbu)}]
foreach macro $macros {
  set box [$macro getBBox]
  set x0 [expr {[$box xMin] - $margin}]
  set y0 [expr {[$box yMin] - $margin}]
  set x1 [expr {[$box xMax] + $margin}]
  set y1 [expr {[$box yMax] + $margin}]
  foreach cell $cells {
    set other [$cell getBBox]
    if {[$other xMax] > $x0 && [$other xMin] < $x1 && [$other yMax] > $y0 && [$other yMin] < $y1} {
      if {$intruders < 5} { puts "       [$cell getName] within $halo um of [$macro getName]" }
      incr intruders
    }
  }
}
verdict keep_outs [expr {$intruders == 0}] "$intruders cells within $halo um of a macro"

# ----------------------------------------------------------------------------
# Level checks
# ----------------------------------------------------------------------------

proc side_of {box} {
  set cx [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set cy [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set gaps [list \
    [list south [expr {$cy - [$::die yMin]}]] [list north [expr {[$::die yMax] - $cy}]] \
    [list west  [expr {$cx - [$::die xMin]}]] [list east  [expr {[$::die xMax] - $cx}]]]
  return [lindex [lsort -real -index 1 $gaps] 0 0]
}

proc scan_flops {} {
  set flops 0
  set scan 0
  foreach inst $::cells {
    set name [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $name]} { incr scan }
    if {[string match sg13g2_*df* $name]} { incr flops }
  }
  return [list $flops $scan]
}

# A chain end is good when the port's net, past its pad, meets a scan flop
proc chain_end {port pin} {
  set net [[$::block findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isPad]} {
      set inner [[$inst findITerm [expr {$pin eq "SI" ? "p2c" : "c2p"}]] getNet]
      if {$inner ne "NULL"} { set net $inner }
    }
  }
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[string match sg13g2_sdf* [$master getName]] && [[$iterm getMTerm] getName] eq [expr {$pin eq "SI" ? "SI" : "Q"}]} {
      return 1
    }
  }
  return 0
}

proc check_chains {ports} {
  lassign [scan_flops] flops scan
  set ends 0
  foreach {in out} $ports {
    incr ends [chain_end $in SI]
    incr ends [chain_end $out Q]
  }
  set wanted [llength $ports]
  set ok [expr {$flops > 0 && $scan == $flops && $ends == $wanted}]
  set text "$scan of $flops flops are scan flops, $ends of $wanted chain ends meet one"
  if {$scan == 0} { set text "scan chains are not stitched yet: $text" }
  verdict scan_chains $ok $text
}

if {$level eq "scn_lane"} {

  # Lane pins face the neighbour each group serves
  set wrong 0
  set high 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    switch -glob -- $name {
      in_*     { set wanted south }
      scan_in  { set wanted west }
      scan_out { set wanted east }
      default  { set wanted north }
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[side_of $box] ne $wanted} {
          if {$wrong < 5} { puts "       $name on the [side_of $box] side, wanted $wanted" }
          incr wrong
        }
        if {[[$box getTechLayer] getRoutingLevel] > 4} { incr high }
      }
    }
  }
  verdict pin_sides [expr {$wrong == 0}] "$wrong pins off their side"
  verdict pin_layers [expr {$high == 0}] "$high pins above Metal4"

  check_chains {scan_in scan_out}

} else {

  # Pads per side, and the south order against the specification's table
  set south_order {IOVDD IOVSS
    rx0_data[0] rx0_data[1] rx0_data[2] rx0_data[3] rx0_data[4] rx0_data[5] rx0_dclk rx0_frame
    rx0_data[6] rx0_data[7] rx0_data[8] rx0_data[9] rx0_data[10] rx0_data[11]
    rx1_data[0] rx1_data[1] rx1_data[2] rx1_data[3] rx1_data[4] rx1_data[5] rx1_dclk rx1_frame
    rx1_data[6] rx1_data[7] rx1_data[8] rx1_data[9] rx1_data[10] rx1_data[11]
    IOVSS IOVDD}
  array set pads_wanted {south 32 west 13 east 15 north 4}
  array set supply_kind {sg13g2_IOPadVdd VDD sg13g2_IOPadVss VSS sg13g2_IOPadIOVdd IOVDD sg13g2_IOPadIOVss IOVSS}

  foreach side {south west east north} { set pads($side) {} }
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_IOPad* $master]} continue
    if {[info exists supply_kind($master)]} {
      set label $supply_kind($master)
    } else {
      set label "?"
      set net [[$inst findITerm pad] getNet]
      if {$net ne "NULL"} {
        foreach bterm [$net getBTerms] { set label [$bterm getName] }
      }
    }
    set box [$inst getBBox]
    set side [side_of $box]
    lappend pads($side) [list [expr {$side in {south north} ? [$box xMin] : [$box yMin]}] $label]
  }
  set counts {}
  set count_ok 1
  foreach side {south west east north} {
    lappend counts "$side [llength $pads($side)]"
    if {[llength $pads($side)] != $pads_wanted($side)} { set count_ok 0 }
  }
  verdict pad_count $count_ok "[join $counts {, }], wanted 32, 13, 15 and 4"
  set south [lmap pad [lsort -integer -index 0 $pads(south)] { lindex $pad 1 }]
  set first_miss -1
  for {set i 0} {$i < max([llength $south], [llength $south_order])} {incr i} {
    if {[lindex $south $i] ne [lindex $south_order $i]} { set first_miss $i; break }
  }
  verdict south_order [expr {$first_miss < 0}] [expr {$first_miss < 0 ? "32 pads in order" : \
    "pad $first_miss west to east is [lindex $south $first_miss], wanted [lindex $south_order $first_miss]"}]

  # Banks by row: A and C R0 with pins down, B and D MX with pins up
  set row_of_bank {A A A B B B C C C D D D}
  array set row_orient {A R0 B MX C R0 D MX}
  array set row_base {D 450.0 C 1227.0 B 2204.0 A 2981.0}
  set bad 0
  set seen 0
  set lane_top 0.0
  foreach macro $macros {
    set name [$macro getName]
    set box [$macro getBBox]
    set y [expr {[um [$box yMin]] - [um [$core yMin]]}]
    if {[regexp {bank[^0-9]*([0-9]+)} $name -> digits]} {
      scan $digits %d index
      incr seen
      set row [lindex $row_of_bank $index]
      set orient [$macro getOrient]
      if {$orient ne $row_orient($row) || abs($y - $row_base($row)) > 4.0} {
        puts [format "       %s: %s at %.1f um, wanted %s at %.1f um" $name $orient $y $row_orient($row) $row_base($row)]
        incr bad
      }
    } elseif {[regexp {lane} $name]} {
      set top [expr {[um [$box yMax]] - [um [$core yMin]]}]
      if {[$macro getOrient] ne "R0" || $top > $row_base(D)} { incr bad }
    }
  }
  verdict macro_orientation [expr {$bad == 0 && $seen == 12}] "$bad of [llength $macros] macros misplaced or turned, $seen banks found"

  check_chains {scan_in[0] scan_out[0] scan_in[1] scan_out[1]}
}

puts [expr {$failed ? "$level: $failed item(s) failed" : "$level: all items passed"}]
exit [expr {$failed ? 1 : 0}]
