# Clock gating, SLVT share, utilization, insertion delay and clock slew of a layout, at one corner and mode

foreach name {CHECK_DEF CHECK_CORNER CHECK_WORK_DIR SIGNOFF_MODE TECH_LEF CELL_LEFS MACRO_LEFS PLATFORM_DIR FLOW_SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL layout_targets: $name is not set"
    exit 1
  }
}
set corner $::env(CHECK_CORNER)
if {![info exists ::env(CHECK_LIBS_$corner)] || $::env(CHECK_LIBS_$corner) eq ""} {
  puts "FAIL layout_targets: CHECK_LIBS_$corner is not set"
  exit 1
}
set mode $::env(SIGNOFF_MODE)
set scene "[string tolower $corner]_$mode"
set structure [expr {[info exists ::env(CHECK_STRUCTURE)] && $::env(CHECK_STRUCTURE)}]
set failures 0

proc verdict {name passed text} {
  if {$passed} {
    puts "PASS $name: $text"
  } else {
    puts "FAIL $name: $text"
    incr ::failures
  }
}

# Libraries and layout
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
# The first Liberty file sets the units, so the cells come before the macros
foreach lib $::env(CHECK_LIBS_$corner) {
  read_liberty $lib
}
if {![file exists $::env(CHECK_DEF)]} {
  puts "FAIL layout_targets: no layout $::env(CHECK_DEF)"
  exit 1
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Clock-path transition limits, recorded as the constraints set them
set clock_path_limits {}
rename ::sta::set_max_transition ::sta::set_max_transition_as_read
proc ::sta::set_max_transition {args} {
  if {"-clock_path" in $args} {
    lappend ::clock_path_limits $args
  }
  uplevel 1 [list ::sta::set_max_transition_as_read {*}$args]
}
catch {rename ::set_max_transition ""}
proc ::set_max_transition {args} {
  uplevel 1 [list ::sta::set_max_transition {*}$args]
}
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# A layout whose clock root net has wires is routed
proc routed {block} {
  set net [[$block findBTerm clk_core] getNet]
  return [expr {$net ne "NULL" && [$net getWire] ne "NULL"}]
}

if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
  set parasitics "extracted ($::env(CHECK_SPEF))"
} elseif {[routed $block]} {
  set extracted_spef [file join $::env(CHECK_WORK_DIR) $scene.spef]
  source scripts/extract_parasitics.tcl
  set parasitics "extracted from the routed wires with the kit's rules"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set parasitics "estimated from placement"
  # Clock wires take the layer that the clock tree is routed on, where the flow names one
  if {[info exists ::env(CHECK_CLOCK_WIRE_LAYER)] && $::env(CHECK_CLOCK_WIRE_LAYER) ne ""} {
    set_wire_rc -clock -layer $::env(CHECK_CLOCK_WIRE_LAYER)
    append parasitics ", clock wires as $::env(CHECK_CLOCK_WIRE_LAYER)"
  }
  estimate_parasitics -placement
}
puts "NOTE layout_targets: $::env(CHECK_DEF), corner $corner, mode $mode, parasitics $parasitics"

if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  puts "NOTE layout_targets: bad input $::env(CHECK_CASE)"
  source $::env(CHECK_CASE)
}

# Clock trees from the ports, through buffers, inverters and clock gates
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return ""
}

proc walk_clock {block port} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    puts "FAIL layout_targets: no net on the clock port $port"
    exit 1
  }
  set sinks {}
  set tree {}
  set others {}
  set seen {}
  set queue [list [list [$bterm getNet] 0 0]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net gated inverted
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set cell [$master getName]
      set pin "[$inst getName]/[[$iterm getMTerm] getName]"
      if {[$master isBlock]} {
        lappend sinks [list $pin $gated $inverted macro]
      } elseif {[string match ICG* $cell] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend tree $pin
        set next [output_net $inst]
        if {$next ne ""} {
          lappend queue [list $next 1 $inverted]
        }
      } elseif {[regexp {^(BUF|HB|INV)} $cell]} {
        lappend tree $pin
        set next [output_net $inst]
        if {$next ne ""} {
          lappend queue [list $next $gated [expr {$inverted ^ [string match INV* $cell]}]]
        }
      } elseif {[regexp {^(DFF|SDF|ASYNC_DFF)} $cell] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend sinks [list $pin $gated $inverted flop]
      } else {
        lappend others $pin
      }
    }
  }
  return [list $sinks $tree $others]
}

