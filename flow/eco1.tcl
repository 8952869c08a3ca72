# ECO 1 in metal alone, on the 1.0625 GHz grade's routed database with its spare cells
#
# eco/eco1_gates.tcl lists the logic that eco/rtl.patch adds. Each gate goes to the free spare
# of its type nearest the point that balances its connections; where no spare of the type lies
# within eco_reach_um of that point, the gate is built from NAND2, NOR2 and inverter spares there.
# New flops are spare scan flops: their clock moves to the nearest leaf of the gated clock that
# the listed register of their unit uses, and each joins the scan chain at the link of that
# clock whose detour is shortest. No cell is added, moved, resized or removed, and fill stays:
# only connections change, and only the nets whose connections changed are routed again.
#
# Writes 6_final.odb, .def and .v, the chain order, and eco1_spares.rpt (each gate's spare and
# its distances), eco1_nets.rpt (the nets routed again) and the slack before and after.

foreach name {ECO_START ECO_GATES ECO_SCAN_ORDER} {
  if {![info exists ::env($name)]} {
    error "eco1: set $name"
  }
}
set load_db $::env(ECO_START)
set all_scenes 1
set ::clock_tree_built 1
source flow/load.tcl
source flow/stage_report.tcl

set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_trunk_layers
set extraction_rules $platform_dir/rcx_patterns.rules
set_extraction_rules_file $extraction_rules
set dbu [ord::microns_to_dbu 1.0]

set start_cells [llength [$block getInsts]]
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $extraction_rules
scene_slacks $flow_dir/eco1_before_slack.rpt "Routed grade with spares, before ECO 1, own extraction"

# Pins of each gate type: inputs, then the output
set type_pins {
  INV {{A} Y} BUF {{A} Y} NAND2 {{A B} Y} NOR2 {{A B} Y} XOR2 {{A B} Y}
  AO21 {{A1 A2 B} Y} OA21 {{A1 A2 B} Y} AOI21 {{A1 A2 B} Y} OAI21 {{A1 A2 B} Y}
  AO22 {{A1 A2 B1 B2} Y} SDFH {{D SI SE} QN}
}
# Other spare types that serve as a type, with the gate's signals on their pins; a pin not named
# stays tied low
set alternates {
  NAND2 {{AOI21 {A1 A A2 B}}}
  NOR2  {{AOI21 {A1 A A2 A B B}}}
  INV   {{NAND2 {A A B A}} {NOR2 {A A B A}} {AOI21 {A1 A A2 A}}}
  AO21  {{AO22 {A1 A1 A2 A2 B1 B B2 B}}}
}
# Each complex type in two-input gates and inverters: {name type inputs output} with the gate's
# own pins and output as the signals IN.pin and OUT
set decompositions {
  AO21  {{n NAND2 {A IN.A1 B IN.A2} n} {b INV {A IN.B} b} {y NAND2 {A n B b} OUT}}
  OA21  {{n NOR2 {A IN.A1 B IN.A2} n} {b INV {A IN.B} b} {y NOR2 {A n B b} OUT}}
  AOI21 {{n NAND2 {A IN.A1 B IN.A2} n} {a INV {A n} a} {y NOR2 {A a B IN.B} OUT}}
  OAI21 {{n NOR2 {A IN.A1 B IN.A2} n} {o INV {A n} o} {y NAND2 {A o B IN.B} OUT}}
  AO22  {{a NAND2 {A IN.A1 B IN.A2} a} {b NAND2 {A IN.B1 B IN.B2} b} {y NAND2 {A a B b} OUT}}
  BUF   {{a INV {A IN.A} a} {y INV {A a} OUT}}
}

