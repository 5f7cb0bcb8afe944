# ============================================================================
# scn_chip.shift.sdc
# Scan shift constraints of the chip
# ============================================================================

set shift_period 40.0

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# The test clock muxes put clk on every register, so clk is the only clock
create_clock -name clk -period $shift_period [get_ports clk]

set_clock_uncertainty -setup 0.35 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift mode: the test clock muxes select clk
set_case_analysis 1 [get_ports test_mode]
# Shift mode: every chain shifts
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Derates, drivers and loads
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

set_driving_cell -lib_cell sg13g2_buf_4 [all_inputs]
# Board load of 10 pF on every output
set_load 10.0 [all_outputs]

# ----------------------------------------------------------------------------
# Ports (clk)
# ----------------------------------------------------------------------------

# Budgets are taken at the pins, so they name the clock alone.
set inputs [lsearch -all -inline -not -exact [all_inputs] [get_ports clk]]
set_input_delay  -clock clk -max 10.0 $inputs
set_input_delay  -clock clk -min 2.0  $inputs
set_output_delay -clock clk -max 10.0 [all_outputs]
set_output_delay -clock clk -min 0.0  [all_outputs]
