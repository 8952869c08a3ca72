# Bit 3 of QUEUE_ENABLE loads its own complement at every edge of its clock, so a write to it is lost

set block [ord::get_db_block]
set flop ""
foreach inst [$block getInsts] {
  if {[regexp {^u_core_regs\.queue_enable\\?\[3\\?\]} [$inst getName]]} {
    set flop $inst
  }
}
if {$flop eq ""} {
  error "bad input: no register u_core_regs.queue_enable\[3\] in the layout"
}

set data [$flop findITerm D]
set output [$flop findITerm QN]
if {$data eq "NULL" || $output eq "NULL" || [$output getNet] eq "NULL"} {
  error "bad input: [$flop getName] ([[$flop getMaster] getName]) has no D input or no connected QN output"
}
$data disconnect
$data connect [$output getNet]
puts "Bad input: [$flop getName] ([[$flop getMaster] getName]) loads its own QN"
