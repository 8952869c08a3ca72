# The BIST error bits of staging memories 2 and 6 swapped at the BIST's error register, so that a
# stuck bit in u_st6 would be reported as memory 2 and one in u_st2 as memory 6

set block [ord::get_db_block]
set flops {}
foreach index {2 6} {
  set found ""
  foreach inst [$block getInsts] {
    if {[regexp "^u_mbist\\.errors_q\\\\?\\\[$index\\\\?\\\]" [$inst getName]]} {
      set found $inst
    }
  }
  if {$found eq ""} {
    error "bad input: no register u_mbist.errors_q\[$index\] in the layout"
  }
  lappend flops $found
}
set nets {}
foreach flop $flops {
  set data [$flop findITerm D]
  if {$data eq "NULL" || [$data getNet] eq "NULL"} {
    error "bad input: [$flop getName] has no connected D input"
  }
  lappend nets [$data getNet]
}
foreach flop $flops net [lreverse $nets] {
  set data [$flop findITerm D]
  $data disconnect
  $data connect $net
}
puts "Bad input: [[lindex $flops 0] getName] and [[lindex $flops 1] getName] take each other's data"
