# Bad input for the layout targets: three in ten logic cells turned SLVT, taps, fillers and decaps aside
set block [ord::get_db_block]
set cells {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
  lappend cells $inst
}
set quota [expr {int(0.3 * [llength $cells])}]
set swapped 0
foreach inst $cells {
  if {$swapped >= $quota} break
  set name [[$inst getMaster] getName]
  if {![string match *_R $name]} continue
  set twin [[ord::get_db] findMaster [regsub {_R$} $name _SL]]
  if {$twin eq "NULL"} continue
  $inst swapMaster $twin
  incr swapped
}
puts "Bad input: $swapped of [llength $cells] cells swapped to SLVT"
