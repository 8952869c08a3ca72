# Libraries, design and constraints for a layout session
#
# A stage that sets all_scenes before sourcing this file times both modes at both corners.

source flow/settings.tcl
source $::env(PNR_HOOKS)

set slow_libs [concat $::env(CELL_LIBS_SLOW) $::env(MACRO_LIBS)]
foreach lib $slow_libs {
  read_liberty $lib
}

# The macros have a typical view alone, which both corners share
if {[info exists all_scenes]} {
  set fast_libs [concat $::env(CELL_LIBS_FAST) $::env(MACRO_LIBS)]
  foreach lib $::env(CELL_LIBS_FAST) {
    read_liberty $lib
  }
}

if {[info exists load_db]} {
  read_db $load_db
} else {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  read_verilog $::env(SYNTH_NETLIST)
  link_design $design_top
}

# Each mode reads the one SDC under its own SIGNOFF_MODE
proc read_constraints {} {
  set stage_mode $::env(SIGNOFF_MODE)
  foreach mode $::timing_modes {
    set ::env(SIGNOFF_MODE) $mode
    read_sdc -mode $mode $::env(FLOW_SDC)
  }
  set ::env(SIGNOFF_MODE) $stage_mode
}

if {[info exists all_scenes]} {
  read_constraints
  foreach mode $timing_modes {
    define_scene ${mode}_slow -mode $mode -liberty $slow_libs
    define_scene ${mode}_fast -mode $mode -liberty $fast_libs
  }
} else {
  read_sdc $::env(FLOW_SDC)
}
source $platform_dir/setRC.tcl

# The technology LEF gives the cuts no resistance, so extraction would count every via as a short.
# Each cut layer takes the kit's own figure from its RC settings (kilohms there, ohms here).
set rc_channel [open $platform_dir/setRC.tcl]
foreach line [split [read $rc_channel] "\n"] {
  if {[regexp {set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> cut_layer kilohms]} {
    [[ord::get_db_tech] findLayer $cut_layer] setResistance [expr {$kilohms * 1000.0}]
  }
}
close $rc_channel
set_dont_use $dont_use_cells
