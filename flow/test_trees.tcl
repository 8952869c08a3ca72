# Scan enable and test mode trees on the final wires
#
# The ECO's timing repair times these trees under case analysis, and its buffers and moves can
# leave their wires over the slew and load limits, which sign-off reads on every net (two clock
# gates' SE pins at 328 ps against 320 on ECO 1's first layout). Each session extracts the final
# database, counts the violations with scan_en and test_mode free, and if there are any, buffers
# the violating nets alone and routes again. The flow calls it until a session finds none. A
# margin on every net here buffered some fifty nets near the limit for two over it, and their new
# wires across the macros broke the limit again.

set load_db $::env(FLOW_DIR)/6_final.odb
set all_scenes 1
set ::clock_tree_built 1
source flow/load.tcl
source flow/stage_report.tcl

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_trunk_layers
set extraction_rules $platform_dir/rcx_patterns.rules
set_extraction_rules_file $extraction_rules
extract_parasitics -for_timing -ext_model_file $extraction_rules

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
set violations [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts "Test trees: $violations slew and capacitance violations with scan_en and test_mode free"
if {$violations == 0} {
  set_test_ports 0
  scene_slacks $flow_dir/eco_slack.rpt "Routed, after the ECO and the test trees, own extraction"
  exit 0
}

# The database is written before any extraction of the new wires, which would leave the
# router's patches out of it
remove_fillers
global_route -start_incremental
repair_design
detailed_placement
global_route -end_incremental
set_test_ports 0
filler_placement $fill_cells
global_connect
detailed_route -droute_end_iter 64 -verbose 1
puts "Router violations: [detailed_route_num_drvs]"
cell_counts $flow_dir/eco_cells.rpt
write_db $flow_dir/6_final.odb
write_def $flow_dir/6_final.def
puts "Test trees: repaired, routed again"
