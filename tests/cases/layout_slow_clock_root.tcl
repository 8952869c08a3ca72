# Bad input for the layout targets: 5 pF on the clk_core root net
set_load 5000 [get_nets -of_objects [get_ports clk_core]]
puts "Bad input: 5 pF on the clk_core root net"
