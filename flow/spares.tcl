# Spare cell groups, inserted after global placement
#
# A group holds the cell types that the block's control logic uses most, so that a late change
# can be made in metal alone (doc/plan.rst, Spare cells). Groups go where the standard-cell rows
# are farthest from every group so far, until every row site lies within spare_reach_design of a
# group's centre, and then where the placed logic is densest and farthest from a group, until the
# spare share is reached, and at least spare_density_groups more. Each group's inputs are tied low through its own tie cells and its
# outputs are left open; its flops hang on the clock net of the nearest placed flop, so that the
# tree builder gives them a leaf and they run only when that flop's clock runs.

set block [ord::get_db_block]
set spare_sample [ord::microns_to_dbu 1.08]
set reach [ord::microns_to_dbu $spare_reach_design]

# Row sites, sampled every 1.08 um in x and every fourth row
proc row_samples {block step} {
  set points {}
  set last_y {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {($y / [$box dy]) % 4 != 0} continue
    for {set x [expr {[$box xMin] + $step / 2}]} {$x < [$box xMax]} {incr x $step} {
      lappend points $x $y
    }
  }
  return $points
}

# Cell area of the placed standard cells, in bins of spare_bin_um
set bin [ord::microns_to_dbu $spare_bin_um]
set cell_area {}
set placed_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [string match TAPCELL* [$master getName]]} continue
  set box [$inst getBBox]
  set key [list [expr {([$box xMin] + [$box xMax]) / 2 / $bin}] [expr {([$box yMin] + [$box yMax]) / 2 / $bin}]]
  dict incr cell_area $key [expr {[$master getWidth] * [$master getHeight]}]
  incr placed_cells
}

# Logic density around a point: placed cell area in the 3 x 3 bins around it
proc density_at {x y} {
  global cell_area bin
  set total 0
  set bx [expr {$x / $bin}]
  set by [expr {$y / $bin}]
  for {set i -1} {$i <= 1} {incr i} {
    for {set j -1} {$j <= 1} {incr j} {
      set key [list [expr {$bx + $i}] [expr {$by + $j}]]
      if {[dict exists $cell_area $key]} {
        set total [expr {$total + [dict get $cell_area $key]}]
      }
    }
  }
  return $total
}

set points [row_samples $block $spare_sample]
set count [expr {[llength $points] / 2}]
set densities {}
foreach {px py} $points {
  lappend densities [density_at $px $py]
}
set nearest [lrepeat $count 1e18]
set centres {}

proc add_centre {x y} {
  global points nearest centres
  lappend centres [list $x $y]
  set index 0
  foreach {px py} $points {
    set d [expr {hypot($px - $x, $py - $y)}]
    if {$d < [lindex $nearest $index]} {
      lset nearest $index $d
    }
    incr index
  }
}

# Reach: the first group at the densest sample, then each at the sample farthest from all groups
set best -1
set best_score -1
set index 0
foreach score $densities {
  if {$score > $best_score} {
    set best_score $score
    set best $index
  }
  incr index
}
add_centre [lindex $points [expr {2 * $best}]] [lindex $points [expr {2 * $best + 1}]]
while 1 {
  set far -1
  set far_distance -1
  set index 0
  foreach d $nearest {
    if {$d > $far_distance} {
      set far_distance $d
      set far $index
    }
    incr index
  }
  if {$far_distance <= $reach} break
  add_centre [lindex $points [expr {2 * $far}]] [lindex $points [expr {2 * $far + 1}]]
}
set reach_groups [llength $centres]

# Density: more groups where density times distance to the nearest group is highest
set group_cells [expr {[tcl::mathop::+ {*}[dict values $spare_mix]] + $spare_ties}]
set wanted [expr {int(ceil($spare_share * $placed_cells / (1.0 - $spare_share) / $group_cells))}]
set wanted [expr {max($wanted, $reach_groups + $spare_density_groups)}]
while {[llength $centres] < $wanted} {
  set best -1
  set best_score -1
  set index 0
  foreach density $densities d $nearest {
    set score [expr {$density * min($d, $reach)}]
    if {$score > $best_score} {
      set best_score $score
      set best $index
    }
    incr index
  }
  add_centre [lindex $points [expr {2 * $best}]] [lindex $points [expr {2 * $best + 1}]]
}

# Clock of the nearest placed flop
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm CLK] getNet] ne "NULL"} {
    lappend flops $inst
  }
}
proc nearest_flop_clock {x y} {
  global flops
  set best_net NULL
  set best_distance 1e18
  foreach inst $flops {
    set box [$inst getBBox]
    set d [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]
    if {$d < $best_distance} {
      set best_distance $d
      set best_net [[$inst findITerm CLK] getNet]
    }
  }
  return $best_net
}

# Cells of each group, placed in a small block around its centre: the legalizer takes free sites
set row_height [[lindex [$block getRows] 0] getBBox]
set row_height [$row_height dy]
set core [$block getCoreArea]
set group 0
set spare_cells 0
foreach centre $centres {
  lassign $centre cx cy
  set prefix [format "spare_g%02d" $group]
  set ties {}
  set tie_cells {}
  for {set t 0} {$t < $spare_ties} {incr t} {
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster $spare_tie_cell] "${prefix}_tie$t"]
    set net [odb::dbNet_create $block "${prefix}_low$t"]
    [$tie findITerm L] connect $net
    lappend ties $net
    lappend tie_cells $tie
  }
  set members {}
  foreach {master number} $spare_mix {
    set kind [string tolower [lindex [split $master _] 0]]
    for {set k 0} {$k < $number} {incr k} {
      lappend members [odb::dbInst_create $block [[ord::get_db] findMaster $master] "${prefix}_${kind}_$k"]
    }
  }
  # Tied inputs, shared out over the tie cells
  set input 0
  set clock [nearest_flop_clock $cx $cy]
  foreach inst $members {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        $iterm connect $clock
        continue
      }
      $iterm connect [lindex $ties [expr {$input % $spare_ties}]]
      incr input
    }
  }
  # Six cells a row, centred on the group's centre
  set all [concat $tie_cells $members]
  set per_row 6
  set rows [expr {int(ceil([llength $all] / double($per_row)))}]
  set position 0
  foreach inst $all {
    set row [expr {$position / $per_row}]
    set column [expr {$position % $per_row}]
    set x [expr {$cx + ($column - $per_row / 2) * [ord::microns_to_dbu 0.65]}]
    set y [expr {$cy + ($row - $rows / 2) * $row_height}]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - $row_height)}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      set_dont_touch [$inst getName]
    }
    incr position
    incr spare_cells
  }
  foreach net $ties {
    set_dont_touch [$net getName]
  }
  incr group
}

# Supply pins of the new cells, by the grid's connection rules
global_connect

puts [format "Spare cells: %d groups (%d for reach, %d for density) of %d cells, %d cells, %.2f%% of %d placed cells with them" \
  $group $reach_groups [expr {$group - $reach_groups}] $group_cells $spare_cells \
  [expr {100.0 * $spare_cells / ($placed_cells + $spare_cells)}] [expr {$placed_cells + $spare_cells}]]
