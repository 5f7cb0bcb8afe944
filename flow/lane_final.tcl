# ============================================================================
# lane_final.tcl
# Extraction, reports and hand-off views of the routed lane
# ============================================================================

source [file dirname [info script]]/setup.tcl
read_db $build/lane_7_route.odb
set ::clock_tree_built 1
read_modes

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

write_verilog $build/scn_lane.v
write_def $build/scn_lane.def
write_abstract_lef -bloat_occupied_layers $build/scn_lane.lef

# The abstract gives each input's gate area on the layer where the lane's
# own wire first reaches a gate. Sign-off counts that gate at the pin on
# every layer, so the top's antenna check and repair are given it so too.
set lef [open $build/scn_lane.lef]
set text [read $lef]
close $lef
set moved [regsub -all {(ANTENNAGATEAREA [0-9.]+) LAYER \S+ ;} $text {\1 ;} text]
set lef [open $build/scn_lane.lef w]
puts -nonewline $lef $text
close $lef
puts "gate areas stated for every layer: $moved"

# ----------------------------------------------------------------------------
# Extraction and timing
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/scn_lane.spef
read_spef $build/scn_lane.spef

foreach mode {func shift} {
  foreach corner $corners {
    set scene ${mode}_$corner
    report_checks -scenes $scene -path_delay max -group_path_count 3 -digits 3 > $build/lane_final.setup_$scene.rpt
    report_checks -scenes $scene -path_delay min -group_path_count 3 -digits 3 > $build/lane_final.hold_$scene.rpt
    report_checks -scenes $scene -path_delay max -group_path_count 50 -slack_max 0 -format end -digits 3 \
      > $build/lane_final.violators_$scene.rpt
    report_checks -scenes $scene -path_delay min -group_path_count 50 -slack_max 0 -format end -digits 3 \
      >> $build/lane_final.violators_$scene.rpt
  }
}
report_worst_slack -max -digits 3 >  $build/lane_final.summary.rpt
report_worst_slack -min -digits 3 >> $build/lane_final.summary.rpt
report_tns -digits 3              >> $build/lane_final.summary.rpt
report_clock_skew -digits 3       >> $build/lane_final.summary.rpt
report_design_area                >> $build/lane_final.summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build/lane_final.summary.rpt
