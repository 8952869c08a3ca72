# Placement: timing-driven global placement, design repair and legal placement

set load_db $::env(FLOW_DIR)/pdn.odb
source flow/load.tcl

set_routing_layers -signal $min_routing_layer-$max_routing_layer
# The kit's clock wire estimate is for a thin layer, and the tree goes on M5 and above
set_wire_rc -clock -layer M5

buffer_ports
global_placement -timing_driven -density $place_density
estimate_parasitics -placement

# Scan enable and test mode are held by case analysis in both modes, so only this option buffers them
repair_design -case_ports
detailed_placement
check_placement

estimate_parasitics -placement
report_design_area
report_wns
report_tns

write_db $flow_dir/place.odb
write_def $flow_dir/place.def
