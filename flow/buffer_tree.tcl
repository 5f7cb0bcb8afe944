# ============================================================================
# buffer_tree.tcl
# Placed buffer trees for reset and scan enable nets
# ============================================================================

proc is_plain_buffer {inst} {
  string match sg13g2_buf_* [[$inst getMaster] getName]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc is_inverter {inst} {
  string match sg13g2_inv_* [[$inst getMaster] getName]
}

# Net at the head of the buffers and inverters that lead to a pin
proc tree_root {net} {
  while {1} {
    set driver [driver_of $net]
    if {$driver eq ""} { return $net }
    set inst [$driver getInst]
    if {!([is_plain_buffer $inst] || [is_inverter $inst]) || [$inst isDoNotTouch]} { return $net }
    set net [[$inst findITerm A] getNet]
  }
}

# Nets that drive the reset pins of at least min_loads flops through buffers
proc reset_roots {min_loads} {
  set roots {}
  set count {}
  foreach inst [[ord::get_db_block] getInsts] {
    set iterm [$inst findITerm RESET_B]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    if {![dict exists $roots $net]} { dict set roots $net [tree_root $net] }
    dict incr count [dict get $roots $net]
  }
  set found {}
  dict for {root loads} $count {
    if {$loads >= $min_loads} { lappend found $root }
  }
  return $found
}

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------

# Groups of at most size points, split in halves across the longer extent
proc split_points {points size} {
  if {[llength $points] <= $size} { return [list $points] }
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$wide ? 0 : 1}] $points]
  set half [expr {[llength $sorted] / 2}]
  concat [split_points [lrange $sorted 0 $half-1] $size] \
         [split_points [lrange $sorted $half end] $size]
}

# Buffers a net to the given points, {x y iterm} each, through a tree whose
# buffers stand at the centre of the loads they drive. Level 0 drives the
# loads, higher levels drive buffers.
proc grow_tree {root_net points prefix fanout masters} {
  set block [ord::get_db_block]
  set db    [ord::get_db]
  set level 0
  set made 0
  while {[llength $points] > $fanout} {
    set master [$db findMaster [lindex $masters [expr {min($level, [llength $masters] - 1)}]]]
    set next {}
    set index 0
    foreach group [split_points $points $fanout] {
      set name "${prefix}_${level}_$index"
      set net [odb::dbNet_create $block "${name}_net"]
      set buffer [odb::dbInst_create $block $master $name]
      [$buffer findITerm X] connect $net
      set sum_x 0
      set sum_y 0
      foreach point $group {
        lassign $point x y iterm
        $iterm connect $net
        incr sum_x $x
        incr sum_y $y
      }
      set x [expr {$sum_x / [llength $group]}]
      set y [expr {$sum_y / [llength $group]}]
      $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
      $buffer setPlacementStatus PLACED
      lappend next [list $x $y [$buffer findITerm A]]
      incr index
      incr made
    }
    set points $next
    incr level
  }
  foreach point $points {
    [lindex $point 2] connect $root_net
  }
  list $made $level
}

# Takes out the buffers and inverters under root_net and drives its loads
# through new trees, one for the loads of each polarity. Loads of the
# inverted polarity hang on one inverter at their centre.
proc build_buffer_tree {root_net prefix {fanout 8} {masters {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8}}} {
  set block [ord::get_db_block]
  set db    [ord::get_db]

  set loads {0 {} 1 {}}
  set removed {}
  set pending [list [list $root_net 0]]
  while {[llength $pending]} {
    lassign [lindex $pending end] net parity
    set pending [lrange $pending 0 end-1]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set buffer [is_plain_buffer $inst]
      if {($buffer || [is_inverter $inst]) && ![$inst isDoNotTouch]} {
        set output [[$inst findITerm [expr {$buffer ? "X" : "Y"}]] getNet]
        if {$output ne "NULL" && [llength [$output getBTerms]] == 0} {
          lappend removed $inst $output
          lappend pending [list $output [expr {$buffer ? $parity : 1 - $parity}]]
          continue
        }
      }
      dict lappend loads $parity $iterm
    }
  }

  dict for {parity iterms} $loads {
    foreach iterm $iterms { $iterm disconnect }
  }
  foreach {inst net} $removed {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }

  set report [format "%-24s" [$root_net getName]]
  dict for {parity iterms} $loads {
    if {![llength $iterms]} continue
    set points [lmap iterm $iterms {
      lassign [inst_centre [$iterm getInst]] x y
      list $x $y $iterm
    }]
    set net $root_net
    if {$parity} {
      set xs [lmap point $points { lindex $point 0 }]
      set ys [lmap point $points { lindex $point 1 }]
      set master [$db findMaster sg13g2_inv_4]
      set inverter [odb::dbInst_create $block $master ${prefix}_invert]
      set net [odb::dbNet_create $block ${prefix}_invert_net]
      [$inverter findITerm A] connect $root_net
      [$inverter findITerm Y] connect $net
      $inverter setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
      $inverter setPlacementStatus PLACED
    }
    lassign [grow_tree $net $points ${prefix}_$parity $fanout $masters] made levels
    append report [format " %s %5d loads, %4d buffers in %d levels;" \
      [expr {$parity ? "inverted" : "true"}] [llength $iterms] $made $levels]
  }
  puts "$report [expr {[llength $removed] / 2}] buffers and inverters removed"
}
