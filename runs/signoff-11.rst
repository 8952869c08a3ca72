signoff-11: the 1.0625 GHz grade with spare cells, and ECO 1 signed off on it
============================================================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit 0fb184b with an empty build
folder (started 05:21, ``THREADS=8``). It built the 1.0625 GHz grade from synthesis to GDS with its
spare cells, signed it off as ``rsb``, wrote its views and ran the project's checks and their bad
inputs; then it made ECO 1 on that routed database (``GRADE=eco1``: the patched copies, their
synthesis, ``flow/eco1.tcl``), signed it off as ``rsb_eco1``, wrote and compared its views, and ran
the checks, their bad inputs and the equivalence proof with its bad inputs. Both sign-offs wrote
their rows of runs/signoff.csv. The grade's final DEF equals signoff-10's byte for byte, and the
ECO's final DEF equals the working copy's from which the figures in runs/eco-1.rst were read.

The 1.0625 GHz grade (rsb)
--------------------------

::

   PASS  equiv        6 of 6 items passed, 165 s
   PASS  electrical   13 of 13 items passed, 240 s
   PASS  slack        42 of 42 items passed, 250 s
   PASS  gatesim      24 of 24 items passed, 760 s
   PASS  ir           2 of 2 items passed, 925 s
   PASS  drc          3 of 3 items passed, 929 s
   PASS  mutants      2 of 2 items passed, 982 s
   PASS  clocks       16 of 16 items passed, 1396 s
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rsb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup +34.6 ps (``u_header_buffer.unclaimed[0]`` to ``slot_next[0]``), hold +5.5 ps at FF
(``ring_in_data[53]`` into ``u_ring_node.held_tag[5]``, 0.5 ps under the margin, as in
signoff-10), rx port registers within 18.7 ps of their mean arrival at SS, clock slew at TT
51.7 ps, drop 2.20% (15.4 mV on VSS at the tree buffer ``clkbuf_2_3__f__022494_``, (202.9,
25.4) um; VDD 10.8 mV at ``clkbuf_leaf_49__022487_``). ``make checks``: reset-x on the RTL and the
netlist, scan shift of all 8 chains, layout targets (insertion 295.1 ps at SS, 99.39% of flops
gated, SLVT 4.66%), power targets (idle 0.69%, quarter 35.67% of 84.003 mW) and spares all
pass; ``make check-cases``: every bad input fails as it should.

ECO 1 (rsb_eco1)
----------------

::

   PASS  frozen       5 of 5 items passed, 306 s
   PASS  lvs          7 of 7 items passed, 494 s
   PASS  drc          3 of 3 items passed, 1015 s
   PASS  mutants      2 of 2 items passed, 1038 s
   PASS  ir           2 of 2 items passed, 1067 s
   PASS  clocks       16 of 16 items passed, 1467 s
   PASS  goals        7 of 7 items passed, 0 s
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rsb_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

(equiv, rtl, electrical, slack, bench, coverage, gatesim, crossings, routing and power passed in
the same run; runs/eco-1.rst gives their items.) Worst paths (timing/func/SS/setup.rpt,
timing/*/FF/hold.rpt):

::

   setup func SS  +34.6 ps  u_header_buffer.unclaimed[0]$_DFF_P_ -> u_header_buffer.slot_next[0]$_DFFE_PP_/D
   hold  FF, both modes  +7.1 ps  ring_in_data[55] (input) -> u_ring_node.held_tag[7]$_DFFE_PP_/D
                         +7.3 ps  u_ring_node.response_data[3] -> u_ring_node.held_data[0]$_DFFE_PP_/D
   hold  FF, register to register  +11.0 ps  u_splitter.job[37] -> u_dma_writer.u_jobs.storage[3][37]

Drop map: the worst spot is the grade's, ``clkbuf_2_3__f__022494_`` at (202.9, 25.4) um, 15.4 mV
on VSS (2.20%); VDD 10.8 mV at ``clkbuf_leaf_49__022487_``.

Spares (``make spares-report GRADE=eco1``): 177 of the 1,278 spare cells in use (by master in
runs/eco-1.rst), 119 spare flops and 1,101 spare cells left, every row site still within 22.33 um
of a group. Renamed registers: the 23 pairs in runs/eco-1.rst (build/eco1/flow/eco1_registers.txt).
Nets rerouted: 297 whose wires the script took off (build/eco1/flow/eco1_nets.rpt), 681 by
sign-off's count.

The ECO's steps in the same clone (``make signoff GRADE=eco1`` as part of the run): ``make checks
GRADE=eco1`` passed (reset-x on the patched RTL and the ECO netlist, scan shift of all 8 chains,
layout targets with insertion 339.0 ps at SS, 99.39% of flops gated and SLVT 4.66%, power targets
with idle 0.70% and quarter 35.67% of 84.031 mW, spares); ``make check-cases GRADE=eco1`` passed
(every bad input fails, the reset-x case written for the patched copy among them); ``make equiv
GRADE=eco1`` proved the patched synthesis equal to the patched RTL (21 s) and the ECO's netlist
equal to that synthesis with registers paired by name (5 s); ``make equiv-case GRADE=eco1`` saw
both bad inputs (an output gate, and the ECO's write strobe gate made its dual) fail with a
difference. ``make views-compare GRADE=eco1`` failed its two listed hw_awready model items (-3.05
and -2.23 ps, runs/views-7.rst), so the run's make ended with exit 2 on that step alone: 9 of the
ECO's 10 steps and all 6 of the grade's passed.
