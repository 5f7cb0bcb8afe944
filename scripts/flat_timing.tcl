# ============================================================================
# flat_timing.tcl
# Setup and hold of the chip with its lanes linked
# ============================================================================

source [file dirname [info script]]/chip_session.tcl

set path_count 5
if {[info exists ::env(PATH_COUNT)]} { set path_count $::env(PATH_COUNT) }

note "Flat timing of scn_chip"
note $header

proc worst_slack {delay args} {
  set ends [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 1 {*}$args]
  if {[llength $ends] == 0} { return none }
  format "%+.3f" [get_property [lindex $ends 0] slack]
}

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

title "Summary"
note [format "%-8s %10s %12s %10s" check "WNS (ns)" "TNS (ns)" endpoints]
set failed {}
foreach {check delay} {setup max hold min} {
  set worst [sta::worst_slack_cmd $delay]
  # An empty timing graph leaves the worst slack at infinity
  if {[sta::time_sta_ui $worst] > 1e6} { stop "no $check paths timed" }
  set wns($check) [ns $worst]
  note [format "%-8s %10s %12s %10d" $check $wns($check) \
    [ns [sta::total_negative_slack_cmd $delay]] [sta::endpoint_violation_count $delay]]
  if {$worst < 0} { lappend failed $check }
}

# ----------------------------------------------------------------------------
# Lane boundary
# ----------------------------------------------------------------------------

title "Lane boundary (worst slack in ns)"
note [format "%-20s %-10s %10s %10s" instance direction setup hold]
set lane_inputs  {}
set lane_outputs {}
foreach lane $lanes {
  set name    [get_full_name $lane]
  set inputs  [get_pins -of_objects $lane -filter "direction == input && name != clk"]
  set outputs [get_pins -of_objects $lane -filter "direction == output"]
  lappend lane_inputs  {*}$inputs
  lappend lane_outputs {*}$outputs
  foreach {direction pins} [list into $inputs out $outputs] {
    note [format "%-20s %-10s %10s %10s" $name $direction \
      [worst_slack max -through $pins] [worst_slack min -through $pins]]
  }
}

# ----------------------------------------------------------------------------
# Banks
# ----------------------------------------------------------------------------

# Requests end at the address, data, mask and enable pins; returns leave
# through A_DOUT. The BIST pins are tied off in the netlist.
title "Banks (worst slack in ns)"
note [format "%-12s %14s %14s %14s %14s" bank request_setup request_hold return_setup return_hold]
set srams [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_1P_2048x64_c2_bm_bist" *]
if {[llength $srams] == 0} { stop "no SRAM instance in $chip_netlist" }
foreach name [lsort [lmap sram $srams {get_full_name $sram}]] {
  if {![regexp {^(u_bank_[0-9]+)} $name -> bank]} { set bank $name }
  set request [get_pins [lmap pin {A_ADDR* A_DIN* A_BM* A_MEN A_WEN A_REN} {string cat $name / $pin}]]
  set return  [get_pins $name/A_DOUT*]
  note [format "%-12s %14s %14s %14s %14s" $bank \
    [worst_slack max -to $request] [worst_slack min -to $request] \
    [worst_slack max -through $return] [worst_slack min -through $return]]
}

# ----------------------------------------------------------------------------
# Bank read path
# ----------------------------------------------------------------------------

# Registers of each requester as synthesis names them: request, hub return
# and data. The update ports' write sides never read, so they have no
# return registers. The host shares its requester with the BIST, whose read
# check (bist_fail) is also loaded at edge 5.
set requesters {
  U0R {{u_accumulator.g_port[0].u_port.rd_req_valid$* u_accumulator.g_port[0].u_port.row_stage[0]*}
       {u_crossbar.gen_return[0].gen_reader.return_register*}
       {u_accumulator.g_port[0].u_port.data_register*}}
  U0W {{u_accumulator.g_port[0].u_port.wr_req_* u_accumulator.g_port[0].u_port.row_stage[7]*} {} {}}
  U1R {{u_accumulator.g_port[1].u_port.rd_req_valid$* u_accumulator.g_port[1].u_port.row_stage[0]*}
       {u_crossbar.gen_return[3].gen_reader.return_register*}
       {u_accumulator.g_port[1].u_port.data_register*}}
  U1W {{u_accumulator.g_port[1].u_port.wr_req_* u_accumulator.g_port[1].u_port.row_stage[7]*} {} {}}
  COR {{u_correlator.u_control.req_valid$* u_correlator.u_control.req_row*}
       {u_crossbar.gen_return[1].gen_reader.return_register*}
       {u_correlator.read_data*}}
  HST {{u_bist.req_valid$* u_bist.req_write$* u_bist.req_row* u_bist.req_wdata*}
       {u_crossbar.gen_return[4].gen_reader.return_register*}
       {u_bist.mem_rdata* u_bist.bist_fail*}}
}

# A pattern that matches nothing empties the group, so that the stage times
# nothing rather than part of the requester
proc registers {patterns} {
  set cells {}
  foreach pattern $patterns {
    set found [get_cells -quiet $pattern]
    if {![llength $found]} { return {} }
    lappend cells {*}$found
  }
  return $cells
}

# Worst setup and hold slack from one register group to the next, and the
# nets of the worst setup path. An empty group or a stage without a path
# gives none. The nets are read before the hold search, because each search
# frees the paths of the one before.
proc stage {from to} {
  if {![llength $from] || ![llength $to]} { return {none none {}} }
  set ends [find_timing_paths -from $from -to $to -path_delay max -sort_by_slack -group_path_count 1]
  if {![llength $ends]} { return {none none {}} }
  set setup [format "%+.3f" [get_property [lindex $ends 0] slack]]
  set nets {}
  foreach point [get_property [lindex $ends 0] points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output" && ![get_property $pin is_hierarchical]} {
      lappend nets [get_full_name [get_nets -of_objects $pin]]
    }
  }

  set ends [find_timing_paths -from $from -to $to -path_delay min -sort_by_slack -group_path_count 1]
  if {![llength $ends]} { return {none none {}} }
  list $setup [format "%+.3f" [get_property [lindex $ends 0] slack]] $nets
}

