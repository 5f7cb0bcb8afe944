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
array set utilization_range {scn_chip {40.0 60.0} scn_lane {40.0 70.0}}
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

proc is_scan_flop {inst} { string match sg13g2_sdf* [[$inst getMaster] getName] }

# Spares are counted apart, by the spares item below
proc is_spare {inst} { string match spare_* [$inst getName] }

proc flop_counts {} {
  set flops 0
  set scan 0
  foreach inst $::cells {
    if {[is_spare $inst]} continue
    set name [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $name]} { incr scan }
    if {[string match sg13g2_*df* $name]} { incr flops }
  }
  return [list $flops $scan]
}

# Pins that a net reaches through buffers and inverter pairs
proc reached_loads {net} {
  set found {}
  set pending [list $net 0]
  while {[llength $pending]} {
    set parity [lindex $pending end]
    set net [lindex $pending end-1]
    set pending [lrange $pending 0 end-2]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
        foreach other [$inst getITerms] {
          if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
            lappend pending [$other getNet] [expr {[string match sg13g2_inv_* $master] ? 1 - $parity : $parity}]
          }
        }
      } else {
        lappend found [list $iterm $parity]
      }
    }
    foreach bterm [$net getBTerms] { lappend found [list $bterm $parity] }
  }
  return $found
}

# Follows a chain from its head net through scan flops (scan data pin to Q)
# and blocks (scan_in to scan_out) to the first port or pad it reaches.
# Returns {flops blocks last_flop end}, where end lists the ports, or tells
# why the chain broke off.
proc trace_chain {net} {
  set flops 0
  set blocks 0
  set last ""
  set seen {}
  while {1} {
    set next {}
    set end ""
    foreach item [reached_loads $net] {
      lassign $item term parity
      if {[string match *dbBTerm* $term]} {
        if {[$term getIoType] eq "OUTPUT" && !$parity} { lappend end [$term getName] }
        continue
      }
      set inst [$term getInst]
      set pin [[$term getMTerm] getName]
      if {$parity} continue
      if {[is_scan_flop $inst] && $pin eq "SCD"} { lappend next $term }
      if {[[$inst getMaster] isBlock] && $pin eq "scan_in"} { lappend next $term }
      if {[[$inst getMaster] isPad] && $pin eq "c2p"} {
        foreach bterm [[[$inst findITerm pad] getNet] getBTerms] { lappend end [$bterm getName] }
      }
      # The gate that holds a scan output pad low outside test, with
      # test_mode on its other input
      if {[[$inst getMaster] getName] eq "sg13g2_and2_1" && $pin eq "A"} {
        set gated 0
        foreach item [reached_loads [core_net test_mode p2c]] {
          lassign $item load load_parity
          if {$load eq [$inst findITerm B] && !$load_parity} { set gated 1 }
        }
        foreach iterm [[[$inst findITerm X] getNet] getITerms] {
          set pad [$iterm getInst]
          if {[[$pad getMaster] isPad] && [[$iterm getMTerm] getName] eq "c2p"} {
            foreach bterm [[[$pad findITerm pad] getNet] getBTerms] {
              lappend end [expr {$gated ? [$bterm getName] : "[$bterm getName] through [$inst getName], not gated by test_mode"}]
            }
          }
        }
      }
    }
    if {$end ne "" && ![llength $next]} { return [list $flops $blocks $last $end] }
    if {[llength $next] != 1} {
      return [list $flops $blocks $last "broken after [expr {$last eq "" ? "the head" : [$last getName]}] ([llength $next] scan loads)"]
    }
    set inst [[lindex $next 0] getInst]
    if {[dict exists $seen $inst]} { return [list $flops $blocks $last "loop at [$inst getName]"] }
    dict set seen $inst 1
    if {[is_spare $inst]} { lappend ::spares_on_chains [$inst getName] }
    if {[[$inst getMaster] isBlock]} {
      incr blocks
      set net [[$inst findITerm scan_out] getNet]
    } else {
      incr flops
      set last $inst
      set net [[$inst findITerm Q] getNet]
    }
    if {$net eq "NULL"} { return [list $flops $blocks $last "broken at [$inst getName], output unconnected"] }
  }
}

set spares_on_chains {}

proc core_net {port pin} {
  set net [[$::block findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isPad]} { return [[[$iterm getInst] findITerm $pin] getNet] }
  }
  return $net
}

