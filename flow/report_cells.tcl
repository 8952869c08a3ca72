# Cell counts: the synthesized netlist by unit, or a layout by the cause of every cell

source flow/settings.tcl
interp recursionlimit {} 100000

set netlist_file $::env(CELLS_NETLIST)
set report_file $::env(CELLS_REPORT)
set layout_file [expr {[info exists ::env(CELLS_DB)] ? $::env(CELLS_DB) : ""}]
foreach file [concat $netlist_file $layout_file] {
  if {![file exists $file]} {
    error "report cells: no file $file"
  }
}

set units {
  u_splitter u_header_buffer u_staging u_chain_walker u_dma_writer u_scoreboard u_ring_node
  u_core_regs u_mbist
}
set writer_parts {
  u_jobs u_planner u_plans u_reader u_cutter u_records u_record_slice u_address u_end u_window
  u_rotator u_data
}

proc plain_name {inst} { string map {\\ {}} [$inst getName] }
proc master_name {inst} { [$inst getMaster] getName }
proc is_flop {master} { regexp {^(DFF|SDF|ASYNC)} $master }
proc is_clock_gate {master} { string match ICG* $master }
proc is_buffer {master} { regexp {^(BUF|HB|INV|CKINV)} $master }
proc is_tie {master} { regexp {^TIE(HI|LO)} $master }
proc is_fill {master} { regexp {^(FILLER|DECAP)} $master }

proc print_row {channel label args} {
  puts $channel [format "%-56s[string repeat { %9s} [llength $args]]" $label {*}$args]
}

proc count {counts key} {
  expr {[dict exists $counts $key] ? [dict get $counts $key] : 0}
}

proc group {number} {
  set text [string reverse $number]
  regsub -all {(\d{3})(?=\d)} $text {\1,} text
  string reverse $text
}

# Netlist by unit
# Synthesis names its registers, macros and instantiated cells by their path, so those carry
# their unit. Logic and inferred clock gates get made-up names without a path: each takes the
# unit whose named cells it drives, through other such cells, and where that is not one unit,
# the unit that drives it. What neither settles is counted as shared.

proc unit_of_name {name} {
  if {[string first . $name] < 0} {
    return ""
  }
  if {[regexp {^u_dma_writer\.(u_[a-z_]+)\.} $name -> part] && $part in $::writer_parts} {
    return u_dma_writer.$part
  }
  set first [lindex [split $name .] 0]
  if {$first in $::units} {
    return $first
  }
  return top
}

# Units reached through the outputs (loads) or the inputs (drivers) of a cell
proc reached_units {inst direction} {
  upvar #0 reached_$direction memo
  if {[info exists memo($inst)]} {
    return $memo($inst)
  }
  set memo($inst) {}
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$iterm isOutputSignal] != ($direction eq "loads")} continue
    if {[llength [$net getBTerms]]} {
      dict set found ports 1
    }
    foreach other [$net getITerms] {
      if {[$other isOutputSignal] == ($direction eq "loads")} continue
      set other_inst [$other getInst]
      set unit [unit_of_name [plain_name $other_inst]]
      if {$unit eq ""} {
        foreach reached [reached_units $other_inst $direction] {
          dict set found $reached 1
        }
      } else {
        dict set found $unit 1
      }
    }
  }
  set memo($inst) [dict keys $found]
}

proc attributed_unit {inst} {
  set loads [lsearch -all -inline -not -regexp [reached_units $inst loads] {^(top|ports)$}]
  if {[llength $loads] == 1} {
    return [list [lindex $loads 0] loads]
  }
  set drivers [lsearch -all -inline -not -regexp [reached_units $inst drivers] {^(top|ports)$}]
  if {[llength $loads] == 0} {
    if {[llength $drivers] == 1} {
      return [list [lindex $drivers 0] drivers]
    }
    return {top loads}
  }
  set common [lmap unit $drivers { expr {$unit in $loads ? $unit : [continue]} }]
  if {[llength $common] == 1} {
    return [list [lindex $common 0] drivers]
  }
  return {shared none}
}

proc store_of {name} {
  regsub {\$_.*$} $name {} name
  regsub {(\[[0-9]+\])+$} $name {} name
  return $name
}

