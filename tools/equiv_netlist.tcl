# Netlists of a layout database for the equivalence check

read_db $::env(EQUIV_DB)
set block [ord::get_db_block]

# Bad input for the check's own test
if {$::env(EQUIV_CASE) ne ""} {
  source $::env(EQUIV_CASE)
}

# Cells without signal pins
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[lsearch -exact [lmap mterm [$master getMTerms] {$mterm getSigType}] SIGNAL] < 0} {
    dict set physical [$master getName] 1
  }
}
set physical [dict keys $physical]
puts "Netlist without [llength $physical] physical cell kinds: $physical"

write_verilog -remove_cells $physical $::env(EQUIV_NETLIST)

# Copy without the scan outputs, which the reference lacks too
set removed 0
foreach bterm [$block getBTerms] {
  set port [lindex [split [$bterm getName] {[}] 0]
  if {$port in $::env(EQUIV_REMOVED_PORTS)} {
    odb::dbBTerm_destroy $bterm
    incr removed
  }
}
if {$removed == 0} {
  error "equivalence netlist: no port named $::env(EQUIV_REMOVED_PORTS)"
}
puts "Copy without $removed port bits"

write_verilog -remove_cells $physical $::env(EQUIV_COPY)
