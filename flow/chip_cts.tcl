# ============================================================================
# chip_cts.tcl
# Lockup latches, clock trees and timing repair of the chip
# ============================================================================

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/scan.tcl
source [file dirname [info script]]/buffer_tree.tcl
source [file dirname [info script]]/lockup.tcl
source [file dirname [info script]]/eco.tcl
read_db $build/chip_7_place.odb
read_modes
set_wire_values

set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Lockup latches
# ----------------------------------------------------------------------------

# Placed ahead of the tree, so that their clock pins join it as sinks
insert_lockups
detailed_placement

# ----------------------------------------------------------------------------
# SRAM clock pins off the tree
# ----------------------------------------------------------------------------

# The banks' clock pins come 0.5 ns ahead of their read registers. They are
# left out of the balanced tree and hung on it further up afterwards.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_2048x64_c2_bm_bist"} continue
  set pin [$inst findITerm A_CLK]
  lappend sram_clocks $inst [$pin getNet]
  $pin disconnect
}

# ----------------------------------------------------------------------------
# Placed buffer chains
# ----------------------------------------------------------------------------

# Points every step along a path of bends, the first at the given distance
# from its start, and the end point included
proc path_points {bends step first} {
  set points {}
  set travelled [expr {$step - $first}]
  foreach from [lrange $bends 0 end-1] to [lrange $bends 1 end] {
    lassign $from x0 y0
    lassign $to x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    for {set along [expr {$step - $travelled}]} {$along <= $length} {incr along $step} {
      set share [expr {$length ? double($along) / $length : 0.0}]
      lappend points [list [expr {round($x0 + $share * ($x1 - $x0))}] [expr {round($y0 + $share * ($y1 - $y0))}]]
    }
    set travelled [expr {($travelled + $length) % $step}]
  }
  if {[lindex $points end] ne [lindex $bends end]} { lappend points [lindex $bends end] }
  return $points
}

set block_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  set box [$inst getBBox]
  lappend block_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc on_blocks {points} {
  set count 0
  foreach point $points {
    lassign $point x y
    foreach box $::block_boxes {
      lassign $box x0 y0 x1 y1
      if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} { incr count; break }
    }
  }
  return $count
}

# Where a buffer that drives a pin stands: at the pin, or for a block's pin
# 12 um outside the block's nearest edge
proc pin_point {iterm} {
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set inst [$iterm getInst]
  if {[[$inst getMaster] getType] ne "BLOCK"} { return [list $x $y] }
  set edge [$inst getBBox]
  set offset [expr {round(12.0 * $::dbu)}]
  set gaps [list [expr {$x - [$edge xMin]}] [expr {[$edge xMax] - $x}] [expr {$y - [$edge yMin]}] [expr {[$edge yMax] - $y}]]
  switch [lsearch -exact $gaps [tcl::mathfunc::min {*}$gaps]] {
    0 { set x [expr {[$edge xMin] - $offset}] }
    1 { set x [expr {[$edge xMax] + $offset}] }
    2 { set y [expr {[$edge yMin] - $offset}] }
    3 { set y [expr {[$edge yMax] + $offset}] }
  }
  list $x $y
}

# Buffer places from a point to a pin: the first beside the point, then one
# every trunk step, and the last at the pin, on whichever of the two L-shaped
# ways puts fewer of them on blocks
proc chain_points {from iterm} {
  set to [pin_point $iterm]
  lassign $from x0 y0
  lassign $to x1 y1
  set best ""
  foreach corner [list [list $x1 $y0] [list $x0 $y1]] {
    set points [path_points [list $from $corner $to] $::trunk_step 0]
    if {[llength $points] > 1} {
      lassign [lindex $points end-1] xa ya
      if {abs($x1 - $xa) + abs($y1 - $ya) < $::trunk_step / 3} { set points [lreplace $points end-1 end-1] }
    }
    if {$best eq "" || [on_blocks $points] < [on_blocks $best]} { set best $points }
  }
  return $best
}

# Connections to a net that is kept from repair, such as the trunk's, need
# the mark lifted for a moment
proc attach {iterm net} {
  set inst [$iterm getInst]
  set kept [list [$net isDoNotTouch] [$inst isDoNotTouch]]
  $net setDoNotTouch 0
  $inst setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch [lindex $kept 0]
  $inst setDoNotTouch [lindex $kept 1]
}

proc detach {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} return
  set inst [$iterm getInst]
  set kept [list [$net isDoNotTouch] [$inst isDoNotTouch]]
  $net setDoNotTouch 0
  $inst setDoNotTouch 0
  $iterm disconnect
  $net setDoNotTouch [lindex $kept 0]
  $inst setDoNotTouch [lindex $kept 1]
}

proc keep {cells} {
  foreach cell $cells {
    $cell setDoNotTouch 1
    [[$cell findITerm X] getNet] setDoNotTouch 1
  }
}

