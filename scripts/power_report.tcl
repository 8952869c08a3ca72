# Power of a layout at the typical corner over one testbench window

foreach name {CHECK_DEF CHECK_WORK_DIR CHECK_LIBS_TT CHECK_VCD CHECK_VCD_SCOPE CHECK_RUN TECH_LEF CELL_LEFS MACRO_LEFS PLATFORM_DIR FLOW_SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL power_report: $name is not set"
    exit 1
  }
}
set run $::env(CHECK_RUN)
foreach path [list $::env(CHECK_DEF) $::env(CHECK_VCD)] {
  if {![file exists $path]} {
    puts "FAIL power_report: no file $path"
    exit 1
  }
}

# Libraries and layout
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib $::env(CHECK_LIBS_TT) {
  read_liberty $lib
}
read_def $::env(CHECK_DEF)
set ::env(SIGNOFF_MODE) func
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# A layout whose clock root net has wires is routed
proc routed {block} {
  set net [[$block findBTerm clk_core] getNet]
  return [expr {$net ne "NULL" && [$net getWire] ne "NULL"}]
}

if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
  puts "NOTE power_report: $run, parasitics extracted ($::env(CHECK_SPEF))"
} elseif {[routed [ord::get_db_block]]} {
  set extracted_spef [file join $::env(CHECK_WORK_DIR) $run.spef]
  source scripts/extract_parasitics.tcl
  puts "NOTE power_report: $run, parasitics extracted from the routed wires with the kit's rules"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  if {[info exists ::env(CHECK_CLOCK_WIRE_LAYER)] && $::env(CHECK_CLOCK_WIRE_LAYER) ne ""} {
    set_wire_rc -clock -layer $::env(CHECK_CLOCK_WIRE_LAYER)
  }
  estimate_parasitics -placement
  puts "NOTE power_report: $run, parasitics estimated from placement"
}

# Activity
read_vcd -scope $::env(CHECK_VCD_SCOPE) $::env(CHECK_VCD)

if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  puts "NOTE power_report: bad input $::env(CHECK_CASE)"
  source $::env(CHECK_CASE)
}

# Share of register clock pins whose activity came from the simulation or the clock itself
set clock_pins [all_registers -clock_pins]
set annotated 0
foreach pin $clock_pins {
  if {[lindex [get_property $pin activity] 2] ni {propagated unknown constant default}} {
    incr annotated
  }
}
set clock_pin_count [llength $clock_pins]
if {$clock_pin_count == 0} {
  puts "FAIL power_report: no register clock pins"
  exit 1
}
puts [format "FIGURE power_${run}_annotated_clock_pins_pct %.2f" [expr {100.0 * $annotated / $clock_pin_count}]]

report_power

# Groups: total, sequential, combinational, clock, macro, pad; each internal, switching, leakage, total
set groups [sta::design_power [sta::cmd_scene]]
if {[llength $groups] != 24} {
  puts "FAIL power_report: the power report has [llength $groups] figures, not 24"
  exit 1
}
set total [lindex $groups 3]
set macro [lindex $groups 19]
set pad [lindex $groups 23]
puts [format "FIGURE power_${run}_stdcell_mw %.4f" [expr {1000.0 * ($total - $macro - $pad)}]]
puts [format "FIGURE power_${run}_sequential_mw %.4f" [expr {1000.0 * [lindex $groups 7]}]]
puts [format "FIGURE power_${run}_combinational_mw %.4f" [expr {1000.0 * [lindex $groups 11]}]]
puts [format "FIGURE power_${run}_clock_mw %.4f" [expr {1000.0 * [lindex $groups 15]}]]
puts [format "FIGURE power_${run}_macro_liberty_mw %.4f" [expr {1000.0 * $macro}]]
set index 0
foreach group {total sequential combinational clock macro pad} {
  foreach kind {internal switching leakage total} {
    puts [format "FIGURE power_${run}_${group}_${kind}_mw %.4f" [expr {1000.0 * [lindex $groups $index]}]]
    incr index
  }
}

# Power by the cause of each cell, when asked
if {[info exists ::env(POWER_CLASSES)] && $::env(POWER_CLASSES) ne ""} {
  source scripts/power_classes.tcl
}

# Chip enable of every memory, for the specification's macro power
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set pin [get_pins -quiet $name/ce_in]
  if {![llength $pin]} {
    puts "FAIL power_report: memory $name has no ce_in pin"
    exit 1
  }
  lassign [get_property $pin activity] density duty origin
  puts "MACRO $name [[$inst getMaster] getName] $duty $origin"
  # Each memory's own power by its timing view, when asked (internal, switching, leakage, total)
  if {[info exists ::env(POWER_MEMORY_POWER)] && $::env(POWER_MEMORY_POWER) ne ""} {
    report_power -instances [get_cells $name] -digits 6
  }
}

puts "DONE power_report $run"
