# ============================================================================
# chip_place.tcl
# Global and detailed placement of the chip
# ============================================================================

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/scan.tcl
source [file dirname [info script]]/buffer_tree.tcl
load_stage chip_6_grid
set_wire_values

set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# ----------------------------------------------------------------------------
# Early SRAM clock
# ----------------------------------------------------------------------------

# The banks' clock pins are planned 0.5 ns ahead of the read registers. Until
# the tree is built, that skew stands here as a pin latency; the clock tree
# stage builds it in the tree, and this line goes away with the ideal clock.
set srams [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_1P_2048x64_c2_bm_bist"]
set_clock_latency -0.5 [get_pins -of_objects $srams -filter "name == A_CLK"]

# ----------------------------------------------------------------------------
# Bank read registers
# ----------------------------------------------------------------------------

# Each read register is set at its DOUT pin, in the first rows past the
# bank's keep-out, and kept there (FIRM). The placer would otherwise pull it
# toward the hub, and the clock-to-DOUT path has no time for the wire.
#
# The DOUT nets are kept as they are. The kit's Liberty limits A_DOUT to
# 6.4e-14 pF (64 fF written in farads), which no load can meet, and the
# buffers that placement and repair put in for it stood up to 350 um off the
# pin, which cost 1.2 ns at global route.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set keep_out [expr {round(10.0 * $dbu)}]

proc row_at {x y} {
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $y && [$box xMin] <= $x && $x < [$box xMax]} { return $row }
  }
  return ""
}

proc read_register {iterm} {
  foreach load [[$iterm getNet] getITerms] {
    if {[$load isOutputSignal]} continue
    set inst [$load getInst]
    if {[string match sg13g2_*df* [[$inst getMaster] getName]] && [[$load getMTerm] getName] eq "D"} {
      return $inst
    }
  }
  return ""
}

set pinned 0
foreach sram [$block getInsts] {
  if {[[$sram getMaster] getName] ne "RM_IHPSG13_1P_2048x64_c2_bm_bist"} continue
  set box [$sram getBBox]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set core_y [[$block getCoreArea] yMin]
  if {[$sram getOrient] eq "R0"} {
    set first [expr {$core_y + (([$box yMin] - $keep_out - $core_y) / $row_height - 1) * $row_height}]
    set step  [expr {-$row_height}]
  } else {
    set first [expr {$core_y + (([$box yMax] + $keep_out - $core_y + $row_height - 1) / $row_height) * $row_height}]
    set step  $row_height
  }

  set wanted {}
  foreach iterm [$sram getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]]} continue
    set register [read_register $iterm]
    if {$register eq ""} continue
    [$iterm getNet] setDoNotTouch 1
    set pin [$iterm getBBox]
    lappend wanted [list [expr {([$pin xMin] + [$pin xMax]) / 2}] $register]
  }

  # Two rows take the registers in turn, since the pins are closer than a flop is wide
  array unset row_end
  foreach item [lsort -integer -index 0 $wanted] {
    lassign $item x register
    set width [[$register getMaster] getWidth]
    foreach level {0 1 2} {
      set y [expr {$first + $level * $step}]
      set row [row_at $x $y]
      if {$row eq ""} continue
      set site [[$row getSite] getWidth]
      set origin [[$row getBBox] xMin]
      set left [expr {$origin + (($x - $width / 2 - $origin) / $site) * $site}]
      if {[info exists row_end($level)] && $left < $row_end($level)} continue
      $register setOrient [$row getOrient]
      $register setLocation $left $y
      $register setPlacementStatus FIRM
      set row_end($level) [expr {$left + $width}]
      incr pinned
      break
    }
  }
}
puts "read registers set at their DOUT pins: $pinned"

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

global_placement -timing_driven -density 0.60 -random_seed 1

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Two chains from scan_in[1:0] to scan_out[1:0] through every flop and every
# lane's own chain. Each chain takes one clock branch after another, and
# within a branch the flops in strips of 40 um across the first placement,
# so that it changes branch, and needs a lockup latch, as seldom as it can.
# A lane counts by its chain's length, so that both chains are near equal.
# The latches come with the clock tree.

set lane_report [open [file dirname $::env(LANE_LEF)]/scan_chains.rpt]
regexp {flops ([0-9]+)} [read $lane_report] -> lane_flops
close $lane_report
set blocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "scn_lane"} { lappend blocks $inst $lane_flops }
}

# A chain ends on the chain input of the gate that drives its scan_out pad,
# which holds the pad low outside test
proc chain_tail {chain} {
  set output [driver_of [[pad_pin "scan_out\[$chain\]" c2p] getNet]]
  if {$output eq "" || [[[$output getInst] getMaster] getName] ne "sg13g2_and2_1"} {
    error "scan_out\[$chain\] is not driven by its scan output gate"
  }
  [$output getInst] findITerm A
}

set ends {}
foreach chain {0 1} {
  lappend ends [[pad_pin "scan_in\[$chain\]" p2c] getNet] [chain_tail $chain]
}
set parts [plan_chains [chain_items $blocks] [expr {round(40.0 * $dbu)}] $ends]
set lengths [stitch_parts scan_chain_ $parts $ends]
remove_idle_ties

