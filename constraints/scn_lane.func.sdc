# ============================================================================
# scn_lane.func.sdc
# Functional-mode constraints of the lane
# ============================================================================

source /opt/signoff/sdc.tcl

set core_period 11.428

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

create_clock -name clk -period $core_period [get_ports clk]

set_clock_uncertainty -setup 0.35 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional mode: clock gates pass their enables
set_case_analysis 0 [get_ports test_mode]
# Functional mode: scan shift disabled
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Derates, drivers and loads
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

set data_inputs [get_ports {in_* cfg_valid cfg_addr* cfg_data* adj_*}]
set data_outputs [get_ports {out_* cfg_freq* cfg_control*}]

set_driving_cell -lib_cell sg13g2_buf_4 [all_inputs]
set_load 0.05 [all_outputs]

# ----------------------------------------------------------------------------
# Stream, configuration and adjustment ports (clk)
# ----------------------------------------------------------------------------

# Every lane port is registered at the edge, so the top's route of up to
# 3.5 mm to the hub gets 60% of the period on each side.
set outside [at_mean_arrival clk]
set_input_delay  {*}$outside -max 6.857 $data_inputs
set_input_delay  {*}$outside -min 0.5   $data_inputs
set_output_delay {*}$outside -max 6.857 $data_outputs
set_output_delay {*}$outside -min 0.0   $data_outputs

# ----------------------------------------------------------------------------
# Reset and scan
# ----------------------------------------------------------------------------

# The reset is released synchronously at the top, so it takes a budget like the data
set_input_delay {*}$outside -max 6.857 [get_ports rst_n]
set_input_delay {*}$outside -min 0.5   [get_ports rst_n]

# Scan pins are quiet in functional mode but keep the data budget, so that
# the chain's first and last flops stay at the edge
set_input_delay  {*}$outside -max 6.857 [get_ports scan_in]
set_input_delay  {*}$outside -min 0.5   [get_ports scan_in]
set_output_delay {*}$outside -max 6.857 [get_ports scan_out]
set_output_delay {*}$outside -min 0.0   [get_ports scan_out]
