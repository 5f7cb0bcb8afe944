# ============================================================================
# chip_session.tcl
# Chip and lanes linked, annotated and constrained
# ============================================================================

set started  [clock milliseconds]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set report   $::env(REPORT)
file mkdir [file dirname $report]
close [open $report w]

proc note {args} {
  set channel [open $::report a]
  puts $channel [join $args]
  close $channel
}

proc title {text} {
  note ""
  note [string repeat - 76]
  note $text
  note [string repeat - 76]
  note ""
}

# A failed input ends the session with the verdict, so that no wrapper can
# mistake a run that never timed for a clean one.
proc stop {text} {
  note "VERDICT FAIL $text"
  puts "VERDICT FAIL $text"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    stop "$name is not set"
  }
  return [string trim $::env($name)]
}

proc input_file {name} {
  set path [setting $name]
  if {![file isfile $path] || ![file readable $path]} {
    stop "$name: no file $path"
  }
  return $path
}

proc elapsed {} {
  format "%.1f s" [expr {([clock milliseconds] - $::started) / 1000.0}]
}

proc ns {seconds} { format "%+.3f" [sta::time_sta_ui $seconds] }

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

set corner       [setting CORNER]
set mode         [setting MODE]
set tree_built   [setting CLOCK_TREE_BUILT]
set sdc_file     [input_file SDC_FILE]
set chip_netlist [input_file CHIP_NETLIST]
set lane_netlist [input_file LANE_NETLIST]
set chip_spef    [input_file CHIP_SPEF]
set lane_spef    [input_file LANE_SPEF]
if {$tree_built ni {0 1}} { stop "CLOCK_TREE_BUILT is $tree_built, not 0 or 1" }

# Cells with no timing view that may stay black boxes: bond pads, IO fillers
# and corners. Any other black box fails the session.
set physical_cells {bondpad_* sg13g2_Filler* sg13g2_Corner}
if {[info exists ::env(PHYSICAL_CELLS)]} { set physical_cells $::env(PHYSICAL_CELLS) }
set unannotated_limit 0
if {[info exists ::env(UNANNOTATED_LIMIT)]} { set unannotated_limit $::env(UNANNOTATED_LIMIT) }

sta::set_thread_count 4

# ----------------------------------------------------------------------------
# Libraries of the corner
# ----------------------------------------------------------------------------

# Pad and SRAM views are named after their own corners
set corner_views {
  slow_1p08V_125C {slow_1p08V_3p0V_125C slow_1p08V_125C}
  typ_1p20V_25C   {typ_1p2V_3p3V_25C    typ_1p20V_25C}
  fast_1p32V_m40C {fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}
if {![dict exists $corner_views $corner]} { stop "no libraries for corner $corner" }
lassign [dict get $corner_views $corner] io_corner sram_corner

read_liberty $platform/sg13g2_stdcell_$corner.lib
read_liberty $platform/sg13g2_io_$io_corner.lib
read_liberty $platform/RM_IHPSG13_1P_2048x64_c2_bm_bist_$sram_corner.lib

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

# The lane's timing view is never read, so scn_chip links the lane module
read_verilog $lane_netlist
read_verilog $chip_netlist
link_design scn_chip

set lanes [get_cells -quiet -filter "ref_name == scn_lane" *]
if {[llength $lanes] == 0} { stop "no scn_lane instance in $chip_netlist" }
foreach lane $lanes {
  set name [get_full_name $lane]
  if {![get_property $lane is_hierarchical] || [llength [get_cells -quiet $name/*]] == 0} {
    stop "$name is a black box, not the lane module"
  }
}

set black_boxes {}
foreach ref [lsort -unique [lmap cell [get_cells -hierarchical *] {get_property $cell ref_name}]] {
  if {[get_lib_cells -quiet */$ref] ne "" || $ref eq "scn_lane"} continue
  set physical 0
  foreach pattern $physical_cells {
    if {[string match $pattern $ref]} { set physical 1 }
  }
  if {!$physical} { lappend black_boxes $ref }
}
if {[llength $black_boxes]} { stop "cells with no timing view: $black_boxes" }

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

read_spef $chip_spef
foreach lane $lanes {
  read_spef -path [get_full_name $lane] $lane_spef
}

# Drivers of nets with no load (a leftover buffer or a spare clock leaf)
# need no parasitics, so they are listed but not counted
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found ([0-9]+) unannotated drivers} $annotation -> found]} {
  stop "no parasitic annotation count"
}
regexp {Found ([0-9]+) partially unannotated drivers} $annotation -> partial
set unannotated {}
set dangling {}
foreach line [lrange [split $annotation "\n"] 1 end] {
  set name [string trim $line]
  if {$name eq ""} continue
  if {[string match Found* $name]} break
  set pin [get_pins -quiet $name]
  if {$pin ne "" && [llength [get_pins -quiet -of_objects [get_nets -of_objects $pin]]] < 2} {
    lappend dangling $name
  } else {
    lappend unannotated $name
  }
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

set ::clock_tree_built $tree_built
read_sdc $sdc_file
set clock_state [expr {$tree_built ? "propagated" : "ideal"}]

set header [format {
corner           %s
mode             %s (%s)
chip netlist     %s
lane netlist     %s
chip parasitics  %s
lane parasitics  %s
lane instances   %s
clocks           %s
unannotated      %d drivers, %d partly (limit %d), %d more without load} \
  $corner $mode $sdc_file $chip_netlist $lane_netlist $chip_spef $lane_spef \
  [lmap lane $lanes {get_full_name $lane}] $clock_state [llength $unannotated] $partial \
  $unannotated_limit [llength $dangling]]

if {[llength $unannotated] + $partial > $unannotated_limit} {
  note $header
  note ""
  note "drivers without parasitics:"
  foreach name $unannotated { note "  $name" }
  stop "[llength $unannotated] drivers without parasitics and $partial in part (limit $unannotated_limit)"
}
