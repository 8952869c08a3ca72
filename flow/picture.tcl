# Picture of a saved layout from its DEF: the placed one, or the final one with its macros, cells
# and upper supply straps

set stage $::env(FLOW_STAGE)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
set die [[ord::get_db_block] getDieArea]

# Cells, macros and pins, without the grid and rails that would cover them
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false

# The final layout adds the straps of M7 to M9, drawn see-through so that the cells show beneath,
# and fills the macros with their M4 obstruction. Its signal wires stay hidden, because at this
# scale they cover the whole core.
if {$stage ne "place"} {
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Nets/Power" visible true
  gui::set_display_controls "Nets/Ground" visible true
  gui::set_display_controls "Misc/Instances/Names" visible false
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Labels" visible true
  foreach {layer color} {M4 #3050a0ff M7 #ffb03050 M8 #ffb03038 M9 #ffb03030} {
    gui::set_display_controls "Layers/$layer" visible true
    gui::set_display_controls "Layers/$layer" color $color
  }

  # Macro names by their memory's instance, sized to read once the picture is reduced to 640 px.
  # Neighbours in a row alternate between two lines so that their names never meet, and a macro
  # at the die's side has its name start from that side. The black copies outline the white text.
  set rows {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    dict lappend rows [[$inst getBBox] yMin] $inst
  }
  foreach insts [dict values $rows] {
    set line 0
    foreach inst [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $insts] {
      set box [$inst getBBox]
      set name [lindex [split [$inst getName] .] end-1]
      set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      set anchor center
      if {[ord::dbu_to_microns [expr {[$box xMin] - [$die xMin]}]] < 10} {
        set x [ord::dbu_to_microns [$box xMin]]
        set anchor "left center"
      } elseif {[ord::dbu_to_microns [expr {[$die xMax] - [$box xMax]}]] < 10} {
        set x [ord::dbu_to_microns [$box xMax]]
        set anchor "right center"
      }
      set y [expr {[ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]] + ($line ? -5 : 5)}]
      set line [expr {!$line}]
      foreach {dx dy color} {-0.4 0 black 0.4 0 black 0 -0.4 black 0 0.4 black 0 0 white} {
        add_label -position [list [expr {$x + $dx}] [expr {$y + $dy}]] -anchor $anchor -size 26 -color $color $name
      }
    }
  }
}

# Spare cells stand out in one highlight colour, and those that a functional ECO uses in another,
# each also ringed: a spare whose output drives a net, and each spare flop that PICTURE_RENAMED (the ECO's
# list of spare and register names) says now carries a register's name. Names with brackets are
# found by a pattern with those characters left open.
if {$stage ne "place"} {
  set used {}
  set unused {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![string match spare_g* $name] || [string match TIE* [[$inst getMaster] getName]]} continue
    set in_use 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
        set in_use 1
      }
    }
    if {$in_use} {
      lappend used $name
    } else {
      lappend unused $name
    }
  }
  if {[info exists ::env(PICTURE_RENAMED)] && $::env(PICTURE_RENAMED) ne ""} {
    set channel [open $::env(PICTURE_RENAMED)]
    while {[gets $channel line] >= 0} {
      if {[string match #* $line] || [llength $line] != 2} continue
      lappend used [string map {\[ * \] * $ * \\ *} [lindex $line 1]]
    }
    close $channel
  }
  foreach name $unused {
    select -type Inst -name $name -highlight 0
  }
  foreach name $used {
    select -type Inst -name $name -highlight 3
  }
  # At the README's scale a single cell is two pixels: a ring marks each one in use
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set mark 0
    foreach pattern $used {
      if {[string match $pattern $name]} {
        set mark 1
        break
      }
    }
    if {!$mark} continue
    set box [$inst getBBox]
    add_label -position [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]] \
      -anchor center -size 16 -color magenta o
  }
  puts "picture: [llength $unused] spare cells unused, [llength $used] in use"
}

# Without an area the offscreen window has no size yet, and nothing is drawn. Coarser than
# 0.25 um a pixel, the viewer leaves the standard cells out.
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
save_image -area $area -resolution 0.25 $::env(PICTURE_FILE)
