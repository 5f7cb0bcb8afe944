# ============================================================================
# clock_report.tcl
# Clock latency, skew and utilization of the chip
# ============================================================================

source [file dirname [info script]]/chip_session.tcl

set chip_def [input_file CHIP_DEF]
set lane_def [input_file LANE_DEF]
set lefs     [setting UTIL_LEFS]
foreach lef $lefs {
  if {![file isfile $lef]} { stop "UTIL_LEFS: no file $lef" }
}

# A clock net that still reaches more register clock pins than this is
# taken as untreed
set fanout_limit 64
if {[info exists ::env(CLOCK_FANOUT_LIMIT)]} { set fanout_limit $::env(CLOCK_FANOUT_LIMIT) }

# Skew budget of clk: the spread of late latency over its registers of one
# edge, the lanes' registers included, in every corner. A path between the
# two edges has half a period in hand, so each edge is judged alone. Shift
# mode takes sign-off's port-skew bound, 3% of its 40 ns period.
set budget_clock clk
set skew_budgets {func 0.75 shift 1.20}
if {![dict exists $skew_budgets $mode]} { stop "no skew budget for mode $mode" }
set skew_budget [dict get $skew_budgets $mode]
if {[info exists ::env(CLOCK_SKEW_BUDGET)]} { set skew_budget $::env(CLOCK_SKEW_BUDGET) }

# The SRAM clock pins lead the mean of their read registers by a planned
# 0.5 ns, held to 0.2 ns either way at the slow corner. They are no
# registers, so the spread leaves them out.
set sram_master         RM_IHPSG13_1P_2048x64_c2_bm_bist
set sram_lead           0.5
set sram_lead_tolerance 0.2

note "Clocks and utilization of scn_chip"
note $header

# ----------------------------------------------------------------------------
# Clock sinks
# ----------------------------------------------------------------------------

# Returns {pin {early late}} of the flops on one edge of a clock, macros
# and SRAMs left out. The latency is the arrival at the pin less the source
# edge.
proc sink_latencies {clock edge} {
  set mark [expr {$edge eq "rise" ? "^" : "v"}]
  set at   [sta::time_sta_ui [lindex [$clock waveform] [expr {$edge eq "rise" ? 0 : 1}]]]
  set head "([get_name $clock] $mark) "
  set found {}
  foreach pin [all_registers -${edge}_clock $clock -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[get_property $cell is_macro] || [get_property $cell ref_name] eq $::sram_master} continue
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    foreach line [split $text "\n"] {
      if {![string match "$head*" $line]} continue
      # Every flop of the kit takes the rise at its clock pin. A pin that the
      # edge does not reach as a rise reads "-", and a fall that the edge
      # brings there, as through the unselected input of a clock mux, is
      # no clock edge.
      if {[regexp {r (-?[0-9][0-9.]*):(-?[0-9][0-9.]*)} $line -> early late]} {
        dict set found $pin [list [expr {$early - $at}] [expr {$late - $at}]]
      }
    }
  }
  return $found
}

proc mean {values} {
  expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}
}

