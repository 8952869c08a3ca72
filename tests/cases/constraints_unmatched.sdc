# Bad input for flow/check_constraints.tcl: an output left without its delay, which
# check_setup reports, and a port that the design lacks
unset_output_delay -clock clk_core [get_ports hw_wlast]
set_false_path -to [get_ports rx_tdest]
