# The gate that ECO 1 added for the queue enables' write strobe made its dual, a NOR2 made a NAND2

set block [ord::get_db_block]
set net [$block findNet eco1_write]
if {$net eq "NULL"} {
  error "bad input: no net eco1_write in the layout"
}

set gate ""
foreach iterm [$net getITerms] {
  if {[$iterm isOutputSignal]} {
    set gate [$iterm getInst]
  }
}
if {$gate eq ""} {
  error "bad input: nothing drives eco1_write"
}

set old_master [[$gate getMaster] getName]
set dual [string map {NAND NOR NOR NAND} $old_master]
set new_master [[ord::get_db] findMaster $dual]
if {$dual eq $old_master || $new_master eq "NULL" || ![$gate swapMaster $new_master]} {
  error "bad input: no dual of $old_master with the same pins"
}
puts "Bad input: [$gate getName] changed from $old_master to [$new_master getName]"
