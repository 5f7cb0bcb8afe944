# ============================================================================
# eco_final.tcl
# Extraction, reports and views of the chip after the ECO
# ============================================================================

source [file dirname [info script]]/setup.tcl
read_db $build/chip_12_job_refused.odb
set ::clock_tree_built 1
read_modes

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

write_verilog $build/scn_chip.v
write_def $build/scn_chip.def

# ----------------------------------------------------------------------------
# Extraction and timing
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/scn_chip.spef
read_spef $build/scn_chip.spef

foreach mode {func shift} {
  foreach corner $corners {
    set scene ${mode}_$corner
    report_checks -scenes $scene -path_delay max -group_path_count 3 -digits 3 > $build/eco_final.setup_$scene.rpt
    report_checks -scenes $scene -path_delay min -group_path_count 3 -digits 3 > $build/eco_final.hold_$scene.rpt
  }
}

# Paths through the new cells, at both corners of the functional mode
set eco_pins [get_pins -of_objects [get_nets eco_*]]
foreach corner $corners {
  report_checks -scenes func_$corner -path_delay max -through $eco_pins -group_path_count 10 -digits 3 \
    > $build/eco_final.eco_setup_$corner.rpt
  report_checks -scenes func_$corner -path_delay min -through $eco_pins -group_path_count 10 -digits 3 \
    > $build/eco_final.eco_hold_$corner.rpt
}

# The spare flops that the ECO took, and their clocks
set eco_flops {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match spare_*_flop_* [$inst getName]] || [string match spare_tie_* [$inst getName]]} continue
  set clock [[$inst findITerm CLK] getNet]
  if {$clock ne "NULL" && ![string match spare_tie_* [$clock getName]]} {
    dict set eco_flops [$inst getName] [$clock getName]
  }
}

# Arrival over every scene: the earliest is the fast corner's, the latest
# the slow corner's
set stream [open $build/eco_final.flops.rpt w]
puts $stream [format "%-24s %-36s %12s %12s" Flop Clock "Early (ns)" "Late (ns)"]
dict for {name clock} $eco_flops {
  set pin [get_pins $name/CLK]
  puts $stream [format "%-24s %-36s %12.3f %12.3f" $name $clock \
    [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
}
close $stream
foreach corner $corners {
  report_checks -scenes func_$corner -path_delay min_max -to [lmap name [dict keys $eco_flops] { get_pins $name/D }] \
    -format full_clock_expanded -group_path_count 8 -digits 3 > $build/eco_final.flops_$corner.rpt
}

report_worst_slack -max -digits 3 >  $build/eco_final.summary.rpt
report_worst_slack -min -digits 3 >> $build/eco_final.summary.rpt
report_tns -digits 3              >> $build/eco_final.summary.rpt
report_clock_latency -digits 3    >> $build/eco_final.summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build/eco_final.summary.rpt
