layout-1.5: the compact derivative's floorplans
===============================================

These runs laid out the compact derivative (``GRADE=compact``, signoff/rsb_compact.toml, doc/plan.rst,
Compact outline) from ECO 1's patched synthesis, which equals ECO 1's byte for byte. Each trial ran
``make GRADE=compact gds`` from the floorplan on (about eight minutes) and was judged at placement
and global route first: the layout picture, the global route's congestion report and wire length,
the slew and load repair at placement, then the routed slack on our extraction, ``make cells``
(cells by cause) and ``make power-targets`` (full load at TT), each beside the released outline's
final layout (run signoff-11, ``rsb``). F2 and F3 also ran sign-off, F2 whole and F3 with
``--only slack,electrical,ir``, each into its own folder. The same scripts give the same layout
whatever the thread count: F3 on 6 threads and on 8 gave the same DEF at every stage.

Floorplans
----------

F1 (commit 897c012), the plan as first written. Staging macros paired by name (``u_st0`` facing
``u_st1``, and so on), header macros likewise, the context macro right after the north pins, the
east pins centred 70 um above the core's bottom.

- Placement: 2,566 slew and load buffers at placement (released 2,586); the picture showed the
  staging channels half empty and the band full.
- Global route: 1.263 m of wire (released 1.272 m), 669 gcell edges above the derated capacity
  (released 1,077), setup -269 ps on the estimate (released -167 ps).
- Routed, our extraction: setup -11.5 ps, 117 pins over the slew limit. They sat on nets in the
  staging channels' bottoms, whose routes ran three to five times their half perimeter (for
  example ``u_staging.u_st2.rdata[112]``, 49.7 um across and 246 um long). Those nets carry the
  bank select of the read data: the RTL (rsb_staging.sv) takes bit ``j`` of a read beat from
  ``u_stK`` or ``u_stK+4``, and with the macros paired by name those two stood two channels apart,
  so every read bit crossed over two macros on the layers above them. The routed repair then added
  197 buffers, fell to -109 ps and rebuilt logic to recover.
- Cells without spares 78,278 (released 77,610): slew and load 2,891, setup repair 3,919, hold
  1,972, of which 1,128 before output ports. ``hw_wdata``, ``hdr_rdata`` and ``cpl_data`` took them,
  since their registers sat near the clock root and were clocked before the mean arrival that the
  port budgets start from.

F2 (commit 557cddd): macros facing one channel hold the same bits. ``u_stK`` faces ``u_stK+4``, so
each staging channel takes one 128-bit slice of the write data and gives one slice of the read data
through its bank select; ``u_hb0`` faces ``u_hb2`` and ``u_hb1`` faces ``u_hb3``, so each header
write bit reaches one channel. Expected: no bit crossing between channels, shorter write and read
wires, less slew and setup repair.

- Placement: 2,205 slew and load buffers at placement.
- Global route: 1.020 m of wire (-19% against F1), 225 gcell edges above the derated capacity.
- Routed, our extraction: setup +25.8 ps, hold +3.4 ps, no pin over a limit; the routed repair
  took hold to +10.6 ps.
- Cells without spares 75,626: slew and load 1,846, setup repair 2,762, hold 1,081, none before
  output ports; full load 49.176 mW at TT.
- Whole sign-off (build/compact/so-f2): every check passed but the record (no row yet): setup
  +32.8 ps, hold +10.5 ps at FF, drop 1.86% VSS and 1.37% VDD at a repair buffer at
  (126.3, 4.1) um, 0.836 m of wire, 99.0 mW in all.

F3 (commit 14ec479): the context macro in the north-east corner facing west, and the east pins
centred on the east edge (59.7 to 119.7 um). F2's placement had left the corner east of the context
macro empty and crowded the scoreboard under the north pins; the write responses are at the north
end of the east pins, toward the scoreboard. Expected: the scoreboard spread toward the corner and
the responses.

