# ============================================================================
# placed_views.tcl
# Netlist and estimated parasitics of a placed layout
# ============================================================================

# These views stand in for the routed netlist and the extracted SPEF until
# they exist. The wires are estimated from placement with the platform's
# layer values, so the timing they give is no sign-off figure.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set def      $::env(VIEW_DEF)
set netlist  $::env(VIEW_NETLIST)
set spef     $::env(VIEW_SPEF)
foreach path [list $def {*}$::env(VIEW_LEFS)] {
  if {![file isfile $path]} { error "no file $path" }
}
file mkdir [file dirname $netlist] [file dirname $spef]

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef $::env(VIEW_LEFS) { read_lef $lef }
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_def $def

source $platform/setRC.tcl
estimate_parasitics -placement -spef_file $spef
write_verilog $netlist
