# Scan flops: each DFFHQN becomes the SDFH of the same drive and threshold, under the same name
#
# Scan enable goes to the scan_en port. Scan in takes the flop's own data input until the
# chains are stitched, so the flop loads D whatever the scan enable holds. The leaf clock
# gates that synthesis adds have their test enable tied low, which would stop their flops in
# scan shift, so they take scan_en as well.

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
  set old_master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(\w+)$} $old_master -> drive threshold]} continue
  set new_master [[ord::get_db] findMaster "SDFHx${drive}_ASAP7_75t_$threshold"]
  if {$new_master eq "NULL"} {
    error "scan swap: no scan twin for $old_master"
  }

  set name [$inst getName]
  set location [$inst getLocation]
  set status [$inst getPlacementStatus]
  set orient [$inst getOrient]
  set nets {}
  foreach term {CLK D QN} {
    dict set nets $term [[$inst findITerm $term] getNet]
  }

  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $new_master $name]
  foreach {term net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $term] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  [$scan findITerm SI] connect [dict get $nets D]
  $scan setOrient $orient
  $scan setLocation {*}$location
  $scan setPlacementStatus $status
  incr swapped
}
puts "Scan swap: $swapped flops"

# Leaf clock gates
set opened 0
set ties {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set test_enable [$inst findITerm SE]
  set net [$test_enable getNet]
  if {$net eq "NULL" || $net eq $scan_enable} continue
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![string match TIELO* [[$driver getMaster] getName]]} {
    error "scan swap: clock gate [$inst getName] has a test enable that is neither scan_en nor tied low"
  }
  $test_enable disconnect
  $test_enable connect $scan_enable
  dict set ties [$driver getName] $driver
  incr opened
}
foreach {name tie} $ties {
  set net [[lindex [$tie getITerms] [lsearch -exact [lmap iterm [$tie getITerms] {$iterm isOutputSignal}] 1]] getNet]
  if {[llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
}
puts "Scan swap: $opened leaf clock gates take scan_en"
