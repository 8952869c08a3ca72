# Floorplan: outline, macros, rows, taps, pins and scan flops

source flow/load.tcl

set block [ord::get_db_block]
proc to_um {value} { ord::dbu_to_microns $value }
proc to_dbu {value} { ord::microns_to_dbu $value }

# Fixed outline, and the starting utilization of this netlist in it
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[to_um [$master getWidth]] * [to_um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
odb::dbDoubleProperty_create $block synthesized_cell_area $cell_area
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findSite $site]
  if {$found ne "NULL"} {
    set site_master $found
  }
}
set site_width [to_um [$site_master getWidth]]
set row_height [to_um [$site_master getHeight]]
set core_area [expr {$core_sites * $site_width * $core_rows * $row_height}]
set start_utilization [expr {($macro_area + $cell_area) / $core_area}]
puts [format "Floorplan: macros %.1f um2, cells %.1f um2, core %.1f x %.1f um, utilization %.3f" \
  $macro_area $cell_area [expr {$core_sites * $site_width}] [expr {$core_rows * $row_height}] $start_utilization]
if {$start_utilization > $max_start_utilization} {
  error [format "floorplan: macros and cells fill %.3f of the fixed core, above %.2f" \
    $start_utilization $max_start_utilization]
}

initialize_floorplan -site $site -rows $core_rows -sites $core_sites -core_space $core_margin
source $platform_dir/openRoad/make_tracks.tcl
align_tracks

set core [$block getCoreArea]
set core_left [to_um [$core xMin]]
set core_bottom [to_um [$core yMin]]
set core_right [to_um [$core xMax]]
set core_top [to_um [$core yMax]]

# Macros by master and instance path
set staging {}
set descriptor {}
set header {}
set context {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {$master in {fakeram_256x128 fakeram7_256x256} && [string match *u_staging* $name]} {
    lappend staging $inst
  } elseif {$master eq "fakeram_256x128" && [string match *u_chain_walker* $name]} {
    lappend descriptor $inst
  } elseif {$master eq "fakeram7_64x256" && [string match *u_header_buffer* $name]} {
    lappend header $inst
  } elseif {$master eq "fakeram7_128x64" && [string match *u_scoreboard* $name]} {
    lappend context $inst
  } else {
    error "floorplan: no place planned for macro $name ($master)"
  }
}
proc by_name {insts} { lsort -dictionary -command {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}} $insts }
set staging [by_name $staging]
set header [by_name $header]
puts "Floorplan: [llength $staging] staging, [llength $descriptor] descriptor, [llength $header] header, [llength $context] context macros"
if {[llength $staging] % 2 || [llength $header] % 2 || [llength $descriptor] > 1 || [llength $context] > 1} {
  error "floorplan: staging and header macros go in pairs, and there is one descriptor and one context macro"
}

# Channel width beside a macro's pin edge, from its pin count
proc snap_up {value step} { expr {ceil($value / $step - 1e-9) * $step} }
proc master_area {name} {
  set master [[ord::get_db] findMaster $name]
  expr {[to_um [$master getWidth]] * [to_um [$master getHeight]]}
}
proc channel_width {inst facing} {
  foreach name {channel_register channel_hold_buffer hold_buffers_per_input channel_density
                channel_wire_pitch channel_wire_layers min_row_width macro_halo site_width} {
    upvar #0 $name $name
  }
  set master [$inst getMaster]
  set pins 0
  set inputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    incr pins
    if {[$mterm getIoType] eq "INPUT"} {
      incr inputs
    }
  }
  set height [to_um [$master getHeight]]
  set cells [expr {$pins * [master_area $channel_register] + $inputs * $hold_buffers_per_input * [master_area $channel_hold_buffer]}]
  set cell_width [expr {$facing * $cells / ($channel_density * $height)}]
  set wire_width [expr {$facing * $pins * $channel_wire_pitch / $channel_wire_layers}]
  # Row pieces start and end on the site grid, which can take a site off each end
  set row_width [expr {$min_row_width + 2 * $site_width}]
  set width [expr {max($cell_width, $wire_width, $row_width) + 2 * $macro_halo}]
  puts [format "Floorplan: [$master getName] %d pins, channel for %d: cells %.1f um, wires %.1f um, width %.1f um" \
    $pins $facing $cell_width $wire_width $width]
  snap_up $width $site_width
}

