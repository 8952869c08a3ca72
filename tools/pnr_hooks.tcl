# Layout steps that take the place-and-route tool's own commands or options, sourced by
# flow/load.tcl so that the flow's scripts keep to OpenROAD's commands

# Slew and load repair that buffers the ports held by case analysis too (scan_en, test_mode),
# which it would otherwise leave with all their loads
proc repair_design_case_ports {args} {
  repair_design -case_ports {*}$args
}

# Reset gates before registers stay as synthesis made them, since the equivalence check pairs them
proc keep_reset_gates {} {
  set_opt_config -keep_reset_gates 1
}

# Setup and hold repair on extracted wires, routing and extracting again after each round
# A limit margin above 0 (percent) asks its slew and load repair for that much room on every net
proc repair_routed {setup_margin hold_margin extraction_rules {limit_margin 0}} {
  set design_args {}
  if {$limit_margin > 0} {
    set design_args [list -design_args [list -slew_margin $limit_margin -cap_margin $limit_margin]]
  }
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin {*}$design_args \
    -extract_args [list -ext_model_file $extraction_rules] -route_args {-droute_end_iter 64}
}

# Opens and shorts of the routed wires
proc wiring_faults {} {
  check_wiring
}
