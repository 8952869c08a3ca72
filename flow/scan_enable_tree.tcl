# Buffer tree of the scan enable, planned on the global placement
#
# The scan enable reaches every scan flop and clock gate, about 22,500 pins, and is held constant
# by case analysis in both modes, so only its slews and loads count. Left to slew repair it became
# about 1,100 small buffers. Here the pins are split into boxes of at most scan_enable_leaf_loads
# pins, each box gets one strong buffer at its centre, and the buffers are grouped the same way,
# level by level, until the port drives few enough.

# The buffers and inverter pairs that placement put on the enable come out first
set scan_enable_net [[$block findBTerm scan_en] getNet]
set sinks {}
set old_buffers {}
set nets [list [list $scan_enable_net 0]]
while {[llength $nets]} {
  set nets [lassign $nets item]
  lassign $item net inverted
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set master [[[$iterm getInst] getMaster] getName]
    if {[regexp {^(BUF|INV)} $master]} {
      lappend old_buffers [$iterm getInst]
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal]} {
          lappend nets [list [$output getNet] [expr {[string match INV* $master] ? !$inverted : $inverted}]]
        }
      }
    } elseif {$inverted} {
      error "scan enable tree: [[$iterm getInst] getName] takes the inverted scan enable"
    } else {
      lappend sinks $iterm
    }
  }
}
foreach iterm $sinks {
  if {[$iterm getNet] ne $scan_enable_net} {
    $iterm disconnect
    $iterm connect $scan_enable_net
  }
}
foreach inst $old_buffers {
  foreach output [$inst getITerms] {
    if {[$output isOutputSignal]} {
      set net [$output getNet]
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}
puts "Scan enable tree: [llength $sinks] pins, [llength $old_buffers] buffers of placement taken out"

proc pin_centre {iterm} {
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# As few boxes of at most limit pins as can be, each box split across its longer side
proc pin_boxes {items limit} {
  set count [llength $items]
  set boxes [expr {($count + $limit - 1) / $limit}]
  if {$boxes <= 1} {
    return [list $items]
  }
  set xs [lsort -integer [lmap item $items {lindex $item 1}]]
  set ys [lsort -integer [lmap item $items {lindex $item 2}]]
  set index [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set sorted [lsort -integer -index $index $items]
  set split [expr {round(double($count) * ($boxes / 2) / $boxes)}]
  concat [pin_boxes [lrange $sorted 0 [expr {$split - 1}]] $limit] \
    [pin_boxes [lrange $sorted $split end] $limit]
}

set level 0
set tree_buffers {}
set limit $scan_enable_leaf_loads
while {1} {
  set items {}
  foreach iterm [$scan_enable_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lappend items [list $iterm {*}[pin_centre $iterm]]
  }
  if {[llength $items] <= $scan_enable_root_loads} break
  foreach box [pin_boxes $items $limit] {
    set x 0.0
    set y 0.0
    set pins {}
    foreach item $box {
      lassign $item iterm item_x item_y
      set x [expr {$x + $item_x}]
      set y [expr {$y + $item_y}]
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    set location [list [ord::dbu_to_microns [expr {round($x / [llength $box])}]] \
      [ord::dbu_to_microns [expr {round($y / [llength $box])}]]]
    set buffer [insert_buffer -buffer_cell $scan_enable_buffer -load_pins [get_pins $pins] \
      -location $location -buffer_name scan_enable_${level} -net_name scan_enable_${level}]
    lappend tree_buffers $buffer
  }
  incr level
  set limit $scan_enable_upper_loads
}
foreach buffer $tree_buffers {
  set_dont_touch $buffer
}
puts "Scan enable tree: [llength $tree_buffers] buffers on $level levels"
