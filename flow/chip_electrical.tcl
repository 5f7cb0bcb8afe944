# ============================================================================
# chip_electrical.tcl
# Slew and load repair of the routed chip
# ============================================================================

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/eco.tcl
read_db $build/chip_10_eco.odb
set ::clock_tree_built 1
read_modes
set_wire_values
source [file dirname [info script]]/route_capacity.tcl

set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# ----------------------------------------------------------------------------
# Rounds
# ----------------------------------------------------------------------------

# Each round judges the extracted wires of the last detailed route at every
# corner, and the stage ends once a round finds nothing to repair. The wires
# are extracted by the kit's own rules with its via resistances, as at
# sign-off. Its slow corner adds about 11% to both resistance and
# capacitance, so that a long net's slew there came out over 20% above this
# extraction's, hence the margin.
set rules  $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set margin 30
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
set max_rounds 4
set hold_margin 0.05
set block [ord::get_db_block]

# The trunk of rst_n, from its pad through the buffer and delay chains to
# the reset muxes and on to the roots of the reset trees, has about 0.5 ns
# of recovery margin into the sample ports' FIFO registers in shift mode.
# On one layout a round buffered a long wire of it again, 16 buffers in a
# row, and the margin fell to -1.16 ns. The routed repair leaves it with no
# slew or load miss, so the rounds leave its nets alone.
set trunk {}
set pending [list [[[$block findBTerm rst_n] getNet] getName]]
foreach iterm [[[$block findBTerm rst_n] getNet] getITerms] {
  set p2c [[$iterm getInst] findITerm p2c]
  if {$p2c ne "NULL"} { set pending [list [[$p2c getNet] getName]] }
}
while {[llength $pending]} {
  set net [$block findNet [lindex $pending end]]
  set pending [lrange $pending 0 end-1]
  set loads [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]
  if {[llength $loads] > 2 || [dict exists $trunk [$net getName]]} continue
  dict set trunk [$net getName] $net
  foreach load $loads {
    set inst [$load getInst]
    if {![regexp {^sg13g2_(buf|dlygate|mux2)} [[$inst getMaster] getName]]} continue
    if {[string match sg13g2_mux2* [[$inst getMaster] getName]] && ![string match *reset_mux* [$inst getName]]} continue
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [[$output getNet] getName] }
    }
  }
}
set trunk [lmap net [dict values $trunk] { if {[$net isDoNotTouch]} continue; set net }]
foreach net $trunk { $net setDoNotTouch 1 }
puts "rst_n trunk nets held: [llength $trunk]"
# The scan enable's tree is held from repair since placement, but the
# legalisers of the tree stage can carry a leaf buffer far from its loads:
# on one layout a buf_2 stood 1.6 mm from its nine loads, and its net's
# slew passed here and missed sign-off's limit by 8%. scan_en is a constant
# in both modes, so the rounds may buffer its tree like any other net.
set scan_enable_held 0
foreach net [$block getNets] {
  if {![string match scan_enable_tree_* [$net getName]] || ![$net isDoNotTouch]} continue
  $net setDoNotTouch 0
  incr scan_enable_held
}
foreach inst [$block getInsts] {
  if {[string match scan_enable_tree_* [$inst getName]] && [$inst isDoNotTouch]} { $inst setDoNotTouch 0 }
}
puts "scan enable tree nets released to repair: $scan_enable_held"

# A lockup latch stands beside the flop that launches into it, and the tree
# gives its clock pin a leaf of its own. The tree stage's legalisation can
# still part them: on one layout lockup_2 stood 1.65 mm from its leaf, and
# moved to the leaf, lockup_1 was legalised 600 um away again. The clock
# pin's slew at the typical corner then read up to 205 ps, against
# sign-off's 150. A latch whose clock wire runs over 100 um gets a buffer
# of its own beside it, which gives the pin a sharp edge.
proc buffer_far_lockup_clocks {{reach 100.0}} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_buf_8]
  set reach  [expr {round($reach * [$block getDbUnitsPerMicron])}]
  set count  0
  foreach inst [$block getInsts] {
    if {![string match lockup_* [$inst getName]] || ![string match sg13g2_dllrq_* [[$inst getMaster] getName]]} continue
    set clock [$inst findITerm GATE_N]
    set net [$clock getNet]
    set leaf ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set leaf [$iterm getInst] }
    }
    if {$leaf eq ""} continue
    lassign [$leaf getLocation] x y
    lassign [$inst getLocation] x0 y0
    if {abs($x - $x0) + abs($y - $y0) <= $reach} continue
    set name [$inst getName]_clock
    set buffer [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    $net setDoNotTouch 0
    $clock disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    $clock connect $output
    $buffer setLocation $x0 $y0
    $buffer setPlacementStatus PLACED
    puts [format "%s: clock buffer beside it, %.0f um from its leaf %s" [$inst getName] \
      [expr {double(abs($x - $x0) + abs($y - $y0)) / [$block getDbUnitsPerMicron]}] [$leaf getName]]
    incr count
  }
  puts "lockup latches given a clock buffer: $count"
}

# The scan enable is a constant in both modes, so repair sees no slew on
# its tree and may size its buffers down: on one layout a buf_1 of it drove
# 0.36 pF over 1 mm and missed sign-off's slew limit. Its buf_1 cells go
# back to buf_4.
proc size_scan_enable_tree {} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_buf_4]
  set count  0
  foreach inst [$block getInsts] {
    if {![string match scan_enable_tree_* [$inst getName]]} continue
    if {[[$inst getMaster] getName] ne "sg13g2_buf_1"} continue
    $inst swapMaster $master
    incr count
  }
  puts "scan enable tree buffers sized from buf_1 to buf_4: $count"
}