set clock_ports {clk_core clk_ring}
foreach port $clock_ports {
  lassign [walk_clock $block $port] sinks($port) tree($port) others($port)
  puts "FIGURE clock_sinks_${port} [llength $sinks($port)]"
  if {[llength $others($port)]} {
    puts "NOTE layout_targets: $port also reaches [llength $others($port)] pins that are neither tree nor register clock pins, first [lindex $others($port) 0]"
  }
}

# Structure: clock gating, SLVT share and utilization
if {$structure} {
  set gated_pins {}
  foreach port $clock_ports {
    foreach sink $sinks($port) {
      lassign $sink pin gated inverted kind
      if {$kind eq "flop"} {
        dict set gated_pins $pin $gated
      }
    }
  }
  set flops 0
  set gated_flops 0
  set unclocked 0
  set cells 0
  set slvt_cells 0
  set cell_area 0.0
  set slvt_area 0.0
  set macro_area 0.0
  set left_out 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell [$master getName]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    if {[regexp {^(FILLER|DECAP)} $cell]} {
      incr left_out
      continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^(DFF|SDF|ASYNC_DFF)} $cell]} {
      incr flops
      set pin "[$inst getName]/CLK"
      if {![dict exists $gated_pins $pin]} {
        incr unclocked
      } elseif {[dict get $gated_pins $pin]} {
        incr gated_flops
      }
    }
    if {[string match TAPCELL* $cell]} continue
    incr cells
    if {[string match *_SL $cell]} {
      incr slvt_cells
      set slvt_area [expr {$slvt_area + $area}]
    }
  }
  if {$flops == 0 || $cells == 0} {
    puts "FAIL layout_targets: the layout has no flops or no cells"
    exit 1
  }

  set gate_share [expr {100.0 * $gated_flops / $flops}]
  puts [format "FIGURE clock_gated_flops_pct %.2f" $gate_share]
  puts "FIGURE flops $flops"
  puts "FIGURE flops_gated $gated_flops"
  if {$unclocked} {
    puts "NOTE layout_targets: $unclocked flops have a clock pin that no clock port reaches through buffers, inverters and clock gates"
  }
  verdict clock_gated_flops [expr {$gate_share >= 92.0}] [format "%.2f%% of %d flops behind a clock gate, at least 92%%" $gate_share $flops]

  set slvt_share [expr {100.0 * $slvt_cells / $cells}]
  puts [format "FIGURE slvt_cells_pct %.2f" $slvt_share]
  puts [format "FIGURE slvt_area_pct %.2f" [expr {100.0 * $slvt_area / $cell_area}]]
  puts "FIGURE standard_cells $cells"
  puts "FIGURE slvt_cells $slvt_cells"
  set slvt_tree 0
  foreach port $clock_ports {
    foreach pin $tree($port) {
      if {[string match *_SL [[[$block findInst [file dirname $pin]] getMaster] getName]]} {
        incr slvt_tree
      }
    }
  }
  puts "FIGURE slvt_clock_tree_cells $slvt_tree"
  puts "NOTE layout_targets: the SLVT share counts standard-cell instances, taps, fillers and decaps aside ($left_out fillers and decaps)"
  verdict slvt_share [expr {$slvt_share <= 28.0}] [format "%.2f%% of %d standard cells are SLVT, at most 28%%" $slvt_share $cells]

  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  puts [format "FIGURE utilization_pct %.2f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
  puts [format "FIGURE core_area_um2 %.1f" $core_area]
  puts "NOTE layout_targets: utilization counts standard cells with taps and macros over the core, fillers and decaps aside"
}