proc stage_row {bank requester name result} {
  lassign $result setup hold nets
  note [format "%-10s %-4s %-8s %8s %8s %s" $bank $requester $name $setup $hold [join $nets]]
}

# Request side: requester to bank request register, then on to the SRAM.
# Return side: DOUT to bank read register, hub return register, then the
# requester's data register. Only the functional reports feed the bank
# table, so shift mode skips this section.
if {$mode eq "func"} {
  title "Bank read path legs (worst slack in ns, nets of the worst setup path)"
  note [format "%-10s %-4s %-8s %8s %8s %s" bank req stage setup hold nets]
  foreach name [lsort [lmap sram $srams {get_full_name $sram}]] {
    if {![regexp {^(u_bank_[0-9]+)} $name -> bank]} continue
    set sram [get_cells $name]
    set request_registers [registers $bank.request_*]
    set read_registers    [registers $bank.rdata*]
    set sram_pins [get_pins [lmap pin {A_ADDR* A_DIN* A_BM* A_MEN A_WEN A_REN} {string cat $name / $pin}]]
    foreach {requester groups} $requesters {
      stage_row $bank $requester request [stage [registers [lindex $groups 0]] $request_registers]
    }
    stage_row $bank - sram [stage $request_registers $sram_pins]
    stage_row $bank - read [stage $sram $read_registers]
    foreach {requester groups} $requesters {
      if {![llength [lindex $groups 1]]} continue
      stage_row $bank $requester return [stage $read_registers [registers [lindex $groups 1]]]
    }
  }
  foreach {requester groups} $requesters {
    if {![llength [lindex $groups 1]]} continue
    stage_row - $requester data [stage [registers [lindex $groups 1]] [registers [lindex $groups 2]]]
  }
}

# ----------------------------------------------------------------------------
# Sample pins
# ----------------------------------------------------------------------------

# Each sample pin's capture, rising and falling edges together
title "Sample pins (worst slack in ns)"
note [format "%-14s %10s %10s" pin setup hold]
foreach port {rx0 rx1} {
  set pins [concat [list ${port}_frame] [lmap bit {0 1 2 3 4 5 6 7 8 9 10 11} { string cat ${port}_data\[ $bit \] }]]
  foreach pin $pins {
    set found [get_ports -quiet $pin]
    if {$found eq ""} { stop "no port $pin" }
    note [format "%-14s %10s %10s" $pin [worst_slack max -from $found] [worst_slack min -from $found]]
  }
}

# ----------------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------------

foreach {check delay} {setup max hold min} {
  title "Worst $check endpoints ($path_count a group)"
  report_checks -path_delay $delay -group_path_count $path_count -format end -digits 3 >> $report
  title "Worst $check path of each group"
  report_checks -path_delay $delay -sort_by_slack -format full_clock_expanded \
    -fields {fanout capacitance slew} -digits 3 >> $report
}

foreach {check delay} {setup max hold min} {
  title "Worst $check path into a lane, each group"
  report_checks -path_delay $delay -through $lane_inputs -sort_by_slack -format full_clock_expanded \
    -fields {fanout capacitance slew} -digits 3 >> $report
  title "Worst $check path out of a lane, each group"
  report_checks -path_delay $delay -through $lane_outputs -sort_by_slack -format full_clock_expanded \
    -fields {fanout capacitance slew} -digits 3 >> $report
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

set verdict [expr {[llength $failed] ? "FAIL" : "PASS"}]
set line "VERDICT $verdict scn_chip $mode $corner setup $wns(setup) hold $wns(hold) ns ($clock_state clocks, [elapsed])"
title "Verdict"
note $line
puts $line
exit [expr {[llength $failed] ? 1 : 0}]
