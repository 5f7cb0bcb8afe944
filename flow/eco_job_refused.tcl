# ============================================================================
# eco_job_refused.tcl
# Metal-only ECO of release 1.2: JOB_STATUS refusal bit
# ============================================================================

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/eco.tcl
read_db $::env(BASE_DIR)/chip_11_electrical.odb
set ::clock_tree_built 1
read_modes
source [file dirname [info script]]/route_capacity.tcl

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set rules  $platform/rcx_patterns.rules
set report [open $build/eco_job_refused.rpt w]

# ----------------------------------------------------------------------------
# Lookups
# ----------------------------------------------------------------------------

# Instances and nets by their names without escapes
set inst_by_name {}
foreach inst [$block getInsts] {
  dict set inst_by_name [string map {\\ {}} [$inst getName]] $inst
}

proc find_inst {name} {
  if {![dict exists $::inst_by_name $name]} { error "ECO: no instance $name" }
  dict get $::inst_by_name $name
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} { error "ECO: no net $name" }
  return $net
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} { error "ECO: [$inst getName]/$pin is open" }
  return $net
}

# The flop that a register of the RTL became, found by its output net
proc register_net {name} {
  set net [find_net $name]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} {
      return $net
    }
  }
  error "ECO: $name is not driven by a flop"
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  error "ECO: [$net getName] has no driver"
}

proc load_count {net} {
  llength [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]
}

proc um {value} { format %.1f [expr {double($value) / $::dbu}] }

proc distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}

proc centre_of {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [inst_centre $inst] cx cy
    set x [expr {$x + $cx}]
    set y [expr {$y + $cy}]
  }
  list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]
}

# ----------------------------------------------------------------------------
# Spare clusters
# ----------------------------------------------------------------------------

# Spares are named spare_<area>_<cluster>_<kind>_<index>. A spare is free
# while every input sits on a tie and no output has a net.
set clusters {}
dict for {name inst} $inst_by_name {
  if {![regexp {^spare_([a-z0-9]+_[0-9]+)_([a-z0-9]+)_[0-9]+$} $name -> cluster kind]} continue
  if {[string match tie* $kind]} continue
  dict lappend clusters $cluster [list $kind $inst]
}
puts "spare clusters: [dict size $clusters]"

set taken {}

proc spare_is_free {inst} {
  if {[dict exists $::taken [$inst getName]]} { return 0 }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL"} { return 0 }
    } elseif {$net eq "NULL" || ![string match spare_tie_* [$net getName]]} {
      return 0
    }
  }
  return 1
}

proc free_count {cluster kind} {
  set count 0
  foreach item [dict get $::clusters $cluster] {
    lassign $item item_kind inst
    if {$item_kind eq $kind && [spare_is_free $inst]} { incr count }
  }
  return $count
}

# The nearest cluster that still holds every kind in needs (kind count ...)
proc nearest_cluster {point needs} {
  set best {}
  dict for {cluster items} $::clusters {
    set fits 1
    foreach {kind count} $needs {
      if {[free_count $cluster $kind] < $count} { set fits 0 }
    }
    if {!$fits} continue
    set d [distance $point [centre_of [lmap item $items { lindex $item 1 }]]]
    if {$best eq "" || $d < [lindex $best 1]} { set best [list $cluster $d] }
  }
  if {$best eq ""} { error "ECO: no cluster holds $needs" }
  return $best
}

proc take_spare {cluster kind use} {
  foreach item [dict get $::clusters $cluster] {
    lassign $item item_kind inst
    if {$item_kind ne $kind || ![spare_is_free $inst]} continue
    dict set ::taken [$inst getName] $use
    return $inst
  }
  error "ECO: cluster $cluster has no free $kind"
}

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------

# Every net whose pins change is routed again
set touched {}

proc touch {net} {
  if {$net ne "NULL"} { dict set ::touched [$net getName] $net }
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType SIGNAL
  touch $net
  return $net
}

# Moves a pin to a net. A spare's input leaves its tie, which keeps its
# other loads.
# Spares and their ties are held dont_touch against repairs, so the hold is
# lifted for the edit and put back after it.
proc hook {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "ECO: [$inst getMaster] has no pin $pin" }
  set old [$iterm getNet]
  set held {}
  foreach object [list $inst $old $net] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
  touch $old
  if {$old ne "NULL"} { $iterm disconnect }
  $iterm connect $net
  touch $net
  foreach object $held { $object setDoNotTouch 1 }
}

