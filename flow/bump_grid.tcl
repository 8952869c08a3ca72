# Bump centres from the die size
#
# The VDD and VSS arrays together form a grid at half the bump pitch, centred on the die. VDD
# bumps take the even columns and rows of it, VSS bumps the odd ones. Sets bump_columns and
# bump_rows (every position, VDD first) and the list bumps of {net x y}.

set half_pitch [expr {$bump_pitch / 2}]
set die_left [to_um [$die xMin]]
set die_bottom [to_um [$die yMin]]
set die_width [expr {[to_um [$die xMax]] - $die_left}]
set die_height [expr {[to_um [$die yMax]] - $die_bottom}]

set bump_columns {}
set count [expr {int(floor($die_width / $half_pitch))}]
set first [expr {$die_left + ($die_width - $half_pitch * ($count - 1)) / 2}]
for {set i 0} {$i < $count} {incr i} {
  lappend bump_columns [expr {$first + $i * $half_pitch}]
}

set bump_rows {}
set count [expr {int(floor($die_height / $half_pitch))}]
set first [expr {$die_bottom + ($die_height - $half_pitch * ($count - 1)) / 2}]
for {set i 0} {$i < $count} {incr i} {
  lappend bump_rows [expr {$first + $i * $half_pitch}]
}

set bumps {}
for {set i 0} {$i < [llength $bump_columns]} {incr i} {
  for {set j 0} {$j < [llength $bump_rows]} {incr j} {
    if {$i % 2 != $j % 2} continue
    set net [expr {$i % 2 ? "VSS" : "VDD"}]
    lappend bumps [list $net [lindex $bump_columns $i] [lindex $bump_rows $j]]
  }
}