# The list: taps, gates, flops and connections
set taps {}
set gates {}
set flops {}
set connections {}
set moves {}
proc eco_tap {signal kind args} { lappend ::taps [list $signal $kind $args] }
proc eco_gate {name type pins output {cluster ""}} { lappend ::gates [list $name $type $pins $output $cluster] }
proc eco_flop {name register d qn clock_of {cluster ""} {scan_out ""}} { lappend ::flops [list $name $register $d $qn $clock_of $cluster $scan_out] }
proc eco_connect {inst pin signal} { lappend ::connections [list $inst $pin $signal] }
proc eco_move_loads {tap signal} { lappend ::moves [list $tap $signal] }
source $::env(ECO_GATES)

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco1: no instance $name"
  }
  return $inst
}
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
proc pin_point {iterm} {
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc net_point {net} {
  set driver [driver_of $net]
  if {$driver ne ""} {
    return [pin_point $driver]
  }
  set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
  list [$box xMin] [$box yMin]
}
# The clock gate in front of a register, through the tree's buffers, or "" for a register on a
# clock port's tree
proc clock_gate_or_none {inst} {
  if {[dict exists $::gate_cache $inst]} {
    return [dict get $::gate_cache $inst]
  }
  set net [[$inst findITerm CLK] getNet]
  while 1 {
    set driver [driver_of $net]
    if {$driver eq ""} {
      dict set ::gate_cache $inst ""
      return ""
    }
    set cell [$driver getInst]
    if {[string match ICG* [[$cell getMaster] getName]]} {
      dict set ::gate_cache $inst $cell
      return $cell
    }
    set net [[$cell findITerm A] getNet]
  }
}
set gate_cache {}
proc clock_gate_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  while 1 {
    set driver [driver_of $net]
    if {$driver eq ""} {
      error "eco1: no clock gate in front of [$inst getName]"
    }
    set cell [$driver getInst]
    if {[string match ICG* [[$cell getMaster] getName]]} {
      return $cell
    }
    set net [[$cell findITerm A] getNet]
  }
}
# A port's value as its logic reads it: behind buffers and inverter pairs, every net that feeds
# other cells, which must all carry the port's value uninverted
proc port_nets {port} {
  set found {}
  set queue [list [list [[$::block findBTerm $port] getNet] 0]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net parity
    set logic 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set cell [$iterm getInst]
      set master [[$cell getMaster] getName]
      if {[regexp {^(BUF|HB|INV)} $master]} {
        set output [[$cell findITerm Y] getNet]
        lappend queue [list $output [expr {$parity ^ [string match INV* $master]}]]
      } else {
        set logic 1
      }
    }
    if {$logic} {
      if {$parity} {
        error "eco1: $port reaches logic inverted, through [$net getName]"
      }
      lappend found $net
    }
  }
  return $found
}

proc nearest_copy {net point} {
  lassign $point px py
  set best $net
  set best_distance [expr {hypot([lindex [net_point $net] 0] - $px, [lindex [net_point $net] 1] - $py)}]
  set queue [list [list $net 0]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item current parity
    if {!$parity} {
      lassign [net_point $current] x y
      if {hypot($x - $px, $y - $py) < $best_distance} {
        set best $current
        set best_distance [expr {hypot($x - $px, $y - $py)}]
      }
    }
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} continue
      set master [[[$iterm getInst] getMaster] getName]
      if {[regexp {^(BUF|HB|INV)} $master]} {
        lappend queue [list [[[$iterm getInst] findITerm Y] getNet] [expr {$parity ^ [string match INV* $master]}]]
      }
    }
  }
  return $best
}

# Signals: taps are existing nets, the rest are made
set signal_net {}
set tap_point {}
set tap_weight {}
foreach tap $taps {
  lassign $tap signal kind arguments
  switch $kind {
    pin {
      lassign $arguments inst pin
      set net [[[find_inst $inst] findITerm $pin] getNet]
    }
    gate_enable {
      set net [[[clock_gate_of [find_inst [lindex $arguments 0]]] findITerm ENA] getNet]
    }
    copy_near {
      # The copy of a pin's value, behind buffers and inverter pairs, whose driver lies nearest
      # to a named cell: a wide net's far end instead of its driver
      lassign $arguments inst pin near
      set net [nearest_copy [[[find_inst $inst] findITerm $pin] getNet] [pin_point [lindex [[find_inst $near] getITerms] 0]]]
    }
    port {
      set nets [port_nets [lindex $arguments 0]]
      if {[llength $nets] != 1} {
        error "eco1: [lindex $arguments 0] reaches its logic through [llength $nets] nets"
      }
      set net [lindex $nets 0]
    }
    default {
      error "eco1: unknown tap kind $kind"
    }
  }
  if {$net eq "NULL"} {
    error "eco1: tap $signal has no net"
  }
  dict set signal_net $signal $net
  dict set tap_point $signal [net_point $net]
  # Port taps are on input paths with the least time, so their gates are drawn to them harder
  dict set tap_weight $signal [expr {$kind eq "port" ? 4 : 2}]
}

