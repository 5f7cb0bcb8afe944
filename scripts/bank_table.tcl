# ============================================================================
# bank_table.tcl
# Read path slack and route length of every bank
# ============================================================================

set platform   $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
set table      $::env(TABLE)
set sram       RM_IHPSG13_1P_2048x64_c2_bm_bist
set banks      12
set requesters {U0R U0W U1R U1W COR HST}
set readers    {U0R U1R COR HST}
file mkdir [file dirname $table]

proc stop {text} {
  puts "BANK TABLE FAIL $text"
  exit 1
}

proc input_file {name} {
  if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
    stop "$name: no file [expr {[info exists ::env($name)] ? $::env($name) : {}}]"
  }
  return $::env($name)
}

proc ns {value} { format %+.3f $value }
proc um {value} { format %.0f $value }

set setup_report [input_file SETUP_REPORT]
set hold_report  [input_file HOLD_REPORT]
set def          [input_file BANK_DEF]
set lefs         $::env(BANK_LEFS)
foreach lef $lefs {
  if {![file isfile $lef]} { stop "no LEF $lef" }
}

# ----------------------------------------------------------------------------
# Stages from the flat timing reports
# ----------------------------------------------------------------------------

# Returns {corner mode stages}, the stages keyed by {bank requester stage}
# and holding {setup hold nets}
proc read_stages {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  if {![regexp -line {^corner +(\S+)} $text -> corner] || ![regexp -line {^mode +(\S+)} $text -> mode]} {
    stop "$path is no flat timing report"
  }
  if {![regexp -line {^VERDICT} $text]} { stop "$path ends without a verdict" }
  set stages {}
  set inside 0
  foreach line [split $text "\n"] {
    if {[string match "Bank read path legs*" $line]} { set inside 1; continue }
    if {!$inside} continue
    if {[dict size $stages] && [string match ----* $line]} break
    if {[regexp {^(u_bank_[0-9]+|-)\s+(\S+)\s+(request|sram|read|return|data)\s+(\S+)\s+(\S+)\s*(.*)$} $line \
           -> bank requester stage setup hold nets]} {
      dict set stages [list $bank $requester $stage] [list $setup $hold $nets]
    }
  }
  if {!$inside} { stop "$path has no bank read path legs" }
  list $corner $mode $stages
}

lassign [read_stages $setup_report] setup_corner setup_mode setup_stages
lassign [read_stages $hold_report]  hold_corner  hold_mode  hold_stages
foreach mode [list $setup_mode $hold_mode] {
  if {$mode ne "func"} { stop "bank slack is taken in func mode, not $mode" }
}

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

read_lef $platform/sg13g2_tech.lef
read_lef $platform/sg13g2_stdcell.lef
foreach lef $lefs { read_lef $lef }
read_def $def
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set bank_names {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram} continue
  if {![regexp {^(u_bank_[0-9]+)} [$inst getName] -> bank]} { stop "SRAM [$inst getName] is in no bank" }
  lappend bank_names $bank
}
set bank_names [lsort -unique $bank_names]
if {[llength $bank_names] != $banks} { stop "$def holds [llength $bank_names] banks, not $banks" }

# ----------------------------------------------------------------------------
# Legs
# ----------------------------------------------------------------------------

# A leg that times nothing fails the table, as a missing row does
proc stage {bank requester name} {
  set key [list $bank $requester $name]
  foreach {report stages} [list $::setup_report $::setup_stages $::hold_report $::hold_stages] {
    if {![dict exists $stages $key]} { stop "$report has no $name row for $bank $requester" }
    lassign [dict get $stages $key] setup hold
    if {![string is double -strict $setup] || ![string is double -strict $hold]} {
      stop "$report times no $name path for $bank $requester"
    }
  }
  lassign [dict get $::setup_stages $key] setup - nets
  lassign [dict get $::hold_stages $key]  - hold
  list $setup $hold $nets
}

# Each leg is {setup hold nets hub_setup hub_hold}. The hub stages belong to
# one bank and one requester. The SRAM stages are shared by the requesters of
# a bank, and the data register stage by the banks of a requester.
proc leg {parts} {
  foreach {hub part} $parts {
    lassign $part stage_setup stage_hold stage_nets
    lappend setup $stage_setup
    lappend hold  $stage_hold
    lappend nets  {*}$stage_nets
    if {$hub} {
      lappend hub_setup $stage_setup
      lappend hub_hold  $stage_hold
    }
  }
  list [tcl::mathfunc::min {*}$setup] [tcl::mathfunc::min {*}$hold] $nets \
    [tcl::mathfunc::min {*}$hub_setup] [tcl::mathfunc::min {*}$hub_hold]
}

