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
set report [open $build/chip_electrical.rpt w]
for {set round 1} {$round <= $max_rounds} {incr round} {
  extract_parasitics -for_timing -ext_model_file $rules
  lassign [electrical_misses] misses text
  puts $report "Round $round: $misses slew, load and fanout misses on the extracted wires"
  puts $report $text
  puts "electrical misses before round $round: $misses"

  # A round that finds nothing within the margin ends the repair
  set routed [repair_electrical_round $rules $margin]
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  check_placement
  if {$routed == 0} break
  detailed_route -output_drc $build/chip_electrical.drc.rpt -verbose 1
}

# The final wires, judged at the limits themselves
extract_parasitics -for_timing -ext_model_file $rules
lassign [electrical_misses] misses text
puts $report "Final: $misses slew, load and fanout misses on the extracted wires"
puts $report $text
puts "electrical misses at the end: $misses"
close $report

check_antennas -report_file $build/chip_electrical.antenna.rpt

save_stage chip_11_electrical
