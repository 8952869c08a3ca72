# Port timing of the block against its timing model at one corner, the abstract's pins, and the
# written constraints read back on their own
#
# VIEWS_SIDE picks the session: block (the routed layout with its parasitics), model (the
# Liberty model and the abstract under a wrapper), or sdc (the written constraints of a mode and
# corner alone, or the project's). Each writes a table that scripts/views_compare.py judges.

source flow/settings.tcl
set views_dir $::env(VIEWS_DIR)
set compare_dir $::env(VIEWS_COMPARE_DIR)
set side $::env(VIEWS_SIDE)
set view_mode $::env(SIGNOFF_MODE)
set corner $::env(VIEWS_CORNER)
file mkdir $compare_dir

# Conditions beyond the constraints' ideal edges: slower edges at every input, clocks included, and
# a heavier load at every output, then the project's port drivers as the mode's written constraints
# name them, which hide the edges
set edge_ps 40
set load_ff 20

proc apply_port_drivers {} {
  set channel [open $::views_dir/${::design_top}_${::view_mode}_$::corner.sdc]
  set drivers 0
  foreach line [split [read $channel] "\n"] {
    if {[string match "set_driving_cell *" $line]} {
      eval $line
      incr drivers
    }
  }
  close $channel
  if {!$drivers} {
    error "views: no port drivers in $::views_dir/${::design_top}_${::view_mode}_$::corner.sdc"
  }
}

proc in_ps {seconds} {
  format %.2f [sta::time_sta_ui $seconds]
}

proc is_port {pin} {
  expr {[string first / [get_full_name $pin]] < 0}
}

# Worst figure of each kind and clock, for one port. Requirements at an input count from the clock
# edge at the clock port, without uncertainty: setup and recovery before it, hold and removal
# after it. A path with set_max_delay counts its delay and the endpoint's margin. At an output the
# figure is the arrival after the launching edge, clock tree included.
proc port_figures {port} {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  set figures {}
  foreach delay {max min} {
    if {$direction eq "input"} {
      set path_ends [find_timing_paths -from $port -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1]
    } else {
      set path_ends [find_timing_paths -to $port -path_delay $delay -group_path_count 1000000 -endpoint_path_count 10 \
                       -unique_paths_to_endpoint]
    }
    foreach path_end $path_ends {
      set path [$path_end path]
      set arrival [$path_end data_arrival_time]
      set start_pin [$path_end startpoint]
      set clock [expr {[$path_end target_clk] eq "NULL" ? "none" : [get_name [$path_end target_clk]]}]
      if {$direction eq "input"} {
        set data_delay [expr {$arrival - [[$path start_path] arrival]}]
        if {[$path_end is_path_delay]} {
          # The two sessions name the clock of such an end differently, so its kind names the
          # endpoint instead
          set kind [expr {[is_port [$path_end endpoint]] ? "max_delay_to_output" : "max_delay_to_register"}]
          set clock -
          set value [expr {$data_delay + [$path_end margin]}]
        } elseif {[$path_end is_output_delay]} {
          set kind through_$delay
          set value $data_delay
        } elseif {[$path_end is_check]} {
          # A model holds a reset pin's recovery and removal as setup and hold
          set kind [string map {recovery setup removal hold} [$path_end check_role]]
          set latency [$path_end target_clk_delay]
          set crpr [$path_end check_crpr]
          if {$delay eq "max"} {
            set value [expr {$data_delay - $latency + [$path_end margin] - $crpr}]
          } else {
            set value [expr {$latency - $data_delay + [$path_end margin] - $crpr}]
          }
        } else {
          continue
        }
      } else {
        if {[is_port $start_pin] || ![$path_end is_output_delay]} continue
        set kind clock_to_output_$delay
        set value $arrival
      }
      set key [list $kind $clock]
      set worse [expr {$kind in {through_min clock_to_output_min} ? "<" : ">"}]
      if {![dict exists $figures $key] || [expr [list $value $worse [lindex [dict get $figures $key] 0]]]} {
        dict set figures $key [list $value [get_full_name [$path_end endpoint]] [get_full_name $start_pin]]
      }
    }
  }
  set rows {}
  dict for {key figure} $figures {
    lassign $key kind clock
    lassign $figure value endpoint startpoint
    lappend rows [join [list $name $direction $kind $clock [in_ps $value] $startpoint $endpoint] "\t"]
  }
  return $rows
}