set legs {}
foreach bank $bank_names {
  foreach requester $requesters {
    dict set legs $bank $requester request [leg [list \
      1 [stage $bank $requester request] \
      0 [stage $bank - sram]]]
    if {$requester ni $readers} continue
    dict set legs $bank $requester return [leg [list \
      0 [stage $bank - read] \
      1 [stage $bank $requester return] \
      0 [stage - $requester data]]]
  }
}

# ----------------------------------------------------------------------------
# Route length of the worst paths
# ----------------------------------------------------------------------------

# The wire report escapes brackets in net names and the timer does not, so
# names are compared without backslashes
set db_nets {}
foreach net [$block getNets] {
  dict set db_nets [string map {\\ ""} [$net getName]] $net
}

set path_nets {}
dict for {bank by_requester} $legs {
  dict for {requester by_side} $by_requester {
    dict for {side values} $by_side {
      foreach name [lindex $values 2] { dict set path_nets $name 1 }
    }
  }
}

set wired {}
foreach name [dict keys $path_nets] {
  if {![dict exists $db_nets $name]} { stop "net $name of a worst path is not in $def" }
  if {[[dict get $db_nets $name] getWire] ne "NULL"} { lappend wired [get_nets $name] }
}

# Routed nets are measured along their wires, the rest by half perimeter
set lengths {}
set methods {}
if {[llength $wired]} {
  set csv [file rootname $table].wires.csv
  report_wire_length -net $wired -detailed_route -file $csv
  set channel [open $csv]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^drt: (\S+) ([0-9.]+)} $line -> name length]} {
      dict set lengths [string map {\\ ""} $name] $length
    }
  }
  close $channel
  dict set methods "routed wire length" 1
}
foreach name [dict keys $path_nets] {
  if {[dict exists $lengths $name]} continue
  if {[[dict get $db_nets $name] getWire] ne "NULL"} { stop "no routed length for net $name" }
  set box [[dict get $db_nets $name] getTermBBox]
  dict set lengths $name [expr {double([$box dx] + [$box dy]) / $dbu}]
  dict set methods "half-perimeter wire length" 1
}
set method [join [lsort [dict keys $methods]] " and "]

proc route {nets} {
  set total 0.0
  foreach name $nets { set total [expr {$total + [dict get $::lengths $name]}] }
  return $total
}

# ----------------------------------------------------------------------------
# Worst requester, farthest bank and worst bank
# ----------------------------------------------------------------------------