# A cell placed at a pin of a cell that a placement region holds joins that
# region, since the legalizer keeps every other cell out of it
proc join_region {cell owner} {
  set region [$owner getRegion]
  if {$region ne "NULL"} { $region addInst $cell }
}

proc new_buffer {master name point input} {
  set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $::block ${name}_net]
  attach [$buffer findITerm A] $input
  [$buffer findITerm X] connect $output
  $buffer setLocation {*}$point
  $buffer setPlacementStatus PLACED
  return $buffer
}

# A pin moves onto a chain of buffers from a net, one at each place of the
# way. Every cell and net of it is kept from repair.
set chain_master sg13g2_buf_16
set trim_master  sg13g2_buf_2
set chain_cells  {}

proc lay_chain {net iterm name} {
  set cells {}
  set index 0
  foreach point [chain_points [inst_centre [[driver_of $net] getInst]] $iterm] {
    set buffer [new_buffer $::chain_master ${name}_[incr index] $point $net]
    lappend cells $buffer
    set net [[$buffer findITerm X] getNet]
  }
  join_region [lindex $cells end] [$iterm getInst]
  detach $iterm
  attach $iterm $net
  keep $cells
  foreach cell $cells { dict set ::chain_cells [$cell getName] 1 }
  return $cells
}

# A trim buffer goes in ahead of a cell of a chain, where that cell stands,
# so that it drives no wire of its own. Trims are spread over the chain,
# and the last one added is the first taken out.
proc add_trim {cells trims name} {
  set counts [lrepeat [llength $cells] 0]
  foreach trim $trims {
    set at [lsearch -exact $cells [dict get $::trim_target [$trim getName]]]
    lset counts $at [expr {[lindex $counts $at] + 1}]
  }
  set at [lsearch -exact $counts [tcl::mathfunc::min {*}$counts]]
  set cell [lindex $cells $at]
  set input [$cell findITerm A]
  set trim [new_buffer $::trim_master ${name}_trim_[expr {[llength $trims] + 1}] [$cell getLocation] [$input getNet]]
  join_region $trim $cell
  detach $input
  attach $input [[$trim findITerm X] getNet]
  keep [list $trim]
  dict set ::chain_cells [$trim getName] 1
  dict set ::trim_target [$trim getName] $cell
  return $trim
}

proc remove_trim {trim} {
  $trim setDoNotTouch 0
  set output [[$trim findITerm X] getNet]
  $output setDoNotTouch 0
  set input [[$trim findITerm A] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $trim} continue
    detach $iterm
    attach $iterm $input
  }
  detach [$trim findITerm A]
  dict unset ::chain_cells [$trim getName]
  dict unset ::trim_target [$trim getName]
  odb::dbInst_destroy $trim
  odb::dbNet_destroy $output
}
set trim_target {}

# The pin goes back onto the net that fed the chain, and the chain is removed
proc remove_chain {cells} {
  foreach cell $cells {
    $cell setDoNotTouch 0
    [[$cell findITerm X] getNet] setDoNotTouch 0
  }
  set head [[[lindex $cells 0] findITerm A] getNet]
  set last [lindex $cells end]
  foreach iterm [[[$last findITerm X] getNet] getITerms] {
    if {[$iterm getInst] ne $last} {
      detach $iterm
      attach $iterm $head
    }
  }
  foreach cell $cells {
    set net [[$cell findITerm X] getNet]
    dict unset ::chain_cells [$cell getName]
    dict unset ::trim_target [$cell getName]
    detach [$cell findITerm A]
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $net
  }
}

# ----------------------------------------------------------------------------
# Clock trunk
# ----------------------------------------------------------------------------

# The clk pad sits on the west side. A trunk of placed buffers runs east from
# it into the middle of the west outer channel, north in that channel to the middle of the
# hub band, and east along the band to the core's centre, where the tree
# starts. The tree then reaches every bank and lane in under half the core.
# The hub band lies between the tops of the banks of row C and the bottoms
# of those of row B, the middle bank rows
set core [$block getCoreArea]
set bank_edges {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_2048x64_c2_bm_bist"} continue
  lappend bank_edges [[$inst getBBox] yMin] [[$inst getBBox] yMax]
}
set bank_edges [lsort -integer -unique $bank_edges]
set hub_bottom [lindex $bank_edges 3]
set hub_top    [lindex $bank_edges 4]
set trunk_x [expr {[$core xMin] + round(20.0 * $dbu)}]
set hub_x   [expr {([$core xMin] + [$core xMax]) / 2}]
set hub_y   [expr {($hub_bottom + $hub_top) / 2}]
puts [format "hub band from %.1f to %.1f um" [expr {$hub_bottom / double($dbu)}] [expr {$hub_top / double($dbu)}]]
set trunk_step [expr {round(350.0 * $dbu)}]

set pad_output [pad_pin clk p2c]
set clock_net  [$pad_output getNet]
set pad_box    [$pad_output getBBox]
set pad_y      [expr {([$pad_box yMin] + [$pad_box yMax]) / 2}]

