# Where the repair cells of a layout go, and how our parasitics compare with sign-off's and the estimates

foreach name {REPAIR_PART REPAIR_DB REPAIR_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "report repair: $name is not set"
  }
}
set part $::env(REPAIR_PART)
if {$part ni {layout route cts}} {
  error "report repair: REPAIR_PART is $part, not layout, route or cts"
}
set needed [list $::env(REPAIR_DB)]
if {$part eq "layout"} {
  foreach name {REPAIR_NETLIST REPAIR_SPEF_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      error "report repair: $name is not set"
    }
  }
  foreach corner {SS FF} {
    lappend needed $::env(REPAIR_SPEF_DIR)/$corner.spef
  }
  lappend needed $::env(REPAIR_NETLIST)
}
foreach file $needed {
  if {![file exists $file]} {
    error "report repair: no file $file"
  }
}

set load_db $::env(REPAIR_DB)
set all_scenes 1
set ::clock_tree_built 1
source flow/load.tcl
interp recursionlimit {} 100000

set block [ord::get_db_block]
set extraction_rules $platform_dir/rcx_patterns.rules
set report [open $::env(REPAIR_REPORT) w]
proc out {args} { puts $::report [format {*}$args] }
proc in_ps {seconds} { sta::time_sta_ui $seconds }
proc to_um {value} { ord::dbu_to_microns $value }

# Helpers on the database
proc plain_name {inst} { string map {\\ {}} [$inst getName] }
proc master_name {inst} { [$inst getMaster] getName }
proc is_flop {master} { regexp {^(DFF|SDF|ASYNC)} $master }
proc is_buffer {master} { regexp {^(BUF|HB|INV|CKINV)} $master }

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return ""
}

proc input_iterms {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc iterm_name {iterm} { return "[plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]" }
proc sta_pin {iterm} { get_pins -quiet [string map {\\ {}} [iterm_name $iterm]] }

proc median {values} {
  set sorted [lsort -real $values]
  set count [llength $sorted]
  if {$count == 0} {
    return ""
  }
  if {$count % 2} {
    return [lindex $sorted [expr {$count / 2}]]
  }
  expr {([lindex $sorted [expr {$count / 2 - 1}]] + [lindex $sorted [expr {$count / 2}]]) / 2.0}
}

proc mean {values} {
  if {![llength $values]} {
    return ""
  }
  expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}
}

proc ps_text {value} { expr {$value eq "" ? "-" : [format %.1f $value]} }

# Worst path end to a pin or through a pin, in one delay sense over the given scenes
proc worst_end {delay scenes args} {
  set worst ""
  foreach path_end [find_timing_paths {*}$args -path_delay $delay -scenes $scenes -group_path_count 1 -endpoint_path_count 1] {
    if {$worst eq "" || [$path_end slack] < [$worst slack]} {
      set worst $path_end
    }
  }
  return $worst
}

# Clock arrival at the register that launches a path, late for setup and early for hold, in ps.
# The path's points begin at the register's output, after its clock to output delay, and a port's
# path begins at its input delay, which counts as its launch.
proc launch_arrival {path_end delay} {
  set start [get_property $path_end startpoint]
  set points [get_property $path_end points]
  if {[$start is_top_level_port]} {
    return [get_property [lindex $points 0] arrival]
  }
  set inst [$::block findInst [get_full_name [get_property $start instance]]]
  foreach iterm [$inst getITerms] {
    if {[$iterm isClocked]} {
      return [get_property [sta_pin $iterm] arrival_${delay}_rise]
    }
  }
  error "report repair: no clock pin on [get_full_name $start]"
}

# Slack, launch clock, data and capture side of a path end, in ps. The capture side is the
# required time measured from the clock edge, so slack changes split into the three exactly.
proc path_parts {path_end delay} {
  set points [get_property $path_end points]
  set launch [launch_arrival $path_end $delay]
  set arrival [get_property $path_end arrival]
  set required [get_property $path_end required]
  set edge [in_ps [$path_end target_clk_time]]
  set wire 0.0
  set previous ""
  foreach point $points {
    set pin [get_property $point pin]
    set time [get_property $point arrival]
    if {$previous ne "" && [get_property $pin direction] eq "input" && ![$pin is_top_level_port]} {
      set wire [expr {$wire + $time - $previous}]
    }
    set previous $time
  }
  list slack [get_property $path_end slack] launch $launch data [expr {$arrival - $launch}] \
    wire $wire capture [expr {$required - $edge}] \
    start [get_full_name [get_property $path_end startpoint]] end [get_full_name [get_property $path_end endpoint]] \
    end_pin [get_property $path_end endpoint]
}

