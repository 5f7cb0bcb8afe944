# ============================================================================
# decap.tcl
# Decap cells in the free rows of floorplan zones
# ============================================================================

# A zone is {name capacitance_ff boxes}, with boxes as {x0 y0 x1 y1} in
# microns. Each zone takes sg13g2_decap_8 cells in its free row stretches
# until it holds its capacitance or the given share of its free slots,
# spread evenly over those slots. Only the largest decap cell is used, which
# keeps the instance and transistor counts down.
#
# Zones may overlap: each zone's free slots are found after the cells of the
# zones before it are placed.
#
# A stretch may keep a number of sites clear of every other cell. Macros keep
# 10 um. Each zone leaves a share of its slots free, spread evenly,
# which gives the cells of the later repairs room near any net. The decap
# cells are LOCKED, so the later stages' legalisation and fill removal leave
# them in place.

set decap_ff 35.5

# Decap budget per region, in fF, from the budget file's c_decap_pf column
proc read_decap_budget {path} {
  set handle [open $path]
  set lines [split [string trim [read $handle]] "\n"]
  close $handle
  set header {}
  set budget [dict create]
  foreach line $lines {
    if {[string match "#*" $line]} continue
    set fields [split $line ,]
    if {$header eq {}} {
      set header $fields
      set region [lsearch -exact $header region]
      set column [lsearch -exact $header c_decap_pf]
      if {$region < 0 || $column < 0} { error "decap budget $path: no region or c_decap_pf column" }
      continue
    }
    dict set budget [lindex $fields $region] [expr {1000.0 * [lindex $fields $column]}]
  }
  if {[dict size $budget] == 0} { error "decap budget $path: no regions" }
  return $budget
}

proc budget_of {budget region} {
  if {![dict exists $budget $region]} { error "decap budget has no region '$region'" }
  dict get $budget $region
}

proc decap_taken {cell_clear macro_clear} {
  set block [ord::get_db_block]
  set rows  [$block getRows]
  set pitch [[[lindex $rows 0] getSite] getHeight]
  set base  [[$block getCoreArea] yMin]
  set taken [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set decap  [string match sg13g2_decap* [$master getName]]
    if {[$master getType] eq "CORE_SPACER" && !$decap} continue
    set macro [expr {[$master isBlock] || [$master isPad]}]
    set clear [expr {$macro ? $macro_clear : ($decap ? 0 : $cell_clear)}]
    set box   [$inst getBBox]
    set reach [expr {$macro ? $clear : 0}]
    set first [expr {max(0, ([$box yMin] - $reach - $base) / $pitch)}]
    set last  [expr {([$box yMax] + $reach - $base - 1) / $pitch}]
    for {set index $first} {$index <= $last} {incr index} {
      dict lappend taken $index [list [expr {[$box xMin] - $clear}] [expr {[$box xMax] + $clear}]]
    }
  }
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box   [$blockage getBBox]
    set first [expr {max(0, ([$box yMin] - $base) / $pitch)}]
    set last  [expr {([$box yMax] - $base - 1) / $pitch}]
    for {set index $first} {$index <= $last} {incr index} {
      dict lappend taken $index [list [$box xMin] [$box xMax]]
    }
  }
  return $taken
}

# Free decap_8 slots inside one box, as {row x} pairs
proc decap_slots {taken box} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set width [[[ord::get_db] findMaster sg13g2_decap_8] getWidth]
  set base  [[$block getCoreArea] yMin]
  lassign [lmap value $box { expr {round($value * $dbu)} }] x0 y0 x1 y1
  set slots {}
  foreach row [$block getRows] {
    if {[[$row getSite] getName] ne "CoreSite"} continue
    set row_box [$row getBBox]
    if {[$row_box yMin] < $y0 || [$row_box yMax] > $y1} continue
    set site  [[$row getSite] getWidth]
    set index [expr {([$row_box yMin] - $base) / [[$row getSite] getHeight]}]
    set left  [expr {max($x0, [$row_box xMin])}]
    set right [expr {min($x1, [$row_box xMax])}]
    set spans [expr {[dict exists $taken $index] ? [lsort -integer -index 0 [dict get $taken $index]] : {}}]
    lappend spans [list $right $right]
    foreach span $spans {
      lassign $span span_left span_right
      set end [expr {min($span_left, $right)}]
      set x [expr {[$row_box xMin] + (($left - [$row_box xMin] + $site - 1) / $site) * $site}]
      while {$x + $width <= $end} {
        lappend slots [list $row $x]
        incr x $width
      }
      set left [expr {max($left, $span_right)}]
      if {$left >= $right} break
    }
  }
  return $slots
}

# Places each zone's decap. Returns {name short spare} for each zone: the
# capacitance left unplaced and the room left under the share, in fF.
proc place_decap {prefix zones share_limit {cell_clear_sites 1} {macro_clear 10.0}} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set wide  [[ord::get_db] findMaster sg13g2_decap_8]
  set site  [[[lindex [$block getRows] 0] getSite] getWidth]
  set pitch [[[lindex [$block getRows] 0] getSite] getHeight]
  set base  [[$block getCoreArea] yMin]
  set taken [decap_taken [expr {$cell_clear_sites * $site}] [expr {round($macro_clear * $dbu)}]]

  set result {}
  foreach zone $zones {
    lassign $zone name goal_ff boxes
    # Boxes of one zone may overlap too
    set slots {}
    set zone_taken $taken
    foreach box $boxes {
      foreach slot [decap_slots $zone_taken $box] {
        lassign $slot row x
        set index [expr {([lindex [$row getOrigin] 1] - $base) / $pitch}]
        dict lappend zone_taken $index [list $x [expr {$x + [$wide getWidth]}]]
        lappend slots $slot
      }
    }

    set wanted [expr {int(ceil($goal_ff / $::decap_ff))}]
    set limit  [expr {int(floor($share_limit * [llength $slots]))}]
    set target [expr {min($wanted, $limit)}]
    set share  [expr {[llength $slots] > 0 ? double($target) / [llength $slots] : 0.0}]
    set sum 0.0
    set placed 0
    foreach slot $slots {
      set sum [expr {$sum + $share}]
      if {$sum < 1.0 || $placed >= $target} continue
      set sum [expr {$sum - 1.0}]
      lassign $slot row x
      set inst [odb::dbInst_create $block $wide ${prefix}_${name}_$placed]
      $inst setOrient [$row getOrient]
      $inst setLocation $x [lindex [$row getOrigin] 1]
      $inst setPlacementStatus LOCKED
      set index [expr {([lindex [$row getOrigin] 1] - $base) / $pitch}]
      dict lappend taken $index [list $x [expr {$x + [$wide getWidth]}]]
      incr placed
    }
    set held  [expr {$placed * $::decap_ff}]
    set spare [expr {max(0, $limit - $placed) * $::decap_ff}]
    lappend result [list $name [expr {max(0.0, $goal_ff - $held)}] $spare]
    puts [format "decap %-20s slots %7d  cells %7d  %8.1f of %8.1f pF" \
      $name [llength $slots] $placed [expr {$held / 1000.0}] [expr {$goal_ff / 1000.0}]]
  }
  return $result
}
