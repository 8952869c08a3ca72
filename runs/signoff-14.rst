signoff-14: ECO 1 signed off again with models that carry every arc
===================================================================

``make signoff GRADE=eco1 SIGNOFF_FLAGS=--record THREADS=8`` ran in a fresh clone of commit b00c070
with an empty build folder (started 18:02). It built the 1.0625 GHz grade to GDS (``make gds``),
made ECO 1 on its routed database (``GRADE=eco1``: the patched copies, their synthesis,
flow/eco1.tcl), signed it off as ``rsb_eco1``, wrote its views with the corrected timing models
(flow/views_arcs.tcl, runs/views-8.rst), compared them with the block, ran the correction's two bad
inputs, the project's checks and their bad inputs, the equivalence proof with its bad input, and
ECO 1's queue_enable run on the final netlist with its bad input. 13 of 13 steps passed in 46 min.

::

   PASS eco-src (1 s)
   PASS synth (10 s)
   PASS gds (274 s)
   PASS signoff-run (1594 s)
   PASS views (106 s)
   PASS views-compare (59 s)
   PASS views-compare-arcs-case (42 s)
   PASS checks (540 s)
   PASS check-cases (45 s)
   PASS equiv (22 s)
   PASS equiv-case (30 s)
   PASS gate-queue-enable (6 s)
   PASS gate-queue-enable-case (3 s)
   13 passed, 0 failed

Layouts. The grade's final DEF (sha256 66c7095d...) and ECO 1's (4bafe988...) are byte for byte
those of release 1.6's builds (made at 5da1b07) and of signoff-11. The ``--record`` run rewrote
ECO 1's 22 rows of runs/signoff.csv with the same values, so the file did not change.

Sign-off
--------

::

   PASS  equiv        6 of 6 items passed, 289 s
   PASS  frozen       5 of 5 items passed, 317 s
   PASS  lvs          7 of 7 items passed, 557 s
   PASS  rtl          7 of 7 items passed, 901 s
   PASS  gatesim      24 of 24 items passed, 914 s
   PASS  drc          3 of 3 items passed, 1148 s
   PASS  ir           2 of 2 items passed, 1177 s
   PASS  clocks       16 of 16 items passed, 1566 s
   PASS  goals        7 of 7 items passed, 0 s
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rsb_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Figures, from report.json: setup +34.6 ps at SS (``u_header_buffer.unclaimed[0]`` to
``slot_next[0]``); hold +7.1 ps at FF in both modes (``ring_in_data[55]`` into
``u_ring_node.held_tag[7]``); port registers within 19.2 ps of their mean arrival at SS (limit
47.1); clock slew at TT 52.6 ps (limit 60) at ``u_core_regs.queue_enable[1]``; 0 pins over the
slew and load limits at any corner, worst slew 0.294 ns; drop 2.20% on VSS (15.4 mV at
``clkbuf_2_3__f__022494_``, (202.9, 25.4) um) and 1.54% on VDD; 0 router violations, 0 opens, 0
shorts; 103.3 mW at TT on the full-load run; 23 cells added and removed, none moved or resized.
These are signoff-11's figures.

Views
-----

``make views-compare``: 0 failures, tolerance 2 ps, 4 constraint groups without paths (the
``scan_*`` outputs in the functional mode). ``hw_awready``'s setup figures now read -0.01 ps
(SS, 40 ps edges) and -0.09 ps at ``hw_bid[4]`` (port drivers) where release 1.6 read -3.05 and
-2.23 ps. The index comparison passes at all 64 indices of each of ``hw_awready``'s four tables at
both corners, the model read back within -0.01 and +0.01 ps of the block. flow/views_arcs.tcl moved
64 figures at SS (+8.66 ps) and 64 at FF (+4.92 ps), all in ``hw_awready``'s setup table for a
falling input, and left 325,456 and 322,225 figures as written.

``make views-compare-arcs-case``: the writer's models fail at every index of that table (-8.67 ps
at SS, -4.92 ps at FF) and at the two release 1.6 items; the models with every other moved figure
put back fail 32 indices of each; both at ``hw_awready`` alone.

Checks
------

``make checks``: reset-x on the patched RTL and the final netlist (no control output unknown after
reset), scan shift of all 8 chains (chain 7: 208 flops), layout targets (insertion 339.0 ps at SS,
99.39% of 20,388 flops gated, SLVT 4.66% of 78,888 standard cells), power targets and spares (71
groups, 1,278 spare cells, 1.62%, 142 spare flops as placed) pass. Power at TT from the bench's
windows on the final netlist, memories at the specification's figures:

.. list-table::
   :header-rows: 1

   * - Window
     - Standard cells
     - Memories
     - Total
   * - idle
     - 0.365 mW
     - 2.600 mW
     - 2.965 mW
   * - quarter load
     - 20.130 mW
     - 9.843 mW
     - 29.972 mW
   * - full load
     - 52.496 mW
     - 31.535 mW
     - 84.031 mW

Idle standard-cell power is 0.70% of full load (at most 15%), quarter-load total power 35.67% (at
most 40%). The full-load standard-cell power of ``rsb_eco1``, 52.496 mW, is the first figure of it
in the record; ``rsb``'s is 52.468 mW (signoff-10), so ECO 1's 23 cells and rerouted nets add
0.028 mW. Both miss release 1.1's 48.69 mW, set for the released outline, which ``rsb_st256``
meets (47.616 mW, signoff-13).

``make check-cases``: every bad input fails as it should. ``make equiv GRADE=eco1``: proved in two
proofs (15 s and 3 s); its bad input (tests/cases/equiv_eco1_write_strobe.tcl) fails with a
difference.

ECO 1's queue_enable run on the final netlist
---------------------------------------------

``make gate-queue-enable GRADE=eco1`` ran the patched bench's queue_enable run on ECO 1's final
netlist (kit cell models, four-state, one start, no delays) and passed: 40 random enable writes,
118 packets discarded for a disabled queue, 11 disabled in flight (1 in mid-packet), 668 packets
checked. ``make gate-queue-enable-case`` gave it the netlist with the ECO's write strobe NOR2 made
NAND2 (tests/cases/equiv_eco1_write_strobe.tcl), and the run failed, as it should, on an unknown
``ring_out_data`` out of reset (the weakness listed in runs/eco-1.rst: in four-state the bad input
fails before its first QUEUE_ENABLE write). These two steps ran in a whole ``make signoff
GRADE=eco1`` for the first time.
