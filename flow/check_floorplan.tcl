# Floorplan and scan checks on a saved stage, against flow/settings.tcl
#
# Utilization and aspect, keep-outs and row widths beside macros, pin sides and layers,
# macro rows and orientations, layers left to power, and the scan flops. CHECK_CASE names
# a script that alters the design first, as a bad input for this check.

set stage $::env(FLOW_STAGE)
set load_db $::env(FLOW_DIR)/$stage.odb
source flow/load.tcl

if {[info exists ::env(CHECK_CASE)]} {
  puts "Check: applying $::env(CHECK_CASE)"
  source $::env(CHECK_CASE)
}

set block [ord::get_db_block]
set failures {}
set skipped {}
proc to_um {value} { ord::dbu_to_microns $value }
proc fail {text} { lappend ::failures $text }
proc near {a b tolerance} { expr {abs($a - $b) <= $tolerance} }

set core [$block getCoreArea]
set die [$block getDieArea]
set core_left [to_um [$core xMin]]
set core_bottom [to_um [$core yMin]]
set core_right [to_um [$core xMax]]
set core_top [to_um [$core yMax]]
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]

# Utilization and aspect
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + [to_um [$master getWidth]] * [to_um [$master getHeight]]}]
  }
}
set property [odb::dbDoubleProperty_find $block synthesized_cell_area]
if {$property eq "NULL"} {
  fail "utilization: the floorplan did not record the synthesized cell area"
} else {
  set start [expr {($macro_area + [$property getValue]) / ($core_width * $core_height)}]
  if {$start > $max_start_utilization} {
    fail [format "utilization: %.3f at the floorplan, above %.2f" $start $max_start_utilization]
  }
}
if {![near [expr {$core_width / $core_height}] $aspect_ratio 0.02]} {
  fail [format "aspect: core %.1f x %.1f um, against %.2f to 1" $core_width $core_height $aspect_ratio]
}

# Outline fixed at RTL freeze
set die_size [list [to_um [expr {[$die xMax] - [$die xMin]}]] [to_um [expr {[$die yMax] - [$die yMin]}]]]
if {![near [lindex $die_size 0] $die_width 0.001] || ![near [lindex $die_size 1] $die_height 0.001]} {
  fail [format "outline: die %.3f x %.3f um, against the frozen %.3f x %.3f um" {*}$die_size $die_width $die_height]
}
if {![near $core_width [expr {$core_sites * 0.054}] 0.001] || ![near $core_height [expr {$core_rows * 0.27}] 0.001]} {
  fail [format "outline: core %.3f x %.3f um, against the frozen %d sites by %d rows" $core_width $core_height $core_sites $core_rows]
}

