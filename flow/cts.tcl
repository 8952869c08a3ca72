# Clock tree, then setup and hold repair in both modes at both corners

set load_db $::env(FLOW_DIR)/place.odb
set all_scenes 1
source flow/load.tcl

set block [ord::get_db_block]
proc to_um {value} { ord::dbu_to_microns $value }
proc to_dbu {value} { ord::microns_to_dbu $value }

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_trunk_layers
set_wire_rc -clock -layer $clock_wire_layer

# Root point in the middle of the logic band, below the core clock pin
set core [$block getCoreArea]
set south_top [$core yMin]
set north_bottom [$core yMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box yMin] <= [$core yMin]} {
    set south_top [expr {max($south_top, [$box yMax])}]
  } elseif {[$box yMin] < $north_bottom} {
    set north_bottom [$box yMin]
  }
}
set clock_pin [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set root_x [expr {([$clock_pin xMin] + [$clock_pin xMax]) / 2}]
set root_y [expr {($south_top + $north_bottom) / 2}]
puts [format "Clock root point: %.1f %.1f um" [to_um $root_x] [to_um $root_y]]

# Unit gates beside the root, and every clock gate in SLVT, which placement kept for the tree
unset_dont_use [get_lib_cells */ICG*_ASAP7_75t_SL]
set unit_gates {}
set memory_gates {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^ICG(x[0-9]+[A-Za-z0-9]*)_ASAP7_75t_[A-Z]+$} $master -> drive]} continue
  set output_net [[$inst findITerm GCLK] getNet]
  set memory_clock ""
  foreach iterm [$output_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set memory_clock $iterm
    }
  }
  if {[regexp $unit_gate_pattern [$inst getName]]} {
    replace_cell [$inst getName] $unit_gate_master
    $inst setLocation $root_x $root_y
    lappend unit_gates [$inst getName]
  } elseif {$memory_clock ne ""} {
    # A memory's gate stands at its clock pin and drives it alone
    replace_cell [$inst getName] $memory_gate_master
    set pin [$memory_clock getBBox]
    $inst setLocation [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {([$pin yMin] + [$pin yMax]) / 2}]
    lappend memory_gates [$inst getName]
  } else {
    replace_cell [$inst getName] ICG${drive}_ASAP7_75t_SL
  }
}
puts "Clock gates: [llength $unit_gates] unit gates at the root point, [llength $memory_gates] memory gates at their pins"
detailed_placement

# Memory clock pins come off before the tree and go back on after, so that the tree builder
# balances the registers alone and each memory hangs on its own gate in the register tree
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm clk]
  dict set macro_clocks [$inst getName] [$iterm getNet]
  $iterm disconnect
}

clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -apply_ndr none

foreach {name net} $macro_clocks {
  [[$block findInst $name] findITerm clk] connect $net
}

# Memory gates move up the tree
# The tree builder clocks a memory gate with the registers, and the gate with the memory's clock
# pin then adds about 50 ps, while a memory input needs 50 ps of hold. Each memory gate moves up
# memory_clock_levels buffers, so that the memory is clocked with the registers that launch into it.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
foreach name $memory_gates {
  set clock_input [[$block findInst $name] findITerm CLK]
  for {set level 0} {$level < $memory_clock_levels} {incr level} {
    set leaf_net [$clock_input getNet]
    set driver [net_driver $leaf_net]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
    $clock_input disconnect
    $clock_input connect [[[$driver getInst] findITerm A] getNet]
    if {[llength [$leaf_net getITerms]] == 1} {
      odb::dbInst_destroy [$driver getInst]
      odb::dbNet_destroy $leaf_net
    }
  }
}

source flow/scan_order.tcl

# Trunk nets get their own routing rule
proc clock_sink_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(SDFH|DFF|ASYNC)} [$master getName]]} {
      incr count
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        incr count [clock_sink_count [$output getNet]]
      }
    }
  }
  return $count
}
create_ndr -name clock_trunk {*}$clock_trunk_rule
set trunk_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  if {[clock_sink_count $net] > $clock_trunk_sinks} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunk_nets
  }
}
puts "Clock trunk: $trunk_nets nets with the double rule"

