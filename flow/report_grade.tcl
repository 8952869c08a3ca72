# Setup endpoints of a finished layout below a slack bound, by the class of their worst path, at one
# corner and mode: ports, memory access, high-fanout selects, long wires that the floorplan sets,
# logic depth inside a unit and logic across units. A path takes the first class that fits.

foreach name {GRADE_DB GRADE_SPEF GRADE_LIBS GRADE_REPORT GRADE_SLACK_PS FLOW_SDC SIGNOFF_MODE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "report_grade: $name is not set"
  }
}
set files [list $::env(GRADE_DB) $::env(FLOW_SDC) {*}$::env(GRADE_LIBS)]
if {$::env(GRADE_SPEF) ne "extract"} {
  lappend files $::env(GRADE_SPEF)
}
foreach file $files {
  if {![file exists $file]} {
    error "report_grade: no file $file"
  }
}
set bound $::env(GRADE_SLACK_PS)

foreach lib $::env(GRADE_LIBS) {
  read_liberty $lib
}
read_db $::env(GRADE_DB)
# GRADE_SPEF names sign-off's parasitics, or is "extract" for the flow's own extraction
proc read_parasitics {} {
  if {$::env(GRADE_SPEF) ne "extract"} {
    read_spef $::env(GRADE_SPEF)
    return
  }
  source $::env(PLATFORM_DIR)/setRC.tcl
  # The cuts take the kit's resistance from its RC settings (kilohms there, ohms here), as in flow/load.tcl
  set channel [open $::env(PLATFORM_DIR)/setRC.tcl]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> cut_layer kilohms]} {
      [[ord::get_db_tech] findLayer $cut_layer] setResistance [expr {$kilohms * 1000.0}]
    }
  }
  close $channel
  extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
}
set clock_tree_built 1
read_sdc $::env(FLOW_SDC)
# The SDC sets the port loads before the parasitics are read or extracted, so the timer takes both up
read_parasitics

set block [ord::get_db_block]
set report [open $::env(GRADE_REPORT) w]
proc out {args} { puts $::report [format {*}$args] }
proc to_um {value} { ord::dbu_to_microns $value }

# A select: one source net that reaches this many registers or macro pins through buffers and inverters
set select_fanout 32
# A long wire: a driver and a load on the path this far apart (Manhattan), the floorplan's distances
set long_wire_um 60.0

proc is_buffer {ref} { regexp {^(BUF|HB|INV|CKINV)} $ref }

# Leaf loads of a net through buffers and inverters
set leaf_counts {}
proc leaf_loads {net} {
  set name [get_full_name $net]
  if {[dict exists $::leaf_counts $name]} {
    return [dict get $::leaf_counts $name]
  }
  set count 0
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set inst [get_property $pin instance]
    set ref [get_property $inst ref_name]
    if {[is_buffer $ref]} {
      set out_pin [get_pins -quiet -of_objects $inst -filter "direction == output"]
      set out_net [get_nets -quiet -of_objects $out_pin]
      if {$out_net ne ""} {
        incr count [leaf_loads $out_net]
      }
    } else {
      incr count
    }
  }
  incr count [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
  dict set ::leaf_counts $name $count
  return $count
}

# Location of a path point's pin, in um
proc pin_xy {pin} {
  if {[$pin is_top_level_port]} {
    set bterm [$::block findBTerm [get_full_name $pin]]
    set box [$bterm getBBox]
    return [list [to_um [$box xCenter]] [to_um [$box yCenter]]]
  }
  set inst [$::block findInst [get_full_name [get_property $pin instance]]]
  set box [$inst getBBox]
  return [list [to_um [$box xCenter]] [to_um [$box yCenter]]]
}

proc unit_of {name} {
  if {[regexp {^(u_[A-Za-z0-9_]+?)[.]} $name -> unit]} {
    return $unit
  }
  return top
}

proc is_macro_pin {pin} {
  if {[$pin is_top_level_port]} {
    return 0
  }
  string match fakeram* [get_property [get_property $pin instance] ref_name]
}

set classes {
  "ports" "memory access" "high-fanout select" "long wire" "logic depth inside a unit" "logic across units"
}
set rows {}
set path_ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
  -slack_max $bound -sort_by_slack]
