release-1.9: release 1.8's databases signed off on the mended bench
====================================================================

Release 1.9 changes no RTL, constraint or layout input of a handed-off database. It signs off the
four databases that release 1.8 laid out, each with a release run: ``rsb_fast`` and ``rsb_st256``
for the first time on those layouts, ``rsb_compact`` after its whole run with ``--record``, and
``rsb_eco1`` again, since the bench changed. Before this release the databases handed off for
``rsb_fast`` and ``rsb_st256`` were release 1.3's and release 1.6's, which carry the two faults
that release 1.8 mends.

Bench
-----

* tb/rsb_ref_pkg.sv is the new locked copy of the reference model. A completion with the
  no-buffer status now removes only its own packet from the model's list of packets that the
  writer serves. Before, it also removed every packet ahead of it, though the last segment of the
  packet ahead can still wait behind an address that the host has not taken (doc/interface.rst,
  Host writes: two addresses can wait for their handshake).
* The stress run (tb/rsb_tb.sv, ``run_stress``) sends its 500 packets twice, first in the host
  mode that the run starts in and then in the other. design.json runs it as ``+test=stress
  +aw_ready_with_w``, so its first half meets a host slave that raises ``hw_awready`` at random and
  only beside ``hw_wvalid``, the same stimulus as the stress run in that mode alone, and its second
  half runs with ``hw_awready`` random on its own, as the stress run did before. The design allows
  12 bench runs, all in use, so the mode joins the existing stress run.

Bad inputs of the stress run at seed 1, each a Verilator build of the bench as sign-off builds it
(scratch copies, nothing committed):

.. list-table::
   :header-rows: 1

   * - Input
     - Result
   * - release 1.9's bench and RTL
     - BENCH PASS
   * - the reference model before the mend (tb/rsb_ref_pkg.sv of d50f5d7)
     - "packet 63 (queue 2, sequence 61, TUSER length 1823, 29 beats): passed over for want of a
       buffer, but queue 2 held a descriptor pushed on edge 239, before admission"
   * - release 1.7's RTL (rtl/ of a9e67a9), with the mended model
     - "no traffic moved for 20001 cycles with 12 packets in flight"

``signoff run signoff/NAME.toml --only lock,design,bench`` passes 16 of 16 items on ``rsb``,
``rsb_eco1``, ``rsb_fast``, ``rsb_compact`` and ``rsb_st256`` (the last three on their patched
copies from ``make eco-src``).

A weakness of the locked model
------------------------------

The stress run was also run at other seeds, as probes (a Verilator build of the bench, ``+seed=N``).
It stopped at some seeds on the locked model, in each case traced with the DMA writer's buffer
planner dumped:

.. list-table::
   :header-rows: 1

   * - Bench
     - Seeds
     - Stopped at
   * - release 1.9's stress run (``+aw_ready_with_w``, that mode first)
     - 1 to 300
     - none
   * - the same, started in the other mode (no ``+aw_ready_with_w``)
     - 1 to 300
     - 61
   * - the stress run of commit a48943c, which set the mode after the run's start
     - 1 to 400
     - 7, 26, 117, 399
   * - release 1.8's stress run (``hw_awready`` random on its own), mended model
     - 1 to 600
     - 348
   * - release 1.8's stress run and model on release 1.7's RTL
     - 1 to 600
     - 133

