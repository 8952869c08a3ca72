# Constraint and legality checks on a saved stage, in the mode of SIGNOFF_MODE
#
# Fails on an SDC query that matches nothing, an unconstrained endpoint or other gap that
# check_setup finds, a macro that is unplaced, off the grid, outside the core or overlapping,
# an illegal cell placement, and a supply pin without its net. CHECK_CASE names an extra SDC
# file read after the design's, as a bad input for this check.

set stage $::env(FLOW_STAGE)
set mode $::env(SIGNOFF_MODE)
set failures {}

# Queries of the constraints that match nothing
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command ::checked_$command
  proc $command {args} [string map [list COMMAND $command] {
    set found [::checked_COMMAND {*}$args]
    if {![llength $found] && "-quiet" ni $args} {
      lappend ::failures "sdc: COMMAND $args matches nothing"
    }
    return $found
  }]
}

set load_db $::env(FLOW_DIR)/$stage.odb
source flow/load.tcl
if {[info exists ::env(CHECK_CASE)]} {
  puts "Check: reading $::env(CHECK_CASE) as well"
  read_sdc $::env(CHECK_CASE)
}

foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command {}
  rename ::checked_$command $command
}

# Gaps in the constraints
set setup_report $flow_dir/check_setup_$mode.txt
check_setup -verbose > $setup_report
set channel [open $setup_report]
set text [string trim [read $channel]]
close $channel
if {$text ne ""} {
  lappend failures "check_setup in $mode:\n$text"
}

# Macros
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend failures "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}

# Cells
if {[catch {check_placement -verbose} message]} {
  lappend failures "check_placement: $message"
}

# Supply pins
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      if {[incr unconnected] <= 10} {
        lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$unconnected > 10} {
  lappend failures "[expr {$unconnected - 10}] more supply pins without their net"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "check_power_grid $net: $message"
  }
}

if {[llength $failures]} {
  puts "CHECK FAIL: constraints and legality of $stage in $mode"
  foreach failure $failures {
    puts "  $failure"
  }
  exit 1
}
puts "CHECK PASS: constraints and legality of $stage in $mode ([llength $macros] macros)"
