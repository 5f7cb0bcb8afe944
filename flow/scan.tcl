# ============================================================================
# scan.tcl
# Scan flop swap and chain stitching by location
# ============================================================================

# Plain flop masters and their scan twins, with the scan pins of the twin
array set scan_twin {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}
set scan_data_pin   SCD
set scan_enable_pin SCE

# First stages of the synchronizer and reset synchronizer wrappers
# The database escapes the brackets of a bit index with backslashes
set first_stage_pattern {\.(meta(\\?\[[0-9]+\\?\])?|stage)\$}

set scan_masters [lmap {plain twin} [array get scan_twin] { set twin }]

proc is_scan_flop {inst} {
  expr {[[$inst getMaster] getName] in $::scan_masters}
}

# ----------------------------------------------------------------------------
# Flop swap
# ----------------------------------------------------------------------------

# The database cannot swap masters whose pins differ, so each flop is made
# anew under its own name, takes over the old one's nets, place and region,
# and the old one is removed.
proc replace_scan_flops {} {
  set block [ord::get_db_block]
  set db    [ord::get_db]
  set count 0
  foreach inst [$block getInsts] {
    set old_master [[$inst getMaster] getName]
    if {![info exists ::scan_twin($old_master)]} continue
    set name [$inst getName]
    set region [$inst getRegion]
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend nets [[$iterm getMTerm] getName] $net
      }
    }
    lassign [$inst getLocation] x y
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]

    $inst rename "${name}__plain"
    set twin [odb::dbInst_create $block [$db findMaster $::scan_twin($old_master)] $name]
    foreach {pin net} $nets {
      [$twin findITerm $pin] connect $net
    }
    odb::dbInst_destroy $inst
    $twin setOrient $orient
    $twin setLocation $x $y
    $twin setPlacementStatus $status
    if {$region ne "NULL"} { $region addInst $twin }
    incr count
  }
  puts "flops replaced by scan flops: $count"
  return $count
}

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------

proc connect_scan_enable {enable_net} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_scan_flop $inst]} continue
    [$inst findITerm $::scan_enable_pin] connect $enable_net
    incr count
  }
  puts "scan enable pins on [$enable_net getName]: $count"
}

# ----------------------------------------------------------------------------
# Chain items
# ----------------------------------------------------------------------------

# The flop whose D pin the given flop's Q net reaches, also through plain
# buffers, if there is exactly one
proc next_stage {inst} {
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL"} { return "" }
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set load [$iterm getInst]
      if {[string match sg13g2_buf_* [[$load getMaster] getName]]} {
        set output [[$load findITerm X] getNet]
        if {$output ne "NULL"} { lappend nets $output }
      } elseif {[is_scan_flop $load] && [[$iterm getMTerm] getName] eq "D"} {
        lappend found $load
      }
    }
  }
  expr {[llength $found] == 1 ? [lindex $found 0] : ""}
}

# An item is {x y weight members}. A member is a flop, or a block given as
# {block IN OUT} that carries its own chain from pin IN to pin OUT. A first
# synchronizer stage and the stage after it form one item, so that no chain
# ends on a first stage and the stage feeds only the next flop.
proc chain_items {blocks} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_scan_flop $inst]} { lappend flops $inst }
  }

  set second_of {}
  set seconds {}
  foreach inst $flops {
    if {![regexp $::first_stage_pattern [$inst getName]]} continue
    set second [next_stage $inst]
    if {$second eq "" || [dict exists $seconds $second]} {
      error "no second stage found after [$inst getName]"
    }
    dict set second_of $inst $second
    dict set seconds $second 1
  }

  set items {}
  foreach inst $flops {
    if {[dict exists $seconds $inst]} continue
    set members [list $inst]
    if {[dict exists $second_of $inst]} { lappend members [dict get $second_of $inst] }
    lassign [inst_centre $inst] x y
    lappend items [list $x $y [llength $members] $members]
  }
  foreach {block weight} $blocks {
    lassign [inst_centre $block] x y
    lappend items [list $x $y $weight [list [list $block scan_in scan_out]]]
  }
  return $items
}

# ----------------------------------------------------------------------------
# Order and stitching
# ----------------------------------------------------------------------------

# A flop shifts on the falling edge of clk if its clock passes an odd number
# of inverters, counted through buffers, clock gates and the test input of
# each clock mux
proc shifts_on_falling_edge {inst} {
  set net [[$inst findITerm CLK] getNet]
  set inverted 0
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq ""} break
    set cell   [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match sg13g2_buf_* $master]} {
      set net [[$cell findITerm A] getNet]
    } elseif {[string match sg13g2_inv_* $master]} {
      set net [[$cell findITerm A] getNet]
      set inverted [expr {!$inverted}]
    } elseif {[string match sg13g2_*lgcp_* $master]} {
      set net [[$cell findITerm CLK] getNet]
    } elseif {[string match sg13g2_mux2_* $master]} {
      set net [[$cell findITerm A1] getNet]
    } else {
      break
    }
  }
  return $inverted
}

