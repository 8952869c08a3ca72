# Bad input for the layout targets: every DMA writer flop clocked straight from the clk_core port
set block [ord::get_db_block]
set root [[$block findBTerm clk_core] getNet]
set moved 0
foreach inst [$block getInsts] {
  if {![string match u_dma_writer.* [$inst getName]]} continue
  if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} continue
  set clock [$inst findITerm CLK]
  $clock disconnect
  $clock connect $root
  incr moved
}
puts "Bad input: $moved DMA writer flops moved onto the clock root"
