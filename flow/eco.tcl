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

# Scan enable and test mode trees
# Case analysis holds scan_en and test_mode in both modes, so timing sees their trees as constants
# and repair never looks at their slews, while sign-off reads them against the library's limits.
# We lift the case analysis to count what breaks a limit there, and repair it first.
proc set_test_ports {lifted} {
  foreach mode $::timing_modes {
    set_mode $mode
    if {$lifted} {
      unset_case_analysis [get_ports {scan_en test_mode}]
    } else {
      set_case_analysis [expr {$mode eq "shift"}] [get_ports {scan_en test_mode}]
    }
  }
}

set_test_ports 1
set test_tree_violations [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
set_test_ports 0
puts "ECO: $test_tree_violations slew and capacitance violations with scan_en and test_mode free"

# What is left to repair
set setup_worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_worst [sta::time_sta_ui [sta::worst_slack_cmd min]]
set limit_violations [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts [format "ECO: setup %.1f ps, hold %.1f ps, %d slew and capacitance violations" $setup_worst $hold_worst $limit_violations]

if {$setup_worst >= $eco_setup_margin && $hold_worst >= $eco_hold_margin && $limit_violations == 0 && $test_tree_violations == 0} {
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
  if {$test_tree_violations > 0} {
    global_route -start_incremental
    set_test_ports 1
    repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
    set_test_ports 0
    detailed_placement
    global_route -end_incremental
  }
  repair_routed $eco_setup_margin $eco_hold_margin $extraction_rules $eco_limit_margin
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