# Wire delay into each load pin of a path, keyed by the net
proc path_wires {path_end} {
  set wires {}
  set previous ""
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set time [get_property $point arrival]
    if {$previous ne "" && [get_property $pin direction] eq "input" && ![$pin is_top_level_port]} {
      dict set wires [get_full_name [get_nets -of_objects $pin]] [expr {$time - $previous}]
    }
    set previous $time
  }
  return $wires
}

# Worst path ends by slack in a scene, one an endpoint
proc worst_ends {delay scene count} {
  find_timing_paths -path_delay $delay -scenes $scene -group_path_count $count -endpoint_path_count 1 -sort_by_slack
}

# Path parts of the worst count endpoints, keyed by endpoint
proc record_ends {delay scene count} {
  set records {}
  foreach path_end [lrange [worst_ends $delay $scene $count] 0 [expr {$count - 1}]] {
    set parts [path_parts $path_end $delay]
    dict set records [dict get $parts end] $parts
  }
  return $records
}

# Path parts of the same endpoints under other parasitics
proc record_again {delay scene records} {
  set again {}
  foreach end [dict keys $records] {
    set path_end [worst_end $delay $scene -to [dict get $records $end end_pin]]
    if {$path_end ne ""} {
      dict set again $end [path_parts $path_end $delay]
    }
  }
  return $again
}

# Difference of two records (second minus first) by part: mean, largest in size, count
proc compare_records {first second} {
  set differences {}
  foreach end [dict keys $first] {
    if {![dict exists $second $end]} continue
    foreach key {slack launch data wire capture} {
      dict lappend differences $key [expr {[dict get $second $end $key] - [dict get $first $end $key]}]
    }
  }
  set result {}
  foreach key {slack launch data wire capture} {
    set values [expr {[dict exists $differences $key] ? [dict get $differences $key] : {}}]
    set largest 0.0
    foreach value $values {
      if {abs($value) > abs($largest)} {
        set largest $value
      }
    }
    dict set result $key [list [mean $values] $largest [llength $values]]
  }
  return $result
}

# Endpoints whose slack moved most between two records
proc print_largest {first_name second_name first second count} {
  set moves {}
  foreach end [dict keys $first] {
    if {[dict exists $second $end]} {
      lappend moves [list $end [expr {[dict get $second $end slack] - [dict get $first $end slack]}]]
    }
  }
  out "%-60s %8s %8s %8s %8s %8s" "largest moves: endpoint (start)" "slack" launch data wire capture
  foreach move [lrange [lsort -real -decreasing -index 1 [lmap move $moves {list [lindex $move 0] [expr {abs([lindex $move 1])}]}]] 0 [expr {$count - 1}]] {
    set end [lindex $move 0]
    set row [list]
    foreach key {slack launch data wire capture} {
      lappend row [format "%.1f>%.1f" [dict get $first $end $key] [dict get $second $end $key]]
    }
    out "%s (from %s)" $end [dict get $first $end start]
    out "%-60s %s" "  $first_name > $second_name, ps" [join $row "  "]
  }
}

proc print_comparison {title first_name second_name first second} {
  set result [compare_records $first $second]
  out "\n%s: %s minus %s over %d endpoints, ps" $title $second_name $first_name [lindex [dict get $result slack] 2]
  out "%-34s %10s %10s" "" mean largest
  foreach {key label} {slack "slack" launch "launch clock arrival" data "data path delay"
                       wire "  of it in wires" capture "capture clock less setup or hold"} {
    lassign [dict get $result $key] average largest
    out "%-34s %10s %10s" $label [ps_text $average] [ps_text $largest]
  }
  set worst_first [lindex [lsort -real [lmap end [dict keys $first] {dict get $first $end slack}]] 0]
  set worst_second [lindex [lsort -real [lmap end [dict keys $second] {dict get $second $end slack}]] 0]
  out "worst slack of these endpoints: %s %s ps, %s %s ps" $first_name [ps_text $worst_first] $second_name [ps_text $worst_second]
}

# Endpoints whose slack lies in [low, high) in a scene
proc ends_within {delay scene low high} {
  set count 0
  foreach path_end [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1000000 \
                      -endpoint_path_count 1 -slack_max $high] {
    if {[get_property $path_end slack] >= $low} {
      incr count
    }
  }
  return $count
}

