# Timing model of one mode at one corner, corrected for the block's paths through arcs between two
# outputs of a cell
#
# The timing-model writer leaves out every path through an arc whose related pin is an output of
# the same cell (runs/views-7.rst: the model written with those arcs disabled equals the plain
# one). This stage reads the written model (VIEWS_WRITTEN) and the block at the same corner alone,
# finds such arcs in the cells' Liberty, and times the block with every arc and with those arcs
# disabled at every index of the model's own tables: the clock's edge on one axis, the port's own
# edge (inputs) or load (outputs) on the other. Every port is timed both ways at every round; the
# exact figures come from the inputs that reach such an arc. Where the two differ and the written
# figure is the block's without the arcs, the difference at each index is added to it on the
# pessimistic side (setup and hold grow); where the written figure is the block's with them, it
# stands. Output tables are read by the timer with the constraints' derates and with the pin's own
# capacitance on the load axis, so their figures are not the block's on the same scale: an output
# behind such an arc stops the stage. The corrected model goes to VIEWS_MODEL, a table of what
# moved to VIEWS_ARCS_REPORT, and every figure at every index of those inputs' tables to
# *_detail.tsv, which flow/views_compare.tcl times again in the block and in the model read back.
# No pin, cell or figure is named here.

source flow/settings.tcl
set views_dir $::env(VIEWS_DIR)
set view_mode $::env(SIGNOFF_MODE)
set corner $::env(VIEWS_CORNER)
set written_file $::env(VIEWS_WRITTEN)
set model_file $::env(VIEWS_MODEL)
set report_file $::env(VIEWS_ARCS_REPORT)

# Differences below this are the writer's rounding (it prints two decimals); a written figure this
# close to one of the block's is that figure, after the writer's and the port wire stage's rounding
set resolution 0.005
set match 0.05

foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_db $views_dir/$design_top.odb
read_spef $views_dir/${design_top}_$corner.spef
read_sdc $views_dir/${design_top}_${view_mode}_${corner}_model.sdc
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  puts "views: reading the bad input $::env(CHECK_CASE) as well"
  source $::env(CHECK_CASE)
}
read_spef $views_dir/${design_top}_$corner.spef

proc in_ps {seconds} {
  sta::time_sta_ui $seconds
}

# Arcs between two outputs, by the cells' Liberty, and the instances that hold them
set arc_groups {}
set instances_by_cell {}
foreach instance [get_cells *] {
  dict lappend instances_by_cell [get_property $instance ref_name] $instance
}
dict for {cell instances} $instances_by_cell {
  set lib_cell [lindex [get_lib_cells -quiet */$cell] 0]
  if {$lib_cell eq ""} continue
  set seen {}
  foreach arc_set [$lib_cell timing_arc_sets] {
    set from [$arc_set from]
    set to [$arc_set to]
    if {$from eq "NULL" || $to eq "NULL"} continue
    if {[sta::liberty_port_direction $from] ne "output" || [sta::liberty_port_direction $to] ne "output"} continue
    set key [list $cell [$from name] [$to name]]
    if {$key in $seen} continue
    lappend seen $key
    lappend arc_groups [list $cell [$from name] [$to name] $instances]
  }
}
set arc_count 0
set arc_to_pins {}
foreach group $arc_groups {
  lassign $group cell from to instances
  incr arc_count [llength $instances]
  lappend arc_to_pins {*}[get_pins -of_objects $instances -filter "lib_pin_name == $to"]
  puts "views: $cell $from to $to, an arc between two outputs, in [llength $instances] instances"
}

proc disable_arcs {} {
  foreach group $::arc_groups {
    lassign $group cell from to instances
    set_disable_timing -from $from -to $to $instances
  }
}
proc enable_arcs {} {
  foreach group $::arc_groups {
    lassign $group cell from to instances
    unset_disable_timing -from $from -to $to $instances
  }
}

