# Bad input for flow/views.tcl: a signal net with a wire on M9 beside the supply straps, which the
# abstract's M9 check must refuse
set block [ord::get_db_block]
set net [$block findNet rx_tready]
set layer [[ord::get_db_tech] findLayer M9]
set wire [$net getWire]
if {$wire eq "NULL"} {
  set wire [odb::dbWire_create $net]
}
set encoder [odb::dbWireEncoder]
$encoder append $wire
$encoder newPath $layer ROUTED
$encoder addPoint 40000 40000
$encoder addPoint 80000 40000
$encoder end
