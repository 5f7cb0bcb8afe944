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
# Clock branches
# ----------------------------------------------------------------------------

proc is_clock_pass {inst} {
  set master [[$inst getMaster] getName]
  expr {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master] ||
        [string match sg13g2_*lgcp_* $master]}
}

# The net at the head of a clock branch: buffers, inverters and clock gates
# are passed, and a clock mux, a pad or a port starts a branch
proc clock_branch {net} {
  while {1} {
    set driver [driver_of $net]
    if {$driver eq ""} { return $net }
    set inst [$driver getInst]
    if {![is_clock_pass $inst]} { return $net }
    set input [$inst findITerm A]
    if {$input eq "NULL"} { set input [$inst findITerm CLK] }
    set net [$input getNet]
  }
}

# A flop's branch is that of its clock, and a block is a branch of its own,
# since its tree inside is balanced apart from the chip's
proc element_branch {inst} {
  if {[is_scan_flop $inst]} { return [[clock_branch [[$inst findITerm CLK] getNet]] getName] }
  if {[[$inst getMaster] isBlock]} { return "block:[$inst getName]" }
  return ""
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
# Order by location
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

proc item_falls {item} {
  set first [lindex $item 3 0]
  expr {[llength $first] == 1 && [shifts_on_falling_edge $first]}
}

# Falling-edge flops lead, so that the chain meets only one change of edge.
# A rising-edge flop ahead of a falling-edge one would pass its bit on in the
# same cycle, and the falling-edge flop could not be loaded on its own.
proc order_chain_items {items strip_height} {
  set falling {}
  set rising {}
  foreach item $items {
    if {[item_falls $item]} {
      lappend falling $item
    } else {
      lappend rising $item
    }
  }
  puts "chain items on the falling edge: [llength $falling], on the rising edge: [llength $rising]"
  concat [serpentine $falling $strip_height] [serpentine $rising $strip_height]
}

# Items go row by row in strips of the given height, each strip in the
# opposite direction to the one before it. By default the bottom strip comes
# first and runs from left to right.
proc serpentine {items strip_height {strip_order -increasing} {direction -increasing}} {
  set strips {}
  foreach item $items {
    set strip [expr {[lindex $item 1] / $strip_height}]
    dict lappend strips $strip $item
  }
  set ordered {}
  foreach strip [lsort -integer $strip_order [dict keys $strips]] {
    lappend ordered {*}[lsort -integer $direction -index 0 [dict get $strips $strip]]
    set direction [expr {$direction eq "-increasing" ? "-decreasing" : "-increasing"}]
  }
  return $ordered
}

# ----------------------------------------------------------------------------
# Order by clock branch
# ----------------------------------------------------------------------------

proc distance {from to} {
  expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

proc box_centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A head net lies at its driver, a tail pin at its cell
proc end_point {object} {
  if {[string match *dbNet* $object]} {
    set driver [driver_of $object]
    if {$driver ne ""} { return [inst_centre [$driver getInst]] }
    set object [lindex [$object getBTerms] 0]
  }
  if {[string match *dbITerm* $object]} { return [inst_centre [$object getInst]] }
  box_centre [$object getBBox]
}

proc item_branch {item} {
  element_branch [lindex $item 3 0 0]
}

# A chain enters and leaves a block at its scan pins
proc item_entry {item} {
  set member [lindex $item 3 0]
  if {[llength $member] == 3} { return [box_centre [[[lindex $member 0] findITerm [lindex $member 1]] getBBox]] }
  lrange $item 0 1
}

proc item_exit {item} {
  set member [lindex $item 3 end]
  if {[llength $member] == 3} { return [box_centre [[[lindex $member 0] findITerm [lindex $member 2]] getBBox]] }
  lrange $item 0 1
}

# Serpentines from each of the four corners
proc serpentines {items strip_height} {
  set orders {}
  foreach strip_order {-increasing -decreasing} {
    foreach direction {-increasing -decreasing} {
      lappend orders [serpentine $items $strip_height $strip_order $direction]
    }
  }
  return $orders
}

# Wire added by a run of items between two points, of which the second may
# be left empty at a chain's open end
proc added_wire {from order to} {
  set wire [distance $from [item_entry [lindex $order 0]]]
  if {$to ne ""} {
    incr wire [expr {[distance [item_exit [lindex $order end]] $to] - [distance $from $to]}]
  }
  return $wire
}

# Cheapest place for a group among a chain's segments {key weight order},
# at or after the given position, as {wire position order}
proc best_place {segments head first orders} {
  set best {}
  for {set position $first} {$position <= [llength $segments]} {incr position} {
    if {$position == 0} {
      set from $head
    } else {
      set from [item_exit [lindex $segments $position-1 2 end]]
    }
    set to ""
    if {$position < [llength $segments]} { set to [item_entry [lindex $segments $position 2 0]] }
    foreach order $orders {
      set wire [added_wire $from $order $to]
      if {$best eq "" || $wire < [lindex $best 0]} { set best [list $wire $position $order] }
    }
  }
  return $best
}

# Splits the items into one ordered list for each head and tail pair. Items
# are grouped by clock branch and shift edge, and each group runs as one
# serpentine, so that a chain changes branch only from one group to the next.
proc plan_chains {items strip_height ends} {
  set count [expr {[llength $ends] / 2}]

  # Groups
  set groups {}
  foreach item $items {
    dict lappend groups [list [item_falls $item] [item_branch $item]] $item
  }
  set total 0
  set weights {}
  dict for {key members} $groups {
    set weight 0
    foreach item $members { incr weight [lindex $item 2] }
    dict set weights $key $weight
    incr total $weight
  }
  set share [expr {double($total) / $count}]

  # The heaviest rising-edge group comes last in every chain and fills each
  # to an equal share
  set trunk ""
  dict for {key weight} $weights {
    if {[lindex $key 0]} continue
    if {$trunk eq "" || $weight > [dict get $weights $trunk]} { set trunk $key }
  }
  if {$trunk eq ""} { error "no rising-edge group to fill the scan chains" }

  for {set chain 0} {$chain < $count} {incr chain} {
    set head($chain)     [end_point [lindex $ends [expr {2 * $chain}]]]
    set tail($chain)     [end_point [lindex $ends [expr {2 * $chain + 1}]]]
    set segments($chain) {}
    set load($chain)     0
  }

  # Falling-edge groups
  # They lead their chains, for the reason given at order_chain_items. Each
  # goes, heaviest first, to the chain with the least load, so that two of
  # them meet in one chain, with a latch between, only where they outnumber
  # the chains.
  set falling {}
  dict for {key weight} $weights {
    if {[lindex $key 0]} { lappend falling [list $key $weight] }
  }
  foreach entry [lsort -integer -decreasing -index 1 $falling] {
    lassign $entry key weight
    set chain 0
    for {set other 1} {$other < $count} {incr other} {
      if {$load($other) < $load($chain)} { set chain $other }
    }
    lassign [best_place $segments($chain) $head($chain) 0 [serpentines [dict get $groups $key] $strip_height]] \
      wire position order
    set segments($chain) [linsert $segments($chain) $position [list $key $weight $order]]
    incr load($chain) $weight
  }
  for {set chain 0} {$chain < $count} {incr chain} {
    set rising_from($chain) [llength $segments($chain)]
  }

  # Other rising-edge groups
  # Each step puts in the group that adds the least wire, in a chain with
  # room for it. Only when no chain has room does one go past its share.
  set pending {}
  dict for {key weight} $weights {
    if {![lindex $key 0] && $key ne $trunk} {
      dict set pending $key [serpentines [dict get $groups $key] $strip_height]
    }
  }
  while {[dict size $pending]} {
    set best {}
    foreach past_share {0 1} {
      dict for {key orders} $pending {
        set weight [dict get $weights $key]
        for {set chain 0} {$chain < $count} {incr chain} {
          if {!$past_share && $load($chain) + $weight > $share} continue
          set place [best_place $segments($chain) $head($chain) $rising_from($chain) $orders]
          if {$best eq "" || [lindex $place 0] < [lindex $best 0]} { set best [list {*}$place $key $chain] }
        }
      }
      if {[llength $best]} break
    }
    lassign $best wire position order key chain
    set weight [dict get $weights $key]
    set segments($chain) [linsert $segments($chain) $position [list $key $weight $order]]
    incr load($chain) $weight
    dict unset pending $key
  }

  # Trunk
  # Its serpentine is cut into shares, which the chains take in the order in
  # which their ends lie along it. Each share runs in the direction that
  # leaves less wire to the chain's end and on to its tail, and of the four
  # corners to start from, the one with the least wire in all is kept.
  for {set chain 0} {$chain < $count} {incr chain} {
    set at($chain) $head($chain)
    if {[llength $segments($chain)]} { set at($chain) [item_exit [lindex $segments($chain) end 2 end]] }
  }
  set best {}
  foreach order [serpentines [dict get $groups $trunk] $strip_height] {
    set places {}
    for {set chain 0} {$chain < $count} {incr chain} {
      set nearest 0
      set shortest ""
      set index 0
      foreach item $order {
        set gap [distance $at($chain) [lrange $item 0 1]]
        if {$shortest eq "" || $gap < $shortest} {
          set shortest $gap
          set nearest $index
        }
        incr index
      }
      lappend places [list $chain $nearest]
    }

    set wire 0
    set cuts {}
    set goal 0.0
    set filled 0
    set start 0
    set turn 0
    foreach place [lsort -integer -index 1 $places] {
      set chain [lindex $place 0]
      set goal [expr {$goal + max(0.0, $share - $load($chain))}]
      set end $start
      if {[incr turn] == $count} {
        set end [llength $order]
      } else {
        while {$end < [llength $order] && $filled < $goal} {
          incr filled [lindex $order $end 2]
          incr end
        }
      }
      set cut [lrange $order $start [expr {$end - 1}]]
      set start $end
      if {![llength $cut]} {
        incr wire [distance $at($chain) $tail($chain)]
        dict set cuts $chain {}
        continue
      }
      set first [item_entry [lindex $cut 0]]
      set last  [item_exit [lindex $cut end]]
      set forward [expr {[distance $at($chain) $first] + [distance $last $tail($chain)]}]
      set reverse [expr {[distance $at($chain) $last] + [distance $first $tail($chain)]}]
      if {$reverse < $forward} {
        set cut [lreverse $cut]
        set forward $reverse
      }
      incr wire $forward
      dict set cuts $chain $cut
    }
    if {$best eq "" || $wire < [lindex $best 0]} { set best [list $wire $cuts] }
  }
  dict for {chain cut} [lindex $best 1] {
    if {![llength $cut]} continue
    set weight 0
    foreach item $cut { incr weight [lindex $item 2] }
    lappend segments($chain) [list $trunk $weight $cut]
    incr load($chain) $weight
  }

  set planned {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set parts {}
    set route {}
    foreach segment $segments($chain) {
      lassign $segment key weight order
      lappend parts {*}$order
      lappend route "[lindex $key 1] [expr {[lindex $key 0] ? "falling" : "rising"}] $weight"
    }
    puts [format "chain %d, %d long: %s" $chain $load($chain) [join $route ", "]]
    lappend planned $parts
  }
  return $planned
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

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
  stitch_parts $prefix $parts $ends
}

# Stitches one chain of items for each head net and tail pair
proc stitch_parts {prefix parts ends} {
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
