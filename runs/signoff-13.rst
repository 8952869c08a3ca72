signoff-13: the derivative with the staging store in four 256x256 macros signed off
===================================================================================

``make signoff GRADE=st256 SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit 01d5d9d with an
empty build folder (started 14:37, ``THREADS=8``). Its steps: the released 1.0625 GHz grade's layout
to GDS (the start of the frozen comparison; its final DEF equals signoff-12's byte for byte), the
patched copies in build/st256/src (ECO 1's patches, eco/compact_tb.patch, eco/st256_rtl.patch and
eco/st256_tb.patch), their synthesis, the layout in the compact outline to GDS, the whole sign-off
of ``rsb_st256`` with its rows written to runs/signoff.csv, the views and their comparison with the
block, the project's checks and their bad inputs, the equivalence proof and its bad input, the
queue_enable run on the final netlist with its bad input, and the BIST numbering's bad input. The
final DEF equals trial F1f's (runs/layout-1.6.rst) byte for byte.

A first clone at 5da1b07 (started 13:57) failed its first step: the derivative's macro count (10)
reached the sub-make that builds the released grade's layout, whose GDS check then counted that
layout's 14 memories as wrong. Its DEF was already written and equal to signoff-12's, and every
later step ran; its sign-off and its checks gave the same figures as below. Commit 01d5d9d sets the
count to 14 in every configuration but ``st256``, and this run is the clean one.

Sign-off
--------

::

   PASS  frozen       2 of 2 items passed, 251 s
   PASS  macros       19 of 19 items passed, 264 s
   PASS  coverage     3 of 3 items passed, 284 s
   PASS  mutants      2 of 2 items passed, 349 s
   PASS  rtl          7 of 7 items passed, 780 s
   PASS  power        4 of 4 items passed, 832 s
   PASS  drc          3 of 3 items passed, 1021 s
   PASS  ir           2 of 2 items passed, 1028 s
   PASS  gatesim      24 of 24 items passed, 1063 s
   PASS  clocks       16 of 16 items passed, 1392 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rsb_st256: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check found no change to the released block's ports and to each side's pin order
(start: the released grade's final DEF). The goals: die area 50,961 um2 (at most 51,100), 1000
ingress beats and 501.9 doorbells per 1,000 cycles. The bench, the gate simulation on the
synthesized and the final netlist, coverage and mutants ran the twelve runs of
designs/rsb_st256.json: ``+test=idle +then=queue_enable`` writes QUEUE_ENABLE, and ``+test=bist``
puts a stuck bit into every staging memory and one into the descriptor, a header and the context
memory, expecting each memory's number (all passed from every start on both netlists). The macros
check compared the 256x256 macro's model and view with its abstract: no difference.

Worst paths (report.json items, ``timing/*/hold.rpt`` and ``make integration-ports GRADE=st256``):

::

   setup func SS      +32.4 ps  u_dma_writer.u_cutter.remaining[0] -> u_dma_writer.u_cutter.segment_short_end/D
   hold  FF, both modes  +10.6 ps  u_core_regs.access_error -> u_core_regs.access_rdata[6]/SI
   hold  FF at a port  no port among sign-off's ten worst hold paths at FF (the tenth +20.1 ps);
                       our timer on sign-off's parasitics: +16.8 ps at cr_slot[5]
   output hold FF      +45.1 ps  u_scoreboard.completion_q[45] -> cpl_data[45]
   clocks: port registers within 17.7 ps of their mean arrival at SS (limit 47 ps); clock slew at
           TT 31.3 ps (limit 60)
   electrical: 0 pins over at every corner; worst slew 0.223 ns at scan_enable_133243/A (SS)

Drop map: the worst spot on VSS is 12.4 mV (1.77%) at ``_084939_`` (99.3, 5.9) um, and on VDD
9.5 mV (1.36%) at ``_085749_`` (99.3, 4.6) um, by the south edge in channel A between ``u_st0``
and ``u_st4``, each staging macro counted at 8.0 mW; F3's worst spot (1.71%) was in a staging
channel by the south edge too.

Congestion: the global route's report has 134 gcell edges above the derated capacity and none
short of tracks (F3: 206): 44 over the header row (F3's 47), 43 in the band, 29 over the staging
macros, 11 in channel B, none in channel A and 7 at the die's edge; 0.987 m of wire on the global
route. The router ended with 0 violations; the routed repair added 178 hold buffers (setup +24.0 ps
and hold +4.5 ps on our extraction before it). Sign-off measures 0.806 m of routed wire (F3
0.847 m).

Repair counts (``make cells GRADE=st256`` on the same layout), beside the compact derivative's
(signoff-12):

.. list-table::
   :header-rows: 1

   * - Cells
     - Compact (signoff-12)
     - 256x256 staging (signoff-13)
   * - Synthesized
     - 68,187
     - 68,055
   * - Port buffers (delay cells among them)
     - 1,909
     - 1,909 (765)
   * - Clock tree buffers
     - 759
     - 654
   * - Hold buffers
     - 331
     - 571
   * - Setup repair (buffers, inverters, rebuilt logic)
     - 3,112
     - 4,422
   * - Slew and load repair buffers
     - 1,907
     - 1,816
   * - Placed cells without spares
     - 75,144
     - 74,899
   * - Spare cells
     - 1,224
     - 1,224

The project's steps in the same clone
-------------------------------------

The whole run ended at 15:26 with 13 of 14 steps passed (``scripts/run_steps.sh``):

::

   PASS released-gds (234 s)        PASS views (34 s)            PASS equiv-case (279 s)
   PASS eco-src (1 s)               FAIL views-compare (33 s)    PASS gate-queue-enable (30 s)
   PASS synth (11 s)                PASS checks (613 s)          PASS gate-queue-enable-case (6 s)
   PASS gds (148 s)                 PASS check-cases (83 s)      PASS bist-map-case (25 s)
   PASS signoff-run (1425 s)        PASS equiv (29 s)

See the step logs in build/st256/signoff-steps: ``make checks GRADE=st256`` (reset-x on the patched
RTL and the final netlist, scan shift through all 8 chains, layout targets with insertion 280.6 ps
at SS over 10 memory clock pins and 20,134 sinks, 99.39% of 20,341 flops gated and SLVT 4.53%,
power targets with full load 47.616 mW of standard cells, idle 0.78% and quarter 36.13% of full
load, and spares: 1,224 cells in 68 groups, 1.61%, 136 flops, every row site within 20.55 um),
``make check-cases GRADE=st256`` (every bad input failed), ``make equiv GRADE=st256`` (proved in
23 s) and its bad input (an output gate changed: not equivalent, with a difference), ``make
gate-queue-enable GRADE=st256`` and its bad input (``queue_enable[3]`` loading its own output fails
the run), and ``make bist-map-case GRADE=st256`` (with the BIST error bits of memories 2 and 6
swapped the bist run fails: "BIST_RESULT 0000c916, expected memory 2 at address 201").

Views: ``make views GRADE=st256`` passed, and ``make views-compare GRADE=st256`` failed three of its
2 ps items, every other item agreeing (4 constraint groups without paths):

::

   FAIL timing SS constraints, hw_* input setup clk_core: 10 ports, block 150.5 ps, model 150.5 ps,
        largest difference -3.19 ps at hw_awready
   FAIL timing SS 40 ps edges, 20 fF, hw_* input setup clk_core: 10 ports, block 153.5 ps,
        model 153.5 ps, largest difference -3.19 ps at hw_awready
   FAIL timing SS port drivers, 20 fF, hw_* input setup clk_core: 10 ports, block 145.9 ps,
        model 145.8 ps, largest difference -3.26 ps at hw_awready

The probe of runs/views-7.rst, run in the first clone's block session at SS on the same layout,
traced them to the cause found on the 1.15 GHz grade and ECO 1:

::

   trace: the worst path from hw_awready into u_dma_writer.u_window.addresses_ahead[2]$_DFF_P_ takes
          CON to SN of _101250_ (FAx1_ASAP7_75t_R, one of 148)
   trace: block SS constraints: rise input 101.80 at ...addresses_ahead[3], fall input 107.70 at
          ...addresses_ahead[2]
   trace: block SS constraints without CON to SN of _101250_: rise input 101.80, fall input 104.51
          at ...addresses_ahead[3]
   trace: model setup tables as written: rise 101.8, fall 104.51 (0 ps edges)
   trace: block SS constraints without the arc in all 148 cells: 1 of 1586 input figures move
          (hw_awready max 107.70 to 104.51)

The model takes the block's timing without that arc, and the arc moves no other input figure. The
item stays open in tb/pending (``release_1.6:rsb_st256_views_compare``); the views scripts and the
tolerance are unchanged.
