# ============================================================================
# scn_lane.shift.sdc
# Scan shift constraints of the lane
# ============================================================================

source /opt/signoff/sdc.tcl

set shift_period 40.0

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

create_clock -name clk -period $shift_period [get_ports clk]

set_clock_uncertainty -setup 0.35 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift mode: clock gates open for scan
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

set inputs [lsearch -all -inline -not -exact [all_inputs] [get_ports clk]]

set_driving_cell -lib_cell sg13g2_buf_4 [all_inputs]
set_load 0.05 [all_outputs]

# ----------------------------------------------------------------------------
# Ports (clk)
# ----------------------------------------------------------------------------

set outside [at_mean_arrival clk]
set_input_delay  {*}$outside -max 10.0 $inputs
set_input_delay  {*}$outside -min 2.0  $inputs
set_output_delay {*}$outside -max 10.0 [all_outputs]
set_output_delay {*}$outside -min 0.0  [all_outputs]