proc write_port_figures {file} {
  set channel [open $file w]
  puts $channel [join {port direction kind clock ps startpoint endpoint} "\t"]
  set count 0
  set ports {}
  foreach port [get_ports *] {
    dict set ports [get_full_name $port] $port
  }
  foreach name [lsort -dictionary [dict keys $ports]] {
    if {$name in {clk_core clk_ring VDD VSS}} continue
    set port [dict get $ports $name]
    foreach row [port_figures $port] {
      puts $channel $row
      incr count
    }
  }
  close $channel
  puts "views: $count port figures in $file"
}

# Figures of the inputs behind an arc between two outputs of a cell at every index of their model
# tables, from flow/views_arcs.tcl's detail: each round sets the clock's edge and the input's own,
# as the model's table holds them. Rows: pin, timing type, clock port, edge, both edges, figure.
set index_points [expr {[info exists ::env(VIEWS_INDEX_POINTS)] ? $::env(VIEWS_INDEX_POINTS) : ""}]
set index_roles {
  setup_rising {setup max} hold_rising {hold min} recovery_rising {recovery max} removal_rising {removal min}
}

proc write_index_figures {points file reread} {
  set clock_port_of {}
  foreach clock [all_clocks] {
    dict set clock_port_of [get_name $clock] [get_full_name [lindex [get_property $clock sources] 0]]
  }
  set channel [open $points]
  set rows [lrange [split [string trim [read $channel]] "\n"] 1 end]
  close $channel
  set rounds {}
  foreach row $rows {
    lassign [split $row "\t"] pin type clock edge clock_value port_value
    if {![dict exists $::index_roles $type]} {
      error "views: index point of $pin has the timing type $type"
    }
    dict lappend rounds [list $clock $clock_value $port_value] [list $pin $type $edge]
  }
  set out [open $file w]
  puts $out [join {pin timing_type clock edge clock_value port_value ps} "\t"]
  dict for {round items} $rounds {
    lassign $round clock clock_value port_value
    set_input_transition $clock_value [get_ports $clock]
    foreach pin [lsort -unique [lmap item $items {lindex $item 0}]] {
      set_input_transition $port_value [get_ports $pin]
    }
    if {$reread} {
      read_spef $::views_dir/${::design_top}_$::corner.spef
    }
    foreach item [lsort -unique $items] {
      lassign $item pin type edge
      lassign [dict get $::index_roles $type] role delay
      set worst ""
      foreach path_end [find_timing_paths -${edge}_from [get_ports $pin] -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1] {
        if {![$path_end is_check] || [$path_end is_path_delay] || [$path_end target_clk] eq "NULL"} continue
        if {[string map {recovery setup removal hold} [$path_end check_role]] ne $role || [dict get $clock_port_of [get_name [$path_end target_clk]]] ne $clock} continue
        set data [expr {[$path_end data_arrival_time] - [[[$path_end path] start_path] arrival]}]
        set latency [$path_end target_clk_delay]
        if {$delay eq "max"} {
          set value [expr {$data - $latency + [$path_end margin] - [$path_end check_crpr]}]
        } else {
          set value [expr {$latency - $data + [$path_end margin] - [$path_end check_crpr]}]
        }
        if {$worst eq "" || $value > $worst} {
          set worst $value
        }
      }
      puts $out [join [list $pin $type $clock $edge $clock_value $port_value [expr {$worst eq "" ? "-" : [in_ps $worst]}]] "\t"]
    }
  }
  close $out
  puts "views: [llength $rows] index points of [dict size $rounds] rounds in $file"
}

