# Netlists of a layout database for the equivalence check

read_db $::env(EQUIV_DB)
set block [ord::get_db_block]

# Bad input for the check's own test
if {$::env(EQUIV_CASE) ne ""} {
  source $::env(EQUIV_CASE)
}

# A metal-only ECO implements new registers on spare flops, which keep the spares' names in the
# layout: the netlist for the check takes the registers' names (EQUIV_RENAME, lines of
# "INSTANCE REGISTER")
if {[info exists ::env(EQUIV_RENAME)] && $::env(EQUIV_RENAME) ne ""} {
  set channel [open $::env(EQUIV_RENAME)]
  set renamed 0
  while {[gets $channel line] >= 0} {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lassign $line from to
    set inst [$block findInst $from]
    if {$inst eq "NULL"} {
      error "equivalence netlist: no instance $from to rename"
    }
    $inst rename $to
    incr renamed
  }
  close $channel
  puts "Renamed $renamed ECO registers"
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