# Insertion delay from the clk_core port to every register and memory clock pin
set half_period [expr {0.5 * [get_property [get_clocks clk_core] period]}]
set latency_max 0.0
set latency_sum 0.0
set latest ""
set counted 0
foreach sink $sinks(clk_core) {
  lassign $sink pin gated inverted kind
  set sta_pin [get_pins -quiet $pin]
  if {![llength $sta_pin]} {
    puts "FAIL layout_targets: the timer has no pin $pin"
    exit 1
  }
  # An inverted path brings the rising source edge as a falling one
  set edge [expr {$inverted ? "fall" : "rise"}]
  set arrival [get_property $sta_pin arrival_max_$edge]
  if {![string is double -strict $arrival]} {
    puts "FAIL layout_targets: no clock arrival at $pin"
    exit 1
  }
  set latency_sum [expr {$latency_sum + $arrival}]
  incr counted
  if {$arrival > $latency_max} {
    set latency_max $arrival
    set latest $pin
  }
}
if {$counted == 0} {
  puts "FAIL layout_targets: clk_core reaches no register or memory clock pin"
  exit 1
}
set memory_sinks [llength [lsearch -all -index 3 $sinks(clk_core) macro]]
puts "FIGURE clock_core_memory_sinks $memory_sinks"
puts [format "FIGURE clock_core_latency_max_${scene}_ps %.1f" $latency_max]
puts [format "FIGURE clock_core_latency_mean_${scene}_ps %.1f" [expr {$latency_sum / $counted}]]
puts "NOTE layout_targets: insertion delay over $counted clk_core sinks with the constraints' derates, latest $latest"
if {$corner eq "SS" && $mode eq "func"} {
  verdict clock_core_latency [expr {$latency_max <= 350.0}] [format "%.1f ps at most from clk_core to a sink at SS in func, limit 350 ps" $latency_max]
}

# Clock-pin slew against a clock-path transition limit, where the constraints set one
if {![llength $clock_path_limits]} {
  puts "NOTE clock_path_slew: $::env(FLOW_SDC) sets no set_max_transition -clock_path, so no clock-pin slew limit applies in $mode"
  puts "FIGURE clock_path_slew_limits_${scene} 0"
} else {
  set limits {}
  foreach call $clock_path_limits {
    set value ""
    set objects {}
    foreach word $call {
      if {$value eq "" && [string is double -strict $word]} {
        set value $word
      } elseif {![string match -* $word]} {
        set objects $word
      }
    }
    foreach object $objects {
      if {[catch {get_name $object} name] || ![llength [get_clocks -quiet $name]]} continue
      if {![dict exists $limits $name] || $value < [dict get $limits $name]} {
        dict set limits $name $value
      }
    }
  }
  puts "FIGURE clock_path_slew_limits_${scene} [dict size $limits]"
  if {![dict size $limits]} {
    verdict clock_path_slew 0 "set_max_transition -clock_path names no clock that the timer finds"
  }
  foreach name [dict keys $limits] {
    set limit [dict get $limits $name]
    set port [get_full_name [lindex [get_property [get_clocks $name] sources] 0]]
    if {![info exists tree($port)]} {
      verdict clock_path_slew 0 "clock $name has its source on $port, which this check does not walk"
      continue
    }
    set worst 0.0
    set worst_pin ""
    set over 0
    foreach pin [concat $tree($port) [lmap sink $sinks($port) {lindex $sink 0}]] {
      set sta_pin [get_pins $pin]
      foreach edge {rise fall} {
        set slew [get_property $sta_pin slew_max_$edge]
        if {$slew > $worst} {
          set worst $slew
          set worst_pin $pin
        }
        if {$slew > $limit} {
          incr over
        }
      }
    }
    puts [format "FIGURE clock_path_slew_max_${name}_${scene}_ps %.1f" $worst]
    verdict clock_path_slew_$name [expr {$over == 0}] [format "%d clock-pin transitions over %.1f ps, worst %.1f ps at %s" $over $limit $worst $worst_pin]
  }
}

puts "DONE layout_targets $scene, $failures failed"
if {$failures} {
  exit 1
}