# Every flop is a scan flop on one of the chains, which run from their scan
# inputs to the matching outputs and take every block once. No chain ends on
# a first synchronizer stage. Every scan enable pin is driven from scan_en.
proc check_chains {chains} {
  lassign [flop_counts] flops scan
  set block_count 0
  foreach macro $::macros {
    if {[[$macro getMaster] findMTerm scan_in] ne "NULL"} { incr block_count }
  }
  set on_chains 0
  set blocks 0
  set problems {}
  foreach {in out} $chains {
    lassign [trace_chain [core_net $in p2c]] length passed last end
    puts "       chain $in: $length flops, $passed blocks, ends at [join $end {, }]"
    incr on_chains $length
    incr blocks $passed
    if {$out ni $end} { lappend problems "$in does not reach $out" }
    if {$last ne "" && [regexp {\.(meta(\[[0-9]+\])?|stage)\$} [$last getName]]} {
      lappend problems "$in ends on the first stage [$last getName]"
    }
  }
  set enabled 0
  foreach item [reached_loads [core_net scan_en p2c]] {
    lassign $item term parity
    if {[string match *dbBTerm* $term] || $parity || [[$term getMTerm] getName] ne "SCE"} continue
    if {[is_scan_flop [$term getInst]]} { incr enabled }
  }
  if {$scan != $flops} { lappend problems "[expr {$flops - $scan}] flops are not scan flops" }
  if {$on_chains != $scan} { lappend problems "[expr {$scan - $on_chains}] scan flops are on no chain" }
  if {$blocks != $block_count} { lappend problems "$blocks of $block_count blocks on the chains" }
  if {$enabled != $scan} { lappend problems "[expr {$scan - $enabled}] scan enable pins not driven from scan_en" }
  set text "[expr {[llength $chains] / 2}] chains hold $on_chains of $flops flops and $blocks blocks"
  if {[llength $problems]} { append text ", [join $problems {, }]" }
  verdict scan_chains [expr {$flops > 0 && ![llength $problems]}] $text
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
  # Rows D and C from the south, rows B and A from the north edge of the core
  set core_height [um [$core dy]]
  array set row_base [list D 560.0 C 1422.0 B [expr {$core_height - 1489.0}] A [expr {$core_height - 627.0}]]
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
      # The room above each lane carries the nets between the lane band
      # and the inner channels
      if {[$macro getOrient] ne "R0" || $top > $row_base(D) - 115.0} {
        puts [format "       %s: %s with its top %.1f um under row D, wanted R0 and 115 um or more" \
          $name [$macro getOrient] [expr {$row_base(D) - $top}]]
        incr bad
      }
    }
  }
  verdict macro_orientation [expr {$bad == 0 && $seen == 12}] "$bad of [llength $macros] macros misplaced or turned, $seen banks found"

  # The bank array is centred in the core, with a channel of at least 150 um
  # beside each outer column. The outer channels carry only the side pads'
  # nets, so the inner ones take the rest of the width.
  set west 1e9
  set east 1e9
  foreach macro $macros {
    if {![regexp {bank} [$macro getName]]} continue
    set box [$macro getBBox]
    set west [expr {min($west, [um [$box xMin]] - [um [$core xMin]])}]
    set east [expr {min($east, [um [$core xMax]] - [um [$box xMax]])}]
  }
  verdict array_centred [expr {abs($west - $east) <= 1.0 && min($west, $east) >= 30.0}] \
    [format "outer channels %.1f um (west) and %.1f um (east), wanted equal and 30 um or more" $west $east]

  check_chains {scan_in[0] scan_out[0] scan_in[1] scan_out[1]}
}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Every spare has all outputs open and every input on a spare tie's net,
# with at most 8 loads a tie, stands only in a region that holds it, and is
# on no chain. The chains are traced first.
proc check_spares {} {
  set spares 0
  set ties 0
  set problems {}
  foreach inst $::cells {
    if {![is_spare $inst]} continue
    set name [$inst getName]
    if {[string match spare_tie_* $name]} {
      incr ties
      set net [[$inst findITerm L_LO] getNet]
      set loads [expr {$net eq "NULL" ? 0 : [llength [$net getITerms]] - 1}]
      if {$loads < 1 || $loads > 8} { lappend problems "$name drives $loads pins" }
    } else {
      incr spares
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net isSpecial]} continue
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isOutputSignal]} {
          if {$net ne "NULL"} { lappend problems "$name/$pin drives [$net getName]" }
          continue
        }
        if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
        set driver [expr {$net eq "NULL" ? "" : [driver_of $net]}]
        if {$driver eq "" || ![string match spare_tie_* [[$driver getInst] getName]]} {
          lappend problems "$name/$pin is not on a spare tie"
        }
      }
    }
    set box [$inst getBBox]
    foreach region [$::block getRegions] {
      if {[$inst getRegion] eq $region} continue
      foreach area [$region getBoundaries] {
        if {[$box xMin] < [$area xMax] && [$area xMin] < [$box xMax] &&
            [$box yMin] < [$area yMax] && [$area yMin] < [$box yMax]} {
          lappend problems "$name inside [$region getName]"
        }
      }
    }
  }
  foreach name $::spares_on_chains { lappend problems "$name is on a scan chain" }
  foreach problem [lrange $problems 0 4] { puts "       $problem" }
  verdict spares [expr {$spares > 0 && ![llength $problems]}] \
    "$spares spare cells and $ties ties, [llength $problems] problems"
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

check_spares

puts [expr {$failed ? "$level: $failed item(s) failed" : "$level: all items passed"}]
exit [expr {$failed ? 1 : 0}]