proc print_margins {title margins} {
  out "\n%s" $title
  out "%-12s %-6s %10s %14s %14s" scene check "WNS ps" "below 0" "0 to margin"
  foreach {scene delay margin} $margins {
    set worst [get_property [lindex [worst_ends $delay $scene 1] 0] slack]
    out "%-12s %-6s %10.1f %14d %14s" $scene [expr {$delay eq "max" ? "setup" : "hold"}] $worst \
      [ends_within $delay $scene -1e6 0] "[ends_within $delay $scene 0 $margin] (${margin} ps)"
  }
}

# Late clock arrival of clk_core at every register and memory clock pin, which is the slow corner's
proc insertion {} {
  set arrivals {}
  foreach pin [all_registers -clock clk_core -clock_pins] {
    dict set arrivals [get_full_name $pin] [get_property $pin arrival_max_rise]
  }
  return $arrivals
}

proc print_insertion {title names arrival_sets} {
  out "\n%s, clk_core at the slow corner, ps" $title
  out "%-34s %10s %10s %10s" parasitics latest earliest mean
  foreach name $names arrivals $arrival_sets {
    set values [dict values $arrivals]
    out "%-34s %10.1f %10.1f %10.1f" $name [tcl::mathfunc::max {*}$values] [tcl::mathfunc::min {*}$values] [mean $values]
  }
  set first [lindex $arrival_sets 0]
  foreach name [lrange $names 1 end] arrivals [lrange $arrival_sets 1 end] {
    set differences [lmap pin [dict keys $first] {expr {[dict get $arrivals $pin] - [dict get $first $pin]}}]
    set sorted [lsort -real $differences]
    out "%s minus %s at each sink: mean %.1f, from %.1f to %.1f ps" $name [lindex $names 0] [mean $differences] \
      [lindex $sorted 0] [lindex $sorted end]
  }
}

# Wire capacitance of a net in the timer, in fF
proc wire_capacitance {net_name scene} {
  sta::redirect_string_begin
  report_net -scene $scene -digits 4 $net_name
  set text [sta::redirect_string_end]
  if {![regexp {Wire capacitance:\s+([-0-9.e]+)} $text -> value]} {
    error "report repair: no wire capacitance for $net_name in\n$text"
  }
  return $value
}

# Signal nets on a set of paths
proc path_nets {path_ends} {
  set nets {}
  foreach path_end $path_ends {
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output" || [$pin is_top_level_port]} continue
      set net [get_nets -quiet -of_objects $pin]
      if {$net ne ""} {
        dict set nets [get_full_name $net] 1
      }
    }
  }
  dict keys $nets
}

# Clock nets of both trees
proc clock_nets {} {
  set nets {}
  foreach net [$::block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      lappend nets [$net getName]
    }
  }
  return $nets
}

# Half perimeter of a net's pins, in um
proc net_span {net} {
  set box [$net getTermBBox]
  expr {[to_um [$box dx]] + [to_um [$box dy]]}
}

# Wire lengths of nets from global and from detailed routes, in um
proc wire_lengths {net_names kind file} {
  report_wire_length -net $net_names -$kind -file $file
  set lengths {}
  set channel [open $file]
  foreach line [split [read $channel] "\n"] {
    lassign [regexp -all -inline {\S+} $line] tool net length
    if {[string match *: $tool] && [string is double -strict $length]} {
      dict set lengths $net $length
    }
  }
  close $channel
  return $lengths
}

if {$part eq "cts"} {
  # Stage timing of the clock tree stage after its repair, as cts.tcl reads it
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
  print_margins "Clock tree stage after repair, estimated wires ($load_db)" [list \
    func_slow max $setup_margin func_fast max $setup_margin func_slow min $hold_margin func_fast min $hold_margin \
    shift_slow min $hold_margin shift_fast min $hold_margin]
}

