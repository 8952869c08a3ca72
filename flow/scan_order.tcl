# Scan chains ordered by the clock tree
#
# Placement stitched the chains by location, before any tree, so that neighbours in a chain often
# hung on different leaves and each such link needed hold buffers. Here every chain is stitched
# again: the flops of each clock are taken in the order of a walk down their tree, so that a chain
# links all flops under one leaf before it moves to the next leaf of the same parent. Sibling
# leaves and subtrees follow each other by distance, and so do the flops of a leaf.
# The chain ports, their buffers and the scan output gates stay where placement put them.

set block [ord::get_db_block]
set core_chains 7
set ring_chain 7
set synchronizer_pattern {(^|\.)u_\w*_sync\.(first|q|release_first|release_synced|release_register)\$}
# Spare flops (flow/spares.tcl) stay out of every chain until an ECO uses them
set spare_pattern {^spare_g}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Tree below one clock net: its own scan flops with their centres, its child subtrees, and the
# centre of all its flops
proc tree_node {net} {
  set own {}
  set children {}
  set x_total 0.0
  set y_total 0.0
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* $master] && $pin eq "CLK"} {
      if {![regexp $::synchronizer_pattern [$inst getName]] && ![regexp $::spare_pattern [$inst getName]]} {
        lassign [centre $inst] x y
        lappend own [list $inst $x $y]
        set x_total [expr {$x_total + $x}]
        set y_total [expr {$y_total + $y}]
        incr count
      }
    } elseif {[regexp {^(BUF|HB|ICG)} $master] && $pin in {A CLK}} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set child [tree_node [$output getNet]]
          lassign $child - - child_count child_x child_y
          if {$child_count} {
            lappend children $child
            set x_total [expr {$x_total + $child_x * $child_count}]
            set y_total [expr {$y_total + $child_y * $child_count}]
            incr count $child_count
          }
        }
      }
    } elseif {[string match INV* $master]} {
      error "scan order: inverter [$inst getName] in the clock tree"
    }
  }
  if {$count} {
    list $own $children $count [expr {$x_total / $count}] [expr {$y_total / $count}]
  } else {
    list {} {} 0 0 0
  }
}

# Chain order below a node, from the point where the chain stands: the node's own flops, each
# time the nearest, then the child subtrees, each time the one whose centre is nearest
proc distance {x0 y0 x1 y1} {
  expr {abs($x1 - $x0) + abs($y1 - $y0)}
}

proc node_order {node x y} {
  lassign $node own children
  set order {}
  while {[llength $own]} {
    set best 0
    set best_distance inf
    set index 0
    foreach item $own {
      set d [distance $x $y [lindex $item 1] [lindex $item 2]]
      if {$d < $best_distance} {
        set best $index
        set best_distance $d
      }
      incr index
    }
    lassign [lindex $own $best] inst x y
    lappend order $inst
    set own [lreplace $own $best $best]
  }
  while {[llength $children]} {
    set best 0
    set best_distance inf
    set index 0
    foreach child $children {
      set d [distance $x $y [lindex $child 3] [lindex $child 4]]
      if {$d < $best_distance} {
        set best $index
        set best_distance $d
      }
      incr index
    }
    lassign [node_order [lindex $children $best] $x $y] flops x y
    lappend order {*}$flops
    set children [lreplace $children $best $best]
  }
  list $order $x $y
}

# Each walk starts at the south-west corner, near the scan ports
proc tree_order {net} {
  node_order [tree_node $net] 0 0
}

set core_order [lindex [tree_order [[$block findBTerm clk_core] getNet]] 0]
set ring_order [lindex [tree_order [[$block findBTerm clk_ring] getNet]] 0]

# Every scan flop that placement stitched is ordered again
set stitched 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![regexp $synchronizer_pattern [$inst getName]]
      && ![regexp $spare_pattern [$inst getName]]} {
    incr stitched
  }
}
if {$stitched != [llength $core_order] + [llength $ring_order]} {
  error "scan order: $stitched scan flops, but the trees reach [llength $core_order] on clk_core and [llength $ring_order] on clk_ring"
}

# Core chains take equal runs of the walk, west to east by their scan input pins
set pins {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set box [[lindex [[$block findBTerm "scan_in\[$chain\]"] getBPins] 0] getBBox]
  lappend pins [list $chain [$box xMin]]
}
set runs {}
set count [llength $core_order]
for {set part 0} {$part < $core_chains} {incr part} {
  set flops [lrange $core_order [expr {$part * $count / $core_chains}] [expr {($part + 1) * $count / $core_chains - 1}]]
  set x_total 0.0
  foreach inst $flops {
    set x_total [expr {$x_total + [[$inst getBBox] xMin]}]
  }
  lappend runs [list $flops [expr {$x_total / [llength $flops]}]]
}
set chains {}
foreach pin [lsort -integer -index 1 $pins] run [lsort -real -index 1 $runs] {
  dict set chains [lindex $pin 0] [lindex $run 0]
}
dict set chains $ring_chain $ring_order

# Stitching: the net behind the scan input's buffer feeds the first SI, each QN the next SI, the last QN the
# B input of the scan output gate
proc port_buffer_output {block port} {
  set net [[$block findBTerm $port] getNet]
  set loads [$net getITerms]
  if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    error "scan order: $port does not feed a single buffer"
  }
  foreach iterm [[[lindex $loads 0] getInst] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
}

set orders [open $flow_dir/scan_chains.txt w]
puts $orders "# chain position instance: scan_in\[chain\] feeds position 0, each QN feeds the next SI, the last QN feeds the gate of scan_out\[chain\]; every flop inverts"
set leaf_changes 0
set link_length 0.0
set longest_link 0.0
foreach chain [lsort -integer [dict keys $chains]] {
  set previous [port_buffer_output $block "scan_in\[$chain\]"]
  set previous_leaf ""
  set previous_centre {}
  set position 0
  foreach inst [dict get $chains $chain] {
    set here [centre $inst]
    if {[llength $previous_centre]} {
      set length [ord::dbu_to_microns [distance {*}$previous_centre {*}$here]]
      set link_length [expr {$link_length + $length}]
      set longest_link [expr {max($longest_link, $length)}]
    }
    set previous_centre $here
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_order${chain}_$position"]
      [$inst findITerm QN] connect $previous
    }
    set leaf [[$inst findITerm CLK] getNet]
    if {$previous_leaf ne "" && $leaf ne $previous_leaf} {
      incr leaf_changes
    }
    set previous_leaf $leaf
    puts $orders "$chain $position [string map {\\ {}} [$inst getName]]"
    incr position
  }
  set gate [$block findInst "g_scan_out\\\[$chain\\\].u_gate.u_cell"]
  set gate_input [$gate findITerm B]
  $gate_input disconnect
  $gate_input connect $previous
  puts "Scan order: chain $chain, $position flops"
}
close $orders
puts "Scan order: $leaf_changes links between different leaves"
puts [format "Scan order: links of %.0f um in all, the longest %.1f um" $link_length $longest_link]
