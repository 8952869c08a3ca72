# Bad input for the layout targets: three in ten standard cells turned SLVT
set block [ord::get_db_block]
set insts [$block getInsts]
set quota [expr {int(0.3 * [llength $insts])}]
set swapped 0
foreach inst $insts {
  if {$swapped >= $quota} break
  set name [[$inst getMaster] getName]
  if {![string match *_R $name] || [string match TAPCELL* $name]} continue
  set twin [[ord::get_db] findMaster [regsub {_R$} $name _SL]]
  if {$twin eq "NULL"} continue
  $inst swapMaster $twin
  incr swapped
}
puts "Bad input: $swapped cells swapped to SLVT"