The three traced (seeds 7, 61 and 348) are the same case; the others were not traced. A packet of queue 7 asks for a buffer
while its queue is empty and is answered with the no-buffer status; a descriptor is pushed to that
queue a few cycles later, and the next packet of the queue takes it, as doc/interface.rst (No
buffer; descriptors used in push order) states. The first packet's completion has not left yet,
so the model still holds it first in its list, and on the buffer's first write address it finds
the queue's first descriptor at that address and gives the buffer to that first packet. It then
stops on the burst's length ("AW on edge 6688: address 0000002a445f8000, length field 0; packet
235 ... expects 0000002a445f8000, 36 (2311 bytes)", seed 348) or, later, on the first packet's
no-buffer completion ("packet 242 ...: completed with the no-buffer status, but queue 7 held a
descriptor pushed on edge 6027, before admission", seed 7, where the descriptor was pushed on
edge 6026, after that packet's request had been answered empty). The design is right in each;
the model is locked and is not changed here. The README lists the case.

Flow
----

Two rules of the flow went by dates, not content, which a new checkout showed: it gave every
script a new date, so ``make views-compare GRADE=fast`` wrote the macros' run-time Liberty views
again, ran synthesis (its netlist came out byte for byte the same) and started the floorplan,
power grid and placement again, and was stopped in placement; ``make views-compare GRADE=st256``
wrote the GDS again, with new dates inside and the same geometry.

* The macro views (flow/flow.mk) now have a content stamp each, and a new view replaces the old
  one only where it differs; two calls of ``make GRADE=base synth`` on the existing build redo
  nothing.
* flow/gds.py writes no dates into the GDS, and its rule has a content stamp over the final DEF,
  the script and the kit's cell layouts; a new GDS replaces the old one only where it differs.
  The same DEF, written twice, gave the same bytes. The four final GDS were written again from
  their unchanged DEFs before the release runs, with ``make GRADE=... -o build/.../6_final.def
  gds``, which keeps make from looking at the stages before the DEF; against the GDS written
  before, only the date fields differ (3,892 bytes for ``rsb_st256``, 3,990 for ``rsb_fast``, each
  now zero). The release runs below read these GDS.

On ``rsb_fast``'s build the stopped run left the floorplan and power grid written again after the
placement, so make would lay that configuration out again from placement on; its final DEF,
netlist and macro views, which the sign-off reads, are those of release 1.8 (their hashes in the
release run's report equal the record run's). ``make GRADE=fast gds`` in a fresh clone of 7ba1215
with an empty build (508 s) gave the same final DEF, GDS and synthesis netlist, byte for byte
(DEF sha256 47fb4511...).

Sign-off
--------

Sign-off runs need about 20 GB each, so they ran one at a time, beside lighter work. A record run
(``--only bench,size,placement,slack,exceptions,constrained,power,routing,sdc --record``) renewed
the rows of runs/signoff.csv where they were an older database's, and a release run
(``signoff run signoff/NAME.toml --release``) followed on the same build, after the GDS were
written again (Flow above). A first release run of ``rsb_fast`` was stopped for that rewrite, after
12 minutes.

``rsb_fast``: the record run (10:55 to 11:23) passed its 9 checks and rewrote its rows, which were
release 1.3's database's; the release run (11:58 to 12:34) gave SIGNOFF PASS, 29 checks (frozen
has nothing to compare at this grade), the record 24 of 24. Figures: setup +31.9 ps at SS
(``cr_valid`` to ``u_header_gate.u_cell/ENA``; at least +17 ps at 1.15 GHz); hold +10.5 ps at FF;
the worst output +65.0 ps (``hdr_rvalid``); recovery from ``rst_core_n`` +686.9 ps; port registers
within 20.5 ps of their mean arrival at SS (limit 43.5); clock slew at TT 45.2 ps; 0 pins over the
slew and load limits (worst slew 0.268 ns at SS); drop 1.79% on VSS and 1.29% on VDD; 0 router
violations and opens; 105.3 mW at TT on the full-load run; equivalence of the final netlist proved
(1,185 outputs and 20,260 registers against the synthesized netlist, and the RTL check); gate
simulation 24 of 24 (every run from three random starts and all ones, the bist run among them);
mutants 30 of 30 and 19 of 20 in control logic; coverage passes.

``rsb_st256``: the record run (11:23 to 11:51) passed its 9 checks and rewrote its rows, which were
release 1.6's database's; the release run (12:34 to 13:02) gave SIGNOFF PASS, 30 checks, the
record 24 of 24, frozen ports and pin order equal to the released grade's. Figures: setup +29.0 ps
at SS (``rx_tuser[7]`` to ``u_splitter.rx_tready``); hold +11.8 ps at FF; recovery from
``rst_core_n`` +806.6 ps; port registers within 25.4 ps of their mean arrival (limit 47.1); clock
slew at TT 25.1 ps; 0 pins over the slew and load limits (worst slew 0.201 ns at SS); drop 1.24% on
VSS and 0.98% on VDD; 0 router violations and opens; 92.2 mW at TT on the full-load run;
equivalence proved (1,185 outputs and 20,215 registers); gate simulation 24 of 24; mutants 30 of 30
and 20 of 20 in control logic.

``rsb_compact``: its rows of runs/signoff.csv are already its release 1.8 database's (release 1.8's
whole run with ``--record``); the release run (13:02 to 13:27) gave SIGNOFF PASS, 30 checks, the
record 24 of 24, frozen ports and pin order equal to the released grade's. Figures, the same as
release 1.8's whole run: setup +31.9 ps at SS (``cpl_ready`` to ``u_scoreboard.completion_q[66]``);
hold +10.6 ps at FF; port registers within 18.9 ps of their mean arrival; clock slew at TT 41.2
ps; 0 pins over the slew and load limits; drop 1.18% on VSS and 0.88% on VDD; 0 router violations
and opens; 93.7 mW at TT on the full-load run; equivalence proved (1,185 outputs and 20,283
registers); gate simulation 24 of 24 (the queue_enable run after the idle run among them);
mutants 30 of 30 and 19 of 20 in control logic.