# Ports whose paths can pass such an arc: the inputs in its fan-in, the outputs in its fan-out. A
# clock in that fan-in would put the arc into the clock's own paths, which this stage does not
# model, so it stops there.
set clock_ports {}
set clock_port_of {}
foreach clock [all_clocks] {
  set sources [get_property $clock sources]
  if {[llength $sources] != 1 || [string first / [get_full_name [lindex $sources 0]]] >= 0} {
    error "views: clock [get_name $clock] has no single port as its source"
  }
  lappend clock_ports [get_full_name [lindex $sources 0]]
  dict set clock_port_of [get_name $clock] [get_full_name [lindex $sources 0]]
}
set reach_inputs {}
set reach_outputs {}
if {[llength $arc_to_pins]} {
  foreach pin [get_fanin -to $arc_to_pins -startpoints_only -trace_arcs all] {
    if {[string first / [get_full_name $pin]] < 0} {
      lappend reach_inputs [get_full_name $pin]
    }
  }
  foreach pin [get_fanout -from $arc_to_pins -endpoints_only -trace_arcs all] {
    if {[string first / [get_full_name $pin]] < 0} {
      lappend reach_outputs [get_full_name $pin]
    }
  }
}
set reach_inputs [lsort -unique $reach_inputs]
set reach_outputs [lsort -unique $reach_outputs]
foreach port $reach_inputs {
  if {$port in $clock_ports} {
    error "views: clock port $port reaches an arc between two outputs, which this stage cannot correct"
  }
}
if {[llength $reach_outputs]} {
  error "views: outputs behind an arc between two outputs ([join $reach_outputs {, }]), whose tables this stage does not correct"
}
puts "views: [llength $reach_inputs] inputs reach such an arc ([join $reach_inputs {, }]),\
  [llength $reach_outputs] outputs are reached from one ([join $reach_outputs {, }])"

# The written model: templates, and every table of every pin with its timing group
set channel [open $written_file]
set lines [split [read $channel] "\n"]
close $channel

set templates {}
set tables {}
set template ""
set pin ""
set group 0
set group_info {}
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
    dict set group_info $group [dict create pin $pin related "" type "" early 0]
    continue
  }
  if {[regexp {^\s*related_pin\s*:\s*"?([^";]+)"?\s*;} $line -> related]} {
    dict set group_info $group related $related
    continue
  }
  if {[regexp {^\s*timing_type\s*:\s*(\w+)\s*;} $line -> timing_type]} {
    dict set group_info $group type $timing_type
    continue
  }
  if {[regexp {^\s*sdf_cond\s*:} $line]} {
    dict set group_info $group early 1
    continue
  }
  if {[regexp {^\s*(rise_constraint|fall_constraint|cell_rise|cell_fall)\s*\(\s*(\w+)\s*\)\s*\{} $line -> kind table_template]} {
    set first [expr {$index + 1}]
    set last $first
    while {$last < [llength $lines] && [string first ")" [lindex $lines $last]] < 0} {
      incr last
    }
    if {![string match "*values(*" [lindex $lines $first]]} {
      error "views: no values after [string trim $line] of pin $pin in $written_file"
    }
    lappend tables [dict create pin $pin group $group kind $kind template $table_template first $first last $last]
  }
}
if {![llength $tables]} {
  error "views: no constraint or delay table in $written_file"
}

# Each table of setup, hold and output delay: its clock, its figure's key in the block's timing,
# the side on which it is pessimistic, and its two axes. The clock axis is the related pin's edge;
# the other is the constrained pin's edge at an input and the load at an output.
set kinds_by_type {
  setup_rising {input setup max} hold_rising {input hold min}
  recovery_rising {input recovery max} removal_rising {input removal min}
  setup_falling {input setup max} hold_falling {input hold min}
  recovery_falling {input recovery max} removal_falling {input removal min}
}
set clock_values {}
set port_values {}
set figure_tables {}
set pins_of_model {}
foreach table $tables {
  set info [dict get $group_info [dict get $table group]]
  set pin [dict get $info pin]
  set type [dict get $info type]
  set kind [dict get $table kind]
  dict set pins_of_model $pin 1
  if {[dict exists $kinds_by_type $type]} {
    lassign [dict get $kinds_by_type $type] direction role delay
    set edge [expr {$kind eq "rise_constraint" ? "rise" : "fall"}]
    set clock_axis related_pin_transition
    set port_axis constrained_pin_transition
    set worse 1
  } elseif {$type eq "rising_edge" || $type eq "falling_edge"} {
    set direction output
    set delay [expr {[dict get $info early] ? "min" : "max"}]
    set role clock_to_output_$delay
    set edge [expr {$kind eq "cell_rise" ? "rise" : "fall"}]
    set clock_axis input_net_transition
    set port_axis total_output_net_capacitance
    set worse [expr {$delay eq "max" ? 1 : -1}]
  } else {
    # Clock tree latencies, pulse widths and periods hold no data path
    if {$pin in $reach_inputs && $type ni {min_pulse_width minimum_period max_clock_tree_path min_clock_tree_path}} {
      error "views: $pin has a $type table, which this stage does not time"
    }
    continue
  }
  if {[string match *_falling $type] || $type eq "falling_edge"} {
    if {$pin in $reach_inputs || $pin in $reach_outputs} {
      error "views: $pin has a $type table, which this stage does not time"
    }
  }
  set table_template [dict get $table template]
  if {![dict exists $templates $table_template]} {
    error "views: $pin names the unknown template $table_template in $written_file"
  }
  set variables [dict get $templates $table_template]
  set axes {}
  foreach number {1 2} {
    if {[dict exists $variables variable_$number]} {
      dict set axes [dict get $variables variable_$number] $number
    }
  }
  if {![dict exists $axes $clock_axis] || ![dict exists $axes $port_axis]} {
    error "views: the $kind table of $pin ($type) is not indexed by $clock_axis and $port_axis"
  }
  set clock_number [dict get $axes $clock_axis]
  set clock_list [dict get $variables index_$clock_number]
  set port_list [dict get $variables index_[dict get $axes $port_axis]]
  set clock [dict get $info related]
  foreach value $clock_list {
    dict set clock_values $clock $value 1
  }
  foreach value $port_list {
    dict set port_values $pin $value 1
  }
  lappend figure_tables [dict merge $table [dict create direction $direction role $role delay $delay edge $edge \
    clock $clock worse $worse clock_number $clock_number clock_list $clock_list port_list $port_list type $type]]
}

