# Timing model of the block in one mode at one corner, the only corner of the session

source flow/settings.tcl
set views_dir $::env(VIEWS_DIR)
set view_mode $::env(SIGNOFF_MODE)
set corner $::env(VIEWS_CORNER)
set model_file $::env(VIEWS_MODEL)

# The first Liberty file sets the units, so the cells come before the macros
foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_db $views_dir/$design_top.odb
read_spef $views_dir/${design_top}_$corner.spef
read_sdc $views_dir/${design_top}_${view_mode}_${corner}_model.sdc
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  puts "views: reading the bad input $::env(CHECK_CASE) as well"
  read_sdc $::env(CHECK_CASE)
}
# The timer takes up the constraints' port loads only with a fresh read of the parasitics
read_spef $views_dir/${design_top}_$corner.spef

write_timing_model -library_name ${design_top}_${view_mode}_$corner -cell_name $design_top $model_file

# The writer follows an input edge into the first cell behind a pin, but keeps the wire from the
# pin to that cell at its delay under an ideal edge. In the block the late delay of that wire grows
# with the edge (9.6 to 13.1 ps at 40 ps on the ingress wires at FF), so every setup and hold table
# gets, at each edge on its axis, the change in the wire's delay that the block shows there.
set channel [open $model_file]
set lines [split [read $channel] "\n"]
close $channel