set bends  [list [list [$pad_box xMax] $pad_y] [list $trunk_x $pad_y] [list $trunk_x $hub_y] [list $hub_x $hub_y]]
set points [path_points $bends $trunk_step $trunk_step]

# The pad's loads move to the trunk's end
set loads {}
foreach iterm [$clock_net getITerms] {
  if {![$iterm isOutputSignal]} { lappend loads $iterm }
}
set net $clock_net
set index 0
foreach point $points {
  set buffer [new_buffer $chain_master clock_trunk_[incr index] $point $net]
  lappend trunk_buffers $buffer
  set net [[$buffer findITerm X] getNet]
}
set trunk_end $net
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $trunk_end
}
puts "clock trunk: [llength $points] buffers, [llength $loads] loads at its end"

detailed_placement
foreach buffer $trunk_buffers {
  $buffer setPlacementStatus FIRM
  $buffer setDoNotTouch 1
}
foreach net [list $clock_net {*}[lmap buffer [lrange $trunk_buffers 0 end-1] { [$buffer findITerm X] getNet }]] {
  $net setDoNotTouch 1
}

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# Trees grow from the trunk's end and from every net that a clock gate or a
# clock mux drives, since a tree given its nets builds none below them
proc clock_muxes {} {
  set muxes {}
  foreach inst [$::block getInsts] {
    if {[string match sg13g2_mux2_* [[$inst getMaster] getName]] && [string match *clock_mux* [$inst getName]]} {
      lappend muxes $inst
    }
  }
  return $muxes
}

proc clock_gate_nets {} {
  set nets {}
  foreach inst [$::block getInsts] {
    if {[string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} {
      lappend nets [[$inst findITerm GCLK] getNet]
    }
  }
  foreach mux $::muxes { lappend nets [[$mux findITerm X] getNet] }
  return $nets
}
set muxes [clock_muxes]

# Clock pins of the flops in the tree below a net, {pin inverted} each,
# through buffers and inverters, and with through set also through the test
# input of a clock mux, as in shift mode
proc clock_sinks {net {through 0}} {
  set sinks {}
  set nets [list $net 0]
  while {[llength $nets]} {
    lassign [lrange $nets end-1 end] net inverted
    set nets [lrange $nets 0 end-2]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[is_plain_buffer $inst]} {
        lappend nets [[$inst findITerm X] getNet] $inverted
      } elseif {[is_inverter $inst]} {
        lappend nets [[$inst findITerm Y] getNet] [expr {!$inverted}]
      } elseif {[is_scan_flop $inst]} {
        lappend sinks [list $iterm $inverted]
      } elseif {$through && $inst in $::muxes && [[$iterm getMTerm] getName] eq "A1"} {
        lappend nets [[$inst findITerm X] getNet] $inverted
      }
    }
  }
  return $sinks
}

proc flop_clocks_below {net {through 0}} {
  lmap sink [clock_sinks $net $through] { lindex $sink 0 }
}

# Inverters below a mux output, through buffers, that head a tree of
# falling-edge registers. One that feeds another clock mux is left out: that
# mux selects its other input in test mode.
proc upright_inverters {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[is_plain_buffer $inst]} {
      lappend found {*}[upright_inverters [[$inst findITerm X] getNet]]
    } elseif {[is_inverter $inst] && [llength [flop_clocks_below [[$inst findITerm Y] getNet]]]} {
      lappend found $inst
    }
  }
  return $found
}

# Test inputs of clock muxes inside the branch of another, through buffers
proc nested_test_inputs {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[is_plain_buffer $inst]} {
      lappend found {*}[nested_test_inputs [[$inst findITerm X] getNet]]
    } elseif {$inst in $::muxes && [[$iterm getMTerm] getName] eq "A1"} {
      lappend found $iterm
    }
  }
  return $found
}

# Inverters that synthesis put on these nets for falling-edge registers,
# also behind buffers, head branches of their own
set roots [list $trunk_end {*}[clock_gate_nets]]
set nets $roots
while {[llength $nets]} {
  set net  [lindex $nets end]
  set nets [lrange $nets 0 end-1]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} continue
    if {[is_inverter $inst]} {
      lappend roots [[$inst findITerm Y] getNet]
      lappend nets [[$inst findITerm Y] getNet]
    } elseif {[is_plain_buffer $inst]} {
      lappend nets [[$inst findITerm X] getNet]
    }
  }
}

# The inverted clock of a mux branch starts beside the mux, as the upright
# one does, since the tree builder puts a tree's root near its driver
foreach mux $muxes {
  foreach inverter [upright_inverters [[$mux findITerm X] getNet]] {
    $inverter setLocation {*}[inst_centre $mux]
    if {[$inverter getRegion] eq "NULL"} { join_region $inverter $mux }
  }
}
detailed_placement

set tree_nets [lmap net $roots { $net getName }]
puts "clock tree roots: [llength $tree_nets]"

# The Liberty fanout limit of 8 binds the tree, so leaf clusters hold 8 sinks
clock_tree_synthesis -clk_nets $tree_nets -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -root_buf sg13g2_buf_16 -sink_clustering_size 8 -sink_clustering_max_diameter 60 -max_skew 0.2

