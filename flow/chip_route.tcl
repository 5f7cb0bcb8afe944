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
# Decap
# ----------------------------------------------------------------------------

# Each zone holds the decap of its region's budget (specification, section
# 8.6) in up to all of its free slots, abutting the logic, since decap
# against the cells routed clean (Decap 2, section 1). The electrical stage
# clears room for its new and resized cells. Each lane takes its
# whole budget in the lane band within the near distance of it, besides
# what its own rows hold. What a zone cannot hold goes to the free slots
# within the near distance of it, and then to the outer channels.
source [file dirname [info script]]/decap.tcl
set decap_budget [read_decap_budget $::env(DECAP_BUDGET)]

# Placement blockages are opened to the decap, and made soft because
# check_placement fails a LOCKED cell under a hard one. Only legalisation
# runs from here on.
foreach blockage [$block getBlockages] { $blockage setSoft }

set banks {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match RM_IHPSG13_* $master]} { lappend banks [$inst getBBox] }
}
proc microns {value} { expr {double($value) / $::dbu} }
set core    [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]
set near    200.0

# Bank rows from the top (A) down (D), and columns from the west
set row_bottoms [lsort -real -decreasing -unique [lmap box $banks { microns [$box yMin] }]]
set column_lefts [lsort -real -increasing -unique [lmap box $banks { microns [$box xMin] }]]
set bank_height [microns [[lindex $banks 0] dy]]
set bank_width  [microns [[lindex $banks 0] dx]]
lassign $row_bottoms row_a row_b row_c row_d
lassign $column_lefts column_0 column_1 column_2
set hub_bottom [expr {$row_c + $bank_height}]
set array_top  [expr {$row_a + $bank_height}]
set west_x0 [expr {$column_0 + $bank_width}]
set east_x0 [expr {$column_1 + $bank_width}]

set lane_zones {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "scn_lane"} continue
  set box [$inst getBBox]
  regexp {([0-9]+)} [$inst getName] -> index
  # Steps inside the near distance's diamond round the lane, since decap
  # beyond it does not serve the lane
  set steps {}
  for {set step 0} {$step <= 4} {incr step} {
    set across [expr {$near * (4 - $step) / 4.0}]
    set along  [expr {$near * $step / 4.0}]
    lappend steps [list [expr {max($core_x0, [microns [$box xMin]] - $across)}] \
      [expr {max($core_y0, [microns [$box yMin]] - $along)}] \
      [expr {min($core_x1, [microns [$box xMax]] + $across)}] \
      [expr {min($row_d, [microns [$box yMax]] + $along)}]]
  }
  lappend lane_zones [list lane_$index [budget_of $decap_budget "lane $index"] $steps]
}

set decap_zones [list \
  [list hub_band [budget_of $decap_budget "hub band"] [list [list $core_x0 $hub_bottom $core_x1 $row_b]]] \
  [list inner_east [budget_of $decap_budget "inner channel east"] [list [list $east_x0 $row_d $column_2 $hub_bottom] \
                                  [list $east_x0 $row_b $column_2 $array_top]]] \
  [list inner_west [budget_of $decap_budget "inner channel west"] [list [list $west_x0 $row_d $column_1 $hub_bottom] \
                                  [list $west_x0 $row_b $column_1 $array_top]]] \
  [list channel_a [budget_of $decap_budget "channel A"] [list [list $core_x0 [expr {$row_b + $bank_height}] $west_x0 $row_a] \
                                [list $column_1 [expr {$row_b + $bank_height}] $east_x0 $row_a] \
                                [list $column_2 [expr {$row_b + $bank_height}] $core_x1 $row_a]]] \
  [list channel_c [budget_of $decap_budget "channel C"] [list [list $core_x0 [expr {$row_d + $bank_height}] $west_x0 $row_c] \
                                [list $column_1 [expr {$row_d + $bank_height}] $east_x0 $row_c] \
                                [list $column_2 [expr {$row_d + $bank_height}] $core_x1 $row_c]]] \
  {*}$lane_zones \
  [list lane_band [expr {[budget_of $decap_budget "lane band (port 0)"] + [budget_of $decap_budget "lane band (port 1)"] + [budget_of $decap_budget "lane band (rest)"]}] [list [list $core_x0 $core_y0 $core_x1 $row_d]]]]

# The clock trunk's buffers in the outer channels beside each bank row have
# budgets of their own
foreach row {a b c d} {
  set label "outer channels (row [string toupper $row])"
  if {![dict exists $decap_budget $label]} continue
  set bottom [set row_$row]
  set top    [expr {$bottom + $bank_height}]
  lappend decap_zones [list outer_$row [dict get $decap_budget $label] [list \
    [list $core_x0 $bottom $column_0 $top] [list [expr {$column_2 + $bank_width}] $bottom $core_x1 $top]]]
}

# Decap within the near distance of several regions serves each of them in
# proportion to its charge, so each zone first aims 15% over its budget
set aimed [lmap zone $decap_zones { lreplace $zone 1 1 [expr {1.15 * [lindex $zone 1]}] }]
set placed [place_decap decap $aimed 1.0 0]

# A zone's shortfall goes to the free slots within the near distance of it
set spill_zones {}
foreach zone $decap_zones result $placed {
  set short [lindex $result 1]
  if {$short < $decap_ff} continue
  set boxes [lmap box [lindex $zone 2] {
    lassign $box x0 y0 x1 y1
    list [expr {max($core_x0, $x0 - $near)}] [expr {max($core_y0, $y0 - $near)}] \
         [expr {min($core_x1, $x1 + $near)}] [expr {min($core_y1, $y1 + $near)}]
  }]
  lappend spill_zones [list [lindex $zone 0]_near $short $boxes]
}
place_decap decap $spill_zones 1.0 0

# The outer channels make up what the chip still lacks of its whole budget
set budget 0.0
foreach zone $decap_zones { set budget [expr {$budget + [lindex $zone 1]}] }
set held 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_decap_8"} { set held [expr {$held + $decap_ff}] }
}
set short [expr {max(0.0, $budget - $held)}]

if {$short > 0.0} {
  set outer_boxes [list [list $core_x0 $row_d $column_0 $array_top] \
    [list [expr {$column_2 + $bank_width}] $row_d $core_x1 $array_top]]
  set short [lindex [place_decap decap [list [list outer $short $outer_boxes]] 1.0 0] 0 1]
}
puts [format "decap left unplaced: %.1f pF" [expr {$short / 1000.0}]]
check_placement

# ----------------------------------------------------------------------------
# Fill and detailed route
# ----------------------------------------------------------------------------

# The wider fill cells come first: with fill_2 alone the empty rows held too
# little Activ for the kit's 25% in every 800 um window, and fill_8 holds
# 28.8% of its area against 21.5% for fill_2.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect

detailed_route -output_drc $build/chip_route.drc.rpt -verbose 1
check_antennas -report_file $build/chip_route.antenna.rpt

save_stage chip_9_route