# Gates with their decompositions written out where needed come later; first every gate and flop
# as a node with its inputs and output
set nodes {}
foreach gate $gates {
  lassign $gate name type pins output cluster
  dict set nodes $name [list type $type pins $pins output $output cluster $cluster]
}
foreach flop $flops {
  lassign $flop name register d qn clock_of cluster
  dict set nodes $name [list type SDFH pins [list D $d] output $qn register $register clock_of $clock_of cluster $cluster]
}

# A flop is drawn to its clock gate too, four times as hard as to a new gate, so that it stays in
# its clock's part of the block
set clock_points {}
foreach flop $flops {
  lassign $flop name register d qn clock_of cluster
  set point [pin_point [[clock_gate_of [find_inst $clock_of]] findITerm GCLK]]
  dict set clock_points $name [list $point $point $point $point]
}

# Fixed points of each signal: the tap's driver, and the existing pins that a new signal feeds
set fixed_loads {}
foreach connection $connections {
  lassign $connection inst pin signal
  dict lappend fixed_loads $signal [pin_point [[find_inst $inst] findITerm $pin]]
}
foreach move $moves {
  lassign $move tap signal
  foreach iterm [[dict get $signal_net $tap] getITerms] {
    if {![$iterm isOutputSignal]} {
      # The moved loads are on the tap's path too
      for {set i 1} {$i < [dict get $tap_weight $tap]} {incr i} {
        dict lappend fixed_loads $signal [pin_point $iterm]
      }
      dict lappend fixed_loads $signal [pin_point $iterm]
    }
  }
}

# Place each node where its connections balance, by repeated averaging; assigned nodes stay put
proc node_neighbours {name} {
  global nodes tap_point tap_weight fixed_loads
  set points {}
  set output [dict get $nodes $name output]
  foreach {pin signal} [dict get $nodes $name pins] {
    if {[dict exists $tap_point $signal]} {
      # Existing pins count twice (port taps four times), so that gates stay near the logic
      # that they tap or feed
      lappend points {*}[lrepeat [dict get $tap_weight $signal] [dict get $tap_point $signal]]
    } else {
      lappend points [list node [signal_driver $signal]]
    }
  }
  if {[dict exists $fixed_loads $output]} {
    foreach point [dict get $fixed_loads $output] {
      lappend points $point $point
    }
  }
  if {[dict exists $::clock_points $name]} {
    lappend points {*}[dict get $::clock_points $name]
  }
  dict for {other data} $nodes {
    foreach {pin signal} [dict get $data pins] {
      if {$signal eq $output} {
        lappend points [list node $other]
      }
    }
  }
  return $points
}
proc signal_driver {signal} {
  dict for {name data} $::nodes {
    if {[dict get $data output] eq $signal} {
      return $name
    }
  }
  error "eco1: nothing drives $signal"
}
proc balance {rounds} {
  global nodes position assigned
  dict for {name data} $nodes {
    if {![dict exists $position $name]} {
      dict set position $name {0 0}
    }
  }
  set neighbours {}
  dict for {name data} $nodes {
    dict set neighbours $name [node_neighbours $name]
  }
  for {set round 0} {$round < $rounds} {incr round} {
    dict for {name data} $nodes {
      if {[dict exists $assigned $name]} continue
      set x 0.0
      set y 0.0
      set count 0
      foreach point [dict get $neighbours $name] {
        if {[lindex $point 0] eq "node"} {
          lassign [dict get $position [lindex $point 1]] px py
        } else {
          lassign $point px py
        }
        set x [expr {$x + $px}]
        set y [expr {$y + $py}]
        incr count
      }
      if {$count} {
        dict set position $name [list [expr {$x / $count}] [expr {$y / $count}]]
      }
    }
  }
}