# Clock buffers over the M5 strap pairs
# A tree buffer draws more current than any other cell, through the thin M1 and M2 rails to the
# nearest via stacks at the M5 straps. Each buffer moves along its row, by at most half the strap
# pitch, to stand across a VDD and VSS strap pair, and stays there while the rest is legalized.
if {$clock_buffers_on_straps} {
  foreach net_name {VDD VSS} {
    set centres($net_name) {}
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} continue
        lappend centres($net_name) [expr {([$box xMin] + [$box xMax]) / 2}]
      }
    }
    set centres($net_name) [lsort -integer -unique $centres($net_name)]
  }
  set pair_gap [expr {[to_dbu [dict get $m5_strap spacing]] + [to_dbu [dict get $m5_strap width]]}]
  set pair_centres {}
  foreach power $centres(VDD) {
    foreach ground $centres(VSS) {
      if {abs($ground - $power) == $pair_gap} {
        lappend pair_centres [expr {($power + $ground) / 2}]
      }
    }
  }
  set pair_centres [lsort -integer -unique $pair_centres]
  if {![llength $pair_centres]} {
    error "cts: no M5 straps of VDD to put the clock buffers on"
  }
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set core_left [[$block getCoreArea] xMin]
  set row_spans {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set fixed_spans {}
  foreach other [$block getInsts] {
    if {[$other getPlacementStatus] ne "FIRM" && ![$other isFixed]} continue
    if {[[$other getMaster] isBlock]} continue
    set box [$other getBBox]
    dict lappend fixed_spans [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set taken {}
  set moved 0
  set kept 0
  set held {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni $clock_buffers} continue
    lassign [$inst getLocation] x y
    set width [[$inst getMaster] getWidth]
    set centre [expr {$x + $width / 2}]
    set nearest [lsort -integer -index 1 [lmap pair $pair_centres {list $pair [expr {abs($pair - $centre)}]}]]
    set placed 0
    foreach candidate [lrange $nearest 0 1] {
      lassign $candidate pair distance
      set left [expr {$core_left + round(double($pair - $width / 2 - $core_left) / $site_width) * $site_width}]
      if {[dict exists $taken "$y $pair"]} continue
      set inside 0
      foreach span [expr {[dict exists $row_spans $y] ? [dict get $row_spans $y] : {}}] {
        if {$left >= [lindex $span 0] && $left + $width <= [lindex $span 1]} {
          set inside 1
        }
      }
      if {!$inside} continue
      foreach span [expr {[dict exists $fixed_spans $y] ? [dict get $fixed_spans $y] : {}}] {
        if {$left < [lindex $span 1] && $left + $width > [lindex $span 0]} {
          set inside 0
        }
      }
      if {!$inside} continue
      $inst setLocation $left $y
      dict set taken "$y $pair" 1
      $inst setPlacementStatus FIRM
      lappend held $inst
      incr moved
      set placed 1
      break
    }
    if {!$placed} {
      incr kept
    }
  }
  puts "Clock buffers: $moved over an M5 strap pair, $kept left where they were"
}

detailed_placement
if {$clock_buffers_on_straps} {
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}
global_connect

# The tree builder sizes gates by load from every threshold: the tree goes back to SLVT, and
# keeps its cells and thresholds through the repairs
source flow/stage_report.tcl
set swapped 0
foreach inst [clock_tree_cells] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(.*)_ASAP7_75t_(L|R)$} $master -> base]} {
    replace_cell [$inst getName] ${base}_ASAP7_75t_SL
    incr swapped
  }
  set_dont_touch [$inst getName]
}
puts "Clock tree: $swapped cells back to SLVT"

# Timing with the built tree
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

insertion_report $flow_dir/cts_insertion_tree.rpt "estimated wires"
scene_slacks $flow_dir/cts_tree_slack.rpt "Clock tree built, before repair, estimated wires"