proc output_net {inst pin name} {
  set net [new_net $name]
  hook $inst $pin $net
  return $net
}

# ----------------------------------------------------------------------------
# Timing before
# ----------------------------------------------------------------------------

proc worst_slacks {} {
  set slacks {}
  foreach mode {func shift} {
    foreach corner $::corners {
      set scene ${mode}_$corner
      lappend slacks $scene [format %.3f [worst_slack -max -scene $scene]] [format %.3f [worst_slack -min -scene $scene]]
    }
  }
  return $slacks
}

extract_parasitics -for_timing -ext_model_file $rules
set slacks_before [worst_slacks]

# Wiring of every signal net before the change, to count what the router
# moved besides the touched nets: the length and every entry of the wire's
# encoding, so that a moved segment or a changed via counts
proc wire_state {} {
  set state {}
  foreach net [$::block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    set entries {}
    if {$wire ne "NULL"} {
      lappend entries [$wire getLength]
      for {set index 0} {$index < [$wire count]} {incr index} {
        lappend entries [$wire getOpcode $index] [$wire getCoord $index] [$wire getData $index]
      }
    }
    dict set state [$net getName] $entries
  }
  return $state
}
set wires_before [wire_state]

global_route -start_incremental

# ----------------------------------------------------------------------------
# Refusal flag of each lane
# ----------------------------------------------------------------------------

# Per lane, with refuse and accept the start check's registers, own the
# start check's judgement that the refusal is for the lane's own job, and R
# the new flag:
#   status update  E = refuse & ~own, in place of refuse at the gate that
#                  holds JOB_STATUS
#   flag           R <= ~accept & (R | (refuse & own)), reset to 0
# Lanes 0 and 1 share one cluster, so they are built from different cells.
# The net own is driven by the start check's part, built after the lanes.
set own [new_net eco_refuse_own]
set lanes {}
foreach lane {0 1 2} {
  set refuse [register_net "u_accumulator.u_start_check.refuse\[$lane\]"]
  set active [register_net "u_accumulator.g_lane\[$lane\].u_job_control.job_active"]
  set accept [register_net "u_accumulator.u_start_check.accept\[$lane\]"]

  # The refusal's one functional load is the gate that holds JOB_STATUS;
  # its other load is the next flop's scan input
  set hold {}
  foreach iterm [$refuse getITerms] {
    if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] eq "SCD"} continue
    lappend hold $iterm
  }
  if {[llength $hold] != 1} { error "ECO: lane $lane refusal has [llength $hold] functional loads" }
  set hold [lindex $hold 0]

  set logic [list [$hold getInst]]
  foreach net [list $refuse $active $accept] {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { lappend logic [$iterm getInst] }
    }
  }
  dict set lanes $lane [list $refuse $own $accept $hold [centre_of $logic]]
}

# Cells of each build
set build_a {flop 1 nand2 1 inv 1 xor2 1 a21oi 1}
set build_b {flop 1 nand2 1 inv 1 mux2 1 nor2 2}
set build_c {flop 1 mux2 1 a21oi 1 nor2 1}

proc lane_cluster {lanes_here needs} {
  set points [lmap lane $lanes_here { lindex [dict get $::lanes $lane] 4 }]
  set x 0
  set y 0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  nearest_cluster [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]] $needs
}

lassign [lane_cluster {0 1} {flop 2 nand2 2 inv 2 xor2 1 a21oi 1 mux2 1 nor2 2 buf 1}] pair_cluster pair_distance
set flags {}