set ::clock_tree_built 1
read_modes

# The taps below are judged by estimated wires. With the extraction rules
# these came within about 0.05 ns of the routed chip's SRAM clock leads,
# where the layer values alone put long buffer chains 0.15 ns late.
set_extraction_rules_file $platform/rcx_patterns.rules
estimate_parasitics -placement

# Gated branches grow from nets of their own and are not balanced against
# the rest, so the standing trees are evened out as a whole
repair_clock_tree -max_skew 0.25
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Clock latency
# ----------------------------------------------------------------------------

# Latency of a pin's rising edge in one scene, midway between early and
# late, from whichever edge of clk reaches the pin as a rise. Each edge's
# time at the clk port is taken from the same report.
proc scene_edges {scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 4 [get_ports clk]]
  set edges {}
  foreach line [split $text "\n"] {
    if {[regexp {^\(clk ([v^])\) r (-?[0-9.]+):} $line -> mark time]} { dict set edges $mark $time }
    if {[regexp {^\(clk ([v^])\) r -+:-+ f (-?[0-9.]+):} $line -> mark time]} { dict set edges $mark $time }
  }
  return $edges
}
set edge_times {}
foreach scene [lmap scene [sta::scenes] { $scene name }] { dict set edge_times $scene [scene_edges $scene] }

