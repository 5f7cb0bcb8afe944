# ============================================================================
# stages.tcl
# Synthesis again, keeping its inner stages
# ============================================================================

# The flow's own script runs unchanged, with synthesize told to keep its
# stages. They guide the checker, and the netlist comes out byte for byte as
# the flow's, which the make include compares before the stages are used.
rename synthesize synthesize_plain
proc synthesize {args} {
  synthesize_plain -stages $::env(STAGES_DIR) {*}$args
}

source $::env(SYNTH_SCRIPT)
