# Stage reports: cell counts, and slack by scene

# Buffers, inverters and clock gates between the clock ports and the registers
proc clock_tree_cells {} {
  set block [ord::get_db_block]
  set cells {}
  set nets {}
  foreach port {clk_core clk_ring} {
    lappend nets [[$block findBTerm $port] getNet]
  }
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^(BUF|INV|CKINV|HB|ICG)} [[$inst getMaster] getName]]} continue
      if {[string match ICG* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] ne "CLK"} continue
      if {[dict exists $cells [$inst getName]]} continue
      dict set cells [$inst getName] $inst
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  dict values $cells
}

# Cell counts by kind and threshold, taps and fill left out
proc cell_counts {file} {
  set counts {}
  set block [ord::get_db_block]
  set tree {}
  foreach inst [clock_tree_cells] {
    dict set tree [$inst getName] 1
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      dict incr counts macros
      continue
    }
    set name [$master getName]
    if {[string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} continue
    dict incr counts cells
    regexp {_ASAP7_75t_([A-Z]+)$} $name -> threshold
    dict incr counts $threshold
    if {[string match SDFH* $name] || [string match DFF* $name] || [string match ASYNC* $name]} {
      dict incr counts flops
    } elseif {[string match ICG* $name]} {
      dict incr counts clock_gates
    }

    if {[dict exists $tree [$inst getName]]} {
      dict incr counts tree
      dict incr counts tree_$threshold
    }
  }
  set channel [open $file w]
  foreach key {cells flops clock_gates tree macros L R SL tree_L tree_R tree_SL} {
    puts $channel [format "%-12s %8d" $key [expr {[dict exists $counts $key] ? [dict get $counts $key] : 0}]]
  }
  puts $channel [format "%-12s %8.1f %%" SL_share [expr {100.0 * ([dict exists $counts SL] ? [dict get $counts SL] : 0) / max(1, [dict get $counts cells])}]]
  close $channel
}

# Worst and total negative slack, setup and hold, in each scene
proc scene_slacks {file title} {
  set channel [open $file w]
  puts $channel $title
  puts $channel [format "%-12s %12s %12s %12s %12s %10s" scene "setup WNS" "setup TNS" "hold WNS" "hold TNS" "hold ends"]
  foreach scene [lmap scene [sta::scenes] {get_name $scene}] {
    set row [list $scene]
    foreach delay {max min} {
      set worst ""
      set total 0.0
      set failing 0
      foreach path_end [find_timing_paths -scenes $scene -path_delay $delay -group_path_count 1000000 \
                          -endpoint_path_count 1 -slack_max 0] {
        set slack [get_property $path_end slack]
        set total [expr {$total + $slack}]
        incr failing
      }
      foreach path_end [find_timing_paths -scenes $scene -path_delay $delay -group_path_count 1 -sort_by_slack] {
        set slack [get_property $path_end slack]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
      lappend row $worst $total
    }
    puts $channel [format "%-12s %12.1f %12.1f %12.1f %12.1f %10d" {*}$row $failing]
  }
  close $channel
}

# Insertion delay at the slow corner, from the core clock port to every register and memory clock pin
proc insertion_report {file wires} {
  set channel [open $file w]
  puts $channel "Insertion delay of clk_core at the slow corner, derated, $wires"
  set latest 0
  set latest_pin ""
  set earliest 1e9
  set latest_memory 0
  foreach pin [all_registers -clock clk_core -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival > $latest} {
      set latest $arrival
      set latest_pin [get_full_name $pin]
    }
    set earliest [expr {min($earliest, $arrival)}]
    if {[string match fakeram* [get_property [get_property $pin instance] ref_name]]} {
      puts $channel [format "memory %-40s %7.1f ps" [get_full_name $pin] $arrival]
      set latest_memory [expr {max($latest_memory, $arrival)}]
    }
  }
  puts $channel [format "latest sink %.1f ps (%s), earliest %.1f ps, latest memory %.1f ps, limit %.0f ps" \
    $latest $latest_pin $earliest $latest_memory $::max_insertion_delay]
  close $channel
  puts [format "Insertion delay: latest %.1f ps, earliest %.1f ps, memories %.1f ps" $latest $earliest $latest_memory]
}