# Ports of the block against the model's pins
set block_ports {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in $clock_ports} continue
  if {[get_property $port direction] in {input output}} {
    dict set block_ports $name [get_property $port direction]
  }
}
foreach name [dict keys $port_values] {
  if {![dict exists $block_ports $name]} {
    error "views: the model's pin $name is no data port of the block"
  }
}

# Worst figure of each edge, check and clock at one input, as flow/views_compare.tcl takes it: the
# time it needs before (setup, recovery) or after (hold, removal) the clock edge at the clock port,
# the clock named by its port. A set_max_delay end counts its delay and margin, under max_delay.
proc port_figures {name} {
  set port [get_ports $name]
  set figures {}
  foreach edge {rise fall} {
    foreach delay {max min} {
      set path_ends [find_timing_paths -${edge}_from $port -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1]
      foreach path_end $path_ends {
        set arrival [$path_end data_arrival_time]
        set data [expr {$arrival - [[[$path_end path] start_path] arrival]}]
        if {[$path_end is_path_delay]} {
          set role max_delay_$delay
          set clock -
          set value [expr {$data + [$path_end margin]}]
        } elseif {[$path_end is_check]} {
          if {[$path_end target_clk] eq "NULL"} {
            error "views: a check of $name has no clock"
          }
          set clock [dict get $::clock_port_of [get_name [$path_end target_clk]]]
          # The writer holds a reset pin's recovery and removal as setup and hold tables
          set role [string map {recovery setup removal hold} [$path_end check_role]]
          set latency [$path_end target_clk_delay]
          if {$delay eq "max"} {
            set value [expr {$data - $latency + [$path_end margin] - [$path_end check_crpr]}]
          } else {
            set value [expr {$latency - $data + [$path_end margin] - [$path_end check_crpr]}]
          }
        } else {
          continue
        }
        set value [in_ps $value]
        set key [list $edge $role $clock]
        if {![dict exists $figures $key] || $value > [dict get $figures $key]} {
          dict set figures $key $value
        }
      }
    }
  }
  return $figures
}

# Slack of every port by edge and side, the timing of every port in a round
proc port_slacks {} {
  set slacks {}
  foreach name [dict keys $::block_ports] {
    set port [get_ports $name]
    foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
      dict set slacks $name $property [get_property $port $property]
    }
  }
  return $slacks
}

# Rounds: each clock at each edge of its tables' clock axis, and with it each port at each value
# of its own tables' other axis. A round sets every port; a shorter list repeats its last value.
set clock_lists {}
set rounds_a 0
dict for {clock values} $clock_values {
  set sorted [lsort -real [dict keys $values]]
  dict set clock_lists $clock $sorted
  set rounds_a [expr {max($rounds_a, [llength $sorted])}]
}
set port_lists {}
set rounds_b 0
dict for {name values} $port_values {
  set sorted [lsort -real [dict keys $values]]
  dict set port_lists $name $sorted
  set rounds_b [expr {max($rounds_b, [llength $sorted])}]
}
foreach clock [dict keys $clock_lists] {
  if {$clock ni $clock_ports} {
    error "views: the model's related pin $clock is no clock port of the block"
  }
}
set measured_ports $reach_inputs

