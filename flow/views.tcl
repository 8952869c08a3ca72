# Physical hand-off views of the final layout: abstract, netlists and parasitics

source flow/settings.tcl
set views_dir $::env(VIEWS_DIR)
read_db $views_dir/$design_top.odb
# A bad input for the checks below (tests/cases)
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  source $::env(CHECK_CASE)
}

# Abstract
# Every layer in use is blocked over the whole block, M9 included, although the only M9 metal
# is the VDD and VSS straps, which are the block's supply pins. The top lands its bumps on those
# straps, so we take the M9 blockage out again. The detailed abstract proves that nothing else
# lies on M9: its M9 obstructions must be exactly the pin straps.
proc lef_layer_rects {file section layer} {
  set channel [open $file]
  set rects {}
  set current ""
  set in_section 0
  foreach line [split [read $channel] "\n"] {
    set words [regexp -inline -all {\S+} $line]
    switch -- [lindex $words 0] {
      PIN { set in_section [expr {$section eq "PIN"}] }
      OBS { set in_section [expr {$section eq "OBS"}] }
      LAYER { set current [lindex $words 1] }
      RECT {
        if {$in_section && $current eq $layer} {
          lappend rects [lrange $words 1 4]
        }
      }
    }
  }
  close $channel
  lsort $rects
}

set detailed_lef $views_dir/${design_top}_detailed.lef
set bloated_lef $views_dir/${design_top}_bloated.lef
write_abstract_lef $detailed_lef
write_abstract_lef -bloat_occupied_layers $bloated_lef

set pin_straps [lef_layer_rects $detailed_lef PIN M9]
set m9_obstructions [lef_layer_rects $detailed_lef OBS M9]
if {![llength $pin_straps]} {
  error "views: the abstract has no M9 pin straps"
}
if {$pin_straps ne $m9_obstructions} {
  # Straps about a micron apart (the 1.15 GHz grade's grid) come out of the abstract writer as one
  # merged obstruction. Then the routed wires themselves must show that no signal net reaches M8
  # or M9: no wire or via of the DEF's regular nets names either layer.
  set scan_def $views_dir/${design_top}_m9_scan.def
  write_def $scan_def
  set channel [open $scan_def]
  set in_nets 0
  set signal_m9 0
  while {[gets $channel line] >= 0} {
    if {[string match "NETS *" $line]} {
      set in_nets 1
    } elseif {[string match "END NETS*" $line]} {
      set in_nets 0
    } elseif {$in_nets && [regexp {\m(M8|M9)\M|\mV8|via8_9} $line]} {
      incr signal_m9
    }
  }
  close $channel
  file delete $scan_def
  if {$signal_m9} {
    error "views: $signal_m9 lines of signal routing on M8 or M9, beside the supply straps"
  }
  puts "views: [llength $pin_straps] M9 pin straps came out as [llength $m9_obstructions] obstructions; no signal net uses M8 or M9"
}
foreach layer $power_only_layers {
  if {![llength [lef_layer_rects $bloated_lef OBS $layer]]} {
    error "views: the abstract does not block $layer"
  }
}

set channel [open $bloated_lef]
set lines [split [string trimright [read $channel] "\n"] "\n"]
close $channel
set kept {}
set in_obstruction 0
set dropping 0
set dropped 0
foreach line $lines {
  set words [regexp -inline -all {\S+} $line]
  if {[lindex $words 0] eq "OBS"} {
    set in_obstruction 1
  } elseif {$in_obstruction && [lindex $words 0] eq "END"} {
    set in_obstruction 0
    set dropping 0
  } elseif {$in_obstruction && [lindex $words 0] eq "LAYER"} {
    set dropping [expr {[lindex $words 1] eq "M9"}]
    incr dropped $dropping
  }
  if {!$dropping} {
    lappend kept $line
  }
}
if {$dropped != 1} {
  error "views: expected one M9 obstruction in $bloated_lef, found $dropped"
}
set channel [open $views_dir/$design_top.lef w]
puts $channel [join $kept "\n"]
close $channel
file delete $bloated_lef $detailed_lef

# Netlists
# The plain netlist leaves out taps, fill and decaps, the other keeps every cell with its supplies
write_verilog -remove_cells [concat $tap_cell $fill_cells] $views_dir/$design_top.v
write_verilog -include_pwr_gnd $views_dir/${design_top}_pg.v

# Parasitics
# The kit has one set of extraction rules, so every corner gets the same file
set extracted_spef $views_dir/${design_top}_SS.spef
source scripts/extract_parasitics.tcl
foreach corner {TT FF} {
  file copy -force $extracted_spef $views_dir/${design_top}_$corner.spef
}
