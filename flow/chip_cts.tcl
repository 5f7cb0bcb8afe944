# ============================================================================
# chip_cts.tcl
# Lockup latches, clock trees and timing repair of the chip
# ============================================================================

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/scan.tcl
source [file dirname [info script]]/buffer_tree.tcl
source [file dirname [info script]]/lockup.tcl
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
# Clock trunk
# ----------------------------------------------------------------------------

# The clk pad sits on the west side. A trunk of placed buffers runs east from
# it into the west outer channel, north in that channel to the middle of the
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
set trunk_x [expr {[$core xMin] + round(60.0 * $dbu)}]
set hub_x   [expr {([$core xMin] + [$core xMax]) / 2}]
set hub_y   [expr {($hub_bottom + $hub_top) / 2}]
puts [format "hub band from %.1f to %.1f um" [expr {$hub_bottom / double($dbu)}] [expr {$hub_top / double($dbu)}]]
set trunk_step [expr {round(350.0 * $dbu)}]

set pad_output [pad_pin clk p2c]
set clock_net  [$pad_output getNet]
set pad_box    [$pad_output getBBox]
set pad_y      [expr {([$pad_box yMin] + [$pad_box yMax]) / 2}]

# Points every trunk_step along the path, the end point included
set bends [list [list [$pad_box xMax] $pad_y] [list $trunk_x $pad_y] [list $trunk_x $hub_y] [list $hub_x $hub_y]]
set points {}
set travelled 0
foreach from [lrange $bends 0 end-1] to [lrange $bends 1 end] {
  lassign $from x0 y0
  lassign $to x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  for {set along [expr {$trunk_step - $travelled}]} {$along <= $length} {incr along $trunk_step} {
    set share [expr {double($along) / $length}]
    lappend points [list [expr {round($x0 + $share * ($x1 - $x0))}] [expr {round($y0 + $share * ($y1 - $y0))}]]
  }
  set travelled [expr {($travelled + $length) % $trunk_step}]
}
if {[lindex $points end] ne [list $hub_x $hub_y]} { lappend points [list $hub_x $hub_y] }

# The pad's loads move to the trunk's end
set loads {}
foreach iterm [$clock_net getITerms] {
  if {![$iterm isOutputSignal]} { lappend loads $iterm }
}
set buffer_master [[ord::get_db] findMaster sg13g2_buf_16]
set net $clock_net
set index 0
foreach point $points {
  set name clock_trunk_[incr index]
  set buffer [odb::dbInst_create $block $buffer_master $name]
  set next   [odb::dbNet_create $block ${name}_net]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $next
  $buffer setLocation {*}$point
  $buffer setPlacementStatus PLACED
  lappend trunk_buffers $buffer
  set net $next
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
proc clock_gate_nets {} {
  set nets {}
  foreach inst [$::block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_*lgcp_* $master]} {
      lappend nets [[$inst findITerm GCLK] getNet]
    } elseif {[string match sg13g2_mux2_* $master] && [string match *clock_mux* [$inst getName]]} {
      lappend nets [[$inst findITerm X] getNet]
    }
  }
  return $nets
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
set tree_nets [lmap net $roots { $net getName }]
puts "clock tree roots: [llength $tree_nets]"

# The Liberty fanout limit of 8 binds the tree, so leaf clusters hold 8 sinks
clock_tree_synthesis -clk_nets $tree_nets -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -root_buf sg13g2_buf_16 -sink_clustering_size 8 -sink_clustering_max_diameter 60 -max_skew 0.2

set ::clock_tree_built 1
read_modes
estimate_parasitics -placement

# Gated branches grow from nets of their own and are not balanced against
# the rest, so the standing trees are evened out as a whole
repair_clock_tree -max_skew 0.25
estimate_parasitics -placement
set trunk_pin [get_pins [[lindex $trunk_buffers end] getName]/X]
puts [format "clock trunk end arrival: %.3f ns" [get_property $trunk_pin arrival_max_rise]]