# Lane 0: p = nand(refuse, own), E = refuse xor ~p,
# R <= ~(accept | (~R & p))
lassign [dict get $lanes 0] refuse own accept hold
set flop  [take_spare $pair_cluster flop  "lane 0 refusal flag"]
set nand  [take_spare $pair_cluster nand2 "lane 0 refused for its own job"]
set inv   [take_spare $pair_cluster inv   "lane 0 refused for its own job"]
set xor   [take_spare $pair_cluster xor2  "lane 0 status update"]
set a21oi [take_spare $pair_cluster a21oi "lane 0 flag next state"]
hook $nand A $refuse
hook $nand B $own
set p [output_net $nand Y eco_lane0_refused_busy_n]
hook $inv A $p
set t [output_net $inv Y eco_lane0_refused_busy]
hook $xor A $refuse
hook $xor B $t
set e [output_net $xor X eco_lane0_status_refuse]
hook [$hold getInst] [[$hold getMTerm] getName] $e
set rn [output_net $flop Q_N eco_lane0_job_refused_n]
hook $a21oi A1 $rn
hook $a21oi A2 $p
hook $a21oi B1 $accept
set d [output_net $a21oi Y eco_lane0_job_refused_next]
hook $flop D $d
dict set flags 0 [list $flop {} $rn]

# Lane 1: p = nand(refuse, own), E = own ? 0 : refuse,
# R <= ~(accept | ~(R | ~p))
lassign [dict get $lanes 1] refuse own accept hold
set flop [take_spare $pair_cluster flop  "lane 1 refusal flag"]
set nand [take_spare $pair_cluster nand2 "lane 1 refused for its own job"]
set inv  [take_spare $pair_cluster inv   "lane 1 refused for its own job"]
set mux  [take_spare $pair_cluster mux2  "lane 1 status update"]
set nor_hold [take_spare $pair_cluster nor2 "lane 1 flag held or set"]
set nor_next [take_spare $pair_cluster nor2 "lane 1 flag next state"]
hook $nand A $refuse
hook $nand B $own
set p [output_net $nand Y eco_lane1_refused_busy_n]
hook $inv A $p
set t [output_net $inv Y eco_lane1_refused_busy]
hook $mux A0 $refuse
hook $mux S $own
set e [output_net $mux X eco_lane1_status_refuse]
hook [$hold getInst] [[$hold getMTerm] getName] $e
set r  [output_net $flop Q eco_lane1_job_refused]
hook $nor_hold A $r
hook $nor_hold B $t
set u [output_net $nor_hold Y eco_lane1_job_refused_clear]
hook $nor_next A $accept
hook $nor_next B $u
set d [output_net $nor_next Y eco_lane1_job_refused_next]
hook $flop D $d
dict set flags 1 [list $flop $r {}]

# Lane 2: E = own ? 0 : refuse, R <= ~(accept | ~((refuse & own) | R))
lassign [dict get $lanes 2] refuse own accept hold point
lassign [nearest_cluster $point $build_c] lane2_cluster lane2_distance
set flop  [take_spare $lane2_cluster flop  "lane 2 refusal flag"]
set mux   [take_spare $lane2_cluster mux2  "lane 2 status update"]
set a21oi [take_spare $lane2_cluster a21oi "lane 2 flag held or set"]
set nor   [take_spare $lane2_cluster nor2  "lane 2 flag next state"]
hook $mux A0 $refuse
hook $mux S $own
set e [output_net $mux X eco_lane2_status_refuse]
hook [$hold getInst] [[$hold getMTerm] getName] $e
set r [output_net $flop Q eco_lane2_job_refused]
hook $a21oi A1 $refuse
hook $a21oi A2 $own
hook $a21oi B1 $r
set u [output_net $a21oi Y eco_lane2_job_refused_clear]
hook $nor A $accept
hook $nor B $u
set d [output_net $nor Y eco_lane2_job_refused_next]
hook $flop D $d
dict set flags 2 [list $flop $r {}]

# ----------------------------------------------------------------------------
# Refusal for the lane's own job
# ----------------------------------------------------------------------------

# The start check judges the lane busy in its LIMITS state, where busy takes
# the lane's job_active or the BIST's busy state. A new register takes the
# BIST's idle state in the same cycle, so that
#   own = busy & bist_idle
# Synthesis built busy's next state as ~o21ai(busy, LIMITS, ...) through an
# inverter, so the o21ai's second input is the LIMITS enable.
set busy [register_net "u_accumulator.u_start_check.busy"]
set busy_flop [driver_of $busy]
set busy_next [driver_of [pin_net $busy_flop D]]
if {![string match sg13g2_inv_* [[$busy_next getMaster] getName]]} { error "ECO: busy's next state is not inverted" }
set busy_hold [driver_of [pin_net $busy_next A]]
if {![string match sg13g2_o21ai_* [[$busy_hold getMaster] getName]] || [pin_net $busy_hold A1] ne $busy} {
  error "ECO: busy's hold gate not found"
}
set limits [pin_net $busy_hold A2]

