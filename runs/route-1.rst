route-1: first global and detailed routes
=========================================

The first runs of the route stage, on the tree of cts-1 after its fixes, each stopped for a reason
that the floorplan or the constraints had to mend.

Global route left 1,086 gcell edges above the capacity that remains after the 25% derating, none of
them short of real tracks. The tightest area lay in the 2 um margin between the die edge and the
staging row, around x = 117 to 151 um, where place_pins had put pins under the macros and their wires
ran along the margin to the channels. Repair at global route also met a setup miss, -32.6 ps in its
first rows, at the scan input of ``u_ring_node.ring_out_data[51]``, the first flop of chain 7.
``scan_in[7]`` was budgeted on ``clk_core`` while its chain runs on ``clk_ring``, so the crossing
bound of one core period held the path.

The first run stopped at fill, since each threshold's rows take their own fill cells (DPL-0050). A
second run with the pins kept out from under the macros alone had 2,095 edges above the derated
capacity, now in the channels where the pins had gone. The pins along the staging and header rows
then moved to the descriptor channel and the edges past the rows, which gave 946 edges in a global
route of the same tree.

With those pins and chain 7's ports timed on ``clk_ring``, detailed routing stopped at once::

   [ERROR DRT-0073] No access point for u_scoreboard.u_ctx_ram.u_macro/rd_out[0] (fakeram7_128x64).
   2222 pins have none

The header and context macros stood flush with the core's top edge at y = 144.630 and 169.830 um,
which put their M4 pins 6 nm off the M4 tracks. The floorplan now moves each of them down to the next
height that puts its pins on a track (144.624 and 169.824 um). The staging and descriptor macros sit
on the core's bottom edge, which is on the track grid already.