# Free spares by type
set free {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_g[0-9]+_} [$inst getName]]} continue
  set master [[$inst getMaster] getName]
  if {![regexp {^([A-Z0-9]+?)x} $master -> type]} continue
  if {$type eq "TIELO"} continue
  dict lappend free $type $inst
}
proc take_spare {type x y reach} {
  global free
  set best ""
  set best_distance 1e18
  if {[dict exists $free $type]} {
    foreach inst [dict get $free $type] {
      lassign [pin_point [lindex [$inst getITerms] 0]] ix iy
      set d [expr {hypot($ix - $x, $iy - $y)}]
      if {$d < $best_distance} {
        set best $inst
        set best_distance $d
      }
    }
  }
  if {$best eq "" || $best_distance > $reach} {
    return ""
  }
  dict set free $type [lsearch -all -inline -not -exact [dict get $free $type] $best]
  return [list $best $best_distance]
}

proc take_spare_in_group {type group x y} {
  global free
  if {![dict exists $free $type]} {
    return ""
  }
  foreach inst [dict get $free $type] {
    if {[string match ${group}_* [$inst getName]]} {
      lassign [pin_point [lindex [$inst getITerms] 0]] ix iy
      dict set free $type [lsearch -all -inline -not -exact [dict get $free $type] $inst]
      return [list $inst [expr {hypot($ix - $x, $iy - $y)}]]
    }
  }
  return ""
}
set cluster_group {}
# Clock leaves: the nets below a gate's output, through buffers, that reach scan flops
proc clock_leaves {gate} {
  set leaves {}
  set queue [list [[$gate findITerm GCLK] getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set cell [$iterm getInst]
      set master [[$cell getMaster] getName]
      if {[string match SDFH* $master] && ![string match spare_g* [$cell getName]]} {
        dict set leaves [$net getName] $net
      } elseif {[regexp {^(BUF|HB)} $master]} {
        lappend queue [[$cell findITerm Y] getNet]
      }
    }
  }
  dict values $leaves
}

proc leaf_points {name} {
  global nodes leaf_cache
  set register [dict get $nodes $name clock_of]
  if {![dict exists $leaf_cache $register]} {
    set points {}
    foreach leaf [clock_leaves [clock_gate_of [find_inst $register]]] {
      lappend points [net_point $leaf]
    }
    dict set leaf_cache $register $points
  }
  dict get $leaf_cache $register
}
set leaf_cache {}
proc take_flop_spare {name x y apart} {
  global free cluster_group dbu
  set taken [dict values $cluster_group]
  set best ""
  set best_score 1e18
  set leaves [leaf_points $name]
  foreach inst [dict get $free SDFH] {
    regexp {^(spare_g[0-9]+)_} [$inst getName] -> group
    if {$apart && $group in $taken} continue
    lassign [pin_point [lindex [$inst getITerms] 0]] ix iy
    set leaf_distance 1e18
    foreach point $leaves {
      set leaf_distance [expr {min($leaf_distance, hypot($ix - [lindex $point 0], $iy - [lindex $point 1]))}]
    }
    set score [expr {$leaf_distance + 0.25 * hypot($ix - $x, $iy - $y)}]
    if {$score < $best_score} {
      set best $inst
      set best_score $score
    }
  }
  if {$best eq ""} {
    return ""
  }
  dict set free SDFH [lsearch -all -inline -not -exact [dict get $free SDFH] $best]
  lassign [pin_point [lindex [$best getITerms] 0]] ix iy
  return [list $best [expr {hypot($ix - $x, $iy - $y)}]]
}
proc take_spare_apart {x y reach} {
  global free cluster_group
  set taken [dict values $cluster_group]
  set best ""
  set best_distance 1e18
  foreach inst [dict get $free SDFH] {
    regexp {^(spare_g[0-9]+)_} [$inst getName] -> group
    if {$group in $taken} continue
    lassign [pin_point [lindex [$inst getITerms] 0]] ix iy
    set d [expr {hypot($ix - $x, $iy - $y)}]
    if {$d < $best_distance} {
      set best $inst
      set best_distance $d
    }
  }
  if {$best eq "" || $best_distance > $reach} {
    return ""
  }
  dict set free SDFH [lsearch -all -inline -not -exact [dict get $free SDFH] $best]
  return [list $best $best_distance]
}