# The BIST is idle when both bits of its March state are 0. The decode is a
# weak gate on the BIST's critical path, so the new load takes its strongest
# buffered copy of the same polarity.
set state0 [register_net "u_bist.march_state\[0\]"]
set state1 [register_net "u_bist.march_state\[1\]"]
set decodes {}
foreach iterm [$state0 getITerms] {
  set inst [$iterm getInst]
  if {![string match sg13g2_nor2_* [[$inst getMaster] getName]]} continue
  if {[lsort [list [pin_net $inst A] [pin_net $inst B]]] eq [lsort [list $state0 $state1]]} {
    lappend decodes [pin_net $inst Y]
  }
}
if {[llength $decodes] != 1} { error "ECO: BIST idle decode not found" }

proc drive_strength {net} {
  regexp {_([0-9]+)$} [[[driver_of $net] getMaster] getName] -> strength
  return $strength
}

set bist_idle [lindex $decodes 0]
set pending [list [list $bist_idle 0]]
while {[llength $pending]} {
  lassign [lindex $pending 0] net inverted
  set pending [lrange $pending 1 end]
  if {!$inverted && [drive_strength $net] > [drive_strength $bist_idle]} { set bist_idle $net }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[$iterm isOutputSignal] || ![regexp {^sg13g2_(inv|buf)_} $master]} continue
    set output [expr {[string match sg13g2_inv_* $master] ? "Y" : "X"}]
    lappend pending [list [pin_net $inst $output] [expr {$inverted ^ [string match sg13g2_inv_* $master]}]]
  }
}

# bist_idle <= LIMITS ? idle : bist_idle, as ~((LIMITS | ~bist_idle) &
# ~(LIMITS & idle)), and own = busy & bist_idle
lassign [nearest_cluster [inst_centre $busy_flop] {flop 1 nand2 1 o21ai 1 inv 1 nor2 1}] own_cluster own_distance
set flop  [take_spare $own_cluster flop  "BIST idle at the start check"]
set nand  [take_spare $own_cluster nand2 "BIST idle in LIMITS, inverse"]
set o21ai [take_spare $own_cluster o21ai "BIST idle taken in LIMITS"]
set inv   [take_spare $own_cluster inv   "busy inverse"]
set nor   [take_spare $own_cluster nor2  "refusal for the lane's own job"]
set checked   [output_net $flop Q   eco_check_bist_idle]
set checked_n [output_net $flop Q_N eco_check_bist_idle_n]
hook $nand A $limits
hook $nand B $bist_idle
set taken_n [output_net $nand Y eco_check_bist_idle_taken_n]
hook $o21ai A1 $limits
hook $o21ai A2 $checked_n
hook $o21ai B1 $taken_n
set d [output_net $o21ai Y eco_check_bist_idle_next]
hook $flop D $d
hook $inv A $busy
set busy_n [output_net $inv Y eco_start_busy_n]
hook $nor A $busy_n
hook $nor B $checked_n
hook $nor Y $own
dict set flags check [list $flop $checked $checked_n]

# ----------------------------------------------------------------------------
# Read word bit 4
# ----------------------------------------------------------------------------