Views and the project's steps
-----------------------------

``make GRADE=... THREADS=4 -o build/.../6_final.def views-compare`` wrote each database's views
again from the new GDS and compared them with the block: ``rsb_fast`` (356 s), ``rsb_st256``
(411 s), ``rsb_compact`` (532 s) and ``rsb_eco1`` (397 s) each ended "views_compare: 0 failures,
tolerance 2.0 ps"; flow/views_arcs.tcl moved no figure of any timing model (0 of about 320,000 at
each corner). ``make gate-queue-enable gate-queue-enable-case`` on the patched bench of this
release passed on ``rsb_eco1``, ``rsb_compact`` and ``rsb_st256``, and its bad input failed the
run on each.

Not run again in this release, since no layout changed: ``make checks`` and its bad inputs
(reset-x, scan shift, layout and power targets, spares), ``make cells``, ``make equiv`` and the
pictures; their figures are release 1.8's, on the same layouts (runs/release-1.8.rst). ``rsb`` is
the reference of the frozen checks and was not signed off.

``rsb_eco1``: its rows are its release 1.8 database's; the release run on this release's bench
(13:27 to 13:54) gave SIGNOFF PASS, 30 checks, the record 24 of 24, the frozen table's ports,
pins, pin order and outline equal to the grade's. Figures, the same as release 1.8's: setup +39.2
ps at SS; hold +11.6 ps at FF; the worst output +106.3 ps (``hdr_rvalid``); port registers within
23.6 ps of their mean arrival; clock slew at TT 32.9 ps; 0 pins over the slew and load limits
(worst slew 0.300 ns at SS); drop 2.07% on VSS and 1.49% on VDD; 0 router violations and opens;
96.4 mW at TT on the full-load run; equivalence proved (1,185 outputs and 20,283 registers); gate
simulation 24 of 24; mutants 30 of 30 and 19 of 20 in control logic.

Excerpts of the four release runs' logs (each in its build folder, not committed):

::

   PASS  equiv        6 of 6 items passed, 238 s
   PASS  lvs          7 of 7 items passed, 617 s
   PASS  gatesim      24 of 24 items passed, 1306 s
   PASS  drc          3 of 3 items passed, 1624 s
   PASS  mutants      2 of 2 items passed, 1677 s
   PASS  clocks       16 of 16 items passed, 2140 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS rsb_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   PASS  equiv        6 of 6 items passed, 294 s
   PASS  frozen       2 of 2 items passed, 411 s
   PASS  lvs          7 of 7 items passed, 653 s
   PASS  mutants      2 of 2 items passed, 1068 s
   PASS  drc          3 of 3 items passed, 1433 s
   PASS  gatesim      24 of 24 items passed, 1487 s
   PASS  clocks       16 of 16 items passed, 1637 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS rsb_st256: 30 passed; not applicable: antenna, rebuilt, levels, faults

   PASS  equiv        6 of 6 items passed, 284 s
   PASS  frozen       2 of 2 items passed, 321 s
   PASS  lvs          7 of 7 items passed, 576 s
   PASS  gatesim      24 of 24 items passed, 1254 s
   PASS  drc          3 of 3 items passed, 1354 s
   PASS  mutants      2 of 2 items passed, 1412 s
   PASS  clocks       16 of 16 items passed, 1480 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS rsb_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults

   PASS  equiv        6 of 6 items passed, 293 s
   PASS  frozen       4 of 4 items passed, 332 s
   PASS  lvs          7 of 7 items passed, 587 s
   PASS  mutants      2 of 2 items passed, 591 s
   PASS  gatesim      24 of 24 items passed, 1344 s
   PASS  drc          3 of 3 items passed, 1396 s
   PASS  clocks       16 of 16 items passed, 1552 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS rsb_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

CI
--

``.ci/run`` with an empty HOME on a fresh clone of abae785 (the bench of this release) passed 10 of
10 steps in 14 min 23 s, beside a record run; its mutants were 30 of 30 and 19 of 20 in control
logic, and coverage 99.77% of lines and 99.52% of branches.
On a fresh clone of 7708df9, the commit of this release's records, it passed 10 of 10 steps in
13 min 51 s, alone.
