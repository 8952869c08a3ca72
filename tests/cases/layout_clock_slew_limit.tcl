# Bad input for the layout targets: a 1 ps clock-path transition limit that no clock pin meets
set_max_transition 1 -clock_path [all_clocks]
puts "Bad input: 1 ps clock-path transition limit"
