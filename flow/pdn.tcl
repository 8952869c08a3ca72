# Power grid from the M1 rails to the M9 straps under the bumps

set load_db $::env(FLOW_DIR)/floorplan.odb
source flow/load.tcl

set block [ord::get_db_block]
proc to_um {value} { ord::dbu_to_microns $value }

set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M9

# Rails and straps
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach {layer strap} [list M5 $m5_strap M6 $m6_strap M7 $m7_strap] {
  add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] -spacing [dict get $strap spacing] \
    -pitch [dict get $strap pitch] -offset [dict get $strap offset]
}

# M8 and M9 straps line up with the bump grid, VDD under the VDD bumps and VSS half a pitch on
set core [$block getCoreArea]
set die [$block getDieArea]
source flow/bump_grid.tcl
set top_spacing [expr {$top_strap_pitch / 2 - $top_strap_width}]
set first_vdd_x [lindex $bump_columns 0]
set first_vdd_y [lindex $bump_rows 0]
set m9_offset [expr {fmod($first_vdd_x - [to_um [$core xMin]], $top_strap_pitch)}]
set m8_offset [expr {fmod($first_vdd_y - [to_um [$core yMin]], $top_strap_pitch)}]
add_pdn_stripe -grid core -layer M8 -width $top_strap_width -spacing $top_spacing -pitch $top_strap_pitch \
  -offset $m8_offset -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width $top_strap_width -spacing $top_spacing -pitch $top_strap_pitch \
  -offset $m9_offset -starts_with POWER

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Vias at the default pitch break the V6 spacing rule
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
# Vias at the default pitch break the V8 rules of the GDS
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# Macro supply pins on M4 join the M5 straps that cross them
define_pdn_grid -name macros -macro -default -voltage_domains CORE -halo $macro_halo
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# The kit gives M8 and M9 no resistance, which stops the grid analysis
foreach {layer resistance} $m8_m9_resistance {
  set_layer_rc -layer $layer -resistance $resistance
}
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

source flow/power_sources.tcl

write_db $flow_dir/pdn.odb
write_def $flow_dir/pdn.def
