# Bad input for the power targets: every clock gate and register clock pin toggling at the full clk_core rate
set pins [concat [all_registers -clock_pins] [get_pins -quiet */GCLK]]
set_power_activity -pins $pins -activity 2 -duty 0.5 -clock clk_core
puts "Bad input: [llength $pins] clock pins toggling every cycle"