# Late latency of a pin's rise from the rise of clk, or "" where none
proc rise_latency {pin} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  if {[regexp {\(clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} { return $late }
  return ""
}

# Clock pins of the registers whose data pin an SRAM's outputs drive
proc read_register_clocks {sram} {
  set clocks {}
  foreach output [get_pins -quiet [get_full_name $sram]/A_DOUT*] {
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
      if {[get_property $load lib_pin_name] ne "D"} continue
      set clock [get_pins -quiet [get_full_name [$load instance]]/CLK]
      if {$clock ne ""} { lappend clocks $clock }
    }
  }
  return $clocks
}

proc largest_fanout {pins} {
  set counts {}
  foreach pin $pins {
    dict incr counts [get_full_name [get_nets -of_objects $pin]]
  }
  set largest {"" 0}
  dict for {net count} $counts {
    if {$count > [lindex $largest 1]} { set largest [list $net $count] }
  }
  return $largest
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

title "Clocks"
set untreed {}
set failures {}
set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
if {!$tree_built} {
  note "ideal: the netlist has no clock tree, so every register sees the"
  note "latency of the constraints and the skew is zero."
  note ""
  note [format "%-10s %10s %10s" clock "period ns" sinks]
  foreach name $clocks {
    set clock [get_clocks $name]
    note [format "%-10s %10.3f %10d" $name [get_property $clock period] \
      [llength [all_registers -clock $clock -clock_pins]]]
  }
} else {
  note "Latency, the insertion delay, is the arrival at a register clock pin less"
  note "the source edge: min is the earliest with the early derate, mean and max"
  note "are late. Spread is the late latency of the last sink less that of the"
  note "first, so that it holds no early-late derate, unlike the skew that"
  note "report_clock_skew gives for the worst launch and capture pair. The row"
  note "\"both\" takes the registers of both edges, each from its own edge."
  note ""
  note [format "%-10s %6s %7s %9s %9s %9s %9s %9s  %s" clock edge sinks "min ns" "mean ns" "max ns" "spread" "skew" "largest clock net"]
  # report_clock_skew -clocks fails in this OpenSTA, so the skew of every
  # clock is read from one report
  with_output_to_variable skew_text {report_clock_skew -setup -digits 3}
  set skews {}
  foreach line [split $skew_text "\n"] {
    regexp {^Clock (\S+)} $line -> name
    if {[regexp {([-0-9.]+) setup skew} $line -> value]} { dict set skews $name $value }
  }

  foreach name $clocks {
    set clock [get_clocks $name]
    if {[$clock is_virtual]} continue
    set skew [expr {[dict exists $skews $name] ? [dict get $skews $name] : "-"}]
    set both {}
    set edges 0
    set widest {0.0 0 ""}
    foreach edge {rise fall} {
      set sinks [sink_latencies $clock $edge]
      if {![dict size $sinks]} continue
      incr edges
      set both [dict merge $both $sinks]
      set early [lmap item [dict values $sinks] {lindex $item 0}]
      set late  [lmap item [dict values $sinks] {lindex $item 1}]
      lassign [largest_fanout [dict keys $sinks]] net fanout
      set spread [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$late]}]
      if {$spread >= [lindex $widest 0]} { set widest [list $spread [dict size $sinks] $edge] }
      note [format "%-10s %6s %7d %9.3f %9.3f %9.3f %9.3f %9s  %s (%d)" $name $edge [dict size $sinks] \
        [tcl::mathfunc::min {*}$early] [mean $late] [tcl::mathfunc::max {*}$late] $spread $skew $net $fanout]
      if {$fanout > $fanout_limit} { lappend untreed "$name $net ($fanout)" }
    }
    if {![dict size $both]} continue
    set early [lmap item [dict values $both] {lindex $item 0}]
    set late  [lmap item [dict values $both] {lindex $item 1}]
    set spread [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$late]}]
    if {$edges > 1} {
      note [format "%-10s %6s %7d %9.3f %9.3f %9.3f %9.3f %9s" $name both [dict size $both] \
        [tcl::mathfunc::min {*}$early] [mean $late] [tcl::mathfunc::max {*}$late] $spread $skew]
    }
    if {$name eq $budget_clock} { set budget_spread $widest }
  }

  note ""
  if {![info exists budget_spread]} {
    lappend failures "$budget_clock reaches no register"
  } else {
    lassign $budget_spread spread count edge
    set state [expr {$spread <= $skew_budget ? "within" : "over"}]
    note [format "Skew budget of %s in %s mode: spread %.3f ns over %d registers (%s), %s the budget of %.3f ns" \
      $budget_clock $mode $spread $count $edge $state $skew_budget]
    if {$spread > $skew_budget} {
      lappend failures [format "%s spread %.3f ns (%s) over the skew budget of %.3f ns" $budget_clock $spread $edge $skew_budget]
    }
  }

  # The banks' clock is planned ahead of the read registers, so the SRAM
  # clock pins are listed apart from the flops above. Their lead is held to
  # its tolerance at the slow corner, where the read path binds.
  title "Bank clock pins (clk rise)"
  set judged [string match slow_* $corner]
  note "Lead is the mean late latency of a bank's read registers less that of its"
  note [format "clock pin: planned %.2f ns, held to %.2f ns either way at the slow corner." $sram_lead $sram_lead_tolerance]
  note ""
  note [format "%-30s %9s %9s %9s %9s" pin "min ns" "max ns" "reads ns" "lead ns"]
  set srams [get_cells -hierarchical -filter "ref_name == $sram_master" *]
  foreach name [lsort [lmap sram $srams {get_full_name $sram}]] {
    with_output_to_variable text [list report_arrival -digits 3 [get_pins $name/A_CLK]]
    set reads [lmap clock [read_register_clocks [get_cells $name]] { rise_latency $clock }]
    set reads [lsearch -all -inline -not -exact $reads ""]
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late] || ![llength $reads]} {
      note [format "%-30s %9s %9s %9s %9s" $name/A_CLK - - - -]
      lappend failures "$name/A_CLK has no clk latency or no read register"
      continue
    }
    set lead [expr {[mean $reads] - $late}]
    note [format "%-30s %9.3f %9.3f %9.3f %9.3f" $name/A_CLK $early $late [mean $reads] $lead]
    if {$judged && abs($lead - $sram_lead) > $sram_lead_tolerance} {
      lappend failures [format "%s leads its read registers by %.3f ns, not %.2f +- %.2f ns" \
        $name/A_CLK $lead $sram_lead $sram_lead_tolerance]
    }
  }

  title "report_clock_skew"
  report_clock_skew -setup -digits 3 >> $report
  report_clock_skew -hold -digits 3 >> $report
  title "report_clock_latency"
  report_clock_latency -digits 3 >> $report

}

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

