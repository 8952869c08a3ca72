# One AND gate of the layout made an OR of the same drive and threshold

set block [ord::get_db_block]
set names {}
foreach inst [$block getInsts] {
  if {[string match AND2x* [[$inst getMaster] getName]]} {
    lappend names [$inst getName]
  }
}
if {![llength $names]} {
  error "bad input: no AND2 gate in the layout"
}

set inst [$block findInst [lindex [lsort $names] 0]]
set old_master [[$inst getMaster] getName]
set new_master [[ord::get_db] findMaster [string map {AND2 OR2} $old_master]]
if {$new_master eq "NULL"} {
  error "bad input: no OR2 twin of $old_master"
}
$inst swapMaster $new_master
puts "Bad input: [$inst getName] changed from $old_master to [$new_master getName]"