if {$part eq "route"} {
  # Global route estimate, as route.tcl reads it after its repair
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_trunk_layers
  set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
  global_route
  estimate_parasitics -global_routing
  print_margins "Global route stage after repair, estimated wires ($load_db)" [list \
    func_slow max $setup_margin func_fast max $setup_margin func_slow min $hold_margin func_fast min $hold_margin \
    shift_slow min $hold_margin shift_fast min $hold_margin]

  set estimate_setup [record_ends max func_slow 200]
  set estimate_hold [record_ends min func_fast 200]
  set estimate_insertion [insertion]
  set worst_path [lindex [worst_ends max func_slow 1] 0]
  set worst_pin [get_property $worst_path endpoint]
  set estimate_wires [path_wires $worst_path]
  set data_nets [path_nets [worst_ends max func_slow 200]]
  set tree_nets [clock_nets]
  set net_groups [list "data nets of the 200 worst setup paths" $data_nets "clock nets" $tree_nets]
  set estimate_caps {}
  foreach net $data_nets {
    dict set estimate_caps $net [wire_capacitance $net func_slow]
  }
  foreach net $tree_nets {
    dict set estimate_caps $net [wire_capacitance $net func_slow]
  }
  set signal_nets [lmap net [$block getNets] {
    expr {[$net getSigType] in {SIGNAL CLOCK} && ![$net isSpecial] ? [$net getName] : [continue]}
  }]
  set guide_lengths [wire_lengths $signal_nets global_route [file rootname $::env(REPAIR_REPORT)]_global.txt]

  # Our extraction of the detailed routes
  set_extraction_rules_file $extraction_rules
  extract_parasitics -for_timing -ext_model_file $extraction_rules
  set extracted_setup [record_again max func_slow $estimate_setup]
  set extracted_hold [record_again min func_fast $estimate_hold]
  set extracted_insertion [insertion]
  set worst_throughs {}
  foreach point [lrange [get_property $worst_path points] 1 end-1] {
    lappend worst_throughs -through [get_property $point pin]
  }
  set extracted_wires [path_wires [worst_end max func_slow -from [get_property $worst_path startpoint] \
    {*}$worst_throughs -to $worst_pin]]
  set extracted_caps {}
  foreach net [concat $data_nets $tree_nets] {
    dict set extracted_caps $net [wire_capacitance $net func_slow]
  }
  set routed_lengths [wire_lengths $signal_nets detailed_route [file rootname $::env(REPAIR_REPORT)]_detailed.txt]
  set extracted_worst [get_property [lindex [worst_ends max func_slow 1] 0] slack]
  print_margins "Routed, own extraction, as the ECO finds it" [list \
    func_slow max $setup_margin func_fast min $eco_hold_margin func_fast min $hold_margin \
    shift_fast min $eco_hold_margin shift_fast min $hold_margin]

  # The estimate again, now that the extraction rules are read
  estimate_parasitics -global_routing
  set forecast_setup [record_again max func_slow $estimate_setup]
  set forecast_hold [record_again min func_fast $estimate_hold]
  set forecast_insertion [insertion]
  set forecast_caps {}
  foreach net [concat $data_nets $tree_nets] {
    dict set forecast_caps $net [wire_capacitance $net func_slow]
  }

  out "\nGlobal route estimate against extraction on $load_db"
  out "worst setup slack at func_slow with our extraction: %.1f ps" $extracted_worst
  print_comparison "Worst 200 setup endpoints at func_slow" "estimate" "extraction" $estimate_setup $extracted_setup
  print_largest "estimate" "extraction" $estimate_setup $extracted_setup 5
  print_comparison "Same endpoints" "estimate" "estimate with the rules" $estimate_setup $forecast_setup
  print_comparison "Worst 200 hold endpoints at func_fast" "estimate" "extraction" $estimate_hold $extracted_hold
  print_comparison "Same endpoints" "estimate" "estimate with the rules" $estimate_hold $forecast_hold
  print_insertion "Insertion delay" {estimate extraction "estimate with the rules"} \
    [list $estimate_insertion $extracted_insertion $forecast_insertion]

  set totals {global 0.0 routed 0.0 span 0.0}
  set longer {}
  foreach net $signal_nets {
    if {![dict exists $guide_lengths $net] || ![dict exists $routed_lengths $net]} continue
    set global [dict get $guide_lengths $net]
    set routed [dict get $routed_lengths $net]
    dict set totals global [expr {[dict get $totals global] + $global}]
    dict set totals routed [expr {[dict get $totals routed] + $routed}]
    dict set totals span [expr {[dict get $totals span] + [net_span [$block findNet $net]]}]
    lappend longer [list $net [expr {$global - $routed}] $global $routed]
  }
  out "\nAll signal and clock nets: global routes %.0f um, detailed routes %.0f um, pin spans %.0f um" \
    [dict get $totals global] [dict get $totals routed] [dict get $totals span]
  foreach net [lrange [lsort -real -decreasing -index 1 $longer] 0 4] {
    lassign $net name excess global routed
    out "  %-40s global %.1f um, routed %.1f um, span %.1f um" $name $global $routed [net_span [$block findNet $name]]
  }

  out "\nNets of the worst setup path under the estimate, to %s" [get_full_name $worst_pin]
  out "%-40s %10s %10s %9s %9s %9s %9s %9s" net "wire est" "wire ext" "cap est" "cap ext" global routed span
  dict for {net delay} $estimate_wires {
    set extracted [expr {[dict exists $extracted_wires $net] ? [dict get $extracted_wires $net] : ""}]
    set db_net [$block findNet $net]
    if {$db_net eq "NULL"} continue
    out "%-40s %10.1f %10s %9.1f %9.1f %9s %9s %9.1f" $net $delay [ps_text $extracted] [dict get $estimate_caps $net] \
      [dict get $extracted_caps $net] [expr {[dict exists $guide_lengths $net] ? [dict get $guide_lengths $net] : "-"}] \
      [expr {[dict exists $routed_lengths $net] ? [dict get $routed_lengths $net] : "-"}] [net_span $db_net]
  }

  out "\nWires by net group: capacitance in fF at func_slow, lengths in um"
  out "%-40s %6s %9s %9s %9s %9s %9s %9s %8s %8s %8s" group nets "cap est" "cap ext" "cap rule" \
    "global" routed span "fF/um est" "fF/um ext" "fF/um rule"
  foreach {group nets} $net_groups {
    set sums {}
    set counted 0
    foreach net $nets {
      if {![dict exists $guide_lengths $net] || ![dict exists $routed_lengths $net]} continue
      incr counted
      foreach {key value} [list estimate [dict get $estimate_caps $net] extracted [dict get $extracted_caps $net] \
                             forecast [dict get $forecast_caps $net] global [dict get $guide_lengths $net] \
                             routed [dict get $routed_lengths $net] span [net_span [$block findNet $net]]] {
        dict set sums $key [expr {([dict exists $sums $key] ? [dict get $sums $key] : 0.0) + $value}]
      }
    }
    if {!$counted} {
      error "report repair: no lengths for the $group"
    }
    set estimate [dict get $sums estimate]
    set extracted [dict get $sums extracted]
    set forecast [dict get $sums forecast]
    set global [dict get $sums global]
    set routed [dict get $sums routed]
    out "%-40s %6d %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f %8.4f %8.4f %8.4f" $group $counted $estimate $extracted $forecast \
      $global $routed [dict get $sums span] [expr {$estimate / $global}] [expr {$extracted / $routed}] [expr {$forecast / $global}]
  }
}