proc report_netlist {channel} {
  set block [ord::get_db_block]
  set counts {}
  set stores {}
  set methods {}
  set macros {}
  foreach inst [$block getInsts] {
    set master [master_name $inst]
    set name [plain_name $inst]
    if {[[$inst getMaster] isBlock]} {
      dict incr macros [unit_of_name $name]
      continue
    }
    set unit [unit_of_name $name]
    set method name
    if {$unit eq ""} {
      lassign [attributed_unit $inst] unit method
    }
    dict incr methods $method
    dict incr counts "$unit cells"
    if {[is_flop $master]} {
      dict incr counts "$unit flops"
      dict incr stores [store_of $name]
    } elseif {[is_clock_gate $master]} {
      dict incr counts "$unit gates"
    } elseif {[is_buffer $master]} {
      dict incr counts "$unit buffers"
    }
  }

  set rows {}
  foreach unit $::units {
    lappend rows $unit
    if {$unit eq "u_dma_writer"} {
      foreach part $::writer_parts {
        lappend rows u_dma_writer.$part
      }
    }
  }
  lappend rows top shared

  puts $channel "Standard cells of the synthesized netlist $::netlist_file by unit"
  puts $channel "(u_dma_writer alone: the writer's own registers and logic outside its sub-units)\n"
  print_row $channel unit cells flops "clk gates" "buf, inv" "other" macros
  set totals {}
  foreach unit $rows {
    set row {}
    foreach column {cells flops gates buffers} {
      set value [count $counts "$unit $column"]
      lappend row $value
      dict incr totals $column $value
    }
    lappend row [expr {[lindex $row 0] - [lindex $row 1] - [lindex $row 2] - [lindex $row 3]}]
    set macro_count [count $macros $unit]
    lappend row $macro_count
    dict incr totals macros $macro_count
    print_row $channel $unit {*}[lmap value $row {group $value}]
  }
  set row [lmap column {cells flops gates buffers} {dict get $totals $column}]
  lappend row [expr {[lindex $row 0] - [lindex $row 1] - [lindex $row 2] - [lindex $row 3]}] [dict get $totals macros]
  print_row $channel total {*}[lmap value $row {group $value}]

  puts $channel "\nUnit of each cell: [group [count $methods name]] by its name, [group [count $methods loads]] by the cells it drives,"
  puts $channel "[group [count $methods drivers]] by the cells that drive it, [group [count $methods none]] shared"

  puts $channel "\nLargest register groups (flops)\n"
  set names [lsort -command {apply {{a b} {
    upvar 1 stores stores
    expr {[dict get $stores $b] - [dict get $stores $a]}
  }}} [dict keys $stores]]
  foreach name [lrange $names 0 39] {
    puts $channel [format "%8s  %s" [group [dict get $stores $name]] $name]
  }
  puts "Netlist: [group [dict get $totals cells]] standard cells, [group [dict get $totals flops]] flops, [group [dict get $totals macros]] macros"
}

# Layout by cause
# Every cell whose name is in the synthesized netlist came from synthesis. The flow's own cells
# are known by the names that its steps give them:
#   inputN, outputN       buffer_ports (place.tcl)
#   scan_in_buffer_N, scan_out_buffer_N   the scan port buffers (scan_stitch.tcl)
#   clkbuf_*              clock tree buffers (cts.tcl)
#   scan_enable_N         the scan enable tree (scan_enable_tree.tcl)
#   holdN                 hold repair (cts.tcl, route.tcl, eco.tcl)
#   rebufferN, splitN, cloneN, remapN   setup repair: buffers and inverter pairs, split loads,
#                         gate copies and rebuilt logic
#   load_slewN, wireN, fanoutN, max_capN   slew, capacitance and fanout repair
#   NAME_N on a tie cell  copies of a synthesized tie cell made when repair splits its loads
# Taps and end caps are placed by tapcell (floorplan.tcl), fill by filler_placement.

proc netlist_masters {file} {
  set masters {}
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s+([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s+\($} $line -> master name]} {
      dict set masters [string map {\\ {}} $name] $master
    }
  }
  close $channel
  return $masters
}

# Function, drive and threshold of a kit cell name, such as BUFx12f_ASAP7_75t_SL
proc cell_parts {master} {
  if {[regexp {^(.+?)x([0-9]*p?[0-9]+[A-Za-z]*)_ASAP7_75t_([A-Z]+)$} $master -> function drive threshold]} {
    return [list $function $drive $threshold]
  }
  return [list $master "" ""]
}

proc repair_kind {name master} {
  if {[regexp {^(rebuffer|split)[0-9]+$} $name]} {
    return [expr {[string match INV* $master] ? "setup repair inverters" : "setup repair buffers"}]
  }
  if {[regexp {^clone[0-9]+$} $name]} {
    return "setup repair gate copies"
  }
  if {[regexp {^remap[0-9]+$} $name]} {
    return "setup repair rebuilt logic"
  }
  if {[regexp {^(load_slew|wire|fanout|max_cap)[0-9]+$} $name]} {
    return "slew and load repair buffers"
  }
  return ""
}

# A repair cell on the scan enable or test mode tree, found through the buffers before it
proc test_tree {inst} {
  upvar #0 test_tree_memo memo
  if {[info exists memo($inst)]} {
    return $memo($inst)
  }
  set memo($inst) 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    if {[$net getSigType] in {POWER GROUND}} continue
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] in {scan_en test_mode}} {
        set memo($inst) 1
      }
    }
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      set driver_inst [$driver getInst]
      if {[is_buffer [master_name $driver_inst]] && [test_tree $driver_inst]} {
        set memo($inst) 1
      }
    }
  }
  return $memo($inst)
}