# The farthest bank has the longest request and return route of one
# requester. The worst requester of a bank has the least slack in its hub
# stages, and the worst bank the least slack of any leg.
set farthest ""
set worst ""
set failures {}
foreach bank $bank_names {
  set summary [dict create request_setup {} request_hold {} request_um {} \
                 return_setup {} return_hold {} return_um {} trip_um {}]
  set bank_worst ""
  foreach requester $requesters {
    set hub_setup {}
    set hub_hold  {}
    set trip 0.0
    foreach side {request return} {
      if {![dict exists $legs $bank $requester $side]} continue
      lassign [dict get $legs $bank $requester $side] setup hold nets side_setup side_hold
      set um [route $nets]
      dict set legs $bank $requester $side [list $setup $hold $um]
      dict lappend summary ${side}_setup $setup
      dict lappend summary ${side}_hold  $hold
      dict lappend summary ${side}_um    $um
      lappend hub_setup $side_setup
      lappend hub_hold  $side_hold
      set trip [expr {$trip + $um}]
      foreach {check slack} [list setup $setup hold $hold] {
        if {$slack < 0} { lappend failures [list $slack "$bank $requester $side $check [ns $slack] ns"] }
      }
    }
    set hub_setup [tcl::mathfunc::min {*}$hub_setup]
    set hub_hold  [tcl::mathfunc::min {*}$hub_hold]
    dict set legs $bank $requester hub [list $hub_setup $hub_hold]
    foreach {check slack} [list setup $hub_setup hold $hub_hold] {
      if {$bank_worst eq "" || $slack < $bank_worst_slack} {
        set bank_worst "$requester $check"
        set bank_worst_slack $slack
      }
    }

    if {$requester ni $readers} continue
    dict lappend summary trip_um $trip
    if {$farthest eq "" || $trip > $farthest_um} {
      set farthest $bank
      set farthest_requester $requester
      set farthest_um $trip
    }
  }
  dict set summary requester "$bank_worst [ns $bank_worst_slack]"
  dict set summaries $bank $summary

  set least [tcl::mathfunc::min {*}[dict get $summary request_setup] {*}[dict get $summary request_hold] \
               {*}[dict get $summary return_setup] {*}[dict get $summary return_hold]]
  if {$worst eq "" || $least < $worst_slack} {
    set worst $bank
    set worst_slack $least
  }
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

proc rule {columns} {
  join [lmap width $columns {string repeat = $width}] " "
}

proc row {columns args} {
  string trimright [join [lmap width $columns value $args {format "%-${width}s" $value}] " "]
}

set channel [open $table w]
puts $channel "The read path of each bank is listed below for every requester. Setup\
  slack is taken at $setup_corner and hold slack at $hold_corner, both in\
  functional mode ([file tail $setup_report] and [file tail $hold_report]).\
  The request leg runs from the requester's request register through the hub\
  to the bank request register and on to the SRAM's address, data, mask and\
  enable pins. The return leg runs from A_DOUT to the bank read register, the\
  hub return register and the requester's data register (for HST, the host's\
  read data and the BIST's check). The update ports' write sides (U0W, U1W)\
  have no return leg. A leg's slack is the least of its stages, and its\
  length is the sum of the nets on the worst setup path of each stage, as\
  $method on [file tail $def]."
puts $channel ""
puts $channel "The bank summary gives the least slack and the longest leg over the\
  requesters. The round trip is the longest request and return route of one\
  requester. The SRAM stages are shared by the requesters of a bank, and the\
  data register stage by the banks of a requester, so the worst requester of\
  a bank is the one with the least slack in its two hub stages (into the bank\
  request register and into its hub return register). The farthest bank has\
  the longest round trip, and the worst bank the least slack of any leg."
puts $channel ""

set columns {12 10 10 10 10 10 10 10 20 10}
puts $channel [rule $columns]
puts $channel [row $columns Bank Request Request Request Return Return Return Round "Worst requester" ""]
puts $channel [row $columns "" "setup ns" "hold ns" "um" "setup ns" "hold ns" "um" "trip um" "and hub slack ns" Note]
puts $channel [rule $columns]
foreach bank $bank_names {
  set summary [dict get $summaries $bank]
  set notes {}
  if {$bank eq $farthest} { lappend notes farthest }
  if {$bank eq $worst}    { lappend notes worst }
  puts $channel [row $columns $bank \
    [ns [tcl::mathfunc::min {*}[dict get $summary request_setup]]] \
    [ns [tcl::mathfunc::min {*}[dict get $summary request_hold]]] \
    [um [tcl::mathfunc::max {*}[dict get $summary request_um]]] \
    [ns [tcl::mathfunc::min {*}[dict get $summary return_setup]]] \
    [ns [tcl::mathfunc::min {*}[dict get $summary return_hold]]] \
    [um [tcl::mathfunc::max {*}[dict get $summary return_um]]] \
    [um [tcl::mathfunc::max {*}[dict get $summary trip_um]]] \
    [dict get $summary requester] [join $notes ", "]]
}
puts $channel [rule $columns]
puts $channel ""

puts $channel "Each requester's legs and hub stages are listed below."
puts $channel ""
set columns {12 9 10 10 10 10 10 10 10 10}
puts $channel [rule $columns]
puts $channel [row $columns Bank Requester Request Request Request Return Return Return Hub Hub]
puts $channel [row $columns "" "" "setup ns" "hold ns" "um" "setup ns" "hold ns" "um" "setup ns" "hold ns"]
puts $channel [rule $columns]
foreach bank $bank_names {
  foreach requester $requesters {
    lassign [dict get $legs $bank $requester request] request_setup request_hold request_um
    set return_values {- - -}
    if {[dict exists $legs $bank $requester return]} {
      lassign [dict get $legs $bank $requester return] return_setup return_hold return_um
      set return_values [list [ns $return_setup] [ns $return_hold] [um $return_um]]
    }
    lassign [dict get $legs $bank $requester hub] hub_setup hub_hold
    puts $channel [row $columns $bank $requester [ns $request_setup] [ns $request_hold] [um $request_um] \
      {*}$return_values [ns $hub_setup] [ns $hub_hold]]
  }
}
puts $channel [rule $columns]
close $channel

if {[llength $failures]} {
  set least [lindex [lsort -real -index 0 $failures] 0 1]
  stop "$table: [llength $failures] legs with negative slack, the least $least"
}
puts "BANK TABLE $table: farthest $farthest ([um $farthest_um] um, $farthest_requester),\
  worst $worst ([ns $worst_slack] ns), $method"