# measured: {arcs|without} port port_value clock clock_value edge role -> figure
set measured {}
set delay_paths {}
set witness_moves {}
set rounds 0
set start [clock seconds]
for {set a 0} {$a < $rounds_a} {incr a} {
  set round_clock {}
  dict for {clock values} $clock_lists {
    set value [lindex $values [expr {min($a, [llength $values] - 1)}]]
    set_input_transition $value [get_ports $clock]
    dict set round_clock $clock $value
  }
  for {set b 0} {$b < $rounds_b} {incr b} {
    set round_port {}
    dict for {name values} $port_lists {
      set value [lindex $values [expr {min($b, [llength $values] - 1)}]]
      if {[dict get $block_ports $name] eq "input"} {
        set_input_transition $value [get_ports $name]
      } else {
        set_load -pin_load $value [get_ports $name]
      }
      dict set round_port $name $value
    }
    # The timer takes up new port loads only with a fresh read of the parasitics
    read_spef $views_dir/${design_top}_$corner.spef
    incr rounds
    foreach state {arcs without} {
      if {$state eq "without"} {
        disable_arcs
      }
      set slacks($state) [port_slacks]
      foreach name $measured_ports {
        if {![dict exists $round_port $name]} continue
        dict for {key value} [port_figures $name] {
          lassign $key edge role clock
          if {$clock eq "-"} {
            dict set delay_paths $state $name $a $b $edge $role $value
            continue
          }
          if {![dict exists $round_clock $clock]} {
            error "views: $name has a $role check on $clock, for which the model has no table"
          }
          dict set measured $state $name [dict get $round_port $name] $clock [dict get $round_clock $clock] $edge $role $value
        }
      }
      if {$state eq "without"} {
        enable_arcs
      }
    }
    dict for {name properties} $slacks(arcs) {
      dict for {property value} $properties {
        set other [dict get $slacks(without) $name $property]
        if {$value ne $other && (![string is double -strict $value] || ![string is double -strict $other] || abs($value - $other) > $resolution)} {
          dict set witness_moves $name $property "$value with the arcs, $other without"
        }
      }
    }
  }
}
set elapsed [expr {[clock seconds] - $start}]
puts "views: $rounds rounds, [dict size $block_ports] ports timed with every arc and without the $arc_count arcs\
  between outputs in each, exact figures at [llength $measured_ports] ports, $elapsed s"

# A port whose slack moved without the arcs must be one that the fan-in or fan-out named
foreach name [dict keys $witness_moves] {
  if {$name ni $measured_ports} {
    # A port outside the arcs' fan-in and fan-out may move by a slew's second-order effect on a
    # gate that it shares with an arc's output, below what the model's figures can hold
    set largest_move 0
    dict for {property move} [dict get $witness_moves $name] {
      lassign $move with_arcs - - - without_arcs
      set largest_move [expr {max($largest_move, abs($with_arcs - $without_arcs))}]
    }
    if {$largest_move > $match} {
      error "views: the slack of $name moves without the arcs between outputs ([dict get $witness_moves $name]), but no such arc lies in its fan-in or fan-out"
    }
    puts "views: the slack of $name moves by [format %.3f $largest_move] ps without the arcs between outputs, outside their fan-in and fan-out, within the [format %.2f $match] ps that a figure can hold"
  }
}

# Every check that the block times at such an input has its table in the model
set table_keys {}
foreach table $figure_tables {
  dict set table_keys [list [dict get $table pin] [dict get $table edge] [dict get $table role] [dict get $table clock]] 1
}
if {[dict exists $measured arcs]} {
  dict for {name by_value} [dict get $measured arcs] {
    dict for {port_value by_clock} $by_value {
      dict for {clock by_clock_value} $by_clock {
        dict for {clock_value by_edge} $by_clock_value {
          dict for {edge by_role} $by_edge {
            foreach role [dict keys $by_role] {
              if {![dict exists $table_keys [list $name $edge $role $clock]]} {
                error "views: the block has a $role check of $name ($edge) on $clock, for which the model has no table"
              }
            }
          }
        }
      }
    }
  }
}