# ----------------------------------------------------------------------------
# Clock taps
# ----------------------------------------------------------------------------

proc pin_arrival {iterm} {
  set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  if {$pin eq ""} { return "" }
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || abs($arrival) > 1e6} { return "" }
  return $arrival
}

# The tree nets above a clock pin, nearest first, with the arrival at the
# output of the cell that drives each
proc tree_above {iterm} {
  set above {}
  set net [$iterm getNet]
  while {1} {
    set driver [driver_of $net]
    if {$driver eq ""} break
    set inst [$driver getInst]
    if {![is_clock_pass $inst]} break
    set arrival [pin_arrival $driver]
    if {$arrival ne ""} { lappend above [list $net $arrival] }
    set input [$inst findITerm A]
    if {$input eq "NULL"} { set input [$inst findITerm CLK] }
    set net [$input getNet]
  }
  return $above
}

# Clock pins of the flops in the tree below a net
proc flop_clocks_below {net} {
  set clocks {}
  set nets [list $net]
  while {[llength $nets]} {
    set net  [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[is_plain_buffer $inst] || [is_inverter $inst]} {
        set output [$inst findITerm X]
        if {$output eq "NULL"} { set output [$inst findITerm Y] }
        lappend nets [$output getNet]
      } elseif {[is_scan_flop $inst]} {
        lappend clocks $iterm
      }
    }
  }
  return $clocks
}

proc mean_arrival {iterms} {
  set sum 0.0
  set count 0
  foreach iterm $iterms {
    set arrival [pin_arrival $iterm]
    if {$arrival eq ""} continue
    set sum [expr {$sum + $arrival}]
    incr count
  }
  expr {$count ? $sum / $count : ""}
}

# A clock pin moves to a buffer of its own, driven from the nearest net
# above the reference pin that is early enough for the target arrival
proc tap_clock_pin {pin reference target name} {
  set tap ""
  set tap_arrival ""
  foreach item [tree_above $reference] {
    lassign $item net arrival
    if {$arrival <= $target} {
      set tap $net
      set tap_arrival $arrival
      break
    }
  }
  if {$tap eq ""} {
    set tap $::trunk_end
    set tap_arrival [pin_arrival [[lindex $::trunk_buffers end] findITerm X]]
  }

  set inst [$pin getInst]
  set box  [$pin getBBox]
  set x    [expr {([$box xMin] + [$box xMax]) / 2}]
  set y    [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set offset [expr {round(12.0 * $::dbu)}]
    set y [expr {[$inst getOrient] eq "R0" ? [$box yMin] - $offset : [$box yMax] + $offset}]
  }
  set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster sg13g2_buf_8] $name]
  set driven [odb::dbNet_create $::block ${name}_net]
  $pin disconnect
  [$buffer findITerm A] connect $tap
  [$buffer findITerm X] connect $driven
  $pin connect $driven
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $tap_arrival
}

# ----------------------------------------------------------------------------
# Clock gate branches
# ----------------------------------------------------------------------------

# A gated branch grows from the gate's output and is not balanced against
# the rest of the tree, so its registers come late by the gate and its own
# tree. Each gate's clock pin moves up the tree by that much.
set gate_buffer 0.15
set free_clocks [flop_clocks_below $trunk_end]
set free_arrival [mean_arrival $free_clocks]

set report [open $build/chip_cts.clock_taps.rpt w]
puts $report [format "Mean arrival at the registers of the ungated tree: %.3f ns" $free_arrival]
puts $report ""
puts $report [format "%-40s %10s %10s %10s" gate before delay tap]
set index 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} continue
  set gated [flop_clocks_below [[$inst findITerm GCLK] getNet]]
  set before [mean_arrival $gated]
  if {$before eq "" || $before - $free_arrival < $gate_buffer} continue
  set clock_pin [$inst findITerm CLK]
  set delay [expr {$before - [pin_arrival $clock_pin]}]
  set target [expr {$free_arrival - $delay - $gate_buffer}]
  set tap_arrival [tap_clock_pin $clock_pin $clock_pin $target clock_gate_tap_[incr index]]
  puts $report [format "%-40s %10.3f %10.3f %10.3f" [$inst getName] $before $delay $tap_arrival]
}
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Clock mux branches
# ----------------------------------------------------------------------------

