# Hold slack at FF of every endpoint near the margin, by path class
#
# HOLD_DB names a layout database and HOLD_WIRES how its wires are timed: "placement" (the tree
# stage's estimate) or "extract" (our extraction of a routed database, as the routed repair reads
# it). Every endpoint whose worst hold slack at the fast corner, in either mode, is under
# HOLD_BOUND_PS goes into HOLD_REPORT with its class and slack; scripts/hold_classes.py compares
# two such reports endpoint by endpoint.
#
# Classes: input_port (a path from an input port), output_port, memory (a macro input pin),
# scan (a flop's scan input), gate_enable (a clock gate's enable), flop (a flop's data from a flop
# or memory).

foreach name {HOLD_DB HOLD_WIRES HOLD_REPORT HOLD_BOUND_PS} {
  if {![info exists ::env($name)]} {
    error "hold_classes: $name is not set"
  }
}
if {$::env(HOLD_WIRES) ni {placement extract}} {
  error "hold_classes: HOLD_WIRES is placement or extract, not $::env(HOLD_WIRES)"
}
if {![file exists $::env(HOLD_DB)]} {
  error "hold_classes: no database $::env(HOLD_DB)"
}

set load_db $::env(HOLD_DB)
set all_scenes 1
set ::clock_tree_built 1
source flow/load.tcl

if {$::env(HOLD_WIRES) eq "placement"} {
  estimate_parasitics -placement
} else {
  set extraction_rules $platform_dir/rcx_patterns.rules
  set_extraction_rules_file $extraction_rules
  extract_parasitics -for_timing -ext_model_file $extraction_rules
}

set bound $::env(HOLD_BOUND_PS)
set report [open $::env(HOLD_REPORT) w]
puts $report "# hold_classes: $::env(HOLD_DB), wires $::env(HOLD_WIRES), endpoints under $bound ps at FF"
# Each endpoint once, at its worse mode
set worst [dict create]
foreach path_end [find_timing_paths -scenes {func_fast shift_fast} -path_delay min -group_path_count 10000000 \
                    -endpoint_path_count 1 -slack_max $bound] {
  set slack [get_property $path_end slack]
  set end_name [get_full_name [get_property $path_end endpoint]]
  set start_name [get_full_name [get_property $path_end startpoint]]
  set start_is_port [expr {[llength [get_ports -quiet $start_name]] > 0}]
  if {[llength [get_ports -quiet $end_name]] > 0} {
    set class output_port
  } else {
    set end_pin [get_pins $end_name]
    set master [get_property [get_lib_cells -of_objects [get_cells -of_objects $end_pin]] name]
    set pin_name [lindex [split $end_name /] end]
    if {[string match fakeram* $master]} {
      set class memory
    } elseif {[string match ICG* $master]} {
      set class gate_enable
    } elseif {$pin_name eq "SI"} {
      set class scan
    } elseif {$start_is_port} {
      set class input_port
    } else {
      set class flop
    }
  }
  if {$start_is_port && $class ne "output_port"} {
    set class input_port
  }
  if {![dict exists $worst $end_name] || $slack < [lindex [dict get $worst $end_name] 1]} {
    dict set worst $end_name [list $class $slack]
  }
}
set count 0
dict for {end_name entry} $worst {
  puts $report [format "ENDPOINT %s %s %.2f" $end_name {*}$entry]
  incr count
}
puts $report "DONE hold_classes $count endpoints"
close $report
puts "hold_classes: $count endpoints under $bound ps in $::env(HOLD_REPORT)"
