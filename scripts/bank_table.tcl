# ============================================================================
# bank_table.tcl
# Slack and route length of every SRAM bank
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
set table    $::env(TABLE)
set sram     RM_IHPSG13_1P_2048x64_c2_bm_bist
set banks    12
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

set setup_report [input_file SETUP_REPORT]
set hold_report  [input_file HOLD_REPORT]
set def          [input_file BANK_DEF]
set lefs         $::env(BANK_LEFS)
foreach lef $lefs {
  if {![file isfile $lef]} { stop "no LEF $lef" }
}

# ----------------------------------------------------------------------------
# Slack from the flat timing reports
# ----------------------------------------------------------------------------

# Returns {corner mode {bank {request_setup request_hold return_setup return_hold}}}
proc read_banks {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  if {![regexp -line {^corner +(\S+)} $text -> corner] || ![regexp -line {^mode +(\S+)} $text -> mode]} {
    stop "$path is no flat timing report"
  }
  if {![regexp -line {^VERDICT} $text]} { stop "$path ends without a verdict" }
  set rows {}
  set inside 0
  foreach line [split $text "\n"] {
    if {[string match "Banks*" $line]} { set inside 1; continue }
    if {$inside && [string match "Worst*" $line]} break
    if {$inside && [regexp {^(u_bank_[0-9]+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)$} $line -> bank a b c d]} {
      dict set rows $bank [list $a $b $c $d]
    }
  }
  if {[dict size $rows] != $::banks} { stop "$path lists [dict size $rows] banks, not $::banks" }
  list $corner $mode $rows
}

lassign [read_banks $setup_report] setup_corner setup_mode setup_rows
lassign [read_banks $hold_report]  hold_corner  hold_mode  hold_rows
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

# Request pins match the flat timing report: address, data, mask, enables
set request_pins {A_ADDR* A_DIN* A_BM* A_MEN A_WEN A_REN}
proc is_request {name} {
  foreach pattern $::request_pins {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram} { lappend srams $inst }
}
if {[llength $srams] != $banks} { stop "$def holds [llength $srams] banks, not $banks" }

# Routed nets are measured along their wires, the rest by half perimeter.
# The wire report escapes brackets in net names and the timer does not, so
# the lengths are keyed by database net.
set has_wires 0
foreach inst $srams {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} { set has_wires 1 }
  }
}
set routed {}
if {$has_wires} {
  set csv [file rootname $table].wires.csv
  set nets [get_nets -of_objects [get_pins -of_objects [get_cells -filter "ref_name == $sram" *]]]
  report_wire_length -net $nets -detailed_route -file $csv
  set channel [open $csv]
  set reported {}
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^drt: (\S+) ([0-9.]+)} $line -> name length]} {
      dict set reported [string map {\\ ""} $name] $length
    }
  }
  close $channel
  foreach net $nets {
    set name [get_full_name $net]
    if {[dict exists $reported $name]} { dict set routed [sta::sta_to_db_net $net] [dict get $reported $name] }
  }
}

set methods {}
foreach inst $srams {
  if {![regexp {^(u_bank_[0-9]+)} [$inst getName] -> bank]} { stop "SRAM [$inst getName] is in no bank" }
  set lengths [dict create request {} return {}]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[string match A_DOUT* $pin]} {
      set side return
    } elseif {[is_request $pin]} {
      set side request
    } else {
      continue
    }
    if {[dict exists $routed $net]} {
      set length [dict get $routed $net]
      dict set methods "routed wire length" 1
    } else {
      set box [$net getTermBBox]
      set length [expr {double([$box dx] + [$box dy]) / $dbu}]
      dict set methods "half-perimeter wire length" 1
    }
    dict lappend lengths $side $length
  }
  dict for {side values} $lengths {
    if {![llength $values]} { stop "$bank has no $side nets" }
    dict set wires $bank $side [list [tcl::mathop::+ {*}$values] [tcl::mathfunc::max {*}$values]]
  }
}
set method [join [lsort [dict keys $methods]] " and "]

# ----------------------------------------------------------------------------
# Farthest bank and worst slack
# ----------------------------------------------------------------------------

# The farthest bank has the longest request and return route together. The
# worst bank has the least of its four slacks.
set farthest ""
set worst ""
foreach bank [lsort [dict keys $wires]] {
  set sides [dict get $wires $bank]
  set total [expr {[lindex [dict get $sides request] 0] + [lindex [dict get $sides return] 0]}]
  if {$farthest eq "" || $total > $farthest_total} {
    set farthest $bank
    set farthest_total $total
  }
  lassign [dict get $setup_rows $bank] request_setup - return_setup -
  lassign [dict get $hold_rows $bank]  - request_hold - return_hold
  set least [tcl::mathfunc::min {*}[lmap value [list $request_setup $request_hold $return_setup $return_hold] {
    expr {$value eq "none" ? 1e9 : $value}
  }]]
  if {$worst eq "" || $least < $worst_slack} {
    set worst $bank
    set worst_slack $least
  }
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

set columns {12 10 10 10 10 14 14 14 14 16}
proc rule {} {
  join [lmap width $::columns {string repeat = $width}] " "
}
proc row {args} {
  string trimright [join [lmap width $::columns value $args {format "%-${width}s" $value}] " "]
}

set channel [open $table w]
puts $channel "The slack and route length of each bank are listed below. Setup slack is\
  taken at $setup_corner and hold slack at $hold_corner, both in functional\
  mode ([file tail $setup_report] and [file tail $hold_report]). Request paths end\
  at the address, data, mask and enable pins of the SRAM, and return paths start\
  at its A_DOUT pins. Route lengths are the sum and the longest of the nets on\
  those pins, as $method on [file tail $def]. The farthest bank has\
  the longest request and return route together, and the worst bank has the\
  least of its four slacks."
puts $channel ""
puts $channel [rule]
puts $channel [row Bank "Request" "Request" "Return" "Return" "Request" "Request" "Return" "Return" ""]
puts $channel [row "" "setup ns" "hold ns" "setup ns" "hold ns" "sum um" "longest um" "sum um" "longest um" Note]
puts $channel [rule]
foreach bank [lsort [dict keys $wires]] {
  set sides [dict get $wires $bank]
  lassign [dict get $setup_rows $bank] request_setup - return_setup -
  lassign [dict get $hold_rows $bank]  - request_hold - return_hold
  lassign [dict get $sides request] request_sum request_max
  lassign [dict get $sides return]  return_sum  return_max
  set notes {}
  if {$bank eq $farthest} { lappend notes farthest }
  if {$bank eq $worst}    { lappend notes worst }
  puts $channel [row $bank $request_setup $request_hold $return_setup $return_hold \
    [format %.0f $request_sum] [format %.0f $request_max] [format %.0f $return_sum] [format %.0f $return_max] \
    [join $notes ", "]]
}
puts $channel [rule]
close $channel
puts "BANK TABLE $table: farthest $farthest ([format %.0f $farthest_total] um), worst $worst ($worst_slack ns), $method"