# Block
if {$side eq "block"} {
  foreach lib $::env(VIEWS_LIBS) {
    read_liberty $lib
  }
  read_db $views_dir/$design_top.odb
  read_spef $views_dir/${design_top}_$corner.spef
  read_sdc $views_dir/${design_top}_${view_mode}_${corner}_model.sdc
  # The timer takes up the constraints' port loads only with a fresh read of the parasitics
  read_spef $views_dir/${design_top}_$corner.spef
  if {$index_points ne ""} {
    write_index_figures $index_points $compare_dir/block_index_$corner.tsv 1
    exit 0
  }
  write_port_figures $compare_dir/block_$corner.tsv

  # The same away from the constraints' own edges and loads, where the model's tables interpolate
  set_input_transition $edge_ps [all_inputs]
  set_load -pin_load $load_ff [all_outputs]
  read_spef $views_dir/${design_top}_$corner.spef
  write_port_figures $compare_dir/block_${corner}_edges.tsv
  apply_port_drivers
  write_port_figures $compare_dir/block_${corner}_drivers.tsv

  # Ports, and a wrapper that holds the model in place of the block, port for port
  set channel [open $compare_dir/ports.tsv w]
  puts $channel [join {port direction} "\t"]
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      puts $channel [join [list [$bterm getName] [string tolower [$bterm getIoType]]] "\t"]
    }
  }
  close $channel

  set buses {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set direction [string tolower [$bterm getIoType]]
    if {[regexp {^(.*)\[(\d+)\]$} $name -> base index]} {
      if {[dict exists $buses $base]} {
        lassign [dict get $buses $base] direction low high
        dict set buses $base [list $direction [expr {min($low, $index)}] [expr {max($high, $index)}]]
      } else {
        dict set buses $base [list $direction $index $index]
      }
    } else {
      dict set buses $name [list $direction {} {}]
    }
  }
  set names [lsort [dict keys $buses]]
  set channel [open $compare_dir/wrapper.v w]
  puts $channel "module ${design_top}_views ([join $names {, }]);"
  foreach name $names {
    lassign [dict get $buses $name] direction low high
    set range [expr {$low eq "" ? "" : " \[$high:$low\]"}]
    puts $channel "  $direction$range $name;"
  }
  puts $channel "  $design_top u_$design_top ([join [lmap name $names {string cat . $name ( $name )}] {, }]);"
  puts $channel "endmodule"
  close $channel
}

# Model and abstract
if {$side eq "model"} {
  set abstract_lef $views_dir/$design_top.lef
  if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
    puts "views: applying the bad input $::env(CHECK_CASE)"
    source $::env(CHECK_CASE)
  }
  read_lef $::env(TECH_LEF)
  read_lef $abstract_lef
  # The cells serve only the port drivers
  foreach lib $::env(VIEWS_LIBS) {
    read_liberty $lib
  }
  read_liberty $::env(VIEWS_MODEL)
  read_verilog $compare_dir/wrapper.v
  link_design ${design_top}_views

  # The model stands for everything inside the block, so the constraints lose what names its
  # insides: the reference registers of the port budgets and the memories' derates
  set channel [open $views_dir/${design_top}_${view_mode}_${corner}_model.sdc]
  set lines {}
  foreach line [split [read $channel] "\n"] {
    if {[string match "*get_lib_cells*" $line] || [string match "*get_pins*" $line] && ![string match "*-reference_pin*" $line]} continue
    regsub {\s-reference_pin\s+\[get_pins\s+\{[^\}]*\}\]} $line {} line
    lappend lines $line
  }
  close $channel
  set top_sdc $compare_dir/top_${view_mode}_$corner.sdc
  set channel [open $top_sdc w]
  puts $channel [join $lines "\n"]
  close $channel
  read_sdc $top_sdc
  if {$index_points ne ""} {
    write_index_figures $index_points $compare_dir/model_index_$corner.tsv 0
    exit 0
  }
  write_port_figures $compare_dir/model_$corner.tsv

  set_input_transition $edge_ps [all_inputs]
  set_load -pin_load $load_ff [all_outputs]
  write_port_figures $compare_dir/model_${corner}_edges.tsv
  apply_port_drivers
  write_port_figures $compare_dir/model_${corner}_drivers.tsv

  # Pins of the abstract by side and layer; a shape on no edge is over the block
  set master [[ord::get_db] findMaster $design_top]
  set width [$master getWidth]
  set height [$master getHeight]
  set channel [open $compare_dir/lef_pins.tsv w]
  puts $channel [join {pin use layer side shapes} "\t"]
  foreach mterm [$master getMTerms] {
    set shapes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set edges {}
        if {[$box xMin] == 0} { lappend edges west }
        if {[$box xMax] == $width} { lappend edges east }
        if {[$box yMin] == 0} { lappend edges south }
        if {[$box yMax] == $height} { lappend edges north }
        set side_name [expr {[llength $edges] ? [join $edges +] : "over"}]
        dict incr shapes [list [[$box getTechLayer] getName] $side_name]
      }
    }
    dict for {key count} $shapes {
      puts $channel [join [list [$mterm getName] [$mterm getSigType] {*}$key $count] "\t"]
    }
  }
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
      puts $channel [join [list OBS BLOCKAGE [$layer getName] over 1] "\t"]
    }
  }
  close $channel
}

