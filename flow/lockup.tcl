# ============================================================================
# lockup.tcl
# Lockup latches where a scan chain changes clock branch
# ============================================================================

set lockup_master sg13g2_dllrq_1
set tie_high      {sg13g2_tiehi L_HI}

# Scan element that drives a scan input. Buffers are passed, and so are
# inverters, since repair puts them in scan links in pairs.
proc scan_driver {iterm} {
  set net [$iterm getNet]
  while {1} {
    set driver [driver_of $net]
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} { return $driver }
    set net [[$inst findITerm A] getNet]
  }
}

proc element_clock {inst} {
  if {[is_scan_flop $inst]} { return [[$inst findITerm CLK] getNet] }
  return [[$inst findITerm clk] getNet]
}

# Scan inputs: every scan flop's SCD pin and every block's scan_in pin
proc scan_inputs {} {
  set inputs {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_scan_flop $inst]} {
      lappend inputs [$inst findITerm $::scan_data_pin]
    } elseif {[[$inst getMaster] isBlock] && [$inst findITerm scan_in] ne "NULL"} {
      lappend inputs [$inst findITerm scan_in]
    }
  }
  return $inputs
}

# A negative-level latch from the launching element's clock holds the bit
# through the high phase, so that the capturing branch may come late by up
# to half a period
set lockup_pairs {}

proc insert_lockups {} {
  set block  [ord::get_db_block]
  set db     [ord::get_db]
  set master [$db findMaster $::lockup_master]
  set tie    [$db findMaster [lindex $::tie_high 0]]
  set count  0
  foreach input [scan_inputs] {
    set driver [scan_driver $input]
    if {$driver eq ""} continue
    set source [$driver getInst]
    set sink   [$input getInst]
    set from   [element_branch $source]
    set to     [element_branch $sink]
    if {$from eq "" || $to eq "" || $from eq $to} continue

    # From a falling-edge flop to a rising-edge one the bit already has half
    # a period, and a latch there would hold it for a whole cycle more
    set source_falling [expr {[is_scan_flop $source] && [shifts_on_falling_edge $source]}]
    set sink_falling   [expr {[is_scan_flop $sink] && [shifts_on_falling_edge $sink]}]
    if {$source_falling != $sink_falling} {
      if {$sink_falling} { error "[$sink getName] shifts on the falling edge after a rising-edge element" }
      continue
    }

    incr count
    dict incr ::lockup_pairs "$from -> $to"
    set name    lockup_$count
    # Beside a launching flop, so that its clock leaf takes no long wire
    set near [expr {[is_scan_flop $source] ? $source : $sink}]
    lassign [$near getLocation] x y
    set latch [odb::dbInst_create $block $master $name]
    set high  [odb::dbInst_create $block $tie ${name}_tie]
    set net   [$input getNet]
    set out   [odb::dbNet_create $block ${name}_q]
    set reset [odb::dbNet_create $block ${name}_reset]
    $input disconnect
    [$latch findITerm D] connect $net
    [$latch findITerm Q] connect $out
    $input connect $out
    [$latch findITerm GATE_N] connect [element_clock $source]
    [$high findITerm [lindex $::tie_high 1]] connect $reset
    [$latch findITerm RESET_B] connect $reset
    # A latch joins the placement region of the flop it stands beside, so
    # that legalisation keeps it there
    set region [$near getRegion]
    foreach inst [list $latch $high] {
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      if {$region ne "NULL"} { $region addInst $inst }
    }
  }
  puts "lockup latches: $count"
  dict for {pair number} $::lockup_pairs { puts [format "  %5d  %s" $number $pair] }
  return $count
}
