# ============================================================================
# eco.tcl
# Timing repair on a routed database
# ============================================================================

# Places and pins of every instance, to find what a repair changed
proc layout_state {} {
  set state {}
  foreach inst [[ord::get_db_block] getInsts] {
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { lappend nets [[$iterm getMTerm] getName] [$net getName] }
    }
    dict set state [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName] $nets]
  }
  return $state
}

# One round: the repair runs on extracted wires, new and resized cells are
# legalised around the others, and the design is routed again from its
# global route. An incremental detailed route of the few thousand nets that
# a round touches stalled with some 40 violations in the crowded channels,
# where a whole route closes.
proc repair_routed {rules hold_margin setup_margin} {
  set block [ord::get_db_block]
  extract_parasitics -for_timing -ext_model_file $rules
  remove_fillers

  set before [layout_state]

  # Sign-off extracts more capacitance on long nets than the router's
  # estimate, so slew and load limits are repaired with a margin
  repair_design -slew_margin 20 -cap_margin 20

  # Setup repair before detailed routing resizes the whole design, so it
  # runs only where setup fails, and then on the failing paths alone
  if {[sta::worst_slack_cmd max] < $setup_margin * 1e-9} {
    repair_timing -setup -skip_pin_swap -few_cells -setup_margin $setup_margin
  }
  repair_timing -hold -hold_margin $hold_margin

  # Cells that the repair left as they were stay where they are
  set after [layout_state]
  set locked {}
  dict for {name item} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $item} {
      set inst [$block findInst $name]
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  set changed 0
  dict for {name item} [layout_state] {
    if {![dict exists $before $name] || [dict get $before $name] ne $item} { incr changed }
  }
  puts "repair on routed wires: $changed cells added or changed"

  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  global_route -allow_congestion
  repair_antennas sg13g2_antennanp -ratio_margin 20
  detailed_placement
}

# Instance pins of every signal net
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
      string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
    }]]
  }
  return $pins
}

# ----------------------------------------------------------------------------
# Electrical repair on routed wires
# ----------------------------------------------------------------------------

# Slew, load and fanout misses in every scene, from the extracted wires. The
# output pads' pad pins, which drive the 10 pF board load, the SRAM data
# outputs and the chip's ports, which the board drives, are held to other
# limits at sign-off, so they are left out.
proc electrical_misses {} {
  with_output_to_variable text {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  set count 0
  set kept {}
  foreach line [split $text "\n"] {
    if {[regexp {^u_pad_\S+/pad |/A_DOUT|^[^/ ]+ } $line]} continue
    if {[string match "*(VIOLATED)*" $line]} { incr count }
    lappend kept $line
  }
  return [list $count [join $kept "\n"]]
}

# The route stage fills the free sites near the logic with decap, so a
# round's new and resized cells find no room of their own. The decap cells
# on their rows within 2 um of them give way.
proc clear_decap_around {before after {reach 2.0}} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set reach [expr {round($reach * $dbu)}]
  set rows {}
  foreach inst [$block getInsts] {
    if {![string match sg13g2_decap_* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    set row_height [expr {[$box yMax] - [$box yMin]}]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
  if {![dict size $rows]} return
  set removed 0
  dict for {name item} $after {
    if {[dict exists $before $name] && [lrange [dict get $before $name] 0 2] eq [lrange $item 0 2]} continue
    set box [[$block findInst $name] getBBox]
    set x0 [expr {[$box xMin] - $reach}]
    set x1 [expr {[$box xMax] + $reach}]
    dict for {y cells} $rows {
      if {$y >= [$box yMax] || $y + $row_height <= [$box yMin]} continue
      set kept {}
      foreach cell $cells {
        lassign $cell left right inst
        if {$right > $x0 && $left < $x1} {
          odb::dbInst_destroy $inst
          incr removed
        } else {
          lappend kept $cell
        }
      }
      dict set rows $y $kept
    }
  }
  puts "decap cells cleared around new and resized cells: $removed"
}

# One round: repair on the extracted wires, legalise the new and resized
# cells around the others, and route again only the nets whose pins
# changed or moved
proc repair_electrical_round {rules margin hold_margin {prepare ""}} {
  set block [ord::get_db_block]
  remove_fillers
  global_route -start_incremental
  set before [layout_state]
  set nets_before [net_pins]
  if {$prepare ne ""} { uplevel #0 $prepare }

  repair_design -slew_margin $margin -cap_margin $margin

  # The rerouted nets and the new load buffers change hold too: on the
  # layout of commit 203bd89 a buffer that this repair put ahead of three
  # SRAM data inputs took them 4.7 ps under the SRAM's hold time at the
  # fast corner. Hold is repaired in the same round, on the same wires.
  repair_timing -hold -hold_margin $hold_margin

  # Cells that kept their place and size stay where they are
  clear_decap_around $before [layout_state]
  set after [layout_state]
  set locked {}
  dict for {name item} $after {
    if {[dict exists $before $name] && [lrange [dict get $before $name] 0 2] eq [lrange $item 0 2]} {
      set inst [$block findInst $name]
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }

  # Nets whose pins changed, and every net of a cell that was added, resized
  # or moved. A register that only got a buffer on its output keeps its
  # clock wire: rerouted on its own through the finished wiring, the leaf
  # net of u_bank_10's request registers came out 39 ps later and took the
  # clock spread over its budget.
  set touched {}
  dict for {name pins} [net_pins] {
    if {[dict exists $nets_before $name] && [dict get $nets_before $name] eq $pins} continue
    dict set touched $name [$block findNet $name]
  }
  dict for {name item} [layout_state] {
    if {[dict exists $before $name] && [lrange [dict get $before $name] 0 2] eq [lrange $item 0 2]} continue
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  puts "electrical round: [dict size $touched] nets routed again"
  global_route -end_incremental
  return [dict size $touched]
}

# ----------------------------------------------------------------------------
# Sample pins
# ----------------------------------------------------------------------------

# Nets from each sample pad to its port registers, through plain buffers
proc sample_nets {} {
  set nets {}
  foreach port {rx0 rx1} {
    set pins [list ${port}_frame]
    for {set bit 0} {$bit < 12} {incr bit} { lappend pins "${port}_data\[$bit\]" }
    foreach pin $pins {
      set pending [list [[pad_pin $pin p2c] getNet]]
      while {[llength $pending]} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        lappend nets $net
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} continue
          set inst [$iterm getInst]
          if {[is_plain_buffer $inst] || [is_inverter $inst]} {
            set output [$inst findITerm X]
            if {$output eq "NULL"} { set output [$inst findITerm Y] }
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $nets
}

# Hold repair that leaves the sample pins alone. In shift mode their hold
# into the port registers binds, and the estimates ahead of detailed routing
# put those registers' clock late, so that the pins were padded by 2 to 3 ns
# more than the routed chip needs, out of the functional capture window.
# Their hold is repaired on the routed wires only.
proc repair_hold_but_sample_pins {margin} {
  set nets [lmap net [sample_nets] { if {[$net isDoNotTouch]} continue; set net }]
  foreach net $nets { $net setDoNotTouch 1 }
  repair_timing -hold -hold_margin $margin
  foreach net $nets { $net setDoNotTouch 0 }
}