# A set_max_delay path of such an input, which no table of the writer holds as a check, must not
# move without the arcs: nothing here could correct it
set delay_ports {}
if {[dict exists $delay_paths arcs]} {
  dict for {name rounds_of} [dict get $delay_paths arcs] {
    dict set delay_ports $name 1
    dict for {a by_b} $rounds_of {
      dict for {b by_edge} $by_b {
        dict for {edge by_role} $by_edge {
          dict for {role value} $by_role {
            set path [list without $name $a $b $edge $role]
            if {![dict exists $delay_paths {*}$path] || abs([dict get $delay_paths {*}$path] - $value) > $resolution} {
              error "views: the $role paths of $name ($edge) move without the arcs between outputs"
            }
          }
        }
      }
    }
  }
}

# Tables: the difference at each index, the written figure plus that difference on the pessimistic
# side. A table whose clock or port was never timed at one of its indices stops the stage.
proc table_rows {first last} {
  set rows [regexp -all -inline {"[^"]*"} [join [lrange $::lines $first $last] " "]]
  lmap row $rows {split [string trim $row \"] ,}
}
proc format_value {value} {
  regsub {\.$} [regsub {(\.\d*?)0+$} [format %.2f $value] {\1}] {} text
  if {$text eq "-0"} {
    set text 0
  }
  return $text
}

set detail [list [join {pin timing_type clock edge clock_value port_value written_ps with_arcs_ps without_arcs_ps model_ps} "\t"]]
set report [list [join {pin kind timing_type clock edge figures moved writer_has_arcs optimistic_side_not_taken largest_ps \
  at_clock_ps at_port_value written_optimistic_ps timing} "\t"]]
set figures_all 0
set figures_moved 0
set figures_kept 0
set figures_raised 0
set figures_optimistic_side 0
set figures_timed 0
set figures_delay 0
set tables_moved 0
set moved_pins {}
set largest_any {0 ""}
set replacements {}
foreach table $figure_tables {
  set rows [table_rows [dict get $table first] [dict get $table last]]
  set count [llength [concat {*}$rows]]
  incr figures_all $count
  set pin [dict get $table pin]
  if {$pin ni $measured_ports} continue
  set clock_list [dict get $table clock_list]
  set port_list [dict get $table port_list]
  set clock_number [dict get $table clock_number]
  set worse [dict get $table worse]
  set key_tail [list [dict get $table clock]]
  set moved 0
  set largest 0
  set largest_at {}
  set kept 0
  set raised 0
  set optimistic_side 0
  set timed 0
  set gap_before 0
  set new_rows {}
  for {set row 0} {$row < [llength $rows]} {incr row} {
    set values [lindex $rows $row]
    set new_values {}
    for {set column 0} {$column < [llength $values]} {incr column} {
      if {$clock_number == 1} {
        set clock_value [lindex $clock_list $row]
        set port_value [lindex $port_list $column]
      } else {
        set clock_value [lindex $clock_list $column]
        set port_value [lindex $port_list $row]
      }
      if {$clock_value eq "" || $port_value eq ""} {
        error "views: the [dict get $table kind] table of $pin has more values than its template's indices"
      }
      set found {}
      foreach state {arcs without} {
        set path [list $state $pin $port_value [dict get $table clock] $clock_value [dict get $table edge] [dict get $table role]]
        lappend found [expr {[dict exists $measured {*}$path] ? [dict get $measured {*}$path] : ""}]
      }
      lassign $found with_arcs without_arcs
      set written [lindex $values $column]
      if {$with_arcs eq "" && $without_arcs eq ""} {
        # Neither timing has such a check: the written figure stands, and the table is listed below
        lappend new_values $written
        continue
      }
      incr timed
      if {$with_arcs eq "" || $without_arcs eq ""} {
        error "views: $pin [dict get $table role] [dict get $table edge] at $clock_value / $port_value has a path\
          only [expr {$with_arcs eq "" ? "without" : "with"}] the arcs between outputs"
      }
      # Positive: the block with every arc needs more than the written figure says (optimistic)
      set difference [expr {$worse * ($with_arcs - $without_arcs)}]
      set new_value $written
      if {abs($with_arcs - $without_arcs) > $resolution} {
        if {abs($written - $with_arcs) <= $match} {
          # The writer has these paths here
          incr kept
        } elseif {abs($written - $without_arcs) > $match} {
          # The writer's figure is neither the block's with every arc nor without the arcs between
          # outputs: where it is optimistic against the block with every arc, it takes that figure
          set shortfall [expr {$worse * ($with_arcs - $written)}]
          if {$shortfall > $match} {
            set new_value [format_value $with_arcs]
            incr moved
            incr raised
            if {$shortfall > $largest} {
              set largest $shortfall
              set largest_at [list $clock_value $port_value]
            }
          } else {
            incr kept
          }
        } elseif {$difference > 0} {
          set new_value [format_value [expr {$written + $worse * $difference}]]
          incr moved
          if {$difference > $largest} {
            set largest $difference
            set largest_at [list $clock_value $port_value]
          }
        } else {
          # Without the arcs the block needs more: never taken
          incr optimistic_side
        }
      }
      set before [expr {$worse * ($with_arcs - $written)}]
      if {$before > $gap_before} {
        set gap_before $before
      }
      lappend ::detail [join [list $pin [dict get $table type] [dict get $table clock] [dict get $table edge] $clock_value $port_value \
        $written [format %.2f $with_arcs] [format %.2f $without_arcs] $new_value] "\t"]
      lappend new_values $new_value
    }
    lappend new_rows [join $new_values ,]
  }
  # A table of such an input that no check times at any index: the writer made it from the
  # input's set_max_delay paths, which must then not have moved, or it stops here
  if {!$timed} {
    if {![dict exists $delay_ports $pin]} {
      error "views: the [dict get $table kind] table of $pin ([dict get $table type]) has no check in the block at any index"
    }
    set untimed_reason "set_max_delay paths, unchanged without the arcs"
    incr figures_delay $count
  } else {
    set untimed_reason ""
    incr figures_timed $count
  }
  incr figures_kept $kept
  incr figures_raised $raised
  incr figures_optimistic_side $optimistic_side
  if {$moved} {
    incr tables_moved
    incr figures_moved $moved
    dict set moved_pins $pin 1
    lappend replacements [list [dict get $table first] [dict get $table last] $new_rows]
    if {$largest > [lindex $largest_any 0]} {
      set largest_any [list $largest "$pin [dict get $table role] [dict get $table edge] at [join $largest_at { / }]"]
    }
  }
  lappend report [join [list $pin [dict get $table kind] [dict get $table type] [dict get $table clock] [dict get $table edge] \
    $count $moved $kept $optimistic_side [format %.2f $largest] {*}[expr {[llength $largest_at] ? $largest_at : {- -}}] \
    [format %.2f $gap_before] [expr {$timed ? "timed at $timed indices" : $untimed_reason}]] "\t"]
}

# The corrected model, tables replaced from the last so that the line numbers hold
foreach replacement [lsort -integer -decreasing -index 0 $replacements] {
  lassign $replacement first last new_rows
  set text " values(\"[join $new_rows "\",\\\n \""]\");"
  if {[llength [split $text "\n"]] != $last - $first + 1} {
    error "views: a corrected table at line $first does not hold one row a line"
  }
  set lines [lreplace $lines $first $last {*}[split $text "\n"]]
}
set summary "[llength $arc_groups] arc kinds between two outputs in $arc_count instances;\
  $figures_moved of $figures_all setup, hold and output delay figures moved in $tables_moved tables of\
  [dict size $moved_pins] pins ([join [dict keys $moved_pins] {, }]), $figures_raised of them raised to the block's\
  figure with every arc where the writer's lay between; $figures_kept figures where the arcs count\
  that the writer already holds; $figures_optimistic_side differences on the optimistic side not taken; $rounds rounds"
set note "/* Generated: the figures of flow/views_model.tcl with the block's paths through arcs between two outputs of a cell added by flow/views_arcs.tcl: $summary. */"
set channel [open $model_file w]
puts $channel [string trimright [join [linsert $lines 1 $note] "\n"] "\n"]
close $channel

set channel [open $report_file w]
puts $channel "# $design_top $view_mode $corner: $summary; figures left as written: [expr {$figures_all - $figures_moved}],\
  of which [expr {$figures_timed - $figures_moved}] in tables timed both ways here, $figures_delay in tables of set_max_delay\
  paths that do not move, [expr {$figures_all - $figures_timed - $figures_delay}] at ports that reach no such arc"
puts $channel [join $report "\n"]
close $channel
set channel [open [file rootname $report_file]_detail.tsv w]
puts $channel [join $detail "\n"]
close $channel
puts [format "views: %s; largest change %+.2f ps (%s)" $summary {*}$largest_any]
