# Compact outline: macros, taps and pins (doc/plan.rst, Compact outline)
#
# Sourced by flow/floorplan.tcl once the core, its tracks and the macro lists stand. All fakeram
# pins are on the west edge in R0; in a pair the west macro is mirrored (MY), so both pin edges
# face the channel between them.

# Macros facing one channel hold the same bits of the data (flow/settings.tcl, Outline)
set staging_count [llength $staging]
set staging [lmap index $compact_staging_order { lindex $staging $index }]
set header [lmap index $compact_header_order { lindex $header $index }]
if {[llength [lsort -unique $staging]] != $staging_count || [llength [lsort -unique $header]] != 4} {
  error "floorplan: the compact macro orders do not name every staging and header macro once"
}

# South row. The west strip holds the chain walker, ring node, core registers and BIST, with
# the descriptor push, ring and scan pins under it. The descriptor macro faces that strip, and
# its back meets the back of the first staging pair.
set south_row_start [snap_up [expr {$core_left + $compact_south_west_strip}] $site_width]
set x $south_row_start
foreach inst $descriptor {
  place_macro -macro_name [$inst getName] -location [list $x $core_bottom] -orientation R0 -exact
  set x [expr {$x + [to_um [[$inst getMaster] getWidth]]}]
}
foreach {west east} $staging {
  set width [to_um [[$west getMaster] getWidth]]
  place_macro -macro_name [$west getName] -location [list $x $core_bottom] -orientation MY -exact
  set x [expr {$x + $width + max([channel_width $west 2], [snap_up $compact_staging_channel_min $site_width])}]
  place_macro -macro_name [$east getName] -location [list $x $core_bottom] -orientation R0 -exact
  set x [expr {$x + $width}]
}
set south_row_end $x
puts [format "Floorplan: south row %.1f to %.1f um, %.1f um left to the east edge" \
  $south_row_start $south_row_end [expr {$core_right - $south_row_end}]]

# North row. The header pairs stand from the west corner, above the splitter, and the north pins
# follow them. The context macro faces west, from the north-east corner (or right after the pins).
set x $core_left
foreach {west east} $header {
  set master [$west getMaster]
  set width [to_um [$master getWidth]]
  set y [north_macro_y $master]
  place_macro -macro_name [$west getName] -location [list $x $y] -orientation MY -exact
  set x [expr {$x + $width + [channel_width $west 2]}]
  place_macro -macro_name [$east getName] -location [list $x $y] -orientation R0 -exact
  set x [expr {$x + $width}]
}
set north_row_end $x
set north_pins_start [expr {$north_row_end + 2 * $macro_halo}]
set north_pins_end [snap_up [expr {$north_row_end + $compact_north_pin_span}] $site_width]
foreach inst $context {
  set master [$inst getMaster]
  set x [expr {$compact_context_east ? $core_right - [to_um [$master getWidth]] : $north_pins_end + $macro_halo}]
  set y [north_macro_y $master]
  if {$x - [channel_width $inst 1] < $north_pins_end || $x + [to_um [$master getWidth]] > $core_right} {
    error "floorplan: the context macro leaves its pins no channel"
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
}
if {$south_row_end > $core_right} {
  error "floorplan: the south macro row ends at $south_row_end, past the core edge at $core_right"
}
puts [format "Floorplan: north row to %.1f um, north pins %.1f to %.1f um" $north_row_end $north_pins_start $north_pins_end]

foreach inst [concat $descriptor $staging $header $context] {
  $inst setPlacementStatus FIRM
}

# Rows, taps and keep-outs
tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance 25 \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Pins keep the released order on each side, read from the released floorplan. Each side's
# pins stand together where their logic is: the ingress pins on the west between the macro
# rows, the host write pins on the east beside the write data path, the north pins between
# the header row and the context macro, and the south pins under the west strip.
if {![file exists $compact_pin_order_def]} {
  error "floorplan: no released floorplan $compact_pin_order_def for the pin order"
}
set stream [open $compact_pin_order_def]
set text [read $stream]
close $stream
if {![regexp {DIEAREA \( 0 0 \) \( ([0-9]+) ([0-9]+) \)} $text -> released_width released_height]} {
  error "floorplan: no die area in $compact_pin_order_def"
}
set pins_section [string range $text [string first "\nPINS " $text] [string first "\nEND PINS" $text]]
set released_sides {left {} right {} top {} bottom {}}
foreach {entry name x y} [regexp -all -inline {\- (\S+) \+ NET [^;]*(?:PLACED|FIXED) \( (-?[0-9]+) (-?[0-9]+) \)} $pins_section] {
  if {$x < 200} {
    dict lappend released_sides left [list $y $name]
  } elseif {$x > $released_width - 200} {
    dict lappend released_sides right [list $y $name]
  } elseif {$y < 200} {
    dict lappend released_sides bottom [list $x $name]
  } else {
    dict lappend released_sides top [list $x $name]
  }
}
set released_count 0
foreach side {left right top bottom} {
  set ordered [lmap entry [lsort -integer -index 0 [dict get $released_sides $side]] { lindex $entry 1 }]
  dict set released_sides $side $ordered
  incr released_count [llength $ordered]
}
if {$released_count != [llength [$block getBTerms]]} {
  error "floorplan: $released_count pins in $compact_pin_order_def, [llength [$block getBTerms]] ports in the netlist"
}

# Each side's pins in the released order, alternating between the side's two pin layers, each
# on a track of its layer at least two tracks from the last pin on that layer, and spread evenly
# over the side's stretch
proc track_positions {layer direction} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  lmap position [expr {$direction eq "x" ? [$grid getGridX] : [$grid getGridY]}] { to_um $position }
}
proc place_in_order {names side low high} {
  foreach name {horizontal_pin_layers vertical_pin_layers die} {
    upvar #0 $name $name
  }
  set layers [expr {$side in {left right} ? $horizontal_pin_layers : $vertical_pin_layers}]
  set direction [expr {$side in {left right} ? "y" : "x"}]
  foreach layer $layers {
    set tracks($layer) [track_positions $layer $direction]
    set next($layer) 0
  }
  set edge [dict get [list left [to_um [$die xMin]] right [to_um [$die xMax]] bottom [to_um [$die yMin]] top [to_um [$die yMax]]] $side]
  set count [llength $names]
  # The last pin keeps room for a track of either layer before the stretch ends
  set step [expr {$count > 1 ? ($high - $low - 0.15) / ($count - 1) : 0.0}]
  set last -1.0
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % 2}]]
    set target [expr {max($low + $index * $step, $last + 0.001)}]
    set found ""
    for {set i $next($layer)} {$i < [llength $tracks($layer)]} {incr i} {
      if {[lindex $tracks($layer) $i] >= $target} {
        set found $i
        break
      }
    }
    if {$found eq "" || [lindex $tracks($layer) $found] > $high + 0.001} {
      error "floorplan: the $side pins from $name (number $index, $layer, wanted at $target um, last at $last um) on do not fit between $low and $high um"
    }
    set position [lindex $tracks($layer) $found]
    set next($layer) [expr {$found + 2}]
    set last $position
    set location [expr {$direction eq "y" ? [list $edge $position] : [list $position $edge]}]
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