proc pin_latency {iterm scene} {
  set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  if {$pin eq ""} { return "" }
  with_output_to_variable text [list report_arrival -scene $scene -digits 4 $pin]
  foreach mark {^ v} {
    set head "(clk $mark) r "
    set at [string first $head $text]
    if {$at < 0} continue
    if {[scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
      return [expr {($early + $late) / 2 - [dict get $::edge_times $scene $mark]}]
    }
  }
  return ""
}

proc mean_latency {iterms scene} {
  set sum 0.0
  set count 0
  foreach iterm $iterms {
    set latency [pin_latency $iterm $scene]
    if {$latency eq ""} continue
    set sum [expr {$sum + $latency}]
    incr count
  }
  expr {$count ? $sum / $count : ""}
}

# The tree nets above a clock pin, nearest first, with the latency at the
# output of the cell that drives each. Nets below a clock gate are gated,
# so only those above the last gate count, and nets inside a chain are
# passed over.
proc tree_above {iterm scene} {
  set above {}
  set net [$iterm getNet]
  while {1} {
    set driver [driver_of $net]
    if {$driver eq ""} break
    set inst [$driver getInst]
    if {![is_clock_pass $inst]} break
    if {[string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} {
      set above {}
    } elseif {![dict exists $::chain_cells [$inst getName]]} {
      set latency [pin_latency $driver $scene]
      if {$latency ne ""} { lappend above [list $net $latency] }
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} { set input [$inst findITerm CLK] }
    set net [$input getNet]
  }
  return $above
}

set stage_delay {}
set trim_delay  {}
foreach scene [dict keys $edge_times] {
  set first [pin_latency [[lindex $trunk_buffers 0] findITerm X] $scene]
  set last  [pin_latency [[lindex $trunk_buffers end] findITerm X] $scene]
  dict set stage_delay $scene [expr {($last - $first) / ([llength $trunk_buffers] - 1)}]
  dict set trim_delay $scene [expr {0.6 * [dict get $stage_delay $scene]}]
}
set trunk_latency [pin_latency [[lindex $trunk_buffers end] findITerm X] func_slow]
puts [format "clock trunk end latency: %.3f ns, %.3f ns a stage" $trunk_latency [dict get $stage_delay func_slow]]

# ----------------------------------------------------------------------------
# Inverted branches of the clock muxes
# ----------------------------------------------------------------------------

# The tree below a clock mux takes each inverter of a falling-edge branch as
# a sink, so the inverted branch came after the whole upright tree. Each
# such inverter, which stands beside the mux, is hung on the mux output
# instead, and the upright tree's buffers left without loads are removed.
# The test input of the MISO register's mux, a sink of the SPI tree, moves
# onto the SPI mux output in the same way, which changes nothing in
# functional mode.
proc remove_unloaded {net} {
  while {[llength [$net getITerms]] == 1} {
    set driver [driver_of $net]
    if {$driver eq ""} return
    set inst [$driver getInst]
    if {![is_plain_buffer $inst]} return
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
  }
}

# Where a mux and its registers are held in a placement region, the cells
# of its trees join it too, so that the trees stay beside their registers
proc branch_cells {net} {
  set cells {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[is_plain_buffer $inst]} {
      lappend cells $inst {*}[branch_cells [[$inst findITerm X] getNet]]
    } elseif {[is_inverter $inst]} {
      lappend cells $inst {*}[branch_cells [[$inst findITerm Y] getNet]]
    }
  }
  return $cells
}

set mux_report {}
foreach mux $muxes {
  set root [[$mux findITerm X] getNet]
  foreach inverter [upright_inverters $root] {
    set input [$inverter findITerm A]
    set old [$input getNet]
    detach $input
    remove_unloaded $old
    attach $input $root
    lappend mux_report "[$mux getName]: [$inverter getName] moved onto the mux output"
  }
  foreach input [nested_test_inputs $root] {
    set old [$input getNet]
    detach $input
    remove_unloaded $old
    attach $input $root
    lassign [inst_centre $mux] x0 y0
    lassign [inst_centre [$input getInst]] x1 y1
    if {abs($x1 - $x0) + abs($y1 - $y0) > $trunk_step} { lay_chain $root $input [[$input getInst] getName]_test }
    lappend mux_report "[$mux getName]: test input of [[$input getInst] getName] moved onto the mux output"
  }
  if {[$mux getRegion] eq "NULL"} continue
  foreach cell [branch_cells [[$mux findITerm X] getNet]] {
    if {[$cell getRegion] eq "NULL"} { join_region $cell $mux }
  }
}
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Matched delays of the clock muxes
# ----------------------------------------------------------------------------

# In shift mode the inverted branch of a DCLK mux still comes later than the
# upright one, by the inverter, its longer tree and the pad's slower falling
# edge. A chain of small buffers ahead of the upright tree, at its root,
# takes up that delay, measured at the slow corner.
proc branch_means {mux scene} {
  set upright {}
  set inverted {}
  foreach sink [clock_sinks [[$mux findITerm X] getNet]] {
    lassign $sink iterm flip
    if {$flip} { lappend inverted $iterm } else { lappend upright $iterm }
  }
  list [mean_latency $upright $scene] [mean_latency $inverted $scene] [llength $upright] [llength $inverted]
}

# The buffers stand at the mux, and every load of its output but the
# inverted branches moves behind them
proc delay_upright {mux count name} {
  set root [[$mux findITerm X] getNet]
  set loads {}
  foreach iterm [$root getITerms] {
    if {[$iterm isOutputSignal] || [is_inverter [$iterm getInst]]} continue
    if {[dict exists $::chain_cells [[$iterm getInst] getName]]} continue
    lappend loads $iterm
  }
  set point [inst_centre $mux]
  set net $root
  set cells {}
  for {set index 1} {$index <= $count} {incr index} {
    set buffer [new_buffer $::trim_master ${name}_$index $point $net]
    join_region $buffer $mux
    lappend cells $buffer
    set net [[$buffer findITerm X] getNet]
  }
  foreach iterm $loads {
    detach $iterm
    attach $iterm $net
  }
  keep $cells
  return $cells
}

# A first count from the trim estimate, then one more from the delay that a
# buffer of the chain gave
set matched {}
set index 0
foreach mux $muxes {
  lassign [branch_means $mux shift_slow] upright inverted
  if {$upright eq "" || $inverted eq ""} continue
  set count [expr {int(round(($inverted - $upright) / [dict get $trim_delay shift_slow]))}]
  if {$count < 1} continue
  set name clock_mux_delay_[incr index]
  dict set matched [$mux getName] [list $name [delay_upright $mux $count $name]]
}
if {[dict size $matched]} {
  detailed_placement
  estimate_parasitics -placement
}

dict for {mux_name item} $matched {
  lassign $item name cells
  set mux [$block findInst $mux_name]
  lassign [branch_means $mux shift_slow] upright inverted
  set first [pin_latency [[lindex $cells 0] findITerm A] shift_slow]
  set last  [pin_latency [[lindex $cells end] findITerm X] shift_slow]
  set unit  [expr {($last - $first) / [llength $cells]}]
  foreach scene {func_slow shift_slow} { dict set trim_delay $scene $unit }
  set count [expr {max(0, [llength $cells] + int(round(($inverted - $upright) / $unit)))}]
  if {$count == [llength $cells]} continue
  remove_chain $cells
  dict set matched $mux_name [list $name [expr {$count ? [delay_upright $mux $count $name] : {}}]]
}
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Clock taps
# ----------------------------------------------------------------------------

# A tap moves a clock pin onto a chain from a net above a reference pin: of
# the nets whose latency, with one stage delay for each chain buffer, meets
# the target, the one that needs the fewest cells, trim buffers for what is
# left included. Each tap is then
# judged by what it was for, and its trims are counted again from the delay
# that a trim gave, up to tap_rounds times, until it is within
# tap_tolerance or half a trim. A tap that comes late even without trims starts from a net
# further up, unless it already starts from the earliest. The SRAM taps are
# judged after the gate taps of each round, since their goal follows the
# gated read registers.
set tap_rounds    4
set tap_tolerance 0.05
set taps {}

# A tap never starts from a net at the Liberty fanout limit of 8
set tap_fanout 8

proc build_tap {name} {
  set tap [dict get $::taps $name]
  dict with tap {}
  set stage [dict get $::stage_delay $scene]
  set trim  [dict get $::trim_delay $scene]
  set best ""
  set earliest ""
  foreach item [tree_above $reference $scene] {
    lassign $item net latency
    if {[llength [$net getITerms]] > $::tap_fanout} continue
    set stages [llength [chain_points [inst_centre [[driver_of $net] getInst]] $pin]]
    set reached [expr {$latency + $stages * $stage + $bias}]
    if {$earliest eq "" || $reached < [lindex $earliest 1]} { set earliest [list $net $reached 0] }
    if {$reached > $target} continue
    set cells [expr {$stages + int(floor(($target - $reached) / $trim + 0.5))}]
    if {$best eq "" || $cells < [lindex $best 2]} { set best [list $net $reached $cells] }
  }
  if {$earliest eq ""} { error "$name: every tree net above it is at the fanout limit" }
  dict set ::taps $name earliest [expr {$best eq ""}]
  if {$best eq ""} { set best $earliest }
  lassign $best head reached
  dict set ::taps $name reached $reached
  dict set ::taps $name cells [lay_chain $head $pin $name]
  dict set ::taps $name trims {}
  set_trims $name [expr {max(0, int(floor(($target - $reached) / $trim + 0.5)))}]
}

proc set_trims {name count} {
  set tap [dict get $::taps $name]
  set trims [dict get $tap trims]
  while {[llength $trims] > $count} {
    remove_trim [lindex $trims end]
    set trims [lrange $trims 0 end-1]
  }
  while {[llength $trims] < $count} {
    lappend trims [add_trim [dict get $tap cells] $trims $name]
  }
  dict set ::taps $name trims $trims
}

proc remove_tap {name} {
  set_trims $name 0
  remove_chain [dict get $::taps $name cells]
}

# The delay of one trim buffer, over the taps that have trims
proc measure_trims {scene} {
  set sum 0.0
  set count 0
  dict for {name tap} $::taps {
    if {[dict get $tap scene] ne $scene} continue
    foreach trim [dict get $tap trims] {
      set delay [expr {[pin_latency [$trim findITerm X] $scene] - [pin_latency [$trim findITerm A] $scene]}]
      set sum [expr {$sum + $delay}]
      incr count
    }
  }
  if {$count} { dict set ::trim_delay $scene [expr {$sum / $count}] }
}

proc add_tap {name pin reference target scene judge {group 0}} {
  dict set ::taps $name [dict create pin $pin reference $reference target $target scene $scene judge $judge \
    group $group cells {} trims {} earliest 0 bias 0.0 reached 0.0]
  build_tap $name
}

# Each judge returns how far its branch came after its goal, in ns
proc judge_gate {gate scene} {
  expr {[mean_latency [flop_clocks_below [[$gate findITerm GCLK] getNet]] $scene] - $::free_latency}
}

proc judge_mux {mux scene} {
  expr {[mean_latency [flop_clocks_below [[$mux findITerm X] getNet] 1] $scene] - $::free_latency}
}

proc judge_sram {sram scene} {
  set registers [mean_latency [read_register_clocks $sram] $scene]
  expr {[pin_latency [$sram findITerm A_CLK] $scene] - ($registers - $::sram_lead)}
}

proc judge_lane {lane scene} {
  expr {[pin_latency [$lane findITerm clk] $scene] + [lane_insertion $scene] - $::free_latency}
}

proc retune_taps {} {
  for {set round 1} {$round <= $::tap_rounds} {incr round} {
    set off 0
    foreach group {0 1} {
      set ::free_latency [mean_latency $::free_clocks func_slow]
      foreach scene [lsort -unique [lmap {name tap} $::taps { dict get $tap scene }]] { measure_trims $scene }
      set changed 0
      dict for {name tap} $::taps {
        if {[dict get $tap group] != $group} continue
        set scene [dict get $tap scene]
        set error [{*}[dict get $tap judge] $scene]
        set trim [dict get $::trim_delay $scene]
        if {abs($error) <= max($::tap_tolerance, 0.55 * $trim)} continue
        set trims [expr {[llength [dict get $tap trims]] - int(round($error / $trim))}]
        if {$trims < 0 && [dict get $tap earliest]} continue
        incr changed
        puts [format "tap round %d: %s %+.3f ns off with %d trims, %d next" $round $name $error [llength [dict get $tap trims]] $trims]
        if {$trims >= 0} {
          set_trims $name $trims
          continue
        }
        # Late even without trims: what the chain gave beyond its estimate
        # counts against every net above, and the chain starts afresh
        set latency [pin_latency [dict get $tap pin] $scene]
        set estimate [expr {[dict get $tap reached] + [llength [dict get $tap trims]] * $trim}]
        dict set ::taps $name bias [expr {[dict get $tap bias] + $latency - $estimate}]
        dict set ::taps $name target [expr {$latency - $error}]
        remove_tap $name
        build_tap $name
      }
      if {$changed} {
        detailed_placement
        estimate_parasitics -placement
      }
      incr off $changed
    }
    if {!$off} break
  }
  set ::free_latency [mean_latency $::free_clocks func_slow]
  dict for {name tap} $::taps {
    dict set ::taps $name error [{*}[dict get $tap judge] [dict get $tap scene]]
  }
}

# The mean latency of the registers of the ungated tree is every branch's goal
set free_clocks  [flop_clocks_below $trunk_end]
set free_latency [mean_latency $free_clocks func_slow]

# ----------------------------------------------------------------------------
# Clock gate branches
# ----------------------------------------------------------------------------

# A gated branch grows from the gate's output and is not balanced against
# the rest of the tree, so its registers come late by the gate and its own
# tree. Each gate's clock pin moves up the tree by that much.
set index 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} continue
  set gated [mean_latency [flop_clocks_below [[$inst findITerm GCLK] getNet]] func_slow]
  if {$gated eq ""} continue
  if {abs($gated - $free_latency) <= $tap_tolerance} continue
  set clock_pin [$inst findITerm CLK]
  set target [expr {[pin_latency $clock_pin func_slow] - ($gated - $free_latency)}]
  add_tap clock_gate_tap_[incr index] $clock_pin $clock_pin $target func_slow [list judge_gate $inst]
}