# In test mode each clock mux passes clk from its test input, and its branch
# then comes after the rest of the tree by the delay of the mux and the
# branch. The test input moves up the tree by that delay, measured from the
# functional clock, so that in shift mode the branch's registers, at the
# ports and in the chains, stand near the tree's mean. Falling-edge
# registers, half a period later, are left out of the mean.
# Late rising arrival at a pin in one scene, from the timer's report
proc scene_arrival {iterm scene} {
  set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  if {$pin eq ""} { return "" }
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {[regexp {\^\) r (-?[0-9][0-9.]*):(-?[0-9][0-9.]*)} $text -> early late]} { return $late }
  return ""
}

proc mean_rising_arrival {iterms limit} {
  set sum 0.0
  set count 0
  foreach iterm $iterms {
    set arrival [scene_arrival $iterm func_slow]
    if {$arrival eq "" || $arrival >= $limit} continue
    set sum [expr {$sum + $arrival}]
    incr count
  }
  expr {$count ? $sum / $count : ""}
}

puts $report ""
puts $report [format "%-40s %10s %10s %10s" mux branch delay tap]
set index 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_mux2_* [[$inst getMaster] getName]]} continue
  if {![string match *clock_mux* [$inst getName]]} continue
  # The MISO register's mux sits inside the SPI branch and drives only a
  # falling-edge register in functional mode
  set branch [mean_rising_arrival [flop_clocks_below [[$inst findITerm X] getNet]] 20.0]
  set source [scene_arrival [$inst findITerm A0] func_slow]
  if {$branch eq "" || $source eq ""} {
    puts $report [format "%-40s %10s" [$inst getName] "no rising-edge branch, left"]
    continue
  }
  set delay  [expr {$branch - $source}]
  set target [expr {$free_arrival - $delay - $gate_buffer}]
  set test_input [$inst findITerm A1]
  set tap_arrival [tap_clock_pin $test_input $test_input $target clock_mux_tap_[incr index]]
  puts $report [format "%-40s %10.3f %10.3f %10.3f" [$inst getName] $branch $delay $tap_arrival]
}
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Early SRAM clocks
# ----------------------------------------------------------------------------

# Each bank's clock pin comes 0.5 ns ahead of its read registers
set sram_lead   0.5
set sram_buffer 0.25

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

puts $report ""
puts $report [format "%-40s %10s %10s %10s" bank registers target tap]
set index 0
foreach {sram old_net} $sram_clocks {
  if {$old_net ne $clock_net} { error "[$sram getName] is clocked by [$old_net getName], not by the clk pad" }
  set clocks [read_register_clocks $sram]
  if {![llength $clocks]} { error "[$sram getName] has no read registers" }
  set registers [mean_arrival $clocks]
  set target [expr {$registers - $sram_lead - $sram_buffer}]
  set tap_arrival [tap_clock_pin [$sram findITerm A_CLK] [lindex $clocks 0] $target sram_clock_[incr index]]
  puts $report [format "%-40s %10.3f %10.3f %10.3f" [$sram getName] $registers $target $tap_arrival]
}
detailed_placement
estimate_parasitics -placement

# The arrivals that the taps gave
puts $report ""
puts $report [format "%-40s %10s %10s" bank sram_clock registers]
foreach {sram old_net} $sram_clocks {
  puts $report [format "%-40s %10.3f %10.3f" [$sram getName] [pin_arrival [$sram findITerm A_CLK]] \
    [mean_arrival [read_register_clocks $sram]]]
}
close $report

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_clock_nets
repair_design
repair_timing -setup -skip_pin_swap -setup_margin 0.2
repair_timing -hold -hold_margin 0.1
detailed_placement

check_placement
global_connect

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