# A macro whose top meets the core's top edge has its pins off the M4 tracks, which the
# router cannot reach, so it moves down to the next height that puts them on a track
set m4_tracks [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
set m4_track_ys [$m4_tracks getGridY]
set m4_origin [to_um [lindex $m4_track_ys 0]]
set m4_pitch [to_um [expr {[lindex $m4_track_ys 1] - [lindex $m4_track_ys 0]}]]
proc north_macro_y {master} {
  foreach name {core_top m4_origin m4_pitch} {
    upvar #0 $name $name
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    set pin_offset [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]
    break
  }
  set y [expr {$core_top - [to_um [$master getHeight]]}]
  set tracks [expr {floor(($y + $pin_offset - $m4_origin) / $m4_pitch + 1e-9)}]
  expr {$m4_origin + $tracks * $m4_pitch - $pin_offset}
}

# Macros, taps and pins: the released outline here, the compact outline's in its own file
if {$floorplan_style eq "compact"} {
  source flow/floorplan_compact.tcl
} else {
  # All fakeram pins are on the west edge in R0. In a pair the west macro is mirrored (MY),
  # so both pin edges face the channel between them.

  # Descriptor macro at the south-west corner, pins east
  set x $core_left
  foreach inst $descriptor {
    place_macro -macro_name [$inst getName] -location [list $x $core_bottom] -orientation MY -exact
    set x [expr {$x + [to_um [[$inst getMaster] getWidth]] + [channel_width $inst 1]}]
  }

  # Staging macros in facing pairs along the south edge, pairs back to back
  foreach {west east} $staging {
    set width [to_um [[$west getMaster] getWidth]]
    place_macro -macro_name [$west getName] -location [list $x $core_bottom] -orientation MY -exact
    set x [expr {$x + $width + [channel_width $west 2]}]
    place_macro -macro_name [$east getName] -location [list $x $core_bottom] -orientation R0 -exact
    set x [expr {$x + $width}]
  }
  set south_row_end $x

  # Header macros in facing pairs along the north edge
  set x [snap_up [expr {$core_left + $header_west_offset}] $site_width]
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

  # Context macro at the north-east corner, pins west
  foreach inst $context {
    set master [$inst getMaster]
    set x [expr {$core_right - [to_um [$master getWidth]]}]
    set y [north_macro_y $master]
    if {$x < $north_row_end + [channel_width $inst 1]} {
      error "floorplan: the context macro meets the header row"
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
  }
  if {$south_row_end > $core_right} {
    error "floorplan: the south macro row ends at $south_row_end, past the core edge at $core_right"
  }

  foreach inst [concat $descriptor $staging $header $context] {
    $inst setPlacementStatus FIRM
  }

  # Rows, taps and keep-outs
  tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance 25 \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

  # Pins
  # Every pin stays where release 1.7's floorplan put it, the interface that the chip is built
  # around: the pin placer would move most of them with any change of the netlist (1,965 of 2,046
  # after release 1.8's RTL mends). flow/released_pins.tcl holds them, as scripts/released_pins.py
  # wrote them from that floorplan, in its own units, and each is laid exactly so.
  source flow/released_pins.tcl
  set dbu [$block getDbUnitsPerMicron]
  if {$released_pin_units != $dbu || [llength $released_pins] != [llength [$block getBTerms]]} {
    error "floorplan: flow/released_pins.tcl has [llength $released_pins] pins in units of $released_pin_units, the block [llength [$block getBTerms]] ports in units of $dbu"
  }
  foreach pin $released_pins {
    lassign $pin name layer_name x1 y1 x2 y2 status x y
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "floorplan: released pin $name is no port of the block"
    }
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]
    $bpin setPlacementStatus [string map {PLACED PLACED FIXED FIRM} $status]
  }
}

# Scan flops
source flow/scan_swap.tcl

# Supply connections of every cell, also those that later steps add
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

write_db $flow_dir/floorplan.odb
write_def $flow_dir/floorplan.def