# Sinks at the end of a hold buffer's chain: a macro input, a flop's data or scan input, a
# clock gate, a port or other logic
proc hold_sinks {inst} {
  set sinks {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    if {[llength [$net getBTerms]]} {
      dict set sinks port 1
    }
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} continue
      set load_inst [$load getInst]
      set master [master_name $load_inst]
      if {[regexp {^hold[0-9]+$} [plain_name $load_inst]]} {
        foreach sink [hold_sinks $load_inst] {
          dict set sinks $sink 1
        }
      } elseif {[[$load_inst getMaster] isBlock]} {
        dict set sinks "macro [$load_inst getName]/[[$load getMTerm] getName]" 1
      } elseif {[is_flop $master]} {
        dict set sinks flop 1
      } elseif {[is_clock_gate $master]} {
        dict set sinks gate 1
      } else {
        dict set sinks logic 1
      }
    }
  }
  dict keys $sinks
}

# Register, macro, clock gate and port inputs that a cell reaches through logic
proc end_kinds {inst} {
  upvar #0 end_kinds_memo memo
  if {[info exists memo($inst)]} {
    return $memo($inst)
  }
  set memo($inst) {}
  set kinds {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    if {[llength [$net getBTerms]]} {
      dict set kinds port 1
    }
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} continue
      set load_inst [$load getInst]
      set master [master_name $load_inst]
      if {[[$load_inst getMaster] isBlock]} {
        dict set kinds macro 1
      } elseif {[is_flop $master]} {
        dict set kinds flop 1
      } elseif {[is_clock_gate $master]} {
        dict set kinds gate 1
      } else {
        foreach kind [end_kinds $load_inst] {
          dict set kinds $kind 1
        }
      }
    }
  }
  set memo($inst) [dict keys $kinds]
}

proc hold_kind {inst} {
  set sinks [hold_sinks $inst]
  set macro_pins [lsearch -all -inline -glob $sinks {macro *}]
  foreach pin $macro_pins {
    dict set ::hold_macro_pins [lindex $pin 1] 1
  }
  if {[llength $macro_pins]} {
    return "hold buffers at macro inputs"
  }
  foreach {sink kind} {flop "flop data and scan inputs" gate "clock gate enables" port "output ports"} {
    if {$sink in $sinks} {
      return "hold buffers at $kind"
    }
  }
  if {"logic" ni $sinks} {
    return "hold buffers without a load"
  }

  # A buffer before logic counts by what that logic leads to, such as the BIST input
  # multiplexers in front of every macro pin
  set ends [end_kinds $inst]
  foreach {end kind} {macro "macro inputs" flop flops gate "clock gates" port "output ports"} {
    if {$end in $ends} {
      return "hold buffers in logic before $kind"
    }
  }
  return "hold buffers without a load"
}

# A spare cell is in use when its output drives a load
proc spare_in_use {inst} {
  if {[is_tie [master_name $inst]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
        return 1
      }
    }
  }
  return 0
}