# The scan output gates and their nets to the pads are kept from repair, so
# that each pad stays behind its gate
foreach {head tail} $ends {
  [$tail getInst] setDoNotTouch 1
  [[[$tail getInst] findITerm X] getNet] setDoNotTouch 1
}
set report [open $build/scan_chains.rpt w]
puts $report "chains [llength $lengths] flops [tcl::mathop::+ {*}$lengths] lengths $lengths"
close $report

# Spare cells, added once the chains are stitched
source [file dirname [info script]]/spares.tcl

# ----------------------------------------------------------------------------
# Reset and scan enable trees
# ----------------------------------------------------------------------------

# Both nets reach every flop, and the reset has one core period from the pad
# to every flop. Placed trees keep them short, where repair alone strings its
# buffers into long chains.
set index 0
foreach root [reset_roots 64] {
  build_buffer_tree $root reset_tree_[incr index]
}

# A pad drives its net through a buffer beside it, which takes the net's
# wire. The scan enable pad drove the tops of its tree across the core,
# slower than its own limit, and repair strung some 40 buffers along the
# rst_n pad's net, 5.6 ns of the reset's way to the sample ports.
proc drive_from_pad {port name} {
  set pin [pad_pin $port p2c]
  set net [$pin getNet]
  set driver [odb::dbInst_create $::block [[ord::get_db] findMaster sg13g2_buf_16] $name]
  set driven [odb::dbNet_create $::block ${name}_net]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    $iterm disconnect
    $iterm connect $driven
  }
  [$driver findITerm A] connect $net
  [$driver findITerm X] connect $driven
  set box [$pin getBBox]
  $driver setLocation [$box xMin] [$box yMin]
  $driver setPlacementStatus PLACED
  $driver setDoNotTouch 1
  return $driven
}

build_buffer_tree [drive_from_pad scan_en scan_enable_driver] scan_enable_tree
build_buffer_tree [drive_from_pad rst_n reset_pin_driver] reset_pin_tree

# ----------------------------------------------------------------------------
# Repair and legalisation
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design

# ----------------------------------------------------------------------------
# Bank ties
# ----------------------------------------------------------------------------

# Repair gives each tied SRAM pin a tie cell of its own, about 210 a bank.
# Left outside the bank's region, they gathered at its two ends and ran up to
# 400 um along the channel to their pins, through the mouths of the inner
# channels. Each tie joins the bank's region and starts four rows under its
# pin, beyond the read registers. It is kept from repair, which otherwise
# replaces every tie with a new one outside the region.
set tied 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_tie* [[$inst getMaster] getName]] || [$inst getRegion] ne "NULL"} continue
  set loads {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {[$load getInst] ne $inst} { lappend loads $load }
    }
  }
  if {[llength $loads] != 1} continue
  set sram [[lindex $loads 0] getInst]
  if {[[$sram getMaster] getName] ne "RM_IHPSG13_1P_2048x64_c2_bm_bist"} continue
  regexp {u_bank_([0-9]+)} [$sram getName] -> index
  [$block findRegion u_bank_${index}_region] addInst $inst

  set box [$sram getBBox]
  set pin [[lindex $loads 0] getBBox]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set core_y [[$block getCoreArea] yMin]
  if {[$sram getOrient] eq "R0"} {
    set y [expr {$core_y + (([$box yMin] - $keep_out - $core_y) / $row_height - 4) * $row_height}]
  } else {
    set y [expr {$core_y + (([$box yMax] + $keep_out - $core_y + $row_height - 1) / $row_height + 3) * $row_height}]
  }
  set x [expr {([$pin xMin] + [$pin xMax] - [[$inst getMaster] getWidth]) / 2}]
  set row [row_at $x $y]
  if {$row ne ""} { $inst setOrient [$row getOrient] }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  $inst setDoNotTouch 1
  incr tied
}
puts "bank ties held under their pins: $tied"
detailed_placement

# Setup only, since hold waits for the clock tree. Logic and pin order stay
# as synthesized, which keeps the equivalence check of this netlist short.
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
detailed_placement
check_placement

# Buffers from repair join the supply rules saved with the grid
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_checks -path_delay max -format full_clock_expanded -digits 3 > $build/chip_place.setup.rpt
report_checks -path_delay max -group_path_count 5 -format end -digits 3 >> $build/chip_place.setup.rpt
report_checks -path_delay min -group_path_count 3 -digits 3 > $build/chip_place.hold.rpt
report_checks -path_delay max -through [get_pins -of_objects $srams -filter "name =~ A_DOUT*"] \
  -group_path_count 3 -format full_clock_expanded -digits 3 > $build/chip_place.sram_read.rpt
report_worst_slack -max -digits 3 >  $build/chip_place.summary.rpt
report_worst_slack -min -digits 3 >> $build/chip_place.summary.rpt
report_tns -digits 3              >> $build/chip_place.summary.rpt
report_design_area                >> $build/chip_place.summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build/chip_place.summary.rpt
report_tree_levels $build/chip_place.trees.rpt 64

save_stage chip_7_place