if {$part eq "layout"} {
  # Connections of each net and the net on each pin, in the synthesized netlist
  set netlist_nets {}
  set netlist_pins {}
  set netlist_outputs {}
  set netlist_loads {}
  set channel [open $::env(REPAIR_NETLIST)]
  set inst ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s+[A-Za-z][A-Za-z0-9_]*\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s+\($} $line -> name]} {
      set inst [string map {\\ {}} $name]
    } elseif {$inst ne "" && [regexp {^\s*\.([A-Za-z0-9_]+)\((.*)\),?\s*$} $line -> pin net]} {
      set net [string trim [string map {\\ {}} $net]]
      if {$net eq ""} continue
      dict incr netlist_nets $net
      dict set netlist_pins $inst/$pin $net
      if {$pin in {Y Q QN GCLK}} {
        dict set netlist_outputs $inst $net
      } else {
        dict lappend netlist_loads $net $inst
      }
    } elseif {[string match {*);*} $line]} {
      set inst ""
    }
  }
  close $channel
  if {![dict size $netlist_nets]} {
    error "report repair: no connections read from $::env(REPAIR_NETLIST)"
  }

  # Sign-off's parasitics, per corner as eco.tcl reads them
  foreach {corner file} [list slow $::env(REPAIR_SPEF_DIR)/SS.spef fast $::env(REPAIR_SPEF_DIR)/FF.spef] {
    foreach mode $timing_modes {
      read_spef -corner ${mode}_$corner $file
    }
  }
  out "Repair cells of %s, timed with sign-off's parasitics from %s" $load_db $::env(REPAIR_SPEF_DIR)
  print_margins "Final layout, sign-off's parasitics" [list \
    func_slow max $setup_margin func_fast min $eco_hold_margin func_fast min $hold_margin \
    shift_fast min $eco_hold_margin shift_fast min $hold_margin]

  # Clock leaf and clock gate of every register: the driver of its clock pin's net, and the first
  # clock gate above it through the tree's buffers
  proc clock_leaf {inst} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isClocked] && [$iterm getNet] ne "NULL"} {
        set driver [net_driver [$iterm getNet]]
        return [expr {$driver eq "" ? "port" : [plain_name [$driver getInst]]}]
      }
    }
    return ""
  }
  proc clock_gate {inst} {
    upvar #0 clock_gate_memo memo
    if {[info exists memo($inst)]} {
      return $memo($inst)
    }
    set gate ""
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      if {![$iterm isClocked] && [[$iterm getMTerm] getName] ni {A CLK}} continue
      set driver [net_driver [$iterm getNet]]
      if {$driver eq ""} break
      set driver_inst [$driver getInst]
      if {[string match ICG* [master_name $driver_inst]]} {
        set gate [plain_name $driver_inst]
      } elseif {[is_buffer [master_name $driver_inst]]} {
        set gate [clock_gate $driver_inst]
      }
      break
    }
    set memo($inst) $gate
  }

  # Hold buffers by the path that needs them: the worst hold path through the buffer, at the fast corner
  set hold_classes {
    "scan links, same clock leaf" "scan links, across leaves"
    "functional, same clock leaf" "functional, across leaves, same gate or both ungated"
    "functional, across leaves, gated against ungated or another gate" "macro inputs"
    "clock gate enables and ports" "from input ports"
  }
  set hold_rows {}
  set hold_total 0
  set hold_unpathed 0
  foreach inst [$block getInsts] {
    if {![regexp {^hold[0-9]+$} [plain_name $inst]]} continue
    incr hold_total
    set output [sta_pin [output_iterm $inst]]
    set path_end [worst_end min {func_fast shift_fast} -through $output]
    if {$path_end eq ""} {
      incr hold_unpathed
      continue
    }
    set end_pin [get_property $path_end endpoint]
    set start_pin [get_property $path_end startpoint]
    set end_inst [$block findInst [get_full_name [get_property $end_pin instance]]]
    set start_inst [expr {[$start_pin is_top_level_port] ? "NULL" : [$block findInst [get_full_name [get_property $start_pin instance]]]}]
    set end_master [expr {$end_inst eq "NULL" ? "" : [master_name $end_inst]}]
    if {$start_inst eq "NULL"} {
      set class "from input ports"
    } elseif {$end_inst ne "NULL" && [[$end_inst getMaster] isBlock]} {
      set class "macro inputs"
    } elseif {$end_inst eq "NULL" || ![is_flop $end_master]} {
      set class "clock gate enables and ports"
    } else {
      set same_leaf [expr {[clock_leaf $start_inst] eq [clock_leaf $end_inst]}]
      if {[get_property $end_pin lib_pin_name] eq "SI"} {
        set class [expr {$same_leaf ? "scan links, same clock leaf" : "scan links, across leaves"}]
      } elseif {$same_leaf} {
        set class "functional, same clock leaf"
      } elseif {[clock_gate $start_inst] eq [clock_gate $end_inst]} {
        set class "functional, across leaves, same gate or both ungated"
      } else {
        set class "functional, across leaves, gated against ungated or another gate"
      }
    }
    set launch [launch_arrival $path_end min]
    set skew [expr {[in_ps [$path_end target_clk_delay]] - $launch + [in_ps [$path_end crpr]]}]
    dict lappend hold_rows $class [list $skew [get_full_name $end_pin] [get_property $path_end slack]]
  }

  # Every scan link, by whether its two flops share a clock leaf
  set links {same 0 across 0}
  foreach inst [$block getInsts] {
    set scan_input [$inst findITerm SI]
    if {$scan_input eq "NULL" || [$scan_input getNet] eq "NULL" || ![is_flop [master_name $inst]]} continue
    set driver [net_driver [$scan_input getNet]]
    while {$driver ne "" && [is_buffer [master_name [$driver getInst]]]} {
      set driver [net_driver [[lindex [input_iterms [$driver getInst]] 0] getNet]]
    }
    if {$driver eq "" || ![is_flop [master_name [$driver getInst]]]} continue
    dict incr links [expr {[clock_leaf [$driver getInst]] eq [clock_leaf $inst] ? "same" : "across"}]
  }

  out "\nHold buffers by the worst hold path through each, func_fast and shift_fast, sign-off's parasitics"
  out "Skew is the capture less the launch clock arrival of that path, less its reconvergence credit; slack is that of its endpoint now."
  out "%-66s %7s %6s %9s %9s %9s %9s" class buffers ends "skew med" "skew max" "slack med" "slack min"
  foreach class $hold_classes {
    if {![dict exists $hold_rows $class]} {
      out "%-66s %7d" $class 0
      continue
    }
    set rows [dict get $hold_rows $class]
    set skews [lmap row $rows {lindex $row 0}]
    set ends {}
    foreach row $rows {
      dict set ends [lindex $row 1] [lindex $row 2]
    }
    set slacks [dict values $ends]
    out "%-66s %7d %6d %9.1f %9.1f %9.1f %9.1f" $class [llength $rows] [dict size $ends] [median $skews] \
      [tcl::mathfunc::max {*}$skews] [median $slacks] [tcl::mathfunc::min {*}$slacks]
  }
  out "%-66s %7d" "total hold buffers" $hold_total
  out "Scan links from flop to flop: %d with both flops on one clock leaf, %d across leaves" [dict get $links same] [dict get $links across]
  if {$hold_unpathed} {
    out "%-66s %7d" "  of them on no timed hold path" $hold_unpathed
  }
}

