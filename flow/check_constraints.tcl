# ============================================================================
# check_constraints.tcl
# Constraint, macro and supply gate on a placed stage
# ============================================================================

source [file dirname [info script]]/setup.tcl

set stage    $::env(CHECK_STAGE)
set failures {}

read_db $build/$stage.odb

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Every object that the SDC names must exist, so a read that warns fails
sta::with_output_to_variable sdc_messages { read_sdc $::env(SDC_FILE) }
foreach line [split $sdc_messages "\n"] {
  if {[regexp {(?i)warning|error} $line]} {
    lappend failures "sdc: $line"
  }
}

set_wire_values
estimate_parasitics -placement

# A spare flop holds its clock pin low, so that pin is unclocked. It is
# excused by the spare_ name, and only while every output of the cell is
# open, so a spare that an ECO puts to use is checked like any other cell.
proc idle_spare {pin} {
  set name [lindex [split $pin /] 0]
  if {![string match spare_* $name] || [string match spare_tie_* $name]} { return 0 }
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { return 0 }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return 0 }
  }
  return 1
}

sta::with_output_to_variable setup_report {
  check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
}

# Each warning heads the objects it lists, and is dropped when spares are
# all it lists
set sections {}
foreach line [split $setup_report "\n"] {
  set line [string trim $line]
  if {$line eq ""} continue
  if {[regexp {^(Warning|Error)} $line] || ![llength $sections]} {
    lappend sections [list $line {} 0]
    continue
  }
  lassign [lindex $sections end] head items excused
  if {[idle_spare $line]} {
    incr excused
  } else {
    lappend items $line
  }
  lset sections end [list $head $items $excused]
}
set spare_pins 0
foreach section $sections {
  lassign $section head items excused
  incr spare_pins $excused
  if {$excused && ![llength $items]} continue
  foreach line [concat [list $head] $items] {
    lappend failures "timing: $line"
  }
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set core  [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

foreach inst $macros {
  set name [$inst getName]
  set box  [$inst getBBox]
  if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
    lappend failures "macro: $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro: $name lies outside the core"
  }
}

for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
        [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend failures "macro: [[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

# Every supply pin of every instance must sit on a supply net
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr unconnected
      if {$unconnected <= 20} {
        lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$unconnected > 20} {
  lappend failures "supply: [expr {$unconnected - 20}] more unconnected supply pins"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

set report [open $build/$stage.gate.rpt w]
foreach failure $failures {
  puts $report $failure
}
puts $report "[llength $failures] failures, [llength $macros] macros, $spare_pins clock pins of idle spare flops excused"
close $report

if {[llength $failures]} {
  puts "GATE FAIL $stage: [llength $failures] failures, see $build/$stage.gate.rpt"
  foreach failure [lrange $failures 0 9] {
    puts "  $failure"
  }
  exit 1
}
puts "GATE PASS $stage: [llength $macros] macros, $spare_pins clock pins of idle spare flops excused"