proc report_layout {channel} {
  set block [ord::get_db_block]
  set synthesized [netlist_masters $::netlist_file]
  set ::hold_macro_pins {}
  set ::changed_functions {}
  set counts {}
  set present {}
  set unclassified {}
  foreach inst [$block getInsts] {
    set name [plain_name $inst]
    set master [master_name $inst]
    set kind ""
    if {[[$inst getMaster] isBlock]} {
      set kind macros
      dict set present $name 1
    } elseif {$master eq $::tap_cell} {
      set kind [expr {[string match PHY_EDGE_ROW* $name] ? "end caps" : "taps"}]
    } elseif {[is_fill $master]} {
      set kind fill
    } elseif {[regexp {^spare_g[0-9]+_} $name]} {
      set kind [expr {[spare_in_use $inst] ? "spare cells used by an ECO" : "spare cells"}]
    } elseif {[dict exists $synthesized $name]} {
      dict set present $name 1
      set before [dict get $synthesized $name]
      set kind "kept from synthesis"
      if {$before ne $master} {
        lassign [cell_parts $before] before_function before_drive
        lassign [cell_parts $master] after_function after_drive
        if {[string match DFFHQN* $before] && [string match SDFH* $master]} {
          dict incr counts "  swapped to scan flops"
        } elseif {$before_function ne $after_function} {
          dict incr counts "  changed to another function"
          lappend ::changed_functions "$name $before $master"
        } elseif {$before_drive ne $after_drive} {
          dict incr counts "  resized"
        } else {
          dict incr counts "  moved to another threshold"
        }
      }
    } elseif {[regexp {^(input|output)[0-9]+$|^scan_(in|out)_buffer_[0-9]+$} $name]} {
      set kind "port buffers"
    } elseif {[string match clkbuf_* $name]} {
      set kind "clock tree buffers"
    } elseif {[regexp {^scan_enable_[0-9]+$} $name]} {
      set kind "scan enable and test mode tree buffers"
    } elseif {[regexp {^hold[0-9]+$} $name]} {
      set kind [hold_kind $inst]
    } elseif {[set repair [repair_kind $name $master]] ne ""} {
      set kind [expr {[test_tree $inst] ? "scan enable and test mode tree buffers" : $repair}]
    } elseif {[is_tie $master] && [regexp {^(.*)_[0-9]+$} $name -> original] && [dict exists $synthesized $original]} {
      set kind "tie cell copies"
    } else {
      set kind unclassified
      lappend unclassified "$name ($master)"
    }
    dict incr counts $kind
  }

  # Synthesized cells that the layout took out
  set removed {}
  dict for {name master} $synthesized {
    if {[dict exists $present $name]} continue
    if {[is_tie $master]} {
      dict incr removed "tie cells"
    } elseif {[is_buffer $master]} {
      dict incr removed "buffers and inverters"
    } else {
      dict incr removed "other logic"
    }
  }
  set removed_total [tcl::mathop::+ 0 {*}[dict values $removed]]

  set inserted {
    "port buffers" "tie cell copies" "clock tree buffers" "hold buffers at macro inputs"
    "hold buffers in logic before macro inputs" "hold buffers at flop data and scan inputs"
    "hold buffers in logic before flops" "hold buffers at clock gate enables"
    "hold buffers in logic before clock gates" "hold buffers at output ports"
    "hold buffers in logic before output ports" "hold buffers without a load"
    "setup repair buffers" "setup repair inverters" "setup repair gate copies" "setup repair rebuilt logic"
    "slew and load repair buffers" "scan enable and test mode tree buffers" "spare cells used by an ECO"
    unclassified
  }

  puts $channel "Placed cells of $::layout_file against the synthesized netlist $::netlist_file\n"
  set synthesized_cells [expr {[dict size $synthesized] - [count $counts macros]}]
  print_row $channel "" cells
  print_row $channel "synthesized standard cells" [group $synthesized_cells]
  foreach kind [lsort [dict keys $removed]] {
    print_row $channel "  taken out by the layout: $kind" -[group [dict get $removed $kind]]
  }
  set kept [count $counts "kept from synthesis"]
  print_row $channel "kept from synthesis" [group $kept]
  foreach kind {"  swapped to scan flops" "  resized" "  moved to another threshold" "  changed to another function"} {
    print_row $channel "$kind (counted above)" [group [count $counts $kind]]
  }
  set added 0
  foreach kind $inserted {
    print_row $channel "added: $kind" [group [count $counts $kind]]
    incr added [count $counts $kind]
  }
  set placed [expr {$kept + $added}]
  print_row $channel "placed cells, taps and fill left out" [group $placed]
  set spares [count $counts "spare cells"]
  print_row $channel "spare cells not in use, outside the count above" [group $spares]
  print_row $channel "placed cells with the spare cells" [group [expr {$placed + $spares}]]
  foreach kind {taps "end caps" fill macros} {
    print_row $channel "not counted: $kind" [group [count $counts $kind]]
  }
  set hold_pins [dict size $::hold_macro_pins]
  set hold_macro [count $counts "hold buffers at macro inputs"]
  puts $channel [format "\nHold buffers at macro inputs: %s on %s macro input pins, %.1f a pin" \
    [group $hold_macro] [group $hold_pins] [expr {$hold_pins ? double($hold_macro) / $hold_pins : 0.0}]]
  foreach cell $::changed_functions {
    puts $channel "changed function: $cell"
  }
  foreach cell [lrange $unclassified 0 19] {
    puts $channel "unclassified: $cell"
  }
  if {$synthesized_cells - $removed_total != $kept} {
    error "report cells: [group $synthesized_cells] synthesized, [group $removed_total] taken out, but [group $kept] kept"
  }
  puts "Layout: [group $placed] placed cells, [group $kept] kept from synthesis, [group $added] added, [group $removed_total] taken out"
  return [llength $unclassified]
}

# Design
if {$layout_file ne ""} {
  read_db $layout_file
} else {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  read_verilog $netlist_file
  link_design $design_top
}

file mkdir [file dirname $report_file]
set channel [open $report_file w]
if {$layout_file ne ""} {
  set unclassified [report_layout $channel]
} else {
  report_netlist $channel
  set unclassified 0
}
close $channel

# A cell of a kind that the names above do not cover leaves the table incomplete
if {$unclassified} {
  error "report cells: $unclassified cells of no known cause, listed in $report_file"
}