# Assignment: flops first, then gates with the most connections first
set position {}
set assigned {}
set decomposed {}
set beyond_reach {}
set substituted {}
set reach [expr {$eco_reach_um * $dbu}]
balance 200
# Flops take their spares in the order of the list, before any gate
set order {}
set flop_rank 2000
dict for {name data} $nodes {
  if {[dict get $data type] eq "SDFH"} {
    lappend order [list $name [incr flop_rank -1]]
  } else {
    lappend order [list $name [llength [node_neighbours $name]]]
  }
}
set queue [lmap item [lsort -integer -decreasing -index 1 $order] {lindex $item 0}]
while {[llength $queue]} {
  set queue [lassign $queue name]
  set data [dict get $nodes $name]
  set type [dict get $data type]
  lassign [dict get $position $name] x y
  # A gate of a cluster takes a spare of the group where its cluster began, where there is one
  set cluster [expr {[dict exists $data cluster] ? [dict get $data cluster] : ""}]
  set choice ""
  if {$cluster ne "" && [dict exists $cluster_group $cluster]} {
    set choice [take_spare_in_group $type [dict get $cluster_group $cluster] $x $y]
  }
  if {$choice eq "" && $type eq "SDFH"} {
    # A flop takes the free spare flop that is nearest a leaf of its clock, counting its distance
    # from the balanced point a quarter as much, so that its clock stub stays short; a cluster's
    # flop takes a group that no other cluster has
    set choice [take_flop_spare $name $x $y [expr {$cluster ne ""}]]
  }
  if {$choice eq "" && $type eq "SDFH" && $cluster ne ""} {
    # A cluster's flop takes a group that no other cluster has, so that its gates find room there,
    # up to 1.75 times the reach away
    set choice [take_spare_apart $x $y [expr {1.75 * $reach}]]
  }
  if {$choice eq ""} {
    set choice [take_spare $type $x $y $reach]
  }
  if {$choice eq "" && $type eq "SDFH"} {
    # A flop cannot be built from gates: the nearest free spare flop, wherever it is
    set choice [take_spare $type $x $y 1e18]
    lappend beyond_reach $name
  }
  if {$choice eq "" && [dict exists $alternates $type]} {
    foreach alternate [dict get $alternates $type] {
      lassign $alternate other mapping
      set choice [take_spare $other $x $y $reach]
      if {$choice ne ""} {
        set pins [dict get $data pins]
        set mapped {}
        foreach {pin original} $mapping {
          lappend mapped $pin [dict get $pins $original]
        }
        dict set nodes $name type $other
        dict set nodes $name pins $mapped
        lappend substituted [list $name $type $other]
        break
      }
    }
  }
  if {$choice eq ""} {
    if {![dict exists $decompositions $type]} {
      error "eco1: no spare $type within $eco_reach_um um of [format {(%.1f, %.1f)} [expr {$x / $dbu}] [expr {$y / $dbu}]] for $name"
    }
    # Built from two-input gates and inverters: the parts replace the node
    set pins [dict get $data pins]
    set parts {}
    foreach part [dict get $decompositions $type] {
      lassign $part suffix part_type part_pins part_output
      set mapped {}
      foreach {pin signal} $part_pins {
        if {[string match IN.* $signal]} {
          set signal [dict get $pins [string range $signal 3 end]]
        } elseif {$signal ne "OUT"} {
          set signal ${name}_$signal
        }
        lappend mapped $pin $signal
      }
      set part_output [expr {$part_output eq "OUT" ? [dict get $data output] : "${name}_$part_output"}]
      dict set nodes ${name}_$suffix [list type $part_type pins $mapped output $part_output]
      dict set position ${name}_$suffix [list $x $y]
      lappend parts ${name}_$suffix
    }
    dict unset nodes $name
    dict unset position $name
    lappend decomposed [list $name $type $parts]
    set queue [concat $parts $queue]
    balance 50
    continue
  }
  lassign $choice spare distance
  dict set assigned $name [list $spare $distance]
  if {$cluster ne "" && ![dict exists $cluster_group $cluster]} {
    regexp {^(spare_g[0-9]+)_} [$spare getName] -> group
    dict set cluster_group $cluster $group
  }
  dict set position $name [pin_point [lindex [$spare getITerms] 0]]
  balance 50
}