# read_data[4] <= old | (offset == JOB_STATUS & (lane 0 & R0 | lane 1 & R1 |
# lane 2 & R2)). Synthesis decodes offset bits 3:0 once for every JOB_STATUS
# field: its inverse is the input of the inverter that gates lane 0's status
# bit 0 into the read word.
proc status_selects {lane} {
  set selects {}
  set bit [register_net "u_accumulator.g_lane\[$lane\].u_job_control.job_status\[0\]"]
  foreach iterm [$bit getITerms] {
    set inst [$iterm getInst]
    if {![string match sg13g2_a22oi* [[$inst getMaster] getName]]} continue
    set partner [dict get {A1 A2 A2 A1 B1 B2 B2 B1} [[$iterm getMTerm] getName]]
    lappend selects [[pin_net $inst $partner] getName]
  }
  return $selects
}
set shared {}
foreach name [status_selects 0] {
  if {$name in [status_selects 1] && $name in [status_selects 2]} { lappend shared $name }
}
if {[llength $shared] != 1} { error "ECO: JOB_STATUS select not found: $shared" }
set select_n {}
foreach iterm [[find_net [lindex $shared 0]] getITerms] {
  if {[$iterm isOutputSignal] && [string match sg13g2_inv_* [[[$iterm getInst] getMaster] getName]]} {
    lappend select_n [pin_net [$iterm getInst] A]
  }
}
if {[llength $select_n] != 1} { error "ECO: JOB_STATUS select is not driven by an inverter" }
set select_n [lindex $select_n 0]

set lane_select {}
foreach lane {0 1 2} {
  dict set lane_select $lane [register_net "u_host.u_registers.decode_lane\[$lane\]"]
}
set offset4   [register_net "u_host.u_registers.decode_offset\[4\]"]
set read_flop [driver_of [register_net "u_host.u_registers.read_data\[4\]"]]
set old_bit   [pin_net $read_flop D]

set read_point [centre_of [list $read_flop {*}[lmap lane {0 1 2} { driver_of [dict get $lane_select $lane] }]]]
lassign [nearest_cluster $read_point {nand2 2 inv 2 o21ai 1 a21oi 1 nor2 1 mux2 1}] read_cluster read_distance

set nand_lane1 [take_spare $read_cluster nand2 "read lane 1 flag"]
set inv_lane0  [take_spare $read_cluster inv   "read lane 0 select inverse"]
set o21ai      [take_spare $read_cluster o21ai "read lanes 0 and 1"]
set a21oi      [take_spare $read_cluster a21oi "read lanes 0 to 2, inverse"]
set nor        [take_spare $read_cluster nor2  "read JOB_STATUS offset"]
set inv_any    [take_spare $read_cluster inv   "read any flag"]
set nand_term  [take_spare $read_cluster nand2 "read flag term, inverse"]
set mux        [take_spare $read_cluster mux2  "read bit 4"]

hook $nand_lane1 A [dict get $lane_select 1]
hook $nand_lane1 B [lindex [dict get $flags 1] 1]
set n1 [output_net $nand_lane1 Y eco_read_lane1_refused_n]
hook $inv_lane0 A [dict get $lane_select 0]
set l0n [output_net $inv_lane0 Y eco_read_lane0_select_n]
hook $o21ai A1 [lindex [dict get $flags 0] 2]
hook $o21ai A2 $l0n
hook $o21ai B1 $n1
set y01 [output_net $o21ai Y eco_read_lane01_refused]
hook $a21oi A1 [dict get $lane_select 2]
hook $a21oi A2 [lindex [dict get $flags 2] 1]
hook $a21oi B1 $y01
set any_n [output_net $a21oi Y eco_read_refused_n]
hook $nor A $select_n
hook $nor B $offset4
set status_select [output_net $nor Y eco_read_status_select]
hook $inv_any A $any_n
set any [output_net $inv_any Y eco_read_refused]
hook $nand_term A $status_select
hook $nand_term B $any
set term_n [output_net $nand_term Y eco_read_bit4_set_n]

# The mux passes the old bit unless the term is set, and then the select,
# which is 1 whenever the term is
hook $mux A0 $status_select
hook $mux A1 $old_bit
hook $mux S $term_n
set new_bit [output_net $mux X eco_read_bit4_next]
hook $read_flop D $new_bit

# ----------------------------------------------------------------------------
# Revision in ID bits 7:0
# ----------------------------------------------------------------------------

# The revision goes from 0x01 to 0x03: read_data[1] <= old | (global &
# offset == 0), with the offset decoded afresh from the decode registers
set offsets {}
for {set bit 0} {$bit < 6} {incr bit} {
  lappend offsets [register_net "u_host.u_registers.decode_offset\[$bit\]"]
}
set global     [register_net "u_host.u_registers.decode_global"]
set id_flop    [driver_of [register_net "u_host.u_registers.read_data\[1\]"]]
set id_old_bit [pin_net $id_flop D]
set id_point   [centre_of [list $id_flop {*}[lmap net [list $global {*}$offsets] { driver_of $net }]]]