if {$part eq "layout"} {
  # Setup repair cells: rebuffers off the scan enable and test mode trees, and rebuilt logic
  proc test_tree {inst} {
    upvar #0 test_tree_memo memo
    if {[info exists memo($inst)]} {
      return $memo($inst)
    }
    set memo($inst) 0
    foreach iterm [input_iterms $inst] {
      set net [$iterm getNet]
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] in {scan_en test_mode}} {
          set memo($inst) 1
        }
      }
      set driver [net_driver $net]
      if {$driver ne "" && [is_buffer [master_name [$driver getInst]]] && [test_tree [$driver getInst]]} {
        set memo($inst) 1
      }
    }
    return $memo($inst)
  }
  proc is_setup_repair {inst} { regexp {^(rebuffer|split|clone|remap)[0-9]+$} [plain_name $inst] }

  # Source of a repair cell: the first driver above it that setup repair did not add, and the net on
  # that driver's output as synthesis wrote it. Rebuilt logic counts by the net that its cone drives.
  proc repair_source {inst} {
    set name [plain_name $inst]
    if {[string match remap* $name]} {
      set net [[output_iterm $inst] getNet]
      foreach hop {1 2 3 4 5 6 7 8} {
        set net_name [string map {\\ {}} [$net getName]]
        if {[dict exists $::netlist_nets $net_name]} {
          return [list $inst $net_name]
        }
        set next ""
        foreach load [$net getITerms] {
          if {[$load isInputSignal] && [string match remap* [plain_name [$load getInst]]]} {
            set next [output_iterm [$load getInst]]
            break
          }
        }
        if {$next eq ""} break
        set net [$next getNet]
      }
      return [list $inst [string map {\\ {}} [[[output_iterm $inst] getNet] getName]]]
    }
    set input [lindex [input_iterms $inst] 0]
    set driver [net_driver [$input getNet]]
    if {$driver eq ""} {
      return [list "" [string map {\\ {}} [[$input getNet] getName]]]
    }
    set driver_inst [$driver getInst]
    if {[is_setup_repair $driver_inst] && ![string match remap* [plain_name $driver_inst]]} {
      return [repair_source $driver_inst]
    }
    set key "[plain_name $driver_inst]/[[$driver getMTerm] getName]"
    if {[dict exists $::netlist_pins $key]} {
      return [list $driver_inst [dict get $::netlist_pins $key]]
    }
    return [list $driver_inst [string map {\\ {}} [[$driver getNet] getName]]]
  }

  # Loads at the end of a repair cell's buffers
  proc repair_loads {inst} {
    set loads {}
    set output [output_iterm $inst]
    if {$output eq ""} {
      return {}
    }
    foreach load [[$output getNet] getITerms] {
      if {![$load isInputSignal]} continue
      set load_inst [$load getInst]
      if {[is_setup_repair $load_inst] && [is_buffer [master_name $load_inst]]} {
        lappend loads {*}[repair_loads $load_inst]
      } else {
        lappend loads $load
      }
    }
    return $loads
  }

  proc location {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  }

  # Register groups and clock gates that a synthesized net reaches through up to six levels of logic
  proc reached_stores {net} {
    set stores {}
    set seen {}
    set frontier [list $net]
    foreach level {1 2 3 4 5 6} {
      set next {}
      foreach current $frontier {
        if {![dict exists $::netlist_loads $current]} continue
        foreach inst [dict get $::netlist_loads $current] {
          if {[dict exists $seen $inst]} continue
          dict set seen $inst 1
          if {[string match clockgate* $inst] || [string match *_gate.u_cell $inst]} {
            dict incr stores "clock gates"
          } elseif {[string first . $inst] >= 0} {
            regsub {\$_.*$} $inst {} store
            regsub {(\[[0-9]+\])+$} $store {} store
            dict incr stores $store
          } elseif {[dict exists $::netlist_outputs $inst]} {
            lappend next [dict get $::netlist_outputs $inst]
          }
        }
      }
      set frontier $next
    }
    set text {}
    foreach {store count} [lrange [lsort -stride 2 -integer -decreasing -index 1 $stores] 0 3] {
      lappend text "$store $count"
    }
    join $text ", "
  }

  set setup_classes {
    "high fanout (source net of 32 loads or more)" "long wire (source to a load over 60 um)"
    "port paths" "other"
  }
  set setup_rows {}
  set source_counts {}
  set setup_total 0
  set test_tree_cells 0
  foreach inst [$block getInsts] {
    if {![is_setup_repair $inst]} continue
    if {[test_tree $inst]} {
      incr test_tree_cells
      continue
    }
    incr setup_total
    lassign [repair_source $inst] source_inst source_net
    set fanout [expr {[dict exists $netlist_nets $source_net] ? [dict get $netlist_nets $source_net] - 1 : 0}]
    set distance 0.0
    if {$source_inst ne ""} {
      lassign [location $source_inst] x y
      foreach load [repair_loads $inst] {
        lassign [location [$load getInst]] load_x load_y
        set distance [expr {max($distance, [to_um [expr {abs($load_x - $x) + abs($load_y - $y)}]])}]
      }
    }
    set path_end [worst_end max func_slow -through [sta_pin [output_iterm $inst]]]
    set slack [expr {$path_end eq "" ? "" : [get_property $path_end slack]}]
    set on_port [expr {$source_inst eq "" || ($path_end ne "" && ([[get_property $path_end startpoint] is_top_level_port]
                        || [[get_property $path_end endpoint] is_top_level_port]))}]
    if {$fanout >= 32} {
      set class [lindex $setup_classes 0]
      set driver_name [expr {$source_inst eq "" ? "port" : "[plain_name $source_inst] ([master_name $source_inst])"}]
      dict set source_counts $source_net [list $fanout [expr {[dict exists $source_counts $source_net] ? [lindex [dict get $source_counts $source_net] 1] + 1 : 1}] $driver_name]
    } elseif {$distance > 60.0} {
      set class [lindex $setup_classes 1]
    } elseif {$on_port} {
      set class [lindex $setup_classes 2]
    } else {
      set class [lindex $setup_classes 3]
    }
    dict lappend setup_rows $class [list [expr {[string match remap* [plain_name $inst]] ? "remap" : "buffer"}] $slack]
  }

  out "\nSetup repair cells by source net, with the worst setup slack at func_slow through each class now"
  out "%-50s %8s %8s %8s %10s" class cells buffers rebuilt "worst ps"
  foreach class $setup_classes {
    set rows [expr {[dict exists $setup_rows $class] ? [dict get $setup_rows $class] : {}}]
    set buffers [llength [lsearch -all -index 0 $rows buffer]]
    set slacks [lmap row $rows {expr {[lindex $row 1] eq "" ? [continue] : [lindex $row 1]}}]
    out "%-50s %8d %8d %8d %10s" $class [llength $rows] $buffers [expr {[llength $rows] - $buffers}] \
      [expr {[llength $slacks] ? [format %.1f [tcl::mathfunc::min {*}$slacks]] : "-"}]
  }
  out "%-50s %8d" "total setup repair cells" $setup_total
  out "%-50s %8d" "not counted: scan enable and test mode trees" $test_tree_cells
  out "\nHigh-fanout source nets with the most repair cells"
  out "%-12s %8s %8s  %-40s %s" net fanout cells driver "registers it reaches in the synthesized netlist"
  foreach {net row} [lrange [lsort -stride 2 -integer -decreasing -index {1 1} $source_counts] 0 19] {
    out "%-12s %8d %8d  %-40s %s" $net {*}$row [reached_stores $net]
  }

  # Our extraction against sign-off's parasitics
  set signoff_setup [record_ends max func_slow 200]
  set signoff_hold [record_ends min func_fast 200]
  set_extraction_rules_file $extraction_rules
  extract_parasitics -for_timing -ext_model_file $extraction_rules
  set own_setup [record_again max func_slow $signoff_setup]
  set own_hold [record_again min func_fast $signoff_hold]
  print_comparison "Worst 200 setup endpoints at func_slow" "sign-off SPEF" "own extraction" $signoff_setup $own_setup
  print_comparison "Worst 200 hold endpoints at func_fast" "sign-off SPEF" "own extraction" $signoff_hold $own_hold
  print_margins "Final layout, own extraction" [list \
    func_slow max $setup_margin func_fast min $eco_hold_margin func_fast min $hold_margin \
    shift_fast min $eco_hold_margin shift_fast min $hold_margin]
}

close $report