# Falling-edge flops lead, so that the chain meets only one change of edge.
# A rising-edge flop ahead of a falling-edge one would pass its bit on in the
# same cycle, and the falling-edge flop could not be loaded on its own.
proc order_chain_items {items strip_height} {
  set falling {}
  set rising {}
  foreach item $items {
    set first [lindex $item 3 0]
    if {[llength $first] == 1 && [shifts_on_falling_edge $first]} {
      lappend falling $item
    } else {
      lappend rising $item
    }
  }
  puts "chain items on the falling edge: [llength $falling], on the rising edge: [llength $rising]"
  concat [serpentine $falling $strip_height] [serpentine $rising $strip_height]
}

# Items go row by row in strips of the given height, each strip in the
# opposite direction to the one before it
proc serpentine {items strip_height} {
  set strips {}
  foreach item $items {
    set strip [expr {[lindex $item 1] / $strip_height}]
    dict lappend strips $strip $item
  }
  set ordered {}
  set direction -increasing
  foreach strip [lsort -integer [dict keys $strips]] {
    lappend ordered {*}[lsort -integer $direction -index 0 [dict get $strips $strip]]
    set direction [expr {$direction eq "-increasing" ? "-decreasing" : "-increasing"}]
  }
  return $ordered
}

proc new_chain_net {name} {
  set block [ord::get_db_block]
  set base $name
  set suffix 0
  while {[$block findNet $name] ne "NULL"} { set name "${base}_[incr suffix]" }
  odb::dbNet_create $block $name
}

# Drives each member's scan input from the scan output before it. The head
# net feeds the first member, and the last member's output joins the tail,
# an instance pin or a port, which is taken off whatever tie held it.
proc stitch_chain {name head_net items tail} {
  set net $head_net
  set flops 0
  set blocks 0
  set index 0
  foreach item $items {
    foreach member [lindex $item 3] {
      if {[llength $member] == 3} {
        lassign $member block in out
        set iterm [$block findITerm $in]
        $iterm disconnect
        $iterm connect $net
        set out_iterm [$block findITerm $out]
        set net [$out_iterm getNet]
        if {$net eq "NULL"} {
          set net [new_chain_net "${name}_[incr index]"]
          $out_iterm connect $net
        }
        incr blocks
      } else {
        set iterm [$member findITerm $::scan_data_pin]
        $iterm disconnect
        $iterm connect $net
        set q [$member findITerm Q]
        set net [$q getNet]
        if {$net eq "NULL"} {
          set net [new_chain_net "${name}_[incr index]"]
          $q connect $net
        }
        incr flops
      }
    }
  }
  set old [$tail getNet]
  $tail disconnect
  $tail connect $net
  if {$old ne "NULL" && [llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
    odb::dbNet_destroy $old
  }
  set end [expr {[string match *dbBTerm* $tail] ? [$tail getName] : \
    "[[$tail getInst] getName]/[[$tail getMTerm] getName]"}]
  puts [format "%-12s %6d flops %2d blocks, from %s to %s" $name $flops $blocks [$head_net getName] $end]
  return $flops
}

# Splits the ordered items into chains of near equal length, one for each
# head net and tail pair
proc stitch_chains {prefix items ends} {
  set total 0
  foreach item $items { incr total [lindex $item 2] }
  set chains [expr {[llength $ends] / 2}]
  set part {}
  set parts {}
  set filled 0
  foreach item $items {
    lappend part $item
    incr filled [lindex $item 2]
    if {[llength $parts] < $chains - 1 && $filled >= $total * ([llength $parts] + 1) / $chains} {
      lappend parts $part
      set part {}
    }
  }
  lappend parts $part
  set chain 0
  set lengths {}
  foreach {head tail} $ends part $parts {
    lappend lengths [stitch_chain ${prefix}$chain $head $part $tail]
    incr chain
  }
  return $lengths
}

# Ties, and buffers behind them, left without a load are removed, such as
# the tie that held a scan output before the chain took it over
proc remove_idle_ties {} {
  set block [ord::get_db_block]
  set removed 1
  while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
      set master [[$inst getMaster] getName]
      if {![string match sg13g2_tie* $master] && ![string match sg13g2_buf_* $master]} continue
      set used 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || ![$iterm isOutputSignal]} continue
        if {[llength [$net getBTerms]] > 0} { set used 1 }
        foreach other [$net getITerms] {
          if {![$other isOutputSignal]} { set used 1 }
        }
      }
      if {$used} continue
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        $iterm disconnect
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} { odb::dbNet_destroy $net }
      }
      odb::dbInst_destroy $inst
      set removed 1
    }
  }
}