# Each SRAM's clock pin leads its read registers by 0.5 ns, set by a tap at
# the tree stage on placement estimates. On the extracted wires of one
# layout u_bank_04 led by 0.713 ns at the slow corner, against 0.20 ns
# allowed either way. A pin that leads by over 0.62 ns gets trim buffers
# ahead of it, one for each 0.12 ns over 0.5, beside the buffer that drives
# it. Placed under the SRAM's pin, a buf_2 was legalised far from it and
# gave A_CLK 0.99 ns of slew against the SRAM's 0.595.
proc late_rise_latency {iterm} {
  set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  if {$pin eq ""} { return "" }
  with_output_to_variable text [list report_arrival -scene func_slow -digits 4 $pin]
  if {[regexp {\(clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} { return $late }
  return ""
}

proc trim_sram_clocks {{lead 0.5} {limit 0.62} {trim 0.12}} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_buf_4]
  foreach sram [$block getInsts] {
    if {![string match RM_IHPSG13_* [[$sram getMaster] getName]]} continue
    set latencies {}
    foreach iterm [$sram getITerms] {
      if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
      foreach load [[$iterm getNet] getITerms] {
        if {[[$load getMTerm] getName] ne "D"} continue
        set clock [[$load getInst] findITerm CLK]
        if {$clock eq "NULL"} continue
        set latency [late_rise_latency $clock]
        if {$latency ne ""} { lappend latencies $latency }
      }
    }
    set pin [$sram findITerm A_CLK]
    set pin_latency [late_rise_latency $pin]
    if {![llength $latencies] || $pin_latency eq ""} continue
    set reads [expr {[tcl::mathop::+ 0.0 {*}$latencies] / [llength $latencies]}]
    set measured [expr {$reads - $pin_latency}]
    if {$measured <= $limit} continue
    set count [expr {int(round(($measured - $lead) / $trim))}]
    set net [$pin getNet]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} continue
    lassign [$driver getLocation] x y
    $net setDoNotTouch 0
    $pin disconnect
    for {set index 1} {$index <= $count} {incr index} {
      set name [$sram getName]_clock_trim_$index
      regsub -all {[.\[\]]} $name _ name
      set buffer [odb::dbInst_create $block $master $name]
      set output [odb::dbNet_create $block ${name}_net]
      $output setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $output
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set net $output
    }
    $pin connect $net
    puts [format "%s: clock pin led its read registers by %.3f ns, %d trim buffers" [$sram getName] $measured $count]
  }
}

proc prepare_first_round {} {
  buffer_far_lockup_clocks
  size_scan_enable_tree
  trim_sram_clocks
}

set report [open $build/chip_electrical.rpt w]
for {set round 1} {$round <= $max_rounds} {incr round} {
  extract_parasitics -for_timing -ext_model_file $rules
  lassign [electrical_misses] misses text
  puts $report "Round $round: $misses slew, load and fanout misses on the extracted wires"
  puts $report $text
  puts "electrical misses before round $round: $misses"

  # A round that finds nothing within the margin ends the repair
  set routed [repair_electrical_round $rules $margin $hold_margin [expr {$round == 1 ? "prepare_first_round" : ""}]]
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  check_placement
  if {$routed == 0} break
  detailed_route -output_drc $build/chip_electrical.drc.rpt -verbose 1
}

foreach net $trunk { $net setDoNotTouch 0 }

# ----------------------------------------------------------------------------
# Antenna margin
# ----------------------------------------------------------------------------

# The router cures antenna violations by its own count, which leaves out the
# Metal2 inside an SRAM's input pin: on the layout of commit 203bd89 it
# counted 184.6 at u_bank_10 A_ADDR[2], where sign-off's check counts 220.6
# against the rule's 200. Diodes go on every net within 20% of the rule by
# the router's count, and the diodes' nets are routed again.
remove_fillers
set diodes_before [llength [lsearch -all -inline [lmap inst [$block getInsts] {[$inst getMaster] getName}] sg13g2_antennanp]]
repair_antennas sg13g2_antennanp -ratio_margin 20 -diode_only
detailed_placement
set diodes_after [llength [lsearch -all -inline [lmap inst [$block getInsts] {[$inst getMaster] getName}] sg13g2_antennanp]]
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement
puts "antenna margin: [expr {$diodes_after - $diodes_before}] diodes added"
puts $report "Antenna margin: [expr {$diodes_after - $diodes_before}] diodes added on nets within 20% of the rule"
detailed_route -output_drc $build/chip_electrical.drc.rpt -verbose 1

# The final wires, judged at the limits themselves
extract_parasitics -for_timing -ext_model_file $rules
lassign [electrical_misses] misses text
puts $report "Final: $misses slew, load and fanout misses on the extracted wires"
puts $report $text
puts "electrical misses at the end: $misses"
puts $report "Worst hold slack on the final wires: [format %.3f [expr {[sta::worst_slack_cmd min] * 1e9}]] ns"
puts $report "Worst setup slack on the final wires: [format %.3f [expr {[sta::worst_slack_cmd max] * 1e9}]] ns"
close $report

check_antennas -report_file $build/chip_electrical.antenna.rpt

save_stage chip_11_electrical
