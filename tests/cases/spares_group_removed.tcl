# Bad input for flow/report_spares.tcl: the spare groups within 30 um of the group nearest the
# middle of the core are removed, which leaves the sites around it beyond the 25 um reach
set core [$block getCoreArea]
set mx [expr {([$core xMin] + [$core xMax]) / 2}]
set my [expr {([$core yMin] + [$core yMax]) / 2}]
set best ""
set best_distance 1e18
foreach inst [$block getInsts] {
  if {![regexp {^(spare_g[0-9]+)_} [$inst getName] -> group]} continue
  set box [$inst getBBox]
  set d [expr {hypot([$box xMin] - $mx, [$box yMin] - $my)}]
  if {$d < $best_distance} {
    set best_distance $d
    set best $group
  }
}
set centre [[[$block findInst ${best}_tie0] getBBox] xMin]
set centre [list $centre [[[$block findInst ${best}_tie0] getBBox] yMin]]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[string match spare_g* [$inst getName]]
      && hypot([$box xMin] - [lindex $centre 0], [$box yMin] - [lindex $centre 1]) < [ord::microns_to_dbu 30.0]} {
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] isDoNotTouch]} {
        [$iterm getNet] setDoNotTouch 0
      }
    }
    odb::dbInst_destroy $inst
  }
}
puts "spares case: removed the groups within 30 um of $best"
