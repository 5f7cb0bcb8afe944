# ============================================================================
# chip_tapcell.tcl
# Rows cut around the macros
# ============================================================================

source [file dirname [info script]]/setup.tcl
load_stage chip_3_macros

# The kit's cells carry their own well ties, so no tap cells are inserted.
# Rows are cut 10 um clear of every bank and lane, which keeps cells out of
# the macros' edges and leaves the channels whole.
cut_rows -halo_width_x 10.0 -halo_width_y 10.0 -row_min_width 20.0

save_stage chip_4_tapcell
