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
