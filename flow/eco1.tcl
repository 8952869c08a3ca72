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
# After the route, repair rounds take the pins over the slew limit and the endpoints short of the
# hold margin (own extraction, with an allowance for its difference from sign-off's) and mend them
# with spare buffers: a buffer beside the driver of each long wire, and one before each endpoint
# short of hold; the touched nets are routed again, until none is left or the rounds run out.
# Each spare flop that implements a register is renamed in place to that register's instance name
# in the patched RTL's synthesis (same master, site and orientation), so that equivalence pairs it
# by name.
#
# Writes 6_final.odb, .def and .v, the chain order, eco1_spares.rpt (each gate's spare and its
# distances, the renamed flops, the repairs), eco1_nets.rpt (the nets routed again) and the slack
# before and after.

foreach name {ECO_START ECO_GATES ECO_SCAN_ORDER ECO_SYNTH} {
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

# A flop farther than this from the driver of its clock leaf takes its clock through a spare
# buffer beside it: a 40 to 50 um stub from a leaf gave up to 72 ps of clock slew at TT (limit 60)
set eco_clock_stub_um 18.0
# Repair targets on the script's own extraction. Slew: 85% of each pin's limit (sign-off read up to
# 0.59 ns where this extraction read about 0.58 on the same layout, so the margin covers the
# difference and the router's detours). Hold: the 6 ps margin that the ECO keeps plus 4 ps, since
# this extraction read ECO 1's worst hold 2.6 ps better than sign-off did. Setup: a hold buffer goes
# only before an endpoint with at least this much setup slack at SS.
set eco_slew_share 0.85
set eco_hold_target_ps 10.0
# Paths from an input port into a register on a clock leaf that took new flops get 12 ps more:
# sign-off read the ring port's path into a new held-data flop at +3.2 ps where this extraction
# read +15.9 ps (its leaf 10 ps slower there with the new stubs, and another reference register
# for the port's latency)
set eco_hold_port_extra_ps 12.0
set eco_hold_setup_room_ps 80.0
set eco_repair_rounds 4
# A repair or clock buffer goes within this distance of the driver that it relieves
set eco_buffer_reach_um 35.0
# Long wires: a new connection longer than this from its driver gets a repeater
set eco_repeat_um 55.0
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
  BUF   {{XOR2 {A A}}}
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
# Gates drawn to a point on the line between two references (a tap or an instance), at a fraction
# of the way from the first
set anchors {}
proc eco_anchor {names from to fraction} {
  foreach name $names {
    dict set ::anchors $name [list $from $to $fraction]
  }
}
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
# The input through which a clock buffer passes the clock: A, or A1 of a gate used as a buffer
proc clock_input {cell} {
  set input [$cell findITerm A]
  if {$input eq "NULL"} {
    set input [$cell findITerm A1]
  }
  return $input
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
    set net [[clock_input $cell] getNet]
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
    set net [[clock_input $cell] getNet]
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

# Anchor points, each counted eight times among a gate's connections
proc reference_point {reference} {
  if {[dict exists $::tap_point $reference]} {
    return [dict get $::tap_point $reference]
  }
  return [pin_point [lindex [[find_inst $reference] getITerms] 0]]
}
set anchor_points {}
dict for {name anchor} $anchors {
  lassign $anchor from to fraction
  lassign [reference_point $from] fx fy
  lassign [reference_point $to] tx ty
  set point [list [expr {$fx + $fraction * ($tx - $fx)}] [expr {$fy + $fraction * ($ty - $fy)}]]
  dict set anchor_points $name [lrepeat 8 $point]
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

# A flop is drawn to the register whose gated clock it shares, four times as hard as to a new
# gate, so that it stays beside that register's clock leaves
set clock_points {}
foreach flop $flops {
  lassign $flop name register d qn clock_of cluster
  set point [pin_point [[find_inst [lindex $clock_of 0]] findITerm CLK]]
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
  if {[dict exists $::anchor_points $name]} {
    lappend points {*}[dict get $::anchor_points $name]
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
# Clock leaves: the nets below a gate's output, through buffers, that reach flops or further clock
# gates
proc clock_leaves {gate} {
  set leaves {}
  set queue [list [[$gate findITerm GCLK] getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set cell [$iterm getInst]
      set master [[$cell getMaster] getName]
      if {[regexp {^(BUF|HB)} $master]} {
        lappend queue [[$cell findITerm Y] getNet]
      } elseif {![string match spare_g* [$cell getName]]} {
        # A net that clocks a flop or a further clock gate is a leaf of this gated clock
        dict set leaves [$net getName] $net
      }
    }
  }
  dict values $leaves
}

# A leaf that drives a far flop's stub itself: an x12 or x16 driver with up to 24 sinks, an x6 to
# x10 driver with up to eight, or an x4 driver with up to two. A weak leaf counts 30 um further when
# a flop looks for its leaf, so that a far flop hangs on a strong leaf without a buffer (a buffer
# after a weak leaf put ECO 1's enable bits 374 ps after the clock port at SS, against 350 ps).
proc strong_leaf {leaf} {
  set driver [driver_of $leaf]
  if {$driver eq ""} {
    return 0
  }
  set sinks [expr {[llength [$leaf getITerms]] - 1}]
  set master [[$driver getInst] getMaster]
  set name [$master getName]
  expr {([regexp {x(12|16)f?_ASAP7} $name] && $sinks <= 24) || ([regexp {x(6|8|10)f?_ASAP7} $name] && $sinks <= 8) ||
        ([regexp {x4f?_ASAP7} $name] && $sinks <= 2)}
}
proc leaf_penalty {leaf} {
  expr {[strong_leaf $leaf] ? 0.0 : 30.0 * $::dbu}
}
proc leaf_points {name} {
  global nodes leaf_cache
  set register [dict get $nodes $name clock_of]
  if {![dict exists $leaf_cache $register]} {
    set points {}
    foreach leaf [clock_leaves_of $register] {
      lappend points [concat [net_point $leaf] [leaf_penalty $leaf]]
    }
    dict set leaf_cache $register $points
  }
  dict get $leaf_cache $register
}
set leaf_cache {}
# The leaves of the gated clocks of one or more registers whose clock gates share one enable
proc clock_leaves_of {registers} {
  set leaves {}
  foreach register $registers {
    foreach leaf [clock_leaves [clock_gate_of [find_inst $register]]] {
      dict set leaves [$leaf getName] $leaf
    }
  }
  dict values $leaves
}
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
      set leaf_distance [expr {min($leaf_distance, hypot($ix - [lindex $point 0], $iy - [lindex $point 1]) + [lindex $point 2])}]
    }
    set score [expr {$leaf_distance + hypot($ix - $x, $iy - $y)}]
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

# Spares that pass their input on: buffers, and gates with their inputs joined (an exclusive OR
# with its other input tied low). Strong ones relieve a long wire, weak ones delay a short path.
set buffer_kinds {
  strong {{BUFx4* BUF {A}} {BUFx2* BUF {A}} {OA21x2* OA21 {A1 A2 B}}}
  weak   {{BUFx2* BUF {A}} {XOR2* XOR2 {A}} {AO21* AO21 {A1 A2 B}} {OA21* OA21 {A1 A2 B}} {BUFx4* BUF {A}}}
}
# The nearest free spare of the first kind that has one within the limit: {cell distance inputs}
proc take_buffer {x y kinds limit} {
  global free
  foreach kind [dict get $::buffer_kinds $kinds] {
    lassign $kind pattern type inputs
    if {![dict exists $free $type]} continue
    set best ""
    set best_distance 1e18
    foreach inst [dict get $free $type] {
      if {![string match $pattern [[$inst getMaster] getName]]} continue
      lassign [pin_point [lindex [$inst getITerms] 0]] ix iy
      set d [expr {hypot($ix - $x, $iy - $y)}]
      if {$d < $best_distance} {
        set best $inst
        set best_distance $d
      }
    }
    if {$best ne "" && $best_distance <= $limit} {
      dict set free $type [lsearch -all -inline -not -exact [dict get $free $type] $best]
      dict set ::eco_cells $best 1
      return [list $best $best_distance $inputs]
    }
  }
  return ""
}
proc connect_buffer {choice in out} {
  lassign $choice cell distance inputs
  foreach pin $inputs {
    connect_pin [$cell findITerm $pin] $in
  }
  connect_pin [$cell findITerm Y] $out
}
set eco_cells {}

# Clock of each new flop: the nearest leaf of the gated clock of its listed register. Once every
# flop has its spare, a flop farther than eco_clock_stub_um from its leaf's driver is given a spare
# buffer beside that driver, one for each such leaf and the stronger where one is free, before any
# gate takes the buffers there: the leaf then carries one short stub, and the buffer drives the
# long wire with a sharp edge.
set clock_plan {}
set clock_buffer_of {}
set leaf_load {}
proc nearest_leaf {spare clock_of} {
  set here [pin_point [$spare findITerm CLK]]
  set best ""
  set best_distance 1e18
  set best_score 1e18
  foreach leaf [clock_leaves_of $clock_of] {
    lassign [net_point $leaf] lx ly
    set dist [expr {hypot($lx - [lindex $here 0], $ly - [lindex $here 1])}]
    # Each new flop already on a leaf counts 10 um, so that far flops spread over the leaves
    set load [expr {[dict exists $::leaf_load [$leaf getName]] ? [dict get $::leaf_load [$leaf getName]] : 0}]
    set score [expr {$dist + [leaf_penalty $leaf] + $load * 10.0 * $::dbu}]
    if {$score < $best_score} {
      set best $leaf
      set best_distance $dist
      set best_score $score
    }
  }
  list $best $best_distance
}
# A leaf carries new flops directly, nearest first, while each stub is at most 45 um (55 um from an
# x12 or x16 driver) and the new wire on it at most 120 um (200 um from an x12 or x16 driver). Each
# of the rest hangs on a spare buffer (BUFx4, else BUFx2) within 15 um of it, whose edge then
# reaches the flop's clock pin over a short wire; a flop takes the leaf of its clock gate nearest
# it with each new flop already on a leaf counted 10 um, so that the stubs spread over the leaves.
# Sign-off read 72.3 ps of clock slew at TT (limit 60) at data flops hung directly on an x6 leaf
# with stubs of 23 to 67 um (330 um of new wire), and 72.6 ps at eight enable bits that shared one
# buffer beside a weak leaf's driver; this script's extraction with the typical libraries read
# 70.3 ps at the first, 65 ps at the end of a single 69 um stub from an x12 leaf, and the leaf's
# own registers 64 ps once seven far stubs ended on buffers beside the flops instead.
set buffer_kinds [dict merge $buffer_kinds {clock {{BUFx4* BUF {A}} {BUFx2* BUF {A}}}}]
proc plan_clocks {} {
  global flops assigned clock_plan clock_buffer_of eco_clock_stub_um eco_buffer_reach_um dbu
  set by_leaf {}
  foreach flop $flops {
    lassign $flop name register d qn clock_of
    set spare [lindex [dict get $assigned $name] 0]
    lassign [nearest_leaf $spare $clock_of] leaf distance
    dict incr ::leaf_load [$leaf getName]
    dict lappend by_leaf [$leaf getName] [list $name $leaf $distance [pin_point [$spare findITerm CLK]]]
  }
  dict for {leaf_name items} $by_leaf {
    set leaf [lindex [lindex $items 0] 1]
    set strong [expr {[driver_of $leaf] ne "" && [regexp {x(12|16)f?_ASAP7} [[[[driver_of $leaf] getInst] getMaster] getName]]}]
    set stub_limit [expr {($strong ? 55.0 : 45.0) * $dbu}]
    set wire_limit [expr {($strong ? 200.0 : 120.0) * $dbu}]
    if {![strong_leaf $leaf]} {
      set stub_limit [expr {$eco_clock_stub_um * $dbu}]
      set wire_limit $stub_limit
    }
    set wire 0.0
    set rest {}
    foreach item [lsort -real -index 2 $items] {
      lassign $item name leaf distance here
      if {$distance <= $eco_clock_stub_um * $dbu || ($distance <= $stub_limit && $wire + $distance <= $wire_limit)} {
        set wire [expr {$wire + $distance}]
        dict set clock_plan $name [list $leaf $distance]
      } else {
        lappend rest $item
      }
    }
    # Each remaining flop hangs on a spare buffer of its own beside it
    foreach item $rest {
      lassign $item name leaf distance here
      set key "$leaf_name $name"
      lassign $here fx fy
      dict set clock_buffer_of $key [take_buffer $fx $fy clock [expr {15.0 * $dbu}]]
      dict set clock_plan $name [list $leaf $distance $key]
    }
  }
}
set clocks_planned 0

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
  if {$type ne "SDFH" && !$clocks_planned} {
    plan_clocks
    set clocks_planned 1
  }
  lassign [dict get $position $name] x y
  # A gate of a cluster takes a spare of the group where its cluster began, where there is one
  set cluster [expr {[dict exists $data cluster] ? [dict get $data cluster] : ""}]
  set choice ""
  if {$cluster ne "" && [dict exists $cluster_group $cluster]} {
    set choice [take_spare_in_group $type [dict get $cluster_group $cluster] $x $y]
  }
  if {$choice eq "" && $type eq "SDFH"} {
    # A flop takes the free spare flop with the least sum of its distances from a leaf of its
    # clock and from the balanced point, so that neither its clock stub nor its data wires grow
    # long (a far stub gets a clock buffer below). Clusters may
    # share a group: keeping each in a group of its own spread the enable bits over 100 um.
    set choice [take_flop_spare $name $x $y 0]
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
      # Nothing of the type or its alternates within the reach: the nearest one, wherever it is
      set choice [take_spare $type $x $y 1e18]
      if {$choice eq ""} {
        error "eco1: no spare $type left for $name"
      }
      lappend beyond_reach $name
      lassign $choice spare distance
      dict set assigned $name [list $spare $distance]
      dict set position $name [pin_point [lindex [$spare getITerms] 0]]
      balance 50
      continue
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
set clock_buffers {}
# Clock nets that took new flops
set eco_leaves {}
set clock_isolation {}
# Spares used outside the list's gates: clock buffers and the repairs' buffers
set extra_spares {}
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
  # Clock: the planned leaf, through the buffer planned for the flop's group where the flop is far
  # from the leaf's driver
  lassign [dict get $clock_plan $name] best best_distance key
  if {$key ne ""} {
    set leaf [$best getName]
    if {![dict exists $clock_isolation $key]} {
      set choice [dict get $clock_buffer_of $key]
      if {$choice eq ""} {
        dict set clock_isolation $key $best
        lappend clock_buffers "$key: none, no spare buffer within 15 um of the flop"
      } else {
        lassign $choice buffer distance
        set isolated [odb::dbNet_create $block "eco1_clock_[dict size $clock_isolation]"]
        connect_buffer $choice $best $isolated
        dict set clock_isolation $key $isolated
        lappend ::extra_spares [list $buffer "clock buffer after $leaf"]
        lappend clock_buffers [format "%s after %s" [$buffer getName] $leaf]
      }
    }
    lappend clock_buffers [format "  %s %.1f um from the driver of %s" $name [expr {$best_distance / $dbu}] $leaf]
    set best [dict get $clock_isolation $key]
  }
  connect_pin [$spare findITerm CLK] $best
  dict set eco_leaves [$best getName] 1
  # The clock gate of the leaf taken, for the scan link below
  set gate [clock_gate_of $spare]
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

# Each spare flop takes the instance name of the register that it implements in the patched RTL's
# synthesis (ECO_SYNTH): the one instance there whose name is the register's, then '$' and the
# synthesis's cell kind. Master, site and orientation stay; the list goes into the spares report
# and eco1_registers.txt.
set channel [open $::env(ECO_SYNTH)]
set synth_text [read $channel]
close $channel
set renamed {}
set spare_names {}
foreach flop $flops {
  lassign $flop name register
  set spare [lindex [dict get $assigned $name] 0]
  # Every instance whose escaped name starts so: the blank that ends the name, then its pin list
  set key "\\$register\$"
  set found {}
  set at [string first $key $synth_text]
  while {$at >= 0} {
    set end [string first " " $synth_text $at]
    if {[regexp {^\s*\(} [string range $synth_text $end [expr {$end + 8}]]]} {
      lappend found [string range $synth_text [expr {$at + 1}] [expr {$end - 1}]]
    }
    set at [string first $key $synth_text [expr {$at + 1}]]
  }
  set found [lsort -unique $found]
  if {[llength $found] != 1} {
    error "eco1: $register is [llength $found] instances in $::env(ECO_SYNTH): $found"
  }
  # Brackets escaped as in the database's own register names, which its DEF writes as \[ and \];
  # a plain bracket there reads as a bus bit, and the instance no longer matches its nets
  set instance [string map {[ \\[ ] \\]} [lindex $found 0]]
  if {[$block findInst $instance] ne "NULL"} {
    error "eco1: an instance $instance is already in the database"
  }
  set original [$spare getName]
  if {![$spare rename $instance]} {
    error "eco1: cannot rename $original to $instance"
  }
  # The chain order names registers as the flow's order file does, without the escapes
  dict set spare_names $original [lindex $found 0]
  lappend renamed [list $original $instance [[$spare getMaster] getName]]
}
unset synth_text
set channel [open $flow_dir/eco1_registers.txt w]
puts $channel "# spare flop, and the register of the patched RTL's synthesis that it implements and whose name it now has"
foreach item $renamed {
  lassign $item original instance
  puts $channel "$original $instance"
}
close $channel

# Chain order with the new flops, by their new names
set channel [open $flow_dir/scan_chains.txt w]
puts $channel $order_header
foreach chain [lsort -integer [dict keys $chains]] {
  set place 0
  foreach inst [dict get $chains $chain] {
    if {[dict exists $spare_names $inst]} {
      set inst [dict get $spare_names $inst]
    }
    puts $channel "$chain $place $inst"
    incr place
  }
}
close $channel

# Long wires: a new connection that reaches more than eco_repeat_um from a weak driver (x1, x2 or
# a fraction) gets a strong buffering spare (BUFx4, BUFx2, OA21x2 with its inputs joined, in that
# order of preference) about 40 um along the way to the
# far loads (never more than half the way), with the loads nearer to it than to the driver moved
# onto it; the buffer's own net is looked at again, so that a very long wire gets a chain. Clock
# nets are left to the clock buffers above.
proc manhattan {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}
dict for {name choice} $assigned {
  dict set eco_cells [lindex $choice 0] 1
}
set repeat_report {}
# The weakest drivers with the longest wires first, so that they find the buffers near them
set ranked {}
foreach net [dict values $touched] {
  set driver [driver_of $net]
  if {$driver eq ""} continue
  set here [pin_point $driver]
  set span 0
  foreach iterm [$net getITerms] {
    set span [expr {max($span, [manhattan $here [pin_point $iterm]])}]
  }
  set master [[[$driver getInst] getMaster] getName]
  lappend ranked [list $net [expr {$span * ([regexp {xp[0-9]+_ASAP7} $master] ? 10 : 1)}]]
}
set repeat_queue [lmap item [lsort -real -decreasing -index 1 $ranked] {lindex $item 0}]
set repeat_count 0
while {[llength $repeat_queue]} {
  set repeat_queue [lassign $repeat_queue net]
  set name [$net getName]
  if {[$net getSigType] eq "CLOCK" || [string match eco1_clock_* $name] || [string match clknet* $name]} continue
  set driver [driver_of $net]
  if {$driver eq ""} continue
  set master [[[$driver getInst] getMaster] getName]
  if {![regexp {x(1|2|p[0-9]+)_ASAP7} $master]} continue
  # A fractional-strength driver (the ports' hold buffers) gets its repeater at a shorter reach
  set limit [expr {([regexp {xp[0-9]+_ASAP7} $master] ? 30.0 : $eco_repeat_um) * $dbu}]
  set here [pin_point $driver]
  set far {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {![string match eco1_* $name] && ![dict exists $eco_cells [$iterm getInst]]} continue
    if {[manhattan $here [pin_point $iterm]] > $limit} {
      lappend far $iterm
    }
  }
  if {![llength $far]} continue
  set tx 0.0
  set ty 0.0
  foreach iterm $far {
    lassign [pin_point $iterm] x y
    set tx [expr {$tx + $x}]
    set ty [expr {$ty + $y}]
  }
  set target [list [expr {$tx / [llength $far]}] [expr {$ty / [llength $far]}]]
  set span [manhattan $here $target]
  set step [expr {min(40.0 * $dbu, $span / 2.0)}]
  # The free strong buffering spare nearest the point that far along the way, each weaker kind
  # counted 5 um further
  set best ""
  set best_cost 1e18
  set rank 0
  foreach kind [dict get $buffer_kinds strong] {
    lassign $kind pattern type inputs
    if {[dict exists $free $type]} {
      foreach inst [dict get $free $type] {
        if {![string match $pattern [[$inst getMaster] getName]]} continue
        set point [pin_point [lindex [$inst getITerms] 0]]
        set detour [expr {[manhattan $here $point] + [manhattan $point $target] - $span}]
        set cost [expr {abs([manhattan $here $point] - $step) + $detour + $rank * 5 * $dbu}]
        if {$cost < $best_cost} {
          set best [list $inst 0 $inputs $type]
          set best_cost $cost
        }
      }
    }
    incr rank
  }
  if {$best eq "" || $best_cost > 30 * $dbu} {
    lappend repeat_report [format "%s (%s, %.0f um to its far loads): no spare buffer along the way, left" $name $master [expr {$span / $dbu}]]
    continue
  }
  set choice [lrange $best 0 2]
  set type [lindex $best 3]
  set best [lindex $best 0]
  dict set free $type [lsearch -all -inline -not -exact [dict get $free $type] $best]
  dict set eco_cells $best 1
  set point [pin_point [lindex [$best getITerms] 0]]
  set repeated [odb::dbNet_create $block "eco1_repeat_[incr repeat_count]"]
  set moved 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {![string match eco1_* $name] && ![dict exists $eco_cells [$iterm getInst]]} continue
    if {[manhattan $point [pin_point $iterm]] < [manhattan $here [pin_point $iterm]]} {
      connect_pin $iterm $repeated
      incr moved
    }
  }
  connect_buffer $choice $net $repeated
  lappend extra_spares [list $best "repeater on $name"]
  lappend repeat_report [format "%s driven by %s (%s), %.0f um to its far loads: %s %.0f um along takes %d loads" \
    $name [[$driver getInst] getName] $master [expr {$span / $dbu}] [$best getName] [expr {[manhattan $here $point] / $dbu}] $moved]
  lappend repeat_queue $repeated
}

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
  puts $channel "\nGates and flops on a spare beyond $eco_reach_um um: [llength $beyond_reach] [join $beyond_reach { }]"
  puts $channel "\nFlops"
  puts $channel [join $flop_report "\n"]
  puts $channel "\nClock buffers for flops beyond $::eco_clock_stub_um um of their leaf's driver"
  puts $channel [join $::clock_buffers "\n"]
  puts $channel "\nLong wires (over $::eco_repeat_um um from a weak driver) and their repeaters: [llength $::repeat_report]"
  puts $channel [join $::repeat_report "\n"]
  close $channel
}
if {[catch spares_report message]} {
  puts $::errorInfo
  error "eco1: spares report: $message"
}

# Route the touched nets again: wires off, then the incremental global route and the detailed
# router, which routes the nets that have no wires
proc route_touched {} {
  foreach net [dict values $::touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
}
route_touched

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

# Repair rounds with spare buffers, on the routed nets and the script's own extraction
dict for {name choice} $assigned {
  dict set eco_cells [lindex $choice 0] 1
}
proc pin_iterm {name} {
  set slash [string last / $name]
  set inst [$::block findInst [string range $name 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    return ""
  }
  set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
  return [expr {$iterm eq "NULL" ? "" : $iterm}]
}
proc net_length_um {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [pin_point $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  foreach bterm [$net getBTerms] {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
  }
  expr {(([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) + ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])) / double($::dbu)}
}
# Pins over a share of their slew limit at SS: the limit of each pin is the library's 320 ps, so
# the check runs with the design's limit set to the share, and the violators are read back
proc slew_pins {share} {
  set limit [sta::max_slew_check_limit]
  set_max_transition [expr {$share * 320.0}] [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators -scene func_slow
  set text [sta::redirect_string_end]
  set_max_transition 320.0 [current_design]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\(VIOLATED\)} $line -> pin lim slew slack]} {
      dict set pins $pin $slew
    } elseif {[string match *VIOLATED* $line]} {
      error "eco1: unread slew line: $line"
    }
  }
  return $pins
}
proc setup_slack_at {pin} {
  set worst 1e9
  foreach scene {func_slow shift_slow} {
    foreach path [find_timing_paths -scene $scene -path_delay max -to $pin -group_path_count 1] {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  return $worst
}
# Endpoints short of the hold target at FF in either mode, each with its worst slack
proc hold_endpoints {target extra} {
  set ends {}
  foreach scene {func_fast shift_fast} {
    foreach path [find_timing_paths -scene $scene -path_delay min -slack_max [expr {$target + $extra}] -group_path_count 10000 -endpoint_path_count 10] {
      set start [get_full_name [get_property $path startpoint]]
      set limit $target
      if {[llength [get_ports -quiet $start]]} {
        set iterm [pin_iterm [get_full_name [get_property $path endpoint]]]
        if {$iterm ne "" && [set clock [[$iterm getInst] findITerm CLK]] ne "NULL" && [$clock getNet] ne "NULL" &&
            [dict exists $::eco_leaves [[$clock getNet] getName]]} {
          set limit [expr {$target + $extra}]
        }
      }
      set slack [get_property $path slack]
      if {$slack >= $limit} continue
      # The endpoint's margin below its limit, so that a port path is ranked with the rest
      set pin [get_full_name [get_property $path endpoint]]
      if {![dict exists $ends $pin] || $slack < [dict get $ends $pin]} {
        dict set ends $pin $slack
      }
    }
  }
  return $ends
}
set repair_report {}
set all_touched $touched
for {set round 1} {$round <= $eco_repair_rounds} {incr round} {
  extract_parasitics -for_timing -ext_model_file $extraction_rules
  set over [slew_pins $eco_slew_share]
  set short [hold_endpoints $eco_hold_target_ps $eco_hold_port_extra_ps]
  lappend repair_report "Round $round: [dict size $over] pins over [expr {round($eco_slew_share * 320)}] ps at SS, [dict size $short] endpoints under +$eco_hold_target_ps ps at FF"
  if {![dict size $over] && ![dict size $short]} {
    break
  }
  if {$round == $eco_repair_rounds} {
    dict for {pin slew} $over {
      lappend repair_report [format "  left: %s slew %.1f ps" $pin $slew]
    }
    dict for {pin slack} $short {
      lappend repair_report [format "  left: %s hold %+.1f ps" $pin $slack]
    }
    break
  }
  set touched {}
  global_route -start_incremental
  # Long wires: the nets of the pins over the limit, each driven again by a spare buffer beside its
  # driver, the stronger where one is free. An ECO net moves all its loads to the buffer; a net of
  # the database moves only the spare cells that the ECO hung on it.
  set nets {}
  dict for {pin slew} $over {
    set iterm [pin_iterm $pin]
    if {$iterm eq ""} {
      lappend repair_report "  slew $pin: no such pin in the database"
      continue
    }
    set net [$iterm getNet]
    if {![dict exists $nets [$net getName]] || $slew > [lindex [dict get $nets [$net getName]] 1]} {
      dict set nets [$net getName] [list $net $slew $pin]
    }
  }
  dict for {name item} $nets {
    lassign $item net slew pin
    set driver [driver_of $net]
    if {$driver eq ""} {
      lappend repair_report [format "  slew %s (%.1f ps) on %s: driven by a port, left" $pin $slew $name]
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      if {[string match eco1_* $name] || [dict exists $eco_cells [$iterm getInst]]} {
        lappend loads $iterm
      }
    }
    if {![llength $loads]} {
      lappend repair_report [format "  slew %s (%.1f ps) on %s: no load of the ECO on it, left" $pin $slew $name]
      continue
    }
    set length [net_length_um $net]
    lassign [pin_point $driver] dx dy
    set choice [take_buffer $dx $dy strong [expr {$eco_buffer_reach_um * $dbu}]]
    if {$choice eq ""} {
      # None that near: the nearest within the gates' reach, which still halves the wire
      set choice [take_buffer $dx $dy strong $reach]
    }
    if {$choice eq ""} {
      lappend repair_report [format "  slew %s (%.1f ps) on %s: no spare buffer free within %.0f um of its driver, left" $pin $slew $name $eco_reach_um]
      continue
    }
    lassign $choice buffer distance
    set repeated [odb::dbNet_create $block "eco1_repeat_${round}_[dict size $touched]"]
    foreach iterm $loads {
      connect_pin $iterm $repeated
    }
    connect_buffer $choice $net $repeated
    lappend extra_spares [list $buffer "repeater of $name"]
    lappend repair_report [format "  slew %s %.1f ps: net %s (%.0f um across) driven by %s (%s); %s %.1f um from it now drives %d loads" \
      $pin $slew $name $length [[$driver getInst] getName] [[[$driver getInst] getMaster] getName] [$buffer getName] \
      [expr {$distance / $dbu}] [llength $loads]]
  }
  # Hold: a spare buffer, the weaker where one is free, before each endpoint short of the target
  # that has room in setup
  dict for {pin slack} $short {
    set iterm [pin_iterm $pin]
    if {$iterm eq ""} {
      lappend repair_report [format "  hold %s %+.1f ps: a port or no such pin, left" $pin $slack]
      continue
    }
    set room [setup_slack_at [get_pins $pin]]
    if {$room < $eco_hold_setup_room_ps} {
      lappend repair_report [format "  hold %s %+.1f ps: setup slack %.1f ps leaves no room, left" $pin $slack $room]
      continue
    }
    lassign [pin_point $iterm] px py
    set choice [take_buffer $px $py weak $reach]
    if {$choice eq ""} {
      lappend repair_report [format "  hold %s %+.1f ps: no spare buffering cell within %.0f um, left" $pin $slack $eco_reach_um]
      continue
    }
    lassign $choice buffer distance
    set net [$iterm getNet]
    set delayed [odb::dbNet_create $block "eco1_hold_${round}_[dict size $touched]"]
    connect_pin $iterm $delayed
    connect_buffer $choice $net $delayed
    lappend extra_spares [list $buffer "hold buffer of $pin"]
    lappend repair_report [format "  hold %s %+.1f ps (setup %.1f ps): %s %.1f um away before it" $pin $slack $room \
      [$buffer getName] [expr {$distance / $dbu}]]
  }
  route_touched
  detailed_route -droute_end_iter 64 -verbose 1
  puts "Router violations after repair round $round: [detailed_route_num_drvs]"
  set all_touched [dict merge $all_touched $touched]
}
set touched $all_touched
set channel [open $flow_dir/eco1_repairs.rpt w]
puts $channel "ECO 1 repairs with spare buffers (slew over [expr {round($eco_slew_share * 320)}] ps at SS, hold under +$eco_hold_target_ps ps at FF, own extraction)"
puts $channel [join $repair_report "\n"]
puts $channel "\nSpares used outside the list's gates: [llength $extra_spares]"
foreach item $extra_spares {
  lassign $item spare purpose
  puts $channel "[$spare getName] ([[$spare getMaster] getName]): $purpose"
}
puts $channel "\nSpare flops renamed to the registers that they implement: [llength $renamed]"
foreach item $renamed {
  puts $channel [join $item " "]
}
close $channel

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
puts "ECO 1: [expr {[dict size $assigned] + [llength $extra_spares]}] spares used ([llength $extra_spares] of them clock, repeater and hold buffers), [llength $decomposed] gates built from two-input gates, [llength $renamed] flops renamed, [dict size $touched] nets routed again"

extract_parasitics -for_timing -ext_model_file $extraction_rules
scene_slacks $flow_dir/eco1_slack.rpt "ECO 1, own extraction"