# ----------------------------------------------------------------------------
# Clock mux branches
# ----------------------------------------------------------------------------

# In test mode each clock mux passes clk from its test input, and its branch
# then comes after the rest of the tree by the delay of the mux and the
# branch. The test input moves up the tree by that delay, so that in shift
# mode the branch's registers, at the ports and in the chains, stand at the
# tree's mean at the slow corner. Upright and inverted registers count
# alike, each from the clk edge that clocks it, and so do those behind a
# clock mux inside the branch, which test mode also passes. That is the
# MISO register's mux, whose test input comes from the SPI tree and moves
# with it.
set index 0
foreach mux $muxes {
  set test_input [$mux findITerm A1]
  if {[clock_branch [$test_input getNet]] ne $clock_net} continue
  set branch [mean_latency [flop_clocks_below [[$mux findITerm X] getNet] 1] shift_slow]
  if {$branch eq "" || abs($branch - $free_latency) <= $tap_tolerance} continue
  set target [expr {[pin_latency $test_input shift_slow] - ($branch - $free_latency)}]
  add_tap clock_mux_tap_[incr index] $test_input $test_input $target shift_slow [list judge_mux $mux]
}

# ----------------------------------------------------------------------------
# Lane clock pins
# ----------------------------------------------------------------------------

# A lane's registers come after its clock pin by the insertion delay of its
# own tree, which its timing view gives as the clock tree paths. The mean
# of the shortest and longest, at the lowest input slew, counts.
proc lane_insertion {scene} {
  set corner [lindex [split $scene _] end]
  if {[dict exists $::lane_insertions $corner]} { return [dict get $::lane_insertions $corner] }
  set view [lsearch -inline [dict get $::corner_libraries $corner] *scn_lane*]
  set channel [open $view]
  set text [read $channel]
  close $channel
  set start [string first {pin("clk")} $text]
  set values {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set at [string first "timing_type : $kind" $text $start]
    regexp -start $at {cell_rise\([^)]*\) \{\s*values\("([-0-9.]+)} $text -> value
    lappend values $value
  }
  dict set ::lane_insertions $corner [expr {([lindex $values 0] + [lindex $values 1]) / 2}]
  return [dict get $::lane_insertions $corner]
}
set lane_insertions {}

set index 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "scn_lane"} continue
  set clock_pin [$inst findITerm clk]
  set error [judge_lane $inst func_slow]
  if {abs($error) <= $tap_tolerance} continue
  set target [expr {[pin_latency $clock_pin func_slow] - $error}]
  add_tap lane_clock_[incr index] $clock_pin $clock_pin $target func_slow [list judge_lane $inst]
}

