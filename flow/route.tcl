# Global route with repair, fill, detailed route and antenna check

set load_db $::env(FLOW_DIR)/cts.odb
set all_scenes 1
set ::clock_tree_built 1
source flow/load.tcl
source flow/stage_report.tcl
unset_dont_use [get_lib_cells */ICG*_ASAP7_75t_SL]

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_trunk_layers
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment

# Global route, judged before any detailed routing
global_route -congestion_report_file $flow_dir/route_congestion.rpt -verbose
estimate_parasitics -global_routing
scene_slacks $flow_dir/route_global_slack.rpt "Global route, before repair"

# Scan enable and test mode are held by case analysis in both modes, so only this option
# buffers them. Sign-off read their slews up to 50% above the estimate, hence the margin.
repair_design_case_ports -slew_margin 30

# No timing repair on global routes. Their estimate read setup 47 ps worse than extraction on the
# 200 worst endpoints of release 1.0, and up to 285 ps on nets whose global routes detour, and it
# put the register clocks 20 to 44 ps late by sink, which moved hold at FF by up to 11 ps. Repair
# here sized 2,839 cells and then took 1,836 hold buffers that the routed layout did not need.
# The ECO repairs setup and hold on extracted wires instead.
detailed_placement
check_placement
global_connect

file delete -force $flow_dir/route_congestion.rpt
global_route -congestion_report_file $flow_dir/route_congestion.rpt -verbose
estimate_parasitics -global_routing
scene_slacks $flow_dir/route_global_repaired_slack.rpt "Global route, after repair"

# The router stops on edges short of tracks, unless it may allow congestion, so detailed
# routing never starts over overflow. Edges that only eat into the derating are counted here.
set derated_edges 0
if {[file exists $flow_dir/route_congestion.rpt]} {
  set channel [open $flow_dir/route_congestion.rpt]
  foreach line [split [read $channel] "\n"] {
    if {[string match "violation type:*" $line]} {
      incr derated_edges
    }
  }
  close $channel
}
puts "Global route: no edge short of tracks, $derated_edges gcell edges above the derated capacity"

# Fill before detailed routing, so that the router sees every cell's metal
filler_placement $fill_cells
global_connect
check_placement

detailed_route -output_drc $flow_dir/route_drc.rpt -droute_end_iter 64 -verbose 1
puts "Router violations: [detailed_route_num_drvs]"

# The kit has no antenna rules, so this is expected to find nothing
set antenna_violations [check_antennas -report_file $flow_dir/route_antenna.rpt]
puts "Antenna violations: $antenna_violations"
set wiring_faults [wiring_faults]
puts "Wiring faults: $wiring_faults"
cell_counts $flow_dir/route_cells.rpt

# Written before any extraction
write_db $flow_dir/route.odb
write_def $flow_dir/route.def