# Templates and constraint tables
set templates {}
set tables {}
set template ""
set pin ""
set group 0
set group_types {}
for {set index 0} {$index < [llength $lines]} {incr index} {
  set line [lindex $lines $index]
  if {[regexp {^\s*lu_table_template\((\S+)\)\s*\{} $line -> template]} {
    dict set templates $template {}
    continue
  }
  if {$template ne ""} {
    if {[regexp {^\s*(variable_[12])\s*:\s*(\w+)\s*;} $line -> key value]} {
      dict set templates $template $key $value
    } elseif {[regexp {^\s*(index_[12])\s*\("([^"]*)"\)\s*;} $line -> key value]} {
      dict set templates $template $key [split $value ,]
    } elseif {[regexp {^\s*\}} $line]} {
      set template ""
    }
    continue
  }
  if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{} $line -> pin]} continue
  if {[regexp {^\s*timing\s*\(\s*\)\s*\{} $line]} {
    incr group
    continue
  }
  if {[regexp {^\s*timing_type\s*:\s*(\w+)\s*;} $line -> timing_type]} {
    dict set group_types $group $timing_type
    continue
  }
  if {[regexp {^\s*(rise|fall)_constraint\s*\(\s*(\w+)\s*\)\s*\{} $line -> edge table_template]} {
    set first [expr {$index + 1}]
    set last $first
    while {[string first ")" [lindex $lines $last]] < 0 && $last < [llength $lines]} {
      incr last
    }
    if {![string match "*values(*" [lindex $lines $first]]} {
      error "views: no values after [string trim $line] of pin $pin in $model_file"
    }
    lappend tables [list $pin $group $edge $table_template $first $last]
  }
}

# Edges that each input's setup and hold tables name, on the axis of the constrained pin
set port_edges {}
set changed {}
foreach table $tables {
  lassign $table pin group edge table_template first last
  set timing_type [expr {[dict exists $group_types $group] ? [dict get $group_types $group] : ""}]
  if {[regexp {^(setup|recovery)_} $timing_type]} {
    set side max
  } elseif {[regexp {^(hold|removal)_} $timing_type]} {
    set side min
  } else {
    continue
  }
  if {$table_template eq "scalar"} continue
  if {![dict exists $templates $table_template]} {
    error "views: pin $pin names the unknown template $table_template in $model_file"
  }
  set axis ""
  dict for {key value} [dict get $templates $table_template] {
    if {$value eq "constrained_pin_transition"} {
      set axis [string map {variable index} $key]
    }
  }
  if {$axis eq ""} continue
  if {![dict exists $templates $table_template $axis]} {
    error "views: template $table_template has no $axis in $model_file"
  }
  # A table of one variable holds its edges along its single row
  set along [expr {$axis eq "index_2" || ![dict exists $templates $table_template variable_2] ? "row" : "column"}]
  if {[llength [get_ports -quiet $pin]] != 1} {
    error "views: the model's pin $pin is no port of the block"
  }
  foreach slew [dict get $templates $table_template $axis] {
    dict set port_edges $pin $slew 1
  }
  lappend changed [list $pin $side $edge $along [dict get $templates $table_template $axis] $first $last]
}
if {![llength $changed]} {
  error "views: no setup or hold table in $model_file"
}

# Late and early delay from the pin to its loads, the worst load for each. A side that the
# constraints leave untimed (a false path) stays empty.
proc port_wire_delays {port} {
  set delays {}
  set port_pin [get_ports $port]
  set loads [lmap edge [get_timing_edges -from $port_pin] {get_property $edge to_pin}]
  if {![llength $loads]} {
    error "views: port $port drives nothing"
  }
  foreach side {max min} {
    foreach edge {rise fall} {
      set start [get_property $port_pin arrival_${side}_$edge]
      set worst ""
      foreach load $loads {
        set arrival [get_property $load arrival_${side}_$edge]
        if {![string is double -strict $start] || ![string is double -strict $arrival] || abs($arrival) > 1e6} continue
        set delay [expr {$arrival - $start}]
        if {$worst eq "" || ($side eq "max" ? $delay > $worst : $delay < $worst)} {
          set worst $delay
        }
      }
      dict set delays $side $edge $worst
    }
  }
  return $delays
}

# Wire delays at an ideal edge, then at each edge in turn
set ports [dict keys $port_edges]
foreach port $ports {
  set_input_transition 0 [get_ports $port]
}
set ideal {}
foreach port $ports {
  dict set ideal $port [port_wire_delays $port]
}
set wire {}
set rounds 0
foreach port $ports {
  set rounds [expr {max($rounds, [dict size [dict get $port_edges $port]])}]
}
for {set round 0} {$round < $rounds} {incr round} {
  set measured {}
  foreach port $ports {
    set slew [lindex [dict keys [dict get $port_edges $port]] $round]
    if {$slew ne ""} {
      set_input_transition $slew [get_ports $port]
      lappend measured $port $slew
    }
  }
  foreach {port slew} $measured {
    dict set wire $port $slew [port_wire_delays $port]
  }
}

# Constraint tables with the wire's change added, late delays to setup and early ones off hold,
# in the writer's own number format
proc table_value {value correction} {
  if {$correction == 0} {
    return $value
  }
  regsub {\.$} [regsub {(\.\d*?)0+$} [format %.2f [expr {$value + $correction}]] {\1}] {} text
  return $text
}

set largest {0 {}}
foreach table $changed {
  lassign $table pin side edge along slews first last
  set sign [expr {$side eq "max" ? 1 : -1}]
  set corrections [lmap slew $slews {
    set delay [dict get $wire $pin $slew $side $edge]
    set reference [dict get $ideal $pin $side $edge]
    if {$delay eq "" || $reference eq ""} {
      error "views: no $side $edge arrival behind port $pin, whose model has a table for it"
    }
    expr {$sign * ($delay - $reference)}
  }]
  foreach correction $corrections slew $slews {
    if {abs($correction) > abs([lindex $largest 0])} {
      set largest [list $correction "$pin $edge [expr {$side eq "max" ? "setup" : "hold"}] at $slew ps"]
    }
  }
  set rows [regexp -all -inline {"[^"]*"} [join [lrange $lines $first $last] " "]]
  set new_rows {}
  foreach row $rows {
    lappend new_rows [string trim $row \"]
  }
  if {$along eq "row"} {
    set new_rows [lmap row $new_rows {
      if {[llength [split $row ,]] != [llength $corrections]} {
        error "views: a row of $pin's $edge table has not [llength $corrections] values"
      }
      join [lmap value [split $row ,] correction $corrections {table_value $value $correction}] ,
    }]
  } else {
    if {[llength $new_rows] != [llength $corrections]} {
      error "views: $pin's $edge table has not [llength $corrections] rows"
    }
    set new_rows [lmap row $new_rows correction $corrections {
      join [lmap value [split $row ,] {table_value $value $correction}] ,
    }]
  }
  set text " values(\"[join $new_rows "\",\\\n \""]\");"
  if {[llength [split $text "\n"]] != $last - $first + 1} {
    error "views: the $edge table of $pin does not hold one row a line"
  }
  set lines [lreplace $lines $first $last {*}[split $text "\n"]]
}

set note "/* Setup and hold tables carry the port wires' delay at each input edge, added by flow/views_model.tcl. */"
set channel [open $model_file w]
puts $channel [string trimright [join [linsert $lines 1 $note] "\n"] "\n"]
close $channel
puts [format "views: %d setup and hold tables of %d ports carry their port wire, largest change %+.2f ps (%s)" \
        [llength $changed] [llength $ports] {*}$largest]