# ----------------------------------------------------------------------------
# Early SRAM clocks
# ----------------------------------------------------------------------------

# Each bank's clock pin comes 0.5 ns ahead of its read registers
set sram_lead 0.5

proc read_register_clocks {sram} {
  set clocks {}
  foreach iterm [$sram getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if {[is_scan_flop $inst] && [[$load getMTerm] getName] eq "D"} { lappend clocks [$inst findITerm CLK] }
    }
  }
  return $clocks
}

set index 0
foreach {sram old_net} $sram_clocks {
  if {$old_net ne $clock_net} { error "[$sram getName] is clocked by [$old_net getName], not by the clk pad" }
  set clocks [read_register_clocks $sram]
  if {![llength $clocks]} { error "[$sram getName] has no read registers" }
  # The pin is off the tree until its tap is laid, so its chain is counted
  # from the tap net alone
  set target [expr {[mean_latency $clocks func_slow] - $sram_lead}]
  add_tap sram_clock_[incr index] [$sram findITerm A_CLK] [lindex $clocks 0] $target func_slow [list judge_sram $sram] 1
}
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Tap rounds
# ----------------------------------------------------------------------------

retune_taps

# ----------------------------------------------------------------------------
# Clock fanout
# ----------------------------------------------------------------------------

# A tap adds a load to a tree net, and a net at the tree's top had 9 loads
# against the Liberty limit of 8. Its taps, and then its last loads, move
# onto a buffer of their own beside the driver.
set split 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![regexp {clk|clock|tap} $name]} continue
  set driver [driver_of $net]
  if {$driver eq "" || !([is_plain_buffer [$driver getInst]] || [is_inverter [$driver getInst]])} continue
  set loads [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]
  if {[llength $loads] <= 8} continue
  set tapped [lmap iterm $loads { if {![regexp {tap|sram_clock} [[$iterm getInst] getName]]} continue; set iterm }]
  set others [lmap iterm $loads { if {[regexp {tap|sram_clock} [[$iterm getInst] getName]]} continue; set iterm }]
  set moved [lrange [concat $tapped [lreverse $others]] 0 [expr {[llength $loads] - 8}]]
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  set fanout_buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] clock_fanout_[incr split]]
  set below  [odb::dbNet_create $block clock_fanout_${split}_net]
  [$fanout_buffer findITerm A] connect $net
  [$fanout_buffer findITerm X] connect $below
  foreach iterm $moved {
    set load [$iterm getInst]
    set load_kept [$load isDoNotTouch]
    $load setDoNotTouch 0
    $iterm disconnect
    $iterm connect $below
    $load setDoNotTouch $load_kept
  }
  $net setDoNotTouch $kept
  lassign [[$driver getInst] getLocation] x y
  $fanout_buffer setLocation $x $y
  $fanout_buffer setPlacementStatus PLACED
  $fanout_buffer setDoNotTouch 1
  $below setDoNotTouch 1
}
puts "clock nets split for fanout: $split"
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_clock_nets
repair_design
repair_timing -setup -skip_pin_swap -setup_margin 0.2
repair_hold_but_sample_pins 0.1
detailed_placement