# Written constraints alone, and the project's own with the sign-off helper, for the same figures
if {$side eq "sdc"} {
  set failures {}
  foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command ::checked_$command
    proc $command {args} [string map [list COMMAND $command] {
      set found [::checked_COMMAND {*}$args]
      if {![llength $found] && "-quiet" ni $args} {
        lappend ::failures "COMMAND $args matches nothing"
      }
      return $found
    }]
  }
  foreach lib $::env(VIEWS_LIBS) {
    read_liberty $lib
  }
  read_db $views_dir/$design_top.odb
  read_spef $views_dir/${design_top}_$corner.spef
  set source $::env(VIEWS_SDC)
  if {$source eq $::env(FLOW_SDC)} {
    set label project
    set ::clock_tree_built 1
  } else {
    set label written
  }
  if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
    puts "views: applying the bad input $::env(CHECK_CASE)"
    source $::env(CHECK_CASE)
  }
  read_sdc $source
  read_spef $views_dir/${design_top}_$corner.spef
  foreach failure $failures {
    puts "views: $failure"
  }

  # The gaps that check_setup finds must be the same under both files
  check_setup -verbose > $compare_dir/check_setup_${view_mode}_${corner}_$label.txt

  set channel [open $compare_dir/sdc_${view_mode}_$corner.tsv a]
  puts $channel [join [list $label $source [in_ps [sta::worst_slack_cmd max]] [in_ps [sta::worst_slack_cmd min]] \
                         [in_ps [sta::total_negative_slack_cmd max]] [in_ps [sta::total_negative_slack_cmd min]] \
                         [llength $failures]] "\t"]
  close $channel

  # Worst setup and hold slack of each port group and of the paths between registers, by the
  # clock and check at the endpoint, from the worst path to every endpoint. The block's worst
  # slack alone hides a group whose budget moved but whose paths are not the block's worst.
  set channel [open $compare_dir/sdc_groups_${view_mode}_${corner}_$label.tsv w]
  puts $channel [join {group direction side clock check ports endpoints ps startpoint endpoint} "\t"]
  set groups {}
  foreach prefix {rx desc hw db hdr cr cpl ring scan} {
    foreach direction {input output} {
      lappend groups ${prefix}_* $direction [get_ports -quiet -filter "direction == $direction" ${prefix}_*]
    }
  }
  lappend groups internal register [all_registers -clock_pins]
  foreach {group direction objects} $groups {
    foreach delay {max min} {
      set side [expr {$delay eq "max" ? "setup" : "hold"}]
      set path_ends {}
      if {$direction eq "input" && [llength $objects]} {
        set path_ends [find_timing_paths -from $objects -path_delay $delay -group_path_count 10000000 -endpoint_path_count 1]
      } elseif {$direction eq "output" && [llength $objects]} {
        set path_ends [find_timing_paths -to $objects -path_delay $delay -group_path_count 10000000 -endpoint_path_count 1]
      } elseif {$direction eq "register"} {
        set path_ends [find_timing_paths -from $objects -to [all_registers -data_pins] -path_delay $delay \
                         -group_path_count 10000000 -endpoint_path_count 1]
      }
      set worst {}
      set counts {}
      foreach path_end $path_ends {
        set clock [expr {[$path_end target_clk] eq "NULL" ? "none" : [get_name [$path_end target_clk]]}]
        set check [expr {[$path_end is_path_delay] ? "max_delay" : [string map {" " _} [$path_end check_role]]}]
        set key [list $clock $check]
        set slack [$path_end slack]
        dict incr counts $key
        if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
          dict set worst $key [list $slack [get_full_name [$path_end startpoint]] [get_full_name [$path_end endpoint]]]
        }
      }
      if {![dict size $worst]} {
        puts $channel [join [list $group $direction $side - - [llength $objects] 0 - - -] "\t"]
      }
      dict for {key figure} $worst {
        lassign $figure slack startpoint endpoint
        puts $channel [join [list $group $direction $side {*}$key [llength $objects] [dict get $counts $key] \
                               [in_ps $slack] $startpoint $endpoint] "\t"]
      }
    }
  }
  close $channel
}