- Placement: fill by region south-west strip 38%, staging row 42%, south-east corner 52%, band
  48%, under the header row 33%, under the north pins 57%, the corner beside the context macro 3%,
  whole core 44%. The scoreboard stayed under the north pins.
- Global route: 1.034 m of wire, 206 gcell edges above the derated capacity.
- Routed, our extraction: setup +35.5 ps, hold +6.8 ps, no pin over a limit, so the routed
  database needed no repair and is final.
- Cells without spares 75,144: slew and load 1,907, setup repair 3,112, hold 331, clock tree 759;
  full load 49.239 mW at TT.
- Sign-off ``--only slack,electrical,ir``: setup +45.8 ps, hold +8.9 ps at FF, drop 1.71% VSS
  and 1.38% VDD at (126.4, 4.9) um.

Two more trials on F3 went after the remaining cells and power:

- F4a: the tree buffers left where the tree builder put them (``clock_buffers_on_straps 0``), since
  F2's clock tree drew 8.69 mW against release 1.1's 8.19 mW, and F3's drop left 0.7 points to the
  limit. Cells without spares 75,648: the routed repair had hold to mend (+2.5 ps before it) and
  added 522 cells; full load 49.316 mW, so the tree buffers' place on the straps was not where
  the tree's power went.
- F4b: no setup margin at the tree stage (``setup_margin`` 0, against 10), since F3's sign-off
  read setup +45.8 ps against the +19 ps target and the routed repair keeps 19 ps on extraction
  anyway. The tree stage added 233 fewer cells, but the routed database then had hold +2.4 ps and
  the routed repair added 626: cells without spares 75,513.

F3 is the derivative's floorplan. Against F3, F4a and F4b moved the count by 370 to 500 cells
through the routed hold repair alone, so the count is met or missed by that
repair's luck more than by any setting tried.

Figures beside the released outline
-----------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Released outline (signoff-11, ``rsb``)
     - Compact, F3
     - Floorplan's part
   * - Die area
     - 59,409 um2
     - 50,961 um2
     - the outline
   * - Wire length (sign-off)
     - 1.051 m
     - see runs/signoff-12.rst
     - yes: bank-slice pairing, F1 to F2 took 19% off the global route's wire
   * - Slew and load repair buffers
     - 2,649
     - 1,907
     - yes: F1 2,891, F2 1,846
   * - Hold buffers
     - 1,526
     - 331
     - partly: F1's 1,128 before output ports came from port registers near the root
   * - Setup repair cells
     - 3,226
     - 3,112
     - little: the scoreboard's repair stays
   * - Clock tree buffers
     - 681
     - 759
     - no: the half-pitch grid puts the tree buffers on strap pairs
   * - Placed cells without spares
     - 77,610
     - 75,144 (target 75,000)
     - most of the 2,466 fewer
   * - Full-load standard-cell power at TT
     - 52.468 mW
     - 49.239 mW (target 48.69 mW)
     - slew and setup repair: 4.92 to 2.44 and 2.47 to 1.02 mW (F3 against release 1.1's classes);
       flops 21.0 mW, clock tree 9.0 mW (release 1.1: 8.2) and clock gates 4.9 mW did not fall

Released layouts rebuilt
------------------------

At commit 7bed8ee, with every change that the derivative made to shared files (flow/settings.tcl's
Outline section behind ``RSB_OUTLINE``, flow/floorplan.tcl's branch, flow/flow.mk, the Makefile),
each released layout was built again from an empty build folder and compared with its release:
``make gds`` gave signoff-11's final DEF of ``rsb`` byte for byte, then ``make eco`` gave
signoff-11's final DEF of ``rsb_eco1`` byte for byte, and ``make gds GRADE=fast`` gave release
1.3's final DEF of ``rsb_fast`` byte for byte. Run signoff-12 built ``rsb``'s layout again at
526fbfa (its first step), with the same DEF.
