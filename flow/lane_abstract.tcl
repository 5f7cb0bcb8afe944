# ============================================================================
# lane_abstract.tcl
# Abstract view of the placed lane for the top
# ============================================================================

source [file dirname [info script]]/setup.tcl
load_stage lane_5_place

# The top routes Metal1 to Metal5 around the lane and lands its grid on
# TopMetal1, so every layer in use is closed over the whole block.
write_abstract_lef -bloat_occupied_layers $build/scn_lane.lef
