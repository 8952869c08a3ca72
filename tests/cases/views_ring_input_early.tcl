# Bad input for make views-compare-case: every ring input delay of a copy of the written
# constraints moved 5 ps earlier, which the comparison then reads in their place
set channel [open $source]
set lines [split [read $channel] "\n"]
close $channel
set moved 0
set lines [lmap line $lines {
  if {[regexp {^(set_input_delay )(\S+)( .*\[get_ports \{ring_[^\}]*\}\]\s*)$} $line -> head delay tail]} {
    incr moved
    set line "$head[format %.4f [expr {$delay - 5.0}]]$tail"
  }
  set line
}]
if {!$moved} {
  error "views_ring_input_early: no ring input delay in $source"
}
set source $compare_dir/[file tail $source]
set channel [open $source w]
puts -nonewline $channel [join $lines "\n"]
close $channel
puts "views_ring_input_early: $moved ring input delays moved 5 ps earlier in $source"
