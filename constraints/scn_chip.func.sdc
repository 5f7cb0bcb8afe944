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

set spi_inputs [get_ports {spi_mosi spi_cs_n}]
set_input_delay -clock spi_sclk -max 40.0 $spi_inputs
set_input_delay -clock spi_sclk -min 5.0  $spi_inputs

# CS also clears the SPI shift logic, falling-edge MISO register included.
# It is released at least 10 ns before a rising edge, so the MISO register's
# first edge after the release is the falling one half a period later. The
# SPI unit testbench and the chip testbench read every register on MISO
# after such a release, which covers both exceptions below.
set_multicycle_path 2 -setup -from [get_ports spi_cs_n] -fall_to [get_clocks spi_sclk]
# Hold of the CS release stays on the falling edge before it
set_multicycle_path 1 -hold -from [get_ports spi_cs_n] -fall_to [get_clocks spi_sclk]

# CS also enters the clk domain through a two-flop synchronizer. It changes
# only while SCLK is quiet, so that path counts from the pin against clk.
set_input_delay -clock clk -max 0.0 -add_delay [get_ports spi_cs_n]
set_input_delay -clock clk -min 0.0 -add_delay [get_ports spi_cs_n]
# The SCLK-timed CS edge is no launch for the clk domain; the clk-timed one above bounds it
set_false_path -setup -from [get_clocks spi_sclk] -through [get_ports spi_cs_n] -to [get_clocks clk]
# The synchronizer takes CS at any phase of clk, so the pin has no hold
# check there. Hold repair would otherwise pad CS by the clk tree's latency,
# and the padding lands on its frame reset of the SPI registers too.
set_false_path -hold -from [get_ports spi_cs_n] -to [get_clocks clk]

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
# Scan outputs are quiet in functional mode
set_max_delay $core_period -ignore_clock_latency -to [get_ports scan_out*]
set_false_path -hold -to [get_ports scan_out*]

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