# The core clock and its reset stand in the middle of the north pins, where the released
# order has them, and the rest of the north pins take the two stretches on either side
set north_order [dict get $released_sides top]
set first_clock [lsearch -exact $north_order [lindex $core_clock_pins 0]]
if {$first_clock < 0 || [lrange $north_order $first_clock [expr {$first_clock + [llength $core_clock_pins] - 1}]] ne $core_clock_pins} {
  error "floorplan: the released north order does not hold $core_clock_pins together"
}
set die [$block getDieArea]
set die_top [to_um [$die yMax]]
set clock_x [snap_up [expr {($north_pins_start + $north_pins_end) / 2}] $site_width]
set offset 0.0
foreach name $core_clock_pins {
  place_pin -pin_name $name -layer [lindex $vertical_pin_layers 0] -location [list [expr {$clock_x + $offset}] $die_top] -force_to_die_boundary
  set offset [expr {$offset + 1.0}]
}
set north_west [lrange $north_order 0 [expr {$first_clock - 1}]]
set north_east [lrange $north_order [expr {$first_clock + [llength $core_clock_pins]}] end]
set clock_end [expr {$clock_x + $offset}]

set south_top [expr {$core_bottom + [to_um [[[lindex $staging 0] getMaster] getHeight]]}]
set north_bottom [to_um [[[lindex $header 0] getBBox] yMin]]
set east_low [expr {$core_bottom + $compact_east_pin_centre - 30.0}]
set east_high [expr {$core_bottom + $compact_east_pin_centre + 30.0}]
set pin_groups [list \
  left [dict get $released_sides left] [format "%.3f-%.3f" [expr {$south_top - 8.0}] [expr {$north_bottom - $macro_halo}]] \
  right [dict get $released_sides right] [format "%.3f-%.3f" $east_low $east_high] \
  top $north_west [format "%.3f-%.3f" $north_pins_start [expr {$clock_x - 0.5}]] \
  top $north_east [format "%.3f-%.3f" [expr {$clock_end + 0.5}] $north_pins_end] \
  bottom [dict get $released_sides bottom] [format "%.3f-%.3f" [expr {$core_left + 1.0}] [expr {$south_row_start - $macro_halo}]]]
foreach {side names range} $pin_groups {
  puts "Floorplan: [llength $names] pins on the $side edge at $range um, in the released order"
  place_in_order $names $side {*}[split $range -]
}

# Each side must read in the released order
foreach side {left right top bottom} {
  set placed {}
  foreach bterm [$block getBTerms] {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set px [to_um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set py [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]
    set die_box [list [to_um [$die xMin]] [to_um [$die yMin]] [to_um [$die xMax]] [to_um [$die yMax]]]
    if {$px < [lindex $die_box 0] + 1.0} {
      set on left
    } elseif {$px > [lindex $die_box 2] - 1.0} {
      set on right
    } elseif {$py < [lindex $die_box 1] + 1.0} {
      set on bottom
    } else {
      set on top
    }
    if {$on eq $side} {
      lappend placed [list [expr {$side in {left right} ? $py : $px}] [$bterm getName]]
    }
  }
  set order [lmap entry [lsort -real -index 0 $placed] { lindex $entry 1 }]
  if {$order ne [dict get $released_sides $side]} {
    error "floorplan: the $side pins are not in the released order"
  }
}
puts "Floorplan: every side's pins are in the released order"
