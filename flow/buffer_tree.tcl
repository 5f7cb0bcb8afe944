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

# The pin of the pad cell that a chip port reaches
proc pad_pin {port pin} {
  foreach iterm [[[$::block findBTerm $port] getNet] getITerms] {
    set found [[$iterm getInst] findITerm $pin]
    if {$found ne "NULL"} { return $found }
  }
  error "port $port reaches no pad with a pin $pin"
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

# Groups of at most size points, split across the longer extent so that all
# groups but one are full
proc split_points {points size} {
  set count [llength $points]
  if {$count <= $size} { return [list $points] }
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$wide ? 0 : 1}] $points]
  set groups [expr {($count + $size - 1) / $size}]
  set half [expr {($groups + 1) / 2 * $size}]
  concat [split_points [lrange $sorted 0 $half-1] $size] \
         [split_points [lrange $sorted $half end] $size]
}

# Buffers a net to the given points, {x y iterm} each, through a tree whose
# buffers stand at the centre of the loads they drive. Level 0 drives the
# loads, higher levels drive buffers, and one buffer at the centre of all
# loads heads the tree.
#
# Every buffer and net of the tree is marked do-not-touch. Repair rebuilds
# buffers that were put in by hand, and on the reset tree it strung the
# level-0 buffers into chains of 30 and more. The root net is left to
# repair, which can then only add repeaters between the driver and the head.
proc grow_tree {root_net points prefix fanout masters} {
  set block [ord::get_db_block]
  set db    [ord::get_db]
  set level 0
  set made 0
  set kept {}
  while {[llength $points] > ($level ? 1 : $fanout)} {
    set master [$db findMaster [lindex $masters [expr {min($level, [llength $masters] - 1)}]]]
    set next {}
    set index 0
    foreach group [split_points $points $fanout] {
      set name "${prefix}_${level}_$index"
      set net [odb::dbNet_create $block "${name}_net"]
      set buffer [odb::dbInst_create $block $master $name]
      [$buffer findITerm X] connect $net
      lappend kept $buffer $net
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

  # Marked once wired, since a kept net takes no new pins
  foreach object $kept { $object setDoNotTouch 1 }
  list $made $level
}

# Takes out the buffers and inverters under root_net and drives its loads
# through new trees, one for the loads of each polarity. Loads of the
# inverted polarity hang on one inverter at their centre.
proc build_buffer_tree {root_net prefix {fanout 8} {masters {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}}} {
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
    if {$parity} {
      $inverter setDoNotTouch 1
      $net setDoNotTouch 1
    }
    append report [format " %s %5d loads, %4d buffers in %d levels;" \
      [expr {$parity ? "inverted" : "true"}] [llength $iterms] $made $levels]
  }
  puts "$report [expr {[llength $removed] / 2}] buffers and inverters removed"
}

# ----------------------------------------------------------------------------
# Depth report
# ----------------------------------------------------------------------------

# Net at the head of the buffers and inverters that lead to a pin, through
# the kept cells of the trees too
proc tree_head {net} {
  while {1} {
    set driver [driver_of $net]
    if {$driver eq ""} { return $net }
    set inst [$driver getInst]
    if {!([is_plain_buffer $inst] || [is_inverter $inst])} { return $net }
    set net [[$inst findITerm A] getNet]
  }
}

# One line per net that reaches at least min_loads reset or scan enable pins:
# loads, buffers and inverters, and the number of loads at each level
proc report_tree_levels {file min_loads} {
  set heads {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach pin {RESET_B SCE} {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
      set net [$iterm getNet]
      if {![dict exists $heads $net]} { dict set heads $net [tree_head $net] }
    }
  }
  set roots [lsort -unique [dict values $heads]]

  set report [open $file w]
  puts $report [format "%-28s %-10s %7s %8s %7s  %s" Root Driver Loads Buffers Levels "Loads by level"]
  foreach root $roots {
    set levels {}
    set buffers 0
    set pending [list [list $root 0]]
    while {[llength $pending]} {
      lassign [lindex $pending end] net depth
      set pending [lrange $pending 0 end-1]
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set buffer [is_plain_buffer $inst]
        if {$buffer || [is_inverter $inst]} {
          set output [[$inst findITerm [expr {$buffer ? "X" : "Y"}]] getNet]
          if {$output ne "NULL"} {
            incr buffers
            lappend pending [list $output [expr {$depth + 1}]]
            continue
          }
        }
        dict incr levels $depth
      }
    }
    set loads [tcl::mathop::+ {*}[dict values $levels]]
    if {$loads < $min_loads} continue
    set driver [driver_of $root]
    set source [expr {$driver eq "" ? "port" : [[[$driver getInst] getMaster] getName]}]
    set spread [lmap depth [lsort -integer [dict keys $levels]] { format "%d:%d" $depth [dict get $levels $depth] }]
    puts $report [format "%-28s %-10s %7d %8d %7d  %s" [$root getName] [string map {sg13g2_ ""} $source] \
      $loads $buffers [tcl::mathfunc::max {*}[dict keys $levels]] $spread]
  }
  close $report
}