foreach path_end $path_ends {
  set slack [get_property $path_end slack]
  set start [get_property $path_end startpoint]
  set end [get_property $path_end endpoint]
  set points [get_property $path_end points]
  set cells 0
  set wire 0.0
  set longest 0.0
  set widest 0
  set previous_pin ""
  set previous_time ""
  foreach point $points {
    set pin [get_property $point pin]
    set time [get_property $point arrival]
    set direction [get_property $pin direction]
    if {$previous_pin ne "" && $direction eq "input" && ![$pin is_top_level_port]} {
      set wire [expr {$wire + $time - $previous_time}]
      lassign [pin_xy $previous_pin] x0 y0
      lassign [pin_xy $pin] x1 y1
      set distance [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
      if {$distance > $longest} {
        set longest $distance
      }
    }
    if {$direction eq "output" || ([$pin is_top_level_port] && $direction eq "input")} {
      incr cells
      set net [get_nets -quiet -of_objects $pin]
      if {$net ne ""} {
        set fanout [leaf_loads $net]
        if {$fanout > $widest} {
          set widest $fanout
        }
      }
    }
    set previous_pin $pin
    set previous_time $time
  }
  set start_name [get_full_name $start]
  set end_name [get_full_name $end]
  if {[$start is_top_level_port] || [$end is_top_level_port]} {
    set class "ports"
  } elseif {[is_macro_pin $end] || [string match fakeram* [get_property [get_property $start instance] ref_name]]} {
    set class "memory access"
  } elseif {$widest >= $select_fanout} {
    set class "high-fanout select"
  } elseif {$longest >= $long_wire_um} {
    set class "long wire"
  } elseif {[unit_of $start_name] eq [unit_of $end_name]} {
    set class "logic depth inside a unit"
  } else {
    set class "logic across units"
  }
  dict lappend rows $class [list $slack $start_name $end_name $cells $wire $longest $widest]
}

out "Setup endpoints with slack under %s ps at %s, mode %s, by class of their worst path (%d endpoints)" \
  $bound [expr {$::env(GRADE_SPEF) eq "extract" ? "SS, the flow's extraction" : "SS, [file tail $::env(GRADE_SPEF)]"}] \
  $::env(SIGNOFF_MODE) [llength $path_ends]
out "Classes in order: ports; memory access (a macro starts or ends it); high-fanout select (a net on it reaches"
out "%d or more registers through buffers); long wire (a driver and load on it %.0f um apart or more);" \
  $select_fanout $long_wire_um
out "logic inside one unit; logic across units.\n"
out "%-28s %9s %9s %10s %10s %10s" class endpoints "below 0" "worst ps" "median ps" "cells med"
foreach class $classes {
  if {![dict exists $rows $class]} {
    out "%-28s %9d %9d %10s %10s %10s" $class 0 0 - - -
    continue
  }
  set list [lsort -real -index 0 [dict get $rows $class]]
  set negative 0
  foreach row $list {
    if {[lindex $row 0] < 0} {
      incr negative
    }
  }
  set slacks [lmap row $list {lindex $row 0}]
  set depths [lsort -integer [lmap row $list {lindex $row 3}]]
  out "%-28s %9d %9d %10.1f %10.1f %10d" $class [llength $list] $negative [lindex $slacks 0] \
    [lindex $slacks [expr {[llength $slacks] / 2}]] [lindex $depths [expr {[llength $depths] / 2}]]
}
foreach class $classes {
  if {![dict exists $rows $class]} continue
  out "\n%s: worst endpoints" $class
  out "%9s %6s %8s %8s %6s  %s" "slack ps" cells "wire ps" "span um" fanout "startpoint -> endpoint"
  foreach row [lrange [lsort -real -index 0 [dict get $rows $class]] 0 7] {
    lassign $row slack start_name end_name cells wire longest widest
    out "%9.1f %6d %8.1f %8.1f %6d  %s -> %s" $slack $cells $wire $longest $widest $start_name $end_name
  }
}
close $report
puts "report_grade: [llength $path_ends] endpoints in $::env(GRADE_REPORT)"