# Input buffers that carry the hold delay
# Inputs take a minimum delay of 0 from the mean clock arrival, and the registers behind the
# ingress ports are clocked up to 40 ps after it at FF. An input whose port misses the hold margin
# gets a delay cell in place of its port buffer, the shortest that covers the miss, where the
# port's setup slack leaves room for the cell's delay at SS.
proc port_slack {port delay scenes} {
  set worst inf
  foreach path_end [find_timing_paths -from $port -path_delay $delay -scenes $scenes] {
    set worst [expr {min($worst, [get_property $path_end slack])}]
  }
  return $worst
}
# The ports' own hold target, where an outline sets one (flow/settings.tcl), else the stage's
set port_target [expr {[info exists port_hold_margin] ? $port_hold_margin : $hold_margin}]
proc port_delay_pass {} {
  foreach name {port_target port_delay_setup_room port_delay_cells} {
    upvar #0 $name $name
  }
  set delay_ports 0
  foreach port [get_ports -filter "direction == input"] {
    set hold [port_slack $port min {func_fast shift_fast}]
    if {$hold >= $port_target} continue
    if {[port_slack $port max {func_slow shift_slow}] < $port_delay_setup_room} continue
    set buffer ""
    foreach pin [get_pins -of_objects [get_nets -of_objects $port]] {
      set cell [get_cells -of_objects $pin]
      if {[string match BUF* [get_property [get_lib_cells -of_objects $cell] name]]} {
        set buffer [get_full_name $cell]
      }
    }
    if {$buffer eq ""} continue
    set chosen [lindex $port_delay_cells end-1]
    foreach {cell gain} $port_delay_cells {
      if {$hold + $gain >= $port_target} {
        set chosen $cell
        break
      }
    }
    unset_dont_touch $buffer
    replace_cell $buffer $chosen
    set_dont_touch $buffer
    incr delay_ports
  }
  return $delay_ports
}
set delay_ports [port_delay_pass]
puts "Input delay cells: $delay_ports port buffers"
estimate_parasitics -placement

# Repair at both corners in both modes, so that the shift paths get hold repair too
repair_timing -setup -setup_margin $setup_margin
# Setup repair speeds up port paths too, so an outline may look at the port delay cells again
# (flow/settings.tcl); a port buffer already replaced keeps its delay cell
if {[info exists port_delay_after_setup] && $port_delay_after_setup} {
  puts "Input delay cells after setup repair: [port_delay_pass] port buffers"
  estimate_parasitics -placement
}
# Memory inputs keep their own hold target where an outline sets one (flow/settings.tcl): for this
# repair alone, the memory clock pins take the difference as hold uncertainty. An uncertainty set
# on a pin replaces the clock's there, so the clock's own is measured first, on one memory's worst
# hold path with the pin's uncertainty set to 0.
set memory_clock_pins {}
if {[info exists memory_hold_margin] && $memory_hold_margin > $hold_margin} {
  set memory_cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match fakeram* [[$inst getMaster] getName]]} {
      lappend memory_cells [$inst getName]
      lappend memory_clock_pins [get_pins [$inst getName]/clk]
    }
  }
  proc memory_hold_slack {cell} {
    set path [lindex [find_timing_paths -to [get_pins $cell/addr_in*] -path_delay min -scenes func_fast] 0]
    if {$path eq ""} {
      error "cts: no hold path to the address pins of $cell"
    }
    get_property $path slack
  }
  set probe [lindex $memory_cells 0]
  set before [memory_hold_slack $probe]
  set_clock_uncertainty -hold 0 [get_pins $probe/clk]
  set clock_hold_uncertainty [expr {[memory_hold_slack $probe] - $before}]
  set_clock_uncertainty -hold [expr {$clock_hold_uncertainty + $memory_hold_margin - $hold_margin}] $memory_clock_pins
  puts [format "Hold: memory inputs repaired to %s ps at %d memory clock pins (clock hold uncertainty %.1f ps)" \
    $memory_hold_margin [llength $memory_clock_pins] $clock_hold_uncertainty]
}
repair_timing -hold -hold_margin $hold_margin
if {[llength $memory_clock_pins]} {
  unset_clock_uncertainty -hold $memory_clock_pins
}
# Power recovery gives the setup slack above the margin back for leakage and area, with slower
# thresholds and smaller cells. The ECO checks hold again on extracted wires.
repair_timing -recover_power 100 -setup_margin $setup_margin
detailed_placement
check_placement
global_connect

estimate_parasitics -placement
insertion_report $flow_dir/cts_insertion.rpt "estimated wires"
scene_slacks $flow_dir/cts_slack.rpt "Clock tree built and repaired, estimated wires"
cell_counts $flow_dir/cts_cells.rpt
report_clock_skew -setup
report_clock_latency

write_db $flow_dir/cts.odb
write_def $flow_dir/cts.def