lassign [nearest_cluster $id_point {nor2 2 nand2 2 mux2 1}] id_cluster id_distance
set nor_low  [take_spare $id_cluster nor2  "ID offset bits 1:0 zero"]
set nor_mid  [take_spare $id_cluster nor2  "ID offset bits 3:2 zero"]
set nand_low [take_spare $id_cluster nand2 "ID offset bits 3:0 not zero"]
set nand_top [take_spare $id_cluster nand2 "ID not global or offset bits 5:4 set"]
set mux      [take_spare $id_cluster mux2  "ID bit 1"]
lassign [nearest_cluster $id_point {nor2 2}] id_top_cluster id_top_distance
set nor_top  [take_spare $id_top_cluster nor2 "ID offset bits 5:4 zero"]
set nor_id   [take_spare $id_top_cluster nor2 "ID select"]

hook $nor_low A [lindex $offsets 0]
hook $nor_low B [lindex $offsets 1]
set zero_low [output_net $nor_low Y eco_id_offset_low_zero]
hook $nor_mid A [lindex $offsets 2]
hook $nor_mid B [lindex $offsets 3]
set zero_mid [output_net $nor_mid Y eco_id_offset_mid_zero]
hook $nor_top A [lindex $offsets 4]
hook $nor_top B [lindex $offsets 5]
set zero_top [output_net $nor_top Y eco_id_offset_top_zero]
hook $nand_low A $zero_low
hook $nand_low B $zero_mid
set low_n [output_net $nand_low Y eco_id_offset_low_set]
hook $nand_top A $zero_top
hook $nand_top B $global
set top_n [output_net $nand_top Y eco_id_not_selected]
hook $nor_id A $low_n
hook $nor_id B $top_n
set id_select [output_net $nor_id Y eco_id_select]

# The mux passes the old bit, or the select when it is set
hook $mux A0 $id_old_bit
hook $mux A1 $id_select
hook $mux S $id_select
set id_bit [output_net $mux X eco_id_bit1_next]
hook $id_flop D $id_bit

# ----------------------------------------------------------------------------
# Clock and reset of the flags
# ----------------------------------------------------------------------------

# Each flag takes the nearest leaf of the core clock tree that clocks the
# accumulator and has room under the fanout limit of 8
set limit 8
set leaves {}
foreach inst [$block getInsts] {
  if {![string match u_accumulator.* [$inst getName]]} continue
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
  set net [$clock getNet]
  if {[string match clknet_leaf_* [$net getName]]} { dict set leaves [$net getName] $net }
}

# The core reset tree is full at every level near the accumulator, so a spare
# buffer of the lanes' cluster becomes a new leaf, driven by the nearest net
# of the tree that has room
set reset_source {}
set pair_point [centre_of [lmap item [dict get $clusters $pair_cluster] { lindex $item 1 }]]
set job_reset  [pin_net [driver_of [lindex [dict get $lanes 0] 0]] RESET_B]
set tree [lindex [split [$job_reset getName] _] 0]_[lindex [split [$job_reset getName] _] 1]_[lindex [split [$job_reset getName] _] 2]
foreach net [$block getNets] {
  if {![string match ${tree}_* [$net getName]] || [load_count $net] >= $limit} continue
  if {[catch {driver_of $net} driver] || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} continue
  set d [distance $pair_point [inst_centre $driver]]
  if {$reset_source eq "" || $d < [lindex $reset_source 1]} { set reset_source [list $net $d] }
}
if {$reset_source eq ""} { error "ECO: no net of $tree has room" }
set reset_buffer [take_spare $pair_cluster buf "new leaf of $tree"]
hook $reset_buffer A [lindex $reset_source 0]
set flag_reset [output_net $reset_buffer X eco_job_refused_reset]

