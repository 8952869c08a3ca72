# The last logic gate before cpl_valid made its dual, as an AND made an OR

set block [ord::get_db_block]
set net [[$block findBTerm cpl_valid] getNet]

# Back through buffers and inverters
set gate ""
for {set step 0} {$step < 20 && $gate eq ""} {incr step} {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    error "bad input: no gate drives [$net getName]"
  }
  set name [[$driver getMaster] getName]
  if {[regexp {^(BUF|INV|HB)} $name]} {
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  } else {
    set gate $driver
  }
}
if {$gate eq ""} {
  error "bad input: no logic gate before cpl_valid"
}

set old_master [[$gate getMaster] getName]
set dual [string map {NAND NOR NOR NAND AOI OAI OAI AOI AND OR OR AND AO OA OA AO} $old_master]
set new_master [[ord::get_db] findMaster $dual]
if {$dual eq $old_master || $new_master eq "NULL" || ![$gate swapMaster $new_master]} {
  error "bad input: no dual of $old_master with the same pins"
}
puts "Bad input: [$gate getName] changed from $old_master to [$new_master getName]"