# Connections. Every net whose connections change is routed again.
set touched {}
proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] $net
  }
}
# Spares and their tie nets are kept from the flow's repairs; the ECO lifts that where it connects
proc connect_pin {iterm net} {
  set inst [$iterm getInst]
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
  }
  set old [$iterm getNet]
  if {$old ne "NULL" && [$old isDoNotTouch]} {
    $old setDoNotTouch 0
  }
  touch $old
  $iterm disconnect
  $iterm connect $net
  touch $net
}
proc signal_net_of {signal} {
  global signal_net block
  if {![dict exists $signal_net $signal]} {
    set net [odb::dbNet_create $block "eco1_$signal"]
    if {$net eq "NULL"} {
      error "eco1: cannot make net eco1_$signal"
    }
    dict set signal_net $signal $net
  }
  dict get $signal_net $signal
}

global_route -start_incremental

# Loads that move come off their tap first, so that the new gates' own inputs stay on it
foreach move $moves {
  lassign $move tap signal
  set tap_net [dict get $signal_net $tap]
  set new_net [signal_net_of $signal]
  foreach iterm [$tap_net getITerms] {
    if {![$iterm isOutputSignal]} {
      connect_pin $iterm $new_net
    }
  }
}

dict for {name choice} $assigned {
  lassign $choice spare distance
  set data [dict get $nodes $name]
  foreach {pin signal} [dict get $data pins] {
    connect_pin [$spare findITerm $pin] [signal_net_of $signal]
  }
  set output_pin [lindex [dict get $type_pins [dict get $data type]] 1]
  connect_pin [$spare findITerm $output_pin] [signal_net_of [dict get $data output]]
}
foreach connection $connections {
  lassign $connection inst pin signal
  connect_pin [[find_inst $inst] findITerm $pin] [signal_net_of $signal]
}


# Scan chains as placement wrote them
set chains {}
set channel [open $::env(ECO_SCAN_ORDER)]
set order_header [gets $channel]
while {[gets $channel line] >= 0} {
  if {$line eq ""} continue
  lassign $line chain place inst
  dict lappend chains $chain $inst
}
close $channel

