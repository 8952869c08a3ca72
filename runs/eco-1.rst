eco-1: receive queue enable, metal only, on the 1.0625 GHz grade
================================================================

ECO 1 (doc/plan.rst, ECO 1: receive queue enable) was made by ``make eco`` (flow/eco1.tcl with
eco/eco1_gates.tcl) on the routed database of the 1.0625 GHz grade with its spare cells
(build/flow/6_final.odb). The layout below is that of commit b810474 (e5cdcd0 only adds the
register list); signoff-10's clone built it byte for byte again (runs/signoff-10.rst).

Mapping
-------

155 spare cells carry the change: 23 flops and 132 gates in 27 of the 71 groups. The script took
the wires off the 282 nets whose connections changed; no cell was added, moved, resized or removed.

.. list-table::
   :header-rows: 1

   * - Spare type
     - Used
   * - SDFH (flops)
     - 23: 8 enable bits, the held match, 7 held and 7 presented write data bits
   * - BUF
     - 30
   * - INV
     - 35
   * - NAND2
     - 23
   * - AO22
     - 11
   * - NOR2
     - 10
   * - AOI21
     - 9
   * - OAI21
     - 8
   * - AO21
     - 6

Fifteen gates took another type that serves (AO21 as AO22 with its pins doubled, inverters as
NAND2 or AOI21 with their inputs joined), and five buffers were built as two inverters, where no
spare of the type lay within 40 um of the point that balances the gate's connections. A gate lies
a median 19.4 um from that point (90% within 72.7 um, at most 125.5 um), and its longest
connection is a median 54 um (at most 198 um, the ingress select's inputs from the register
block). Every flop is within 49.3 um of a leaf of its clock; the enable bits hang on the register
block's gated clock, the match and write data on the ring node's gated clocks of the registers
they extend. Each new flop joined the chain of its clock at the link nearest to it (chain 0 for
the enable bits, chain 7 for the ring side); the chain order is rewritten in
build/eco1/flow/scan_chains.txt, and ``make scan-shift GRADE=eco1`` shifts through it.

Timing before and after
-----------------------

Sign-off: setup +34.6 ps before (signoff-10) and after; hold +5.5 ps before, +2.7 ps after (the
spare buffer before ``held_tag[5]`` lifted the port path that was worst before, and the new held
flops moved the ring port paths into their leaves). Own extraction (flow/eco1.tcl's reports):

::

   Routed grade with spares, before ECO 1    setup func SS +26.0 ps   hold FF +11.1 ps
   ECO 1                                      setup func SS +26.0 ps   hold FF  +5.3 ps

Sign-off
--------

``make eco-signoff SIGNOFF_FLAGS=--record`` (``make signoff GRADE=eco1``) ran in signoff-10's clone
at commit e5cdcd0 on the layout above (the same DEF, byte for byte, as the working copy's):

::

   PASS  frozen       5 of 5 items passed        cells_added 0, cells_removed 0, cells_moved 0,
   PASS  goals                                   cells_resized 0, nets_rerouted 914
   PASS  slack        42 of 42 items passed      setup +34.6 ps (func SS), hold +2.7 ps (FF)
   PASS  bench, coverage, mutants, gatesim, crossings, routing, drc, lvs, power, ir (2.21%), ...
   OPEN  electrical   9 of 13 items passed       slew/func/SS: 60 pins over; worst spare_g05_nand2x1_1/B 0.5871 ns
   FAIL  clocks       12 of 16 items passed      port_skew/func/SS: u_splitter.spare_beat[18]/CLK 79 ps off the mean
                                                 (at most 47 ps); slew/TT: spare_g28_sdfhx1_1/CLK 72.4 ps (at most 60)
   FAIL  equiv        5 of 6 items passed        9 registers differ; 21 registers without a partner on each side
   FAIL  rtl          5 of 6 items passed        the same 9 and 21
   SIGNOFF FAIL rsb_eco1: 25 passed; failed: equiv, rtl, clocks; open: electrical

Sign-off counts 914 nets whose wiring changed, against the 282 whose wires the script took off:
the router moved 632 neighbours' wires. The equivalence and RTL comparisons pair registers by name
and find no partner for 21 of the 23 registers that the ECO implements on spare flops (8 enables,
the held match, 7 held and 7 presented data bits), and so name the 9 registers that those feed as
different. Renaming the spares to the registers' names in the
database passes the frozen check but counts each as a cell removed and one added in the goals (a
trial on one flop). ``make equiv GRADE=eco1`` gives the checker a netlist with the registers' names
(flow/eco1.tcl writes eco1_registers.txt, and the equivalence netlist takes them); it had found no
answer after 29 minutes and was stopped. ECO 1 therefore has no equivalence proof.

The project's checks in that clone (``make checks GRADE=eco1``): four-state reset on the patched
RTL and the ECO netlist PASS; scan shift through all 8 chains PASS (chain 0 with 2,870 flops, chain
7 with 208); layout targets PASS (99.40% of 20,388 flops gated, SLVT 4.66%, insertion 338.2 ps at
SS); power targets PASS (idle 0.70%, quarter 35.67%, full load 84.051 mW); spares PASS. Of the bad
inputs, the reset-x case fails to apply its patch (written for rtl/) to the patched copy.
``make views GRADE=eco1`` built the views; ``make views-compare GRADE=eco1`` fails two model items
(hw_awready input setup at SS with 40 ps edges, -3.05 ps, and with the port drivers, -2.23 ps; the
model optimistic, as runs/views-6.rst traces on the other grade).

What the mappings found
-----------------------

The first mappings made the address match at the register block from the address flops, whose
high bits sit 180 um away beside the ring's side of the block, and tapped the late take signal:
the crossing paths arrived 1.4 ns after the ring's edge (slack -1383 ps). The RTL change then
moved the match into the ring node as one held bit (eco/rtl.patch), the write strobe was built
from the handshake registers, and the ingress marks were made at the skid registers' inputs
(one AO21 after the select, instead of passing their input selects): -224 ps, then -155 ps.
Keeping each bit's gates in its flop's group, a buffer on the match flop's chain output and the
skid registers of bit 18 clocked through spare buffers (useful skew, 40 to 50 ps a buffer) gave
+8.6 ps, and sign-off's first timing run on that layout found the slew and hold items that the
last mapping cut: wires of 80 to 112 um from the ring-side flops to their clock leaves and to
their scan links (0.94 ns worst slew), and the ring port's hold into ``held_tag[5]`` at -5.2 ps
from the load that the new flops put on its clock leaf. Choosing spare flops by their distance to
a leaf of their clock, scan links by the length of the two new links, one polarity of the write
strobe (an AOI21 a bit) and a spare buffer in front of ``held_tag[5]`` gave the figures above.
The remaining slew items are long wires that x1 spares drive across the register block's corner,
where the change's 155 cells fall among groups 30 to 40 um apart; a repair of them by spare
buffers was not written. Both items are open in tb/pending.
