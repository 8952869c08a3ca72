# Spare cells of a layout: count by type, share of the placed cells, and reach
#
# Reach is the distance from a standard-cell row site to the nearest cell of a spare group
# (Euclidean, to the group's bounding box), taken over every row and every second site, so that
# no site is more than 0.11 um from one measured. The targets: spare cells 1 to 2% of the placed
# standard cells, at least 64 spare flops, and no site farther than 25 um. SPARES PASS or
# SPARES FAIL ends the report. SPARES_CASE names a script that damages the layout first.
# SPARES_RENAMED names an ECO's list of spare flops renamed to the registers that they implement
# (spare name, then new name, a pair a line): those count as spares of their groups, in use.

foreach name {SPARES_DB SPARES_REPORT} {
  if {![info exists ::env($name)]} {
    error "report_spares: set $name"
  }
}
read_db $::env(SPARES_DB)
set block [ord::get_db_block]
if {[info exists ::env(SPARES_CASE)] && $::env(SPARES_CASE) ne ""} {
  source $::env(SPARES_CASE)
}

set reach_limit_um 25.0
set share_range {1.0 2.0}
set flops_min 64

set renamed {}
if {[info exists ::env(SPARES_RENAMED)] && $::env(SPARES_RENAMED) ne ""} {
  set channel [open $::env(SPARES_RENAMED)]
  while {[gets $channel line] >= 0} {
    if {[string match #* $line] || [string trim $line] eq ""} continue
    # Split, not read as a list, so that the escaped brackets of a name stay as the database has them
    set fields [lsearch -all -inline -not -exact [split [string trim $line] " "] ""]
    if {[llength $fields] != 2} {
      error "report_spares: unread line in $::env(SPARES_RENAMED): $line"
    }
    dict set renamed [lindex $fields 1] [lindex $fields 0]
  }
  close $channel
}

set placed 0
set spares 0
set spare_flops 0
set by_type {}
set groups {}
set used {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [$master isFiller] || [regexp {^(TAPCELL|DECAP|FILLER)} $name]} continue
  incr placed
  set spare_name [$inst getName]
  if {[dict exists $renamed $spare_name]} {
    set spare_name [dict get $renamed $spare_name]
  }
  if {![regexp {^(spare_g[0-9]+)_} $spare_name -> group]} continue
  incr spares
  dict incr by_type $name
  if {[string match SDFH* $name]} {
    incr spare_flops
  }
  # A spare whose output drives a net is in use
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && ![string match TIE* $name]} {
      if {[llength [[$iterm getNet] getITerms]] > 1 || [llength [[$iterm getNet] getBTerms]]} {
        dict incr used $name
      }
    }
  }
  set box [$inst getBBox]
  if {[dict exists $groups $group]} {
    lassign [dict get $groups $group] x0 y0 x1 y1
    dict set groups $group [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
      [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  } else {
    dict set groups $group [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Groups in buckets of 20 um, so that each site looks only at the groups near it
set bucket [ord::microns_to_dbu 20.0]
set buckets {}
dict for {group box} $groups {
  lassign $box x0 y0 x1 y1
  for {set bx [expr {$x0 / $bucket}]} {$bx <= $x1 / $bucket} {incr bx} {
    for {set by [expr {$y0 / $bucket}]} {$by <= $y1 / $bucket} {incr by} {
      dict lappend buckets [list $bx $by] $box
    }
  }
}
proc nearest_group {x y} {
  global bucket buckets
  set bx [expr {$x / $bucket}]
  set by [expr {$y / $bucket}]
  set best 1e18
  # Rings of buckets outward until a ring lies beyond the best distance found
  for {set ring 0} {$ring < 1000} {incr ring} {
    if {$ring > 0 && ($ring - 1) * $bucket > $best} break
    for {set i [expr {-$ring}]} {$i <= $ring} {incr i} {
      for {set j [expr {-$ring}]} {$j <= $ring} {incr j} {
        if {max(abs($i), abs($j)) != $ring} continue
        set key [list [expr {$bx + $i}] [expr {$by + $j}]]
        if {![dict exists $buckets $key]} continue
        foreach box [dict get $buckets $key] {
          lassign $box x0 y0 x1 y1
          set dx [expr {max($x0 - $x, 0, $x - $x1)}]
          set dy [expr {max($y0 - $y, 0, $y - $y1)}]
          set best [expr {min($best, hypot($dx, $dy))}]
        }
      }
    }
  }
  return $best
}

set worst 0.0
set worst_site {}
set sites 0
set far 0
set limit [ord::microns_to_dbu $reach_limit_um]
foreach row [$block getRows] {
  set box [$row getBBox]
  set site_width [[$row getSite] getWidth]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  for {set x [expr {[$box xMin] + $site_width / 2}]} {$x < [$box xMax]} {incr x [expr {2 * $site_width}]} {
    set d [nearest_group $x $y]
    incr sites
    if {$d > $limit} {
      incr far
    }
    if {$d > $worst} {
      set worst $d
      set worst_site [list $x $y]
    }
  }
}

set share [expr {$placed ? 100.0 * $spares / $placed : 0.0}]
set worst_um [expr {$worst / double([ord::microns_to_dbu 1.0])}]
set failures {}
if {$spares == 0} {
  lappend failures "no spare cells"
}
if {$share < [lindex $share_range 0] || $share > [lindex $share_range 1]} {
  lappend failures [format "spare share %.2f%% outside %s%% to %s%%" $share {*}$share_range]
}
if {$spare_flops < $flops_min} {
  lappend failures "$spare_flops spare flops, fewer than $flops_min"
}
if {$worst_um > $reach_limit_um} {
  lappend failures [format "%d of %d sites farther than %.0f um from a group, the worst %.2f um" $far $sites $reach_limit_um $worst_um]
}

set report [open $::env(SPARES_REPORT) w]
puts $report "Spare cells of $::env(SPARES_DB)"
puts $report [format "groups %d, spare cells %d of %d placed standard cells (%.2f%%), spare flops %d" \
  [dict size $groups] $spares $placed $share $spare_flops]
puts $report [format "reach: %d row sites measured, worst %.2f um at (%.2f, %.2f) um, %d beyond %.0f um" \
  $sites $worst_um [ord::dbu_to_microns [lindex $worst_site 0]] [ord::dbu_to_microns [lindex $worst_site 1]] $far $reach_limit_um]
puts $report "type count used"
foreach type [lsort [dict keys $by_type]] {
  puts $report [format "%s %d %d" $type [dict get $by_type $type] [expr {[dict exists $used $type] ? [dict get $used $type] : 0}]]
}
if {[llength $failures]} {
  puts $report "SPARES FAIL: [join $failures {; }]"
} else {
  puts $report "SPARES PASS"
}
close $report
set channel [open $::env(SPARES_REPORT)]
puts [read $channel]
close $channel
if {[llength $failures]} {
  exit 1
}
