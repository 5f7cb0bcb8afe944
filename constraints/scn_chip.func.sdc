# ============================================================================
# scn_chip.func.sdc
# Functional-mode constraints of the chip
# ============================================================================

set core_period   11.428
set sample_period 130.2
set spi_period    50.0

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk      -period $core_period   [get_ports clk]
create_clock -name rx0_dclk -period $sample_period [get_ports rx0_dclk]
create_clock -name rx1_dclk -period $sample_period [get_ports rx1_dclk]
create_clock -name spi_sclk -period $spi_period    [get_ports spi_sclk]

set_clock_uncertainty -setup 0.35 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional mode: the test clock muxes pass the sample and SPI clocks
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

set_driving_cell -lib_cell sg13g2_buf_4 [all_inputs]
# Board load of 10 pF on every output
set_load 10.0 [all_outputs]

# ----------------------------------------------------------------------------
# Sample ports (rx0, rx1)
# ----------------------------------------------------------------------------

# Budgets are taken at the pins, so they name the clock alone.
foreach port {rx0 rx1} {
  set inputs [get_ports [list ${port}_data* ${port}_frame]]
  set_input_delay -clock ${port}_dclk -max 57.1 $inputs
  set_input_delay -clock ${port}_dclk -min 5.0  $inputs
  set_input_delay -clock ${port}_dclk -clock_fall -max 57.1 -add_delay $inputs
  set_input_delay -clock ${port}_dclk -clock_fall -min 5.0  -add_delay $inputs
}

# ----------------------------------------------------------------------------
# SPI (spi_sclk)
# ----------------------------------------------------------------------------

set_input_delay -clock spi_sclk -max 40.0 [get_ports spi_mosi]
set_input_delay -clock spi_sclk -min 5.0  [get_ports spi_mosi]

set cs_sync_input   [get_pins {u_host.u_pin_sync.meta[0]*/D}]
set cs_frame_resets [get_pins {
  u_host.u_spi_slave.bit_count*/RESET_B   u_host.u_spi_slave.shift*/RESET_B
  u_host.u_spi_slave.write_frame*/RESET_B u_host.u_spi_slave.miso_shift*/RESET_B
}]

# CS enters clk through the synchronizer u_host.u_pin_sync and clears the SPI
# frame registers through their asynchronous resets. It is an asynchronous
# pin, bounded to both by one core period with no hold check, since the
# host's CS setup and hold keep its edges clear of SCLK. The zero delay
# against clk only gives its paths a launch point.
set_input_delay -clock clk 0.0 [get_ports spi_cs_n]
set_max_delay $core_period -ignore_clock_latency -from [get_ports spi_cs_n] \
  -to [concat $cs_sync_input $cs_frame_resets]
set_false_path -hold -from [get_ports spi_cs_n]

# MISO leaves on the falling edge and is checked at the next rising edge
set_output_delay -clock spi_sclk -max 5.0 [get_ports spi_miso]
set_output_delay -clock spi_sclk -min 0.0 [get_ports spi_miso]

# ----------------------------------------------------------------------------
# Asynchronous pins (clk domain)
# ----------------------------------------------------------------------------

set async_inputs  [get_ports {rst_n gps_pps}]
set async_outputs [get_ports {irq* frame_out}]

# Reset and PPS are synchronized inside, so they get one core period and no
# hold check. The zero delay against clk only gives their paths a launch
# point, and the bound replaces the setup check.
set_input_delay -clock clk 0.0 $async_inputs
set_max_delay $core_period -ignore_clock_latency -from $async_inputs
set_false_path -hold -from $async_inputs

# Interrupts and the frame strobe are levels read by the board at any time
set_max_delay $core_period -ignore_clock_latency -to $async_outputs
set_false_path -hold -to $async_outputs

# Scan pins are quiet in functional mode, so they are bounded like
# asynchronous pins, with a zero delay against clk as their launch point
set_input_delay -clock clk 0.0 [get_ports scan_in*]
set_max_delay $core_period -ignore_clock_latency -from [get_ports scan_in*]
set_false_path -hold -from [get_ports scan_in*]
# The scan outputs need no bound: their gates hold them low while test_mode
# is low, so no functional path reaches them

# ----------------------------------------------------------------------------
# Clock crossings
# ----------------------------------------------------------------------------

# The four clocks are asynchronous. The groups keep their paths timed, so
# that every crossing, each through a synchronizer or a Gray-coded pointer,
# keeps the bound of one core period below.
set_clock_groups -name asynchronous_clocks -asynchronous -allow_paths \
  -group clk -group rx0_dclk -group rx1_dclk -group spi_sclk

foreach launch {clk rx0_dclk rx1_dclk spi_sclk} {
  foreach capture {clk rx0_dclk rx1_dclk spi_sclk} {
    if {$launch eq $capture} continue
    # Crossing from $launch to $capture, bounded and without hold
    set_max_delay $core_period -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
    set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
  }
}
