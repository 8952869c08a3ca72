# Picture of a saved layout from its DEF: the placed one, or the final one with its wires

source flow/settings.tcl
set stage $::env(FLOW_STAGE)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $flow_dir/$stage.def

# Cells, macros and pins, without the grid and rails that would cover them; the final layout
# shows its signal layers instead of the cells
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
if {$stage ne "place"} {
  gui::set_display_controls "Instances/StdCells/*" visible false
  foreach layer {M2 M3 M4 M5 M6 M7} {
    gui::set_display_controls "Layers/$layer" visible true
  }
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
}

# Without an area the offscreen window has no size yet, and nothing is drawn
set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
# Coarser than 0.25 um a pixel, the viewer leaves the standard cells out; the final layout
# shows none and is drawn coarser, as a small picture
set resolution [expr {$stage eq "place" ? 0.25 : 0.8}]
save_image -area $area -resolution $resolution $flow_dir/$stage.png
