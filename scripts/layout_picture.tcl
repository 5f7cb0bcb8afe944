# ============================================================================
# layout_picture.tcl
# PNG of a placed layout from its DEF
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef

read_lef $platform/sg13g2_tech.lef
read_lef $platform/sg13g2_stdcell.lef
foreach lef [split [string trim $::env(PICTURE_LEFS)]] {
  if {$lef ne ""} { read_lef $lef }
}
read_def $::env(PICTURE_DEF)

# Supply wiring covers the whole core and would hide the cells
set hidden {}
foreach item {Nets/Power Nets/Ground} {
  lappend hidden -display_option [list $item false]
}

save_image -resolution $::env(PICTURE_RESOLUTION) {*}$hidden $::env(PICTURE_PNG)
