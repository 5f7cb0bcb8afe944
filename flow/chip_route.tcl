# ============================================================================
# chip_route.tcl
# Global and detailed route of the chip
# ============================================================================

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/buffer_tree.tcl
source [file dirname [info script]]/eco.tcl
read_db $build/chip_8_cts.odb
set ::clock_tree_built 1
read_modes
set_wire_values
source [file dirname [info script]]/route_capacity.tcl

set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Diodes at the lanes
# ----------------------------------------------------------------------------

# The lane's abstract states no antenna values, so the router cannot see the
# gates behind its inputs or the gate areas that its outputs drive. A diode
# beside each lane input and beside each gate that a lane drives protects
# both ends.
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0

proc add_diode {net x y} {
  set inst [odb::dbInst_create $::block $::diode diode_lane_[incr ::diodes]]
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  [$inst findITerm A] connect $net
  $net setDoNotTouch $kept
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

foreach lane [$block getInsts] {
  if {[[$lane getMaster] getName] ne "scn_lane"} continue
  foreach iterm [$lane getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    if {[$iterm isInputSignal]} {
      # The diode stands just outside the edge that holds the pin, so that
      # it joins the pin's own wire on the lowest layers
      set box   [$iterm getBBox]
      set edge  [$lane getBBox]
      set clear [expr {round(2.0 * $dbu)}]
      set room  [expr {round(6.0 * $dbu)}]
      set x [$box xMin]
      set y [$box yMin]
      if {[$box yMin] - [$edge yMin] < $clear} {
        set y [expr {[$edge yMin] - $room}]
      } elseif {[$edge yMax] - [$box yMax] < $clear} {
        set y [expr {[$edge yMax] + $clear}]
      } elseif {[$box xMin] - [$edge xMin] < $clear} {
        set x [expr {[$edge xMin] - $room}]
      } else {
        set x [expr {[$edge xMax] + $clear}]
      }
      add_diode $net $x $y
    } else {
      foreach load [$net getITerms] {
        if {[$load isOutputSignal] || [[$load getInst] getMaster] eq [$lane getMaster]} continue
        lassign [[$load getInst] getLocation] x y
        add_diode $net $x $y
      }
    }
  }
}
puts "lane diodes: $diodes"
detailed_placement
global_connect

# ----------------------------------------------------------------------------
# Global route and repair
# ----------------------------------------------------------------------------

global_route -congestion_report_file $build/chip_route.congestion.rpt -allow_congestion

# Extracted wires come out heavier than these estimates on long nets, so
# slew and load keep a margin here, where a repair costs no detailed route
estimate_parasitics -global_routing
repair_design -slew_margin 25 -cap_margin 25
repair_timing -setup -skip_pin_swap -setup_margin 0.1
repair_hold_but_sample_pins 0.1
detailed_placement

global_route -guide_file $build/chip_9_route.guide -congestion_report_file $build/chip_route.congestion.rpt \
  -allow_congestion -verbose
repair_antennas sg13g2_antennanp -ratio_margin 20
detailed_placement
check_placement

estimate_parasitics -global_routing
report_worst_slack -max -digits 3 >  $build/chip_route.global.rpt
report_worst_slack -min -digits 3 >> $build/chip_route.global.rpt
report_tns -digits 3              >> $build/chip_route.global.rpt

# ----------------------------------------------------------------------------
# Fill and detailed route
# ----------------------------------------------------------------------------

# Plain fill only, since decap cells leave the router thousands of Metal1
# violations. The wider fill cells come first: with fill_2 alone the empty
# rows held too little Activ for the kit's 25% in every 800 um window, and
# fill_8 holds 28.8% of its area against 21.5% for fill_2.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect

detailed_route -output_drc $build/chip_route.drc.rpt -verbose 1
check_antennas -report_file $build/chip_route.antenna.rpt

save_stage chip_9_route
