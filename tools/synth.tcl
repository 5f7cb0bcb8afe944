# ============================================================================
# synth.tcl
# Synthesis script for both levels
# ============================================================================

set top      $::env(TOP)
set sources  $::env(RTL_FILES)
set sdc      $::env(SDC_FILE)
set netlist  $::env(NETLIST)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
if {$top eq "scn_chip"} {
  read_liberty $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
  read_liberty $platform/lib/RM_IHPSG13_1P_2048x64_c2_bm_bist_slow_1p08V_125C.lib
  read_liberty views/bondpad_70x70.lib
}

read_lef -tech    $platform/lef/sg13g2_tech.lef
read_lef -library $platform/lef/sg13g2_stdcell.lef

# Pads stand only where instantiated. The plain clock gate is barred, so every
# gate is the scan-enabled one; scan flops stay free. sighold and the second
# drive of the reset flop are left out as the kit's flow does.
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

foreach box [split [string trim $::env(BLACKBOXES)]] {
  if {$box ne ""} { read_rtl -blackbox $box }
}
read_rtl -top $top -include [file dirname [lindex $sources 0]] {*}$sources

# Registers stay as written, so the sign-off register check can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $sdc

# Pads stay even where nothing reads them yet, as the scan inputs before the
# chains are stitched. The bond pads of the supply pads have no net at all.
foreach pattern {sg13g2_IOPad* bondpad_70x70} {
  set pads [get_cells -hierarchical -quiet -filter "ref_name =~ $pattern"]
  if {[llength $pads]} { set_dont_touch $pads }
}

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

synthesize

write_netlist $netlist
report_cell_usage > [file rootname $netlist].cells.rpt
report_checks -path_count 5 > [file rootname $netlist].timing.rpt
