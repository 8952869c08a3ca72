eco-1: receive queue enable, metal only, on the 1.0625 GHz grade
================================================================

ECO 1 (doc/plan.rst, ECO 1: receive queue enable) was made by ``make eco`` (flow/eco1.tcl with
eco/eco1_gates.tcl) on the routed database of the 1.0625 GHz grade with its spare cells
(build/flow/6_final.odb). The layout below is that of commit f8b1f0f; the same commit built it
byte for byte again in the clean ``make signoff`` of the release (runs/signoff-10.rst).

Mapping
-------

155 spare cells carry the change: 23 flops and 132 gates in 27 of the 71 groups, and 282 nets were
routed again; no cell was added, moved, resized or removed.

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

Own extraction (flow/eco1.tcl's reports):

::

   Routed grade with spares, before ECO 1    setup func SS +26.0 ps   hold FF +11.1 ps
   ECO 1                                      setup func SS +26.0 ps   hold FF  +5.3 ps

Sign-off (``signoff run signoff/rsb_eco1.toml --only electrical,slack,crossings``, working copy of
b810474, same layout): setup +34.6 ps (func SS), hold +2.7 ps (FF), crossings pass, and 60 pins over
the 0.32 ns slew limit at SS (worst 0.587 ns, ``spare_g05_nand2x1_1``), 6 at TT, none at FF.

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