check_placement
global_connect

# ----------------------------------------------------------------------------
# Tap report
# ----------------------------------------------------------------------------

estimate_parasitics -placement
set free_latency [mean_latency $free_clocks func_slow]
set report [open $build/chip_cts.clock_taps.rpt w]
puts $report [format "Mean latency of the ungated tree's registers: %.3f ns (func, slow)" $free_latency]
puts $report [format "Clock trunk: %d buffers, %.3f ns a stage; trim buffer %.3f ns (slow)" \
  [llength $trunk_buffers] [dict get $stage_delay func_slow] [dict get $trim_delay func_slow]]
puts $report ""
foreach line $mux_report { puts $report $line }
dict for {mux_name item} $matched {
  lassign [branch_means [$block findInst $mux_name] shift_slow] upright inverted
  puts $report [format "%s: %d delay buffers, upright %.3f ns, inverted %.3f ns (shift, slow)" \
    $mux_name [llength [lindex $item 1]] $upright $inverted]
}
puts $report ""
puts $report "Each tap's error is how far its branch came after its goal, before and after"
puts $report "repair: the ungated mean for gates, muxes (shift mode) and lanes, the read"
puts $report "registers less 0.5 ns for banks."
puts $report ""
puts $report "A tap marked earliest could not reach its target from any net above it."
puts $report ""
puts $report [format "%-20s %-44s %6s %6s %9s %9s %9s  %s" tap pin chain trims target error repaired ""]
dict for {name tap} $taps {
  set pin [dict get $tap pin]
  puts $report [format "%-20s %-44s %6d %6d %9.3f %+9.3f %+9.3f  %s" $name \
    "[[$pin getInst] getName]/[[$pin getMTerm] getName]" [llength [dict get $tap cells]] [llength [dict get $tap trims]] \
    [dict get $tap target] [dict get $tap error] [{*}[dict get $tap judge] [dict get $tap scene]] \
    [expr {[dict get $tap earliest] ? "earliest" : ""}]]
}
close $report


# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
foreach mode {func shift} {
  foreach corner $corners {
    set scene ${mode}_$corner
    report_checks -scenes $scene -path_delay max -group_path_count 3 -digits 3 > $build/chip_cts.setup_$scene.rpt
    report_checks -scenes $scene -path_delay min -group_path_count 3 -digits 3 > $build/chip_cts.hold_$scene.rpt
    report_checks -scenes $scene -path_delay max -group_path_count 50 -slack_max 0 -format end -digits 3 \
      > $build/chip_cts.violators_$scene.rpt
    report_checks -scenes $scene -path_delay min -group_path_count 50 -slack_max 0 -format end -digits 3 \
      >> $build/chip_cts.violators_$scene.rpt
  }
}
report_worst_slack -max -digits 3 >  $build/chip_cts.summary.rpt
report_worst_slack -min -digits 3 >> $build/chip_cts.summary.rpt
report_tns -digits 3              >> $build/chip_cts.summary.rpt
report_clock_latency -digits 3    >> $build/chip_cts.summary.rpt
report_design_area                >> $build/chip_cts.summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build/chip_cts.summary.rpt

save_stage chip_8_cts
