signoff-12: the compact derivative signed off
=============================================

``make signoff GRADE=compact SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit 526fbfa with an
empty build folder (started 09:56, ``THREADS=8``). Its steps: the released 1.0625 GHz grade's layout
to GDS (the start of the frozen comparison; its final DEF equals signoff-11's byte for byte), ECO 1's
patched copies in build/compact/src, their synthesis (equal to ECO 1's byte for byte), the layout in
the compact outline to GDS, the whole sign-off of ``rsb_compact`` with its rows written to
runs/signoff.csv, the views and their comparison with the block, the project's checks and their bad
inputs, the equivalence proof and its bad input, and the queue_enable run on the final netlist with
its bad input. The final DEF equals trial F3's (runs/layout-1.5.rst) byte for byte.

Sign-off
--------

::

   PASS  frozen       2 of 2 items passed, 276 s
   PASS  coverage     3 of 3 items passed, 288 s
   PASS  mutants      2 of 2 items passed, 398 s
   PASS  gatesim      24 of 24 items passed, 858 s
   PASS  rtl          7 of 7 items passed, 919 s
   PASS  ir           2 of 2 items passed, 960 s
   PASS  drc          3 of 3 items passed, 988 s
   PASS  routing      6 of 6 items passed, 1015 s
   PASS  clocks       16 of 16 items passed, 1397 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rsb_compact: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check found no change to the released block's ports and to each side's pin order
(start: the released grade's final DEF). The goals: die area 50,961 um2 (at most 51,100), 1000 ingress
beats and 501.9 doorbells per 1,000 cycles. The bench, the gate simulation on the synthesized and the
final netlist, coverage and mutants ran the twelve runs of designs/rsb_compact.json, of which
``+test=idle +then=queue_enable`` writes QUEUE_ENABLE (it passed from every start on both netlists).

Worst paths (report.json items and timing/*/hold.rpt):

::

   setup func SS     +45.8 ps  u_splitter.head_beat[42] -> u_splitter.stage1_last_bytes[4]/D
   hold  FF, both modes  +8.9 ps  u_splitter.spare_beat[410] -> u_header_buffer.u_hb2.rdata[161]/SI
   hold  FF at a port    +9.9 ps  ring_in_data[62] -> u_ring_node.held_write (make integration-ports)
   output hold FF        +45.9 ps  u_dma_writer.u_data.out_data[554] -> hw_wstrb[42]
   clocks: port registers within 19.2 ps of their mean arrival at SS (limit 47 ps); clock slew at
           TT 29.0 ps (limit 60)
   electrical: 0 pins over at every corner; worst slew 0.225 ns at load_slew33018/A (SS)

Drop map: the worst spot on VSS is 12.0 mV (1.71%) at ``rebuffer35852`` (126.4, 4.9) um, and on VDD
9.6 mV (1.38%) at ``rebuffer36412`` (126.4, 5.7) um, by the south edge in the second staging
channel, 35 um below the nearest VSS bump row (y = 39.6 um); the corners read less.

Congestion: the global route's report has 206 gcell edges above the derated capacity (121 on M6,
59 on M4, 23 on M2) and none short of tracks, with 1.034 m of wire on the global route; the router
ended with 0 violations, and the routed database needed no repair (setup +35.5 ps and hold +6.8 ps
on our extraction). Sign-off measures 0.847 m of routed wire (released outline 1.051 m).

Repair counts (``make cells GRADE=compact`` on the same layout), beside the released outline's
(signoff-11, ``rsb``):

.. list-table::
   :header-rows: 1

   * - Cells
     - Released outline
     - Compact
   * - Port buffers
     - 1,909
     - 1,909
   * - Clock tree buffers
     - 681
     - 759
   * - Hold buffers
     - 1,526
     - 331
   * - Setup repair (buffers, inverters, rebuilt logic)
     - 3,226
     - 3,112
   * - Slew and load repair buffers
     - 2,649
     - 1,907
   * - Scan enable and test mode tree
     - 408
     - 391
   * - Placed cells without spares
     - 77,610
     - 75,144
   * - Spare cells
     - 1,278
     - 1,224

The project's steps in the same clone
-------------------------------------

The whole run ended with 13 of 13 steps passed (``scripts/run_steps.sh``):

::

   PASS released-gds (245 s)         PASS views (31 s)            PASS equiv (41 s)
   PASS eco-src (1 s)                PASS views-compare (27 s)    PASS equiv-case (273 s)
   PASS synth (8 s)                  PASS checks (597 s)          PASS gate-queue-enable (10 s)
   PASS gds (132 s)                  PASS check-cases (99 s)      PASS gate-queue-enable-case (5 s)
   PASS signoff-run (1424 s)

See the step logs in build/compact/signoff-steps: views and ``make views-compare GRADE=compact``
(every item within 2 ps), ``make checks GRADE=compact`` (reset-x on the patched RTL and the final
netlist, scan shift through all 8 chains, layout targets with insertion 282.1 ps at SS, 99.39% of
20,405 flops gated and SLVT 4.83%, power targets with idle 0.82% and quarter 36.19% of full load,
and spares: 1,224 cells in 68 groups, 1.60%, 136 flops, every row site within 21.20 um), ``make
check-cases GRADE=compact``, ``make equiv GRADE=compact`` and its bad input, and ``make
gate-queue-enable GRADE=compact`` with its bad input (the run passes on the final netlist; with
``queue_enable[3]`` loading its own output the bench fails it). The equivalence proof took 35 s
and its bad input (an output gate changed) failed with a difference.