set clock_choice {}
dict for {lane item} $flags {
  set flop [lindex $item 0]
  set best {}
  dict for {name net} $leaves {
    if {[load_count $net] >= $limit} continue
    set sinks [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} continue; $iterm getInst }]
    set d [distance [inst_centre $flop] [centre_of $sinks]]
    if {$best eq "" || $d < [lindex $best 1]} { set best [list $net $d] }
  }
  if {$best eq ""} { error "ECO: no clock leaf with room for lane $lane" }
  hook $flop CLK [lindex $best 0]
  hook $flop RESET_B $flag_reset
  dict set clock_choice $lane $best
}

# Every tapped net stays within the fanout limit
foreach net [dict values $touched] {
  if {[load_count $net] > $limit} { error "ECO: [$net getName] has [load_count $net] loads" }
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Only the touched nets lose their wires; the incremental global route gives
# them guides, and the detailed route connects them among the others
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
detailed_route -output_drc $build/eco_job_refused.drc.rpt -verbose 1

# No cell may be added, so a router or antenna violation ends the stage
if {[file size $build/eco_job_refused.drc.rpt] > 0} { error "ECO: the router left violations" }
set antennas [check_antennas -report_file $build/eco_job_refused.antenna.rpt]
if {$antennas != 0} { error "ECO: $antennas antenna violations" }

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

# The spares taken, for the hand-off's spare list
set used [open $build/eco_job_refused.spares w]
dict for {name use} $taken { puts $used "$name\t$use" }
close $used

puts $report "Spare cells used"
dict for {name use} $taken {
  set inst [$block findInst $name]
  lassign [inst_centre $inst] x y
  puts $report [format "  %-32s %-16s %9s %9s  %s" $name [[$inst getMaster] getName] [um $x] [um $y] $use]
}
puts $report "Cluster of lanes 0 and 1: $pair_cluster, [um $pair_distance] um from their logic"
puts $report "Cluster of lane 2: $lane2_cluster, [um $lane2_distance] um from its logic"
puts $report "Cluster of the start check's register: $own_cluster, [um $own_distance] um from busy"
puts $report "Cluster of the read word: $read_cluster, [um $read_distance] um from its registers"
puts $report "Clusters of the revision: $id_cluster and $id_top_cluster, [um $id_distance] and [um $id_top_distance] um from its registers"
puts $report "Flag reset: [[lindex $reset_source 0] getName], [um [lindex $reset_source 1]] um away, through [$reset_buffer getName]"
dict for {lane item} $clock_choice {
  lassign $item net d
  puts $report "Clock of flop $lane: [$net getName], [load_count $net] loads, sinks [um $d] um away"
}

puts $report "\nNets touched: [dict size $touched] (loads, wire length before and after)"
foreach name [lsort [dict keys $touched]] {
  set net [dict get $touched $name]
  set wire [$net getWire]
  set length [expr {$wire eq "NULL" ? 0 : [$wire getLength]}]
  set before [expr {[dict exists $wires_before $name] && [dict get $wires_before $name] ne ""
                    ? [um [lindex [dict get $wires_before $name] 0]] : "new"}]
  puts $report [format "  %-52s %3d %9s %9s um" $name [load_count $net] $before [um $length]]
}

set moved {}
dict for {name state} [wire_state] {
  if {[dict exists $touched $name]} continue
  if {![dict exists $wires_before $name] || [dict get $wires_before $name] ne $state} { lappend moved $name }
}
puts $report "Other nets whose wires changed: [llength $moved]"
foreach name $moved {
  set wire [[$block findNet $name] getWire]
  set before [lindex [dict get $wires_before $name] 0]
  puts $report [format "  %-52s %9s %9s um" $name [expr {$before eq "" ? "none" : [um $before]}] \
    [expr {$wire eq "NULL" ? "none" : [um [$wire getLength]]}]]
}
puts $report "Nets routed again in all: [expr {[dict size $touched] + [llength $moved]}]"
puts "ECO: [dict size $touched] nets touched, [llength $moved] other nets moved by the router"

extract_parasitics -for_timing -ext_model_file $rules
puts $report "\nWorst slack (ns)   before: setup hold   after: setup hold"
set slacks_after [worst_slacks]
foreach {scene setup hold} $slacks_before {after_scene after_setup after_hold} $slacks_after {
  puts $report [format "  %-20s %8s %8s %8s %8s" $scene $setup $hold $after_setup $after_hold]
}
close $report

save_stage chip_12_job_refused
