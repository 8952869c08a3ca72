#!/usr/bin/env tclsh
# Run-time macro Liberty views without internal or leakage power, timing as shipped
#
# Sign-off adds the specification's fixed power figure for each macro, so the views must
# state none of their own. Usage: macro_liberty.tcl OUT_DIR LIB...

if {[llength $argv] < 2} {
  puts stderr "usage: macro_liberty.tcl OUT_DIR LIB..."
  exit 2
}
set out_dir [lindex $argv 0]
file mkdir $out_dir

foreach path [lrange $argv 1 end] {
  set channel [open $path]
  set text [read $channel]
  close $channel

  # Drop each internal_power group with its braces
  set groups 0
  while {[regexp -indices {internal_power\s*\(\s*\)\s*\{} $text match]} {
    set start [lindex $match 0]
    set depth 0
    set position [lindex $match 1]
    for {set i $position} {$i < [string length $text]} {incr i} {
      set character [string index $text $i]
      if {$character eq "\{"} {
        incr depth
      } elseif {$character eq "\}"} {
        incr depth -1
        if {$depth == 0} {
          break
        }
      }
    }
    if {$depth != 0} {
      puts stderr "$path: unbalanced internal_power group"
      exit 1
    }
    set text [string replace $text $start $i]
    incr groups
  }

  set leakages [regsub -all {\mcell_leakage_power\s*:\s*[0-9.eE+-]+\s*;} $text {cell_leakage_power : 0;} text]
  if {$groups == 0 || $leakages != 1} {
    puts stderr "$path: expected internal_power groups and one cell_leakage_power, found $groups and $leakages"
    exit 1
  }

  set target [file join $out_dir [file tail $path]]
  set channel [open $target w]
  puts -nonewline $channel $text
  close $channel
  puts "$target: $groups internal_power groups removed, leakage set to 0"
}
