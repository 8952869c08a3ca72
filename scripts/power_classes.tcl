# Power of one window by the cause of each cell, with the names that the layout steps give
# (flow/report_cells.tcl): sourced by scripts/power_report.tcl after its own report

proc power_class {name master} {
  if {[string match clkbuf* $name]} {
    return "clock tree buffers"
  } elseif {[string match ICG* $master]} {
    return "clock gates"
  } elseif {[string match SDFH* $master]} {
    return "flops"
  } elseif {[string match fakeram* $master]} {
    return "memories (Liberty)"
  } elseif {[string match HB* $master]} {
    return "input delay cells"
  } elseif {[regexp {^hold[0-9]+$} $name]} {
    return "hold buffers"
  } elseif {[regexp {^(rebuffer|split|clone|remap)[0-9]+$} $name]} {
    return "setup repair"
  } elseif {[regexp {^(load_slew|wire|fanout|max_cap)[0-9]+$} $name]} {
    return "slew and load repair"
  } elseif {[regexp {^scan_enable_[0-9]+$} $name]} {
    return "scan enable tree"
  } elseif {[regexp {^(input|output)[0-9]+$|^scan_(in|out)_buffer_[0-9]+$} $name]} {
    return "port buffers"
  }
  return "other logic"
}

set scene [sta::cmd_scene]
set class_power {}
set class_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(FILLER|DECAP|TAPCELL)} $master]} continue
  set class [power_class [$inst getName] $master]
  set power [sta::instance_power [sta::find_instance [$inst getName]] $scene]
  if {[llength $power] != 4} {
    puts "FAIL power_classes: no power for [$inst getName]"
    exit 1
  }
  set before [expr {[dict exists $class_power $class] ? [dict get $class_power $class] : 0.0}]
  dict set class_power $class [expr {$before + [lindex $power 3]}]
  dict incr class_cells $class
}
foreach class [lsort [dict keys $class_power]] {
  puts [format "CLASS %-22s %6d cells %8.3f mW" $class [dict get $class_cells $class] [expr {1000.0 * [dict get $class_power $class]}]]
}
