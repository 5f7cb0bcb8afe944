# ============================================================================
# handoff.tcl
# Netlists, parasitics, constraints and timing views for hand-off
# ============================================================================

source [file dirname [info script]]/setup.tcl

set out   $::env(HANDOFF_DIR)
set logs  $out/logs
set step  $::env(HANDOFF_STEP)
set typ   [dict get $corner_names typ]

read_db $build/$::env(HANDOFF_STAGE).odb
set ::clock_tree_built 1

# ----------------------------------------------------------------------------
# Netlists, abstract and parasitics
# ----------------------------------------------------------------------------

if {$step eq "layout"} {
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP PAD_SPACER ENDCAP_PRE ENDCAP_POST}} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $out/$level.v
  write_verilog -include_pwr_gnd $out/${level}_physical.v

  # The lane's abstract is the flow's, with its antenna areas checked
  if {$level eq "scn_chip"} {
    write_abstract_lef -bloat_occupied_layers $out/$level.lef
  }

  # The kit's rules hold a single nominal model, so they are extracted once
  # with sign-off's via resistances and give the typical SPEF
  set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
  foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  extract_parasitics -ext_model_file $rules
  write_spef $out/${level}_$typ.spef

  # Sign-off times the slow corner with 12% more capacitance and the fast
  # one with 12% less, the spread of the kit's maximum and minimum rule sets,
  # and leaves resistance alone. Only the unit line of the copy differs.
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set name   [dict get $corner_names $corner]
    set source [open $out/${level}_$typ.spef]
    set target [open $out/${level}_$name.spef w]
    set scaled 0
    while {[gets $source line] >= 0} {
      if {$line eq "*C_UNIT 1 PF"} {
        puts $target "*C_UNIT $scale PF"
        set scaled 1
        break
      }
      puts $target $line
      if {[string match "*D_NET*" $line]} break
    }
    fcopy $source $target
    close $source
    close $target
    if {!$scaled} {
      error "no *C_UNIT 1 PF line ahead of the nets in ${level}_$typ.spef"
    }
  }
}

# ----------------------------------------------------------------------------
# Constraints of one mode
# ----------------------------------------------------------------------------

# The lane's port delays count from the mean clock arrival of the routed
# tree, so the SPEF is read first and the written file holds the result
if {$step eq "mode"} {
  set mode $::env(MODE)
  set sdc  [dict get [list func $::env(SDC_FILE) shift $::env(SHIFT_SDC_FILE)] $mode]
  read_spef $out/${level}_$typ.spef
  read_sdc $sdc
  write_sdc -digits 6 $out/$level.$mode.sdc
}

# ----------------------------------------------------------------------------
# Timing view of one corner
# ----------------------------------------------------------------------------

# The board-side driver would be counted into every arc of the view, so the
# view is written from a functional SDC without it
if {$step eq "corner"} {
  set name [dict get $corner_names $corners]
  set source [open $::env(SDC_FILE)]
  set text   [read $source]
  close $source
  set filtered [open $logs/${level}_views_$name.sdc w]
  foreach line [split $text "\n"] {
    if {![string match "set_driving_cell*" [string trim $line]]} {
      puts $filtered $line
    }
  }
  close $filtered
  read_sdc $logs/${level}_views_$name.sdc
  read_spef $out/${level}_$name.spef
  write_timing_model -library_name $level $out/${level}_$name.lib
}
