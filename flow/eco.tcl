# ECO on the routed database: repair what the extracted timing still misses, and route again
#
# Parasitics come from a sign-off run when ECO_SPEF_DIR names its folder, else from our own
# extraction. A routed database that needs nothing is taken over as it is, since extraction
# would leave the router's patches out of anything written after it.

set load_db $::env(FLOW_DIR)/route.odb
set all_scenes 1
set ::clock_tree_built 1
source flow/load.tcl
source flow/stage_report.tcl

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_trunk_layers
set extraction_rules $platform_dir/rcx_patterns.rules

# Parasitics
set spef_dir [expr {[info exists ::env(ECO_SPEF_DIR)] ? $::env(ECO_SPEF_DIR) : ""}]
if {$spef_dir ne ""} {
  foreach {corner pattern} {slow {*[Ss][Ss]*.spef *slow*.spef} fast {*[Ff][Ff]*.spef *fast*.spef}} {
    set files [lsort -unique [glob -nocomplain -directory $spef_dir {*}$pattern]]
    if {[llength $files] != 1} {
      error "eco: expected one $corner SPEF in $spef_dir, found [llength $files]"
    }
    foreach mode $timing_modes {
      read_spef -corner ${mode}_$corner [lindex $files 0]
    }
  }
  set source "sign-off parasitics from $spef_dir"
} else {
  set_extraction_rules_file $extraction_rules
  extract_parasitics -for_timing -ext_model_file $extraction_rules
  set source "own extraction"
}
scene_slacks $flow_dir/eco_before_slack.rpt "Routed, before the ECO, $source"
insertion_report $flow_dir/eco_insertion.rpt $source

# Scan enable tree
# Case analysis holds scan_en in both modes, so repair sees no slew on the nets of its tree, while
# sign-off reads them against the library's limit. We size up every buffer or inverter of the tree
# that drives more loads than a cell of drive 3 or less can carry.
proc scan_enable_drivers {} {
  set drivers {}
  set nets [list [[ord::get_db_block] findNet scan_en]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^(BUF|INV)x} [[$inst getMaster] getName]]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend drivers $inst
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $drivers
}

set resized 0
foreach inst [scan_enable_drivers] {
  set master [[$inst getMaster] getName]
  set output_net ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output_net [$iterm getNet]
    }
  }
  set loads 0
  foreach iterm [$output_net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads > $scan_enable_max_loads && [regexp {^(BUF|INV)x[123]_ASAP7_75t_(\w+)$} $master -> kind threshold]} {
    replace_cell [$inst getName] ${kind}x4_ASAP7_75t_$threshold
    incr resized
  }
}
puts "ECO: $resized drivers of the scan enable tree sized up"

# What is left to repair
set setup_worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_worst [sta::time_sta_ui [sta::worst_slack_cmd min]]
set limit_violations [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts [format "ECO: setup %.1f ps, hold %.1f ps, %d slew and capacitance violations" $setup_worst $hold_worst $limit_violations]

if {$setup_worst >= 0 && $hold_worst >= 0 && $limit_violations == 0 && $resized == 0} {
  puts "ECO: nothing to repair, the routed database is final"
  file copy -force $flow_dir/route.odb $flow_dir/6_final.odb
  file copy -force $flow_dir/route.def $flow_dir/6_final.def
  file copy -force $flow_dir/eco_before_slack.rpt $flow_dir/eco_slack.rpt
  # The copies keep the routed files' times, which would leave this stage out of date
  foreach name {6_final.odb 6_final.def} {
    file mtime $flow_dir/$name [clock seconds]
  }
} else {
  # Fill comes out for the new cells and goes back in after the incremental route
  remove_fillers
  repair_routed_timing -setup_margin 0 -hold_margin 0 -extract_args [list -ext_model_file $extraction_rules] \
    -route_args {-droute_end_iter 64}
  detailed_placement
  filler_placement $fill_cells
  global_connect
  detailed_route -droute_end_iter 64 -verbose 1
  puts "Router violations: [detailed_route_num_drvs]"
  cell_counts $flow_dir/eco_cells.rpt

  write_db $flow_dir/6_final.odb
  write_def $flow_dir/6_final.def

  extract_parasitics -for_timing -ext_model_file $extraction_rules
  scene_slacks $flow_dir/eco_slack.rpt "Routed, after the ECO, own extraction"
}
