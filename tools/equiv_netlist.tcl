# Netlists of a layout database or a synthesis netlist for the equivalence check

if {[info exists ::env(EQUIV_DB)] && $::env(EQUIV_DB) ne ""} {
  read_db $::env(EQUIV_DB)
} else {
  foreach lef $::env(EQUIV_LEFS) {
    read_lef $lef
  }
  read_verilog $::env(EQUIV_VERILOG)
  link_design $::env(EQUIV_TOP)
}
set block [ord::get_db_block]

# Bad input for the check's own test
if {[info exists ::env(EQUIV_CASE)] && $::env(EQUIV_CASE) ne ""} {
  source $::env(EQUIV_CASE)
}

# A metal-only ECO implements new registers on spare flops. The netlist for the check takes the
# registers' names (EQUIV_RENAME, lines of "INSTANCE REGISTER"). A line whose spare already
# carries the register's name, or that names the register alone, is left as it is, but the
# register must be there.
if {[info exists ::env(EQUIV_RENAME)] && $::env(EQUIV_RENAME) ne ""} {
  set channel [open $::env(EQUIV_RENAME)]
  set renamed 0
  set in_place 0
  while {[gets $channel line] >= 0} {
    if {[string trim $line] eq "" || [string index [string trim $line] 0] eq "#"} continue
    lassign $line from to
    if {$to eq ""} {
      set to $from
    }
    set inst [$block findInst $from]
    if {$from ne $to && $inst ne "NULL"} {
      if {[$block findInst $to] ne "NULL"} {
        error "equivalence netlist: both $from and $to are instances"
      }
      $inst rename $to
      incr renamed
    } elseif {[$block findInst $to] ne "NULL"} {
      incr in_place
    } else {
      error "equivalence netlist: neither $from nor $to is an instance"
    }
  }
  close $channel
  if {$renamed + $in_place == 0} {
    error "equivalence netlist: no register in $::env(EQUIV_RENAME)"
  }
  puts "ECO registers: $renamed renamed, $in_place named in the layout"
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
