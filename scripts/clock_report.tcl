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

note "Clocks and utilization of scn_chip"
note $header

# ----------------------------------------------------------------------------
# Clock sinks
# ----------------------------------------------------------------------------

# Returns {pin {early late}} of the flops on one edge of a clock, macros
# left out. The latency is the arrival at the pin less the source edge.
proc sink_latencies {clock edge} {
  set mark [expr {$edge eq "rise" ? "^" : "v"}]
  set at   [sta::time_sta_ui [lindex [$clock waveform] [expr {$edge eq "rise" ? 0 : 1}]]]
  set head "([get_name $clock] $mark) "
  set found {}
  foreach pin [all_registers -${edge}_clock $clock -edge_triggered -clock_pins] {
    if {[get_property [$pin instance] is_macro]} continue
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    foreach line [split $text "\n"] {
      if {![string match "$head*" $line]} continue
      # A pin that the edge does not reach reads "-"
      if {[regexp {r (-?[0-9][0-9.]*):(-?[0-9][0-9.]*)} $line -> early late] ||
          [regexp {f (-?[0-9][0-9.]*):(-?[0-9][0-9.]*)} $line -> early late]} {
        dict set found $pin [list [expr {$early - $at}] [expr {$late - $at}]]
      }
    }
  }
  return $found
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
  note "Latency is the arrival at a register clock pin less the source edge, early"
  note "and late with the derates. Spread is the late latency of the last sink less"
  note "that of the first, so that it holds no early-late derate, unlike the skew"
  note "that report_clock_skew gives for the worst launch and capture pair."
  note ""
  note [format "%-10s %6s %7s %9s %9s %9s %9s  %s" clock edge sinks "min ns" "max ns" "spread" "skew" "largest clock net"]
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
    foreach edge {rise fall} {
      set sinks [sink_latencies $clock $edge]
      if {![dict size $sinks]} continue
      set early [lmap item [dict values $sinks] {lindex $item 0}]
      set late  [lmap item [dict values $sinks] {lindex $item 1}]
      lassign [largest_fanout [dict keys $sinks]] net fanout
      note [format "%-10s %6s %7d %9.3f %9.3f %9.3f %9s  %s (%d)" $name $edge [dict size $sinks] \
        [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late] \
        [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$late]}] $skew $net $fanout]
      if {$fanout > $fanout_limit} { lappend untreed "$name $net ($fanout)" }
    }
  }

  # The banks' clock is planned ahead of the read registers, so the SRAM
  # clock pins are listed apart from the flops above
  title "Bank clock pins (clk rise)"
  note [format "%-30s %9s %9s" pin "min ns" "max ns"]
  set srams [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_1P_2048x64_c2_bm_bist" *]
  foreach name [lsort [lmap sram $srams {get_full_name $sram}]] {
    with_output_to_variable text [list report_arrival -digits 3 [get_pins $name/A_CLK]]
    if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      note [format "%-30s %9.3f %9.3f" $name/A_CLK $early $late]
    } else {
      note [format "%-30s %9s %9s" $name/A_CLK - -]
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
set line "VERDICT PASS clock report scn_chip $mode $corner ($clock_state clocks, [elapsed])"
note $line
puts $line
