# Picture of the placed layout, from its DEF

source flow/settings.tcl

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $flow_dir/place.def

# Cells, macros and pins, without the grid and rails that would cover them
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false

# Without an area the offscreen window has no size yet, and nothing is drawn
set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
# Coarser than 0.25 um a pixel, the viewer leaves the standard cells out
save_image -area $area -resolution 0.25 $flow_dir/place.png