set flop_report {}
set clock_isolation {}
set clock_buffers {}
# A flop this far from its clock leaf's driver would take its clock through a buffer of its own;
# the spare flops are chosen by their distance to a leaf instead, which left none that far
set eco_clock_stub_um 1000.0
proc nearest_scan_enable {x y} {
  global block
  set best ""
  set best_distance 1e18
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_g* [$inst getName]]} continue
    set net [[$inst findITerm SE] getNet]
    if {$net eq "NULL"} continue
    lassign [pin_point [$inst findITerm SE]] ix iy
    set d [expr {abs($ix - $x) + abs($iy - $y)}]
    if {$d < $best_distance} {
      set best $net
      set best_distance $d
    }
  }
  return $best
}
foreach flop $flops {
  lassign $flop name register d qn clock_of cluster scan_out
  if {![dict exists $assigned $name]} {
    error "eco1: flop $name has no spare"
  }
  set spare [lindex [dict get $assigned $name] 0]
  set here [pin_point [$spare findITerm CLK]]
  # Clock: nearest leaf of the gated clock that clocks the named register
  set gate [clock_gate_of [find_inst $clock_of]]
  set best ""
  set best_distance 1e18
  foreach leaf [clock_leaves $gate] {
    lassign [net_point $leaf] lx ly
    set dist [expr {hypot($lx - [lindex $here 0], $ly - [lindex $here 1])}]
    if {$dist < $best_distance} {
      set best $leaf
      set best_distance $dist
    }
  }
  # A flop far from its leaf's driver takes its clock through a spare buffer beside that driver,
  # one for each such leaf, so that the leaf itself keeps its load and the latency of its sinks
  if {$best_distance > $eco_clock_stub_um * $dbu} {
    if {![dict exists $clock_isolation [$best getName]]} {
      lassign [net_point $best] lx ly
      set choice [take_spare BUF $lx $ly $reach]
      if {$choice eq ""} {
        # No spare buffer there: the flop hangs on the leaf itself, and the report says so
        dict set clock_isolation [$best getName] $best
        lappend clock_buffers "none after [$best getName]: no spare buffer within $eco_reach_um um"
      } else {
        set buffer [lindex $choice 0]
        set isolated [odb::dbNet_create $block "eco1_clock_[llength [dict keys $clock_isolation]]"]
        connect_pin [$buffer findITerm A] $best
        connect_pin [$buffer findITerm Y] $isolated
        dict set clock_isolation [$best getName] $isolated
        lappend clock_buffers "[$buffer getName] after [$best getName]"
      }
    }
    set best [dict get $clock_isolation [$best getName]]
  }
  connect_pin [$spare findITerm CLK] $best
  # Scan: the link between two flops of the same gated clock that is nearest the new flop (the sum
  # of the two new links)
  set best_link ""
  set best_detour 1e18
  dict for {chain members} $chains {
    for {set i 0} {$i + 1 < [llength $members]} {incr i} {
      set a [$block findInst [lindex $members $i]]
      set b [$block findInst [lindex $members [expr {$i + 1}]]]
      if {[clock_gate_or_none $a] ne $gate || [clock_gate_or_none $b] ne $gate} continue
      lassign [pin_point [$a findITerm QN]] ax ay
      lassign [pin_point [$b findITerm SI]] bx by
      lassign $here hx hy
      # The wire that the new flop drives counts as much as the one it takes
      set detour [expr {hypot($ax - $hx, $ay - $hy) + hypot($hx - $bx, $hy - $by)}]
      if {$detour < $best_detour} {
        set best_detour $detour
        set best_link [list $chain $i $a $b]
      }
    }
  }
  if {$best_link eq ""} {
    error "eco1: no scan link between two flops of [$gate getName] for $name"
  }
  lassign $best_link chain index a b
  connect_pin [$spare findITerm SI] [[$a findITerm QN] getNet]
  # Scan enable from the tree's net that reaches the nearest chain flop
  connect_pin [$spare findITerm SE] [nearest_scan_enable [lindex $here 0] [lindex $here 1]]
  # The chain goes on from the flop's output, or from a buffered copy of it where the list names one
  connect_pin [$b findITerm SI] [signal_net_of [expr {$scan_out ne "" ? $scan_out : $qn}]]
  dict set chains $chain [linsert [dict get $chains $chain] [expr {$index + 1}] [$spare getName]]
  lappend flop_report [format "%s (%s) on %s: clock leaf %s at %.1f um, scan chain %d after %s" $name $register \
    [$spare getName] [$best getName] [expr {$best_distance / $dbu}] $chain [$a getName]]
}

# The register that each spare flop now implements, for the equivalence check's netlist
set channel [open $flow_dir/eco1_registers.txt w]
puts $channel "# spare flop, and the register of the patched RTL's synthesis that it implements"
foreach flop $flops {
  lassign $flop name register
  puts $channel "[[lindex [dict get $assigned $name] 0] getName] $register\$_DFFE_PP_"
}
close $channel