# Keep-outs: no cell within the halo of a macro, and no short row beside one
set keepouts {}
foreach inst $macros {
  set box [$inst getBBox]
  set halo [ord::microns_to_dbu $macro_halo]
  lappend keepouts [list [$inst getName] [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach keepout $keepouts {
    lassign $keepout name left bottom right top
    if {[$box xMin] < $right && $left < [$box xMax] && [$box yMin] < $top && $bottom < [$box yMax]} {
      if {[incr intruders] <= 5} {
        fail "keep-out: [$inst getName] lies within $macro_halo um of $name"
      }
    }
  }
}
foreach row [$block getRows] {
  set box [$row getBBox]
  set width [to_um [expr {[$box xMax] - [$box xMin]}]]
  if {$width < $min_row_width} {
    fail [format "rows: %s is %.2f um long, under %.1f um" [$row getName] $width $min_row_width]
  }
}

# Macro rows and orientations
proc macros_matching {master pattern} {
  set found {}
  foreach inst $::macros {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $found
}
# A north macro stands up to one M4 track below the core's top edge, which puts its pins on tracks
set m4_track_ys [[[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridY]
set m4_pitch [expr {[lindex $m4_track_ys 1] - [lindex $m4_track_ys 0]}]

proc check_row {label insts edge orients} {
  set expected [list]
  while {[llength $expected] < [llength $insts]} {
    lappend expected {*}$orients
  }
  set index 0
  foreach inst $insts {
    set box [$inst getBBox]
    if {$edge eq "south"} {
      set flush [expr {[$box yMin] == [$::core yMin]}]
    } else {
      set gap [expr {[$::core yMax] - [$box yMax]}]
      set flush [expr {$gap >= 0 && $gap < $::m4_pitch}]
    }
    if {!$flush} {
      fail "macros: $label [$inst getName] is not flush with the $edge core edge"
    }
    if {[$inst getOrient] ne [lindex $expected $index]} {
      fail "macros: $label [$inst getName] is [$inst getOrient], not [lindex $expected $index]"
    }
    incr index
  }
}
set staging [macros_matching fakeram_256x128 *u_staging*]
set descriptor [macros_matching fakeram_256x128 *u_chain_walker*]
set header [macros_matching fakeram7_64x256 *u_header_buffer*]
set context [macros_matching fakeram7_128x64 *u_scoreboard*]
check_row staging $staging south {MY R0}
check_row header $header north {MY R0}
check_row descriptor $descriptor south MY
check_row context $context north R0
foreach inst $descriptor {
  if {[[$inst getBBox] xMin] != [$core xMin]} {
    fail "macros: the descriptor macro is not at the west core edge"
  }
}
foreach inst $context {
  if {[[$inst getBBox] xMax] != [$core xMax]} {
    fail "macros: the context macro is not at the east core edge"
  }
}
if {[llength $staging] + [llength $descriptor] + [llength $header] + [llength $context] != [llength $macros]} {
  fail "macros: [llength $macros] macros, of which some have no planned place"
}

# Pin sides and layers
set side_of {}
foreach {side patterns} $pin_sides {
  foreach pattern $patterns {
    dict set side_of $pattern $side
  }
}
foreach name $core_clock_pins {
  dict set side_of $name top
}
set allowed_layers {}
set in_range 0
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getName] eq $min_routing_layer} {
    set in_range 1
  }
  if {$in_range && [$layer getType] eq "ROUTING"} {
    lappend allowed_layers [$layer getName]
  }
  if {[$layer getName] eq $max_routing_layer} break
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  set side ""
  dict for {pattern wanted} $side_of {
    if {[string match $pattern $name]} {
      set side $wanted
    }
  }
  if {$side eq ""} {
    fail "pins: $name has no side in the settings"
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer ni $allowed_layers} {
        fail "pins: $name is on $layer, outside $min_routing_layer to $max_routing_layer"
      }
      set on [dict create \
        left [expr {[$box xMin] == [$die xMin]}] right [expr {[$box xMax] == [$die xMax]}] \
        bottom [expr {[$box yMin] == [$die yMin]}] top [expr {[$box yMax] == [$die yMax]}]]
      if {![dict get $on $side]} {
        fail "pins: $name is not on the $side edge"
      }
    }
  }
  if {![llength [$bterm getBPins]]} {
    fail "pins: $name is not placed"
  }
}

# Layers left to power
if {$max_routing_layer ne "M7" || $power_only_layers ne {M8 M9}} {
  fail "layers: signals must end at M7 with M8 and M9 left to power"
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach shape [$wire getShapes] {
    if {![$shape isVia] && [[$shape getTechLayer] getName] in $power_only_layers} {
      fail "layers: signal net [$net getName] has wire on [[$shape getTechLayer] getName]"
      break
    }
  }
}

# Scan flops: none left without scan, and every scan enable and clock gate test enable
# driven from scan_en
# Repair builds the tree of buffers and inverter pairs, so count the inversions on the way
proc driven_from_port {net port} {
  set inversions 0
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return [expr {$inversions % 2 == 0}]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set master [[$driver getMaster] getName]
    if {[string match {INV*} $master] || [string match {CKINV*} $master]} {
      incr inversions
    } elseif {![string match {BUF*} $master] && ![string match {HB*} $master]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}
set plain 0
set scan 0
set unlinked 0
set closed_gates 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFFHQN* $master]} {
    incr plain
  } elseif {[string match SDFH* $master]} {
    incr scan
    # Spare flops (flow/spares.tcl) keep their scan enable tied low until an ECO uses them
    if {[string match spare_g* [$inst getName]]} continue
    if {![driven_from_port [[$inst findITerm SE] getNet] scan_en]} {
      incr unlinked
    }
  } elseif {[string match ICG* $master]} {
    if {![driven_from_port [[$inst findITerm SE] getNet] scan_en]} {
      incr closed_gates
    }
  }
}
if {$plain} {
  fail "scan: $plain DFFHQN flops were not swapped"
}
if {$unlinked} {
  fail "scan: $unlinked scan flops take their scan enable from elsewhere than scan_en"
}
if {$closed_gates} {
  fail "scan: $closed_gates clock gates take their test enable from elsewhere than scan_en"
}
lappend skipped "scan chains: order and length are not checked here, but by the scan shift check (make scan-shift) on the final layout"

foreach line $skipped {
  puts "CHECK SKIPPED: $line"
}
if {[llength $failures]} {
  puts "CHECK FAIL: floorplan of $stage"
  foreach failure $failures {
    puts "  $failure"
  }
  exit 1
}
puts "CHECK PASS: floorplan of $stage ([llength $macros] macros, $scan scan flops, [llength [$block getBTerms]] pins)"