# Sizes and classes of the masters and sites, from the LEF text
proc lef_sizes {paths} {
  set sizes {}
  foreach path $paths {
    set channel [open $path]
    set name ""
    while {[gets $channel line] >= 0} {
      set line [string trim $line]
      if {[regexp {^(MACRO|SITE)\s+(\S+)$} $line -> kind name]} {
        set class ""
      } elseif {$name ne "" && [regexp {^CLASS\s+([A-Z ]+?)\s*;} $line -> value] && $class eq ""} {
        set class $value
      } elseif {$name ne "" && [regexp {^SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $line -> width height]} {
        dict set sizes $name [list $class $width $height]
      } elseif {$name ne "" && $line eq "END $name"} {
        set name ""
      }
    }
    close $channel
  }
  return $sizes
}

# Returns {core_area cell_area block_area spacer_area} in square microns.
# Cells count by class: CORE cells but spacers, and BLOCKs (SRAMs, lanes).
# Pads, covers and IO fillers stand outside the core.
proc def_areas {path sizes} {
  set channel [open $path]
  set units 0
  set rows {}
  set areas [dict create cell 0.0 block 0.0 spacer 0.0]
  set inside 0
  while {[gets $channel line] >= 0} {
    if {[regexp {^UNITS DISTANCE MICRONS ([0-9]+)} $line -> units]} continue
    if {[regexp {^ROW \S+ (\S+) (-?[0-9]+) (-?[0-9]+) \S+ DO ([0-9]+) BY ([0-9]+) STEP ([0-9]+) ([0-9]+)} $line \
           -> site x y columns lines step_x step_y]} {
      if {![dict exists $sizes $site]} { stop "$path: no size for site $site" }
      lassign [dict get $sizes $site] - site_width site_height
      set width  [expr {$columns > 1 ? $columns * $step_x : round($site_width * $units)}]
      set height [expr {$lines > 1 ? $lines * $step_y : round($site_height * $units)}]
      lappend rows [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
      continue
    }
    if {[string match "COMPONENTS *" $line]} { set inside 1; continue }
    if {[string match "END COMPONENTS*" $line]} break
    if {$inside && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master]} {
      if {![dict exists $sizes $master]} { stop "$path: no LEF size for $master" }
      lassign [dict get $sizes $master] class width height
      set area [expr {$width * $height}]
      switch -glob -- $class {
        "CORE SPACER" { dict set areas spacer [expr {[dict get $areas spacer] + $area}] }
        "CORE*"       { dict set areas cell   [expr {[dict get $areas cell] + $area}] }
        "BLOCK*"      { dict set areas block  [expr {[dict get $areas block] + $area}] }
      }
    }
  }
  close $channel
  if {!$units || ![llength $rows]} { stop "$path has no units or no rows" }
  set x0 [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 0}]]
  set y0 [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 1}]]
  set x1 [tcl::mathfunc::max {*}[lmap row $rows {lindex $row 2}]]
  set y1 [tcl::mathfunc::max {*}[lmap row $rows {lindex $row 3}]]
  set core [expr {double($x1 - $x0) * ($y1 - $y0) / $units / $units}]
  list $core [dict get $areas cell] [dict get $areas block] [dict get $areas spacer]
}

title "Utilization"
set sizes [lef_sizes $lefs]
note [format "%-10s %14s %14s %14s %14s %12s %12s" level "core um2" "cells um2" "blocks um2" "fill um2" utilization "cells/free"]
foreach {level def} [list scn_chip $chip_def scn_lane $lane_def] {
  lassign [def_areas $def $sizes] core cells blocks spacers
  note [format "%-10s %14.0f %14.0f %14.0f %14.0f %11.1f%% %11.1f%%" $level $core $cells $blocks $spacers \
    [expr {100.0 * ($cells + $blocks) / $core}] [expr {100.0 * $cells / ($core - $blocks)}]]
}
note ""
note "Utilization is cells and blocks over the core (the rows' extent). Cells/free"
note "is cells over the core less the blocks. Fill is fillers and decaps, counted"
note "in neither. From [file tail $chip_def] and [file tail $lane_def]."

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

title "Verdict"
if {[llength $untreed]} {
  stop "clocks marked as built reach more than $fanout_limit sinks from one net: [join $untreed {, }]"
}
if {[llength $failures]} {
  stop [join $failures {; }]
}
set line "VERDICT PASS clock report scn_chip $mode $corner ($clock_state clocks, [elapsed])"
note $line
puts $line
