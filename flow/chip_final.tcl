# ============================================================================
# chip_final.tcl
# Extraction, reports and hand-off views of the routed chip
# ============================================================================

source [file dirname [info script]]/setup.tcl
read_db $build/chip_11_electrical.odb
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
    report_checks -scenes $scene -path_delay max -group_path_count 3 -digits 3 > $build/chip_final.setup_$scene.rpt
    report_checks -scenes $scene -path_delay min -group_path_count 3 -digits 3 > $build/chip_final.hold_$scene.rpt
    report_checks -scenes $scene -path_delay max -group_path_count 50 -slack_max 0 -format end -digits 3 \
      > $build/chip_final.violators_$scene.rpt
    report_checks -scenes $scene -path_delay min -group_path_count 50 -slack_max 0 -format end -digits 3 \
      >> $build/chip_final.violators_$scene.rpt
  }
}
report_worst_slack -max -digits 3 >  $build/chip_final.summary.rpt
report_worst_slack -min -digits 3 >> $build/chip_final.summary.rpt
report_tns -digits 3              >> $build/chip_final.summary.rpt
report_clock_latency -digits 3    >> $build/chip_final.summary.rpt
report_design_area                >> $build/chip_final.summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build/chip_final.summary.rpt
