# Placement: timing-driven global placement, design repair and legal placement

set load_db $::env(FLOW_DIR)/pdn.odb
source flow/load.tcl

set_routing_layers -signal $min_routing_layer-$max_routing_layer
# The kit's clock wire estimate is for a thin layer, and the tree goes on M5 and above
set_wire_rc -clock -layer M5

# Port buffers in LVT leave the SLVT share to the clock tree
buffer_ports -buffer_cell BUFx3_ASAP7_75t_L
# Timing-driven placement weights the nets, but leaves the netlist alone. Its own repair passes
# buffer and size while the cells are still spread roughly (overflow 0.3 and 0.18), and in
# release 1.0 they left 6,900 buffers and inverter pairs on wires that legal placement made short.
global_placement -timing_driven -density $place_density -keep_resize_below_overflow 0

# Scan chains by the global placement, before any repair
source flow/scan_stitch.tcl

# Spare cells where the rows are farthest from a group and the logic is densest
source flow/spares.tcl

# Input buffers stand at their pins. Placement drew many of them towards their loads, up to 80 um
# into the block, which left that wire to the driver outside and to the timing models.
set core [$block getCoreArea]
set moved 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [llength [$net getITerms]] != 1} continue
  set inst [[lindex [$net getITerms] 0] getInst]
  set master [$inst getMaster]
  if {![string match BUF* [$master getName]]} continue
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  incr moved
}
puts "Input buffers: $moved moved to their pins"

# Port buffers stay through every repair. Setup repair after the tree once removed the buffer of
# hw_awready, which left the port on logic. Port buffering passes over the test controls, which
# are under case analysis, and the scan enable gets a tree of its own.
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$bterm getName] in {scan_en test_mode}} continue
  foreach iterm [$net getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set_dont_touch [[$iterm getInst] getName]
      incr port_buffers
    }
  }
}
puts "Port buffers: $port_buffers kept"
source flow/scan_enable_tree.tcl
estimate_parasitics -placement

# Scan enable and test mode are held by case analysis in both modes, so only this option buffers them
repair_design_case_ports
detailed_placement

# Setup repair on the legal placement. Reset gates before registers stay as synthesis made
# them, since the equivalence check pairs them.
keep_reset_gates
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

estimate_parasitics -placement
report_design_area
report_wns
report_tns

source flow/stage_report.tcl
cell_counts $flow_dir/place_cells.rpt

write_db $flow_dir/place.odb
write_def $flow_dir/place.def