# Chain order with the new flops
set channel [open $flow_dir/scan_chains.txt w]
puts $channel $order_header
foreach chain [lsort -integer [dict keys $chains]] {
  set place 0
  foreach inst [dict get $chains $chain] {
    puts $channel "$chain $place $inst"
    incr place
  }
}
close $channel

# Spares report, written before the route
proc spares_report {} {
  global flow_dir nodes assigned position dbu eco_reach_um substituted decomposed beyond_reach flop_report load_db
  set channel [open $flow_dir/eco1_spares.rpt w]
  puts $channel "ECO 1 on $load_db: gates on spare cells, distance from the balanced point and longest connection"
  set used_by_type {}
  dict for {name choice} $assigned {
    lassign $choice spare distance
    dict incr used_by_type [dict get $nodes $name type]
    lassign [pin_point [lindex [$spare getITerms] 0]] sx sy
    set longest 0.0
    foreach point [node_neighbours $name] {
      if {[lindex $point 0] eq "node"} {
        lassign [dict get $position [lindex $point 1]] px py
      } else {
        lassign $point px py
      }
      set longest [expr {max($longest, abs($px - $sx) + abs($py - $sy))}]
    }
    puts $channel [format "%-18s %-6s %-24s %6.1f um %6.1f um" $name [dict get $nodes $name type] [$spare getName] \
      [expr {$distance / $dbu}] [expr {$longest / $dbu}]]
  }
  puts $channel "\nSpares used by type"
  dict for {type count} $used_by_type {
    puts $channel "$type $count"
  }
  puts $channel "\nGates on another spare type (no spare of the type within $eco_reach_um um): [llength $substituted]"
  foreach item $substituted {
    puts $channel [join $item " "]
  }
  puts $channel "\nGates built from two-input gates (no spare of the type or its alternates within $eco_reach_um um)"
  foreach item $decomposed {
    puts $channel [join $item " "]
  }
  puts $channel "\nFlops on a spare beyond $eco_reach_um um: [llength $beyond_reach] [join $beyond_reach { }]"
  puts $channel "\nFlops"
  puts $channel [join $flop_report "\n"]
  puts $channel "\nClock buffers for flops beyond $::eco_clock_stub_um um of their leaf: [llength $::clock_buffers]"
  puts $channel [join $::clock_buffers "\n"]
  close $channel
}
if {[catch spares_report message]} {
  puts $::errorInfo
  error "eco1: spares report: $message"
}

# Route the touched nets again: wires off, then the incremental global route and the detailed
# router, which routes the nets that have no wires
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

# A trial (ECO_TRIAL=1) stops here with the global routes' estimate of the slack
if {[info exists ::env(ECO_TRIAL)] && $::env(ECO_TRIAL) ne ""} {
  estimate_parasitics -global_routing
  scene_slacks $flow_dir/eco1_trial_slack.rpt "ECO 1 trial, global routes"
  report_checks -scene func_slow -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1
  report_checks -scene func_fast -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 1
  report_checks -scene shift_fast -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 1
  exit
}
detailed_route -droute_end_iter 64 -verbose 1
puts "Router violations: [detailed_route_num_drvs]"

# Nothing placed may differ from the start
if {[llength [$block getInsts]] != $start_cells} {
  error "eco1: [llength [$block getInsts]] cells against $start_cells at the start"
}

write_db $flow_dir/6_final.odb
write_def $flow_dir/6_final.def
write_verilog $flow_dir/6_final.v

set channel [open $flow_dir/eco1_nets.rpt w]
puts $channel "Nets routed again: [dict size $touched]"
foreach name [lsort [dict keys $touched]] {
  puts $channel $name
}
close $channel
puts "ECO 1: [dict size $assigned] spares used, [llength $decomposed] gates built from two-input gates, [dict size $touched] nets routed again"

extract_parasitics -for_timing -ext_model_file $extraction_rules
scene_slacks $flow_dir/eco1_slack.rpt "ECO 1, own extraction"
