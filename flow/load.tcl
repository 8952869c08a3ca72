# Libraries, design and constraints for a layout session

source flow/settings.tcl

foreach lib [concat $::env(CELL_LIBS_SLOW) $::env(MACRO_LIBS)] {
  read_liberty $lib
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

read_sdc $::env(FLOW_SDC)
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
