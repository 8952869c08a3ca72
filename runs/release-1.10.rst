release-1.10: release 1.8's databases signed off on the corrected reference model
=================================================================================

Release 1.10 changes no RTL, constraint or layout input of a handed-off database. It copies the
corrected locked reference model into the bench, gives the bench a stress run at a seed where the
case that the model now handles occurs, and signs off again the four databases that release 1.8
laid out, each with a release run at commit 55db5a5.

Bench
-----

* tb/rsb_ref_pkg.sv is the new locked copy of the reference model, unchanged (``signoff run ...
  --only lock``: 3 of 3 items). It binds each host write address, in address order, to a packet
  that fits both its address and its length field. It passes over a packet only where that packet
  may have found its queue empty, and where two packets fit, the burst's write data, or the first
  packet's no-buffer completion if it comes first, decides.
* design.json's twelfth run is ``+test=stress +seed=540 +aw_ready_with_w`` (it was the same run at
  seed 1). The configurations' descriptions follow from scripts/grade_design.py and
  scripts/eco_design.py, and the grade's bad input (tests/cases/grade_design_base_period.json)
  still differs from rsb_fast's description only in the period. eco/tb.patch and the other bench
  patches apply to the new model with line offsets (``make eco-src``).

The case is doc/interface.rst, Host writes ("Packets are processed in admission order") and No
buffer: a packet whose queue is empty when the writer needs its first buffer ends with the
no-buffer status, and a descriptor pushed after that goes to the next packet of the same queue.
Where that packet's first write address arrived before the first packet's completion, the model
before this copy gave the buffer to the first packet.

Bad inputs of the new run, at 941.176 ps, with the model of release 1.9 (tb/rsb_ref_pkg.sv of
f3c61bb) in place of the new copy:

.. list-table::
   :header-rows: 1

   * - Configuration
     - How it was run
     - Result
   * - ``rsb``, ``rsb_eco1``
     - ``signoff run ... --only design,bench`` on a scratch tree of f3c61bb with this release's
       design descriptions
     - bench fails on the stress run alone (15 of 16 items): "AW on edge 19612: address
       000000e81c495ae9, length field 20; packet 742 (queue 7, sequence 722, TUSER length 1762, 28
       beats) expects 000000e81c495ae9, 9 (539 bytes)"
   * - ``rsb_compact``, ``rsb_st256``
     - Verilator builds of their release 1.9 bench (scratch, made in release 1.9), ``+test=stress
       +seed=540 +aw_ready_with_w``
     - the same message
   * - ``rsb_fast``
     - the same kind of build of its release 1.9 bench, at 869.565 ps, same arguments
     - BENCH PASS: at this period the seed does not meet the case

With the new copy, ``signoff run signoff/NAME.toml --only lock,design,bench`` passes 16 of 16
items on ``rsb``, ``rsb_eco1``, ``rsb_fast``, ``rsb_compact`` and ``rsb_st256``.

Probes of the stress run (``+test=stress +seed=N``, each a Verilator build of the bench as
sign-off builds it, RTL of this release; scratch, nothing committed):

.. list-table::
   :header-rows: 1

   * - Model
     - clk_core period
     - Seeds 1 to 1,000 with ``+aw_ready_with_w``: stopped at
     - Seeds 1 to 1,000 without: stopped at
   * - release 1.9's
     - 941.176 ps
     - 540, 833, 968
     - 61, 348, 460, 705, 714, 890
   * - release 1.9's
     - 869.565 ps
     - 30, 673, 687, 895, 933, 946
     - 18, 256, 666, 757, 887, 968
   * - this release's
     - 941.176 ps
     - none
     - none
   * - this release's
     - 869.565 ps
     - none
     - none

The stops of the old model read at seeds 540 and 61 (941.176 ps) and 30 and 18 (869.565 ps) were
each the model's length message on an AW of queue 7 ("AW on edge N: address A, length field L;
packet P (queue 7, ...) expects A, M"), at seed 61 on edge 19054, the stop traced in release 1.9
(runs/release-1.9.rst, A weakness of the locked model); the others were not read or traced. A copy of the new model with a line printed wherever more than one packet fits an AW
found one such AW in the run at seed 540 (edge 19603), and 459 and 398 in the two order runs;
each run passed.

Not done: ``rsb_fast``'s description runs seed 540 too, since the grade's description differs from
design.json only in the clock period, so at 869.565 ps its stress run does not meet the case (the
old model stops at seeds 18 and 30 there). The RTL is the same as ``rsb``'s, whose bench meets it.

Sign-off
--------

Sign-off runs need about 20 GB each, so the four release runs (``signoff run signoff/NAME.toml
--release``) ran one after another at commit 55db5a5, on the builds of release 1.9 (no layout,
GDS or netlist changed). The rows of runs/signoff.csv are already these databases' (release 1.8
and 1.9), so no record run was needed.

Each run gave SIGNOFF PASS with the record 24 of 24, and every figure of its report equals that
of the same database's release run in release 1.9 (runs/release-1.9.rst, Sign-off):

.. list-table::
   :header-rows: 1

   * - Configuration
     - Run (UTC)
     - Result
     - Figures
   * - ``rsb_fast``
     - 15:47 to 16:10
     - SIGNOFF PASS, 29 checks (frozen has nothing to compare at this grade)
     - setup +31.9 ps at SS, hold +10.5 ps at FF, port registers within 20.5 ps of their mean
       arrival (limit 43.5), clock slew 45.2 ps at TT, drop 1.79% VSS and 1.29% VDD
   * - ``rsb_st256``
     - 16:10 to 16:30
     - SIGNOFF PASS, 30 checks
     - setup +29.0 ps, hold +11.8 ps, port registers 25.4 ps (limit 47.1), clock slew 25.1 ps,
       drop 1.24% and 0.98%
   * - ``rsb_compact``
     - 16:30 to 16:50
     - SIGNOFF PASS, 30 checks
     - setup +31.9 ps, hold +10.6 ps, port registers 18.9 ps (the report's figure, in shift mode;
       17.1 ps in functional mode, limit 47.1), clock slew 41.2 ps, drop 1.18% and 0.88%
   * - ``rsb_eco1``
     - 16:50 to 17:08
     - SIGNOFF PASS, 30 checks
     - setup +39.2 ps, hold +11.6 ps, port registers 23.6 ps, clock slew 32.9 ps, drop 2.07% and
       1.49%

In each run the bench passed 16 of 16 items and the gate simulation 24 of 24 (the twelve runs on
the synthesized and on the final netlist, the stress run at seed 540 and the bist run among them),
equivalence of the final netlist was proved, the frozen checks of ``rsb_st256``, ``rsb_compact``
and ``rsb_eco1`` found the ports, pins, pin order and outline equal to the released grade's, and the
mutants were 30 of 30, and 19 of 20 in control logic (20 of 20 on ``rsb_st256``).

Excerpts of the four release runs' logs (each in its build folder, not committed):

::

   PASS  equiv        6 of 6 items passed, 138 s
   PASS  lvs          7 of 7 items passed, 439 s
   PASS  gatesim      24 of 24 items passed, 1039 s
   PASS  drc          3 of 3 items passed, 1123 s
   PASS  mutants      2 of 2 items passed, 1182 s
   PASS  clocks       16 of 16 items passed, 1386 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS rsb_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   PASS  equiv        6 of 6 items passed, 251 s
   PASS  frozen       2 of 2 items passed, 281 s
   PASS  lvs          7 of 7 items passed, 480 s
   PASS  mutants      2 of 2 items passed, 909 s
   PASS  gatesim      24 of 24 items passed, 1024 s
   PASS  drc          3 of 3 items passed, 1065 s
   PASS  clocks       16 of 16 items passed, 1151 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS rsb_st256: 30 passed; not applicable: antenna, rebuilt, levels, faults

   PASS  equiv        6 of 6 items passed, 198 s
   PASS  frozen       2 of 2 items passed, 234 s
   PASS  lvs          7 of 7 items passed, 422 s
   PASS  mutants      2 of 2 items passed, 702 s
   PASS  drc          3 of 3 items passed, 1043 s
   PASS  clocks       16 of 16 items passed, 1134 s
   PASS  gatesim      24 of 24 items passed, 1170 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS rsb_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults

   PASS  equiv        6 of 6 items passed, 177 s
   PASS  frozen       4 of 4 items passed, 237 s
   PASS  lvs          7 of 7 items passed, 414 s
   PASS  mutants      2 of 2 items passed, 565 s
   PASS  gatesim      24 of 24 items passed, 968 s
   PASS  drc          3 of 3 items passed, 1024 s
   PASS  clocks       16 of 16 items passed, 1068 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS rsb_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The project's steps
-------------------

``make GRADE=... -o build/.../flow/6_final.def gate-queue-enable gate-queue-enable-case`` on
``rsb_eco1``, ``rsb_compact`` and ``rsb_st256``, with this release's patched bench (``make
eco-src``): the queue_enable run on the final netlist passed on each, and its bad input
(tests/cases/gate_bench_enable_bit.tcl) failed it on each, as before on an unknown ring output
out of reset (README, Open items).

Not run again, since no layout, netlist or view changed: ``make checks`` and its bad inputs,
``make cells``, ``make equiv``, ``make views`` and ``make views-compare``, and the pictures; their
figures are release 1.8's and 1.9's on the same layouts (runs/release-1.8.rst,
runs/release-1.9.rst). ``rsb`` is the reference of the frozen checks and was not signed off.

CI
--

``.ci/run`` with an empty HOME on a fresh clone of 55db5a5, the commit of the release runs, passed
10 of 10 steps in 14 min 18 s, beside the release run of ``rsb_fast``; its mutants were 30 of 30
and 19 of 20 in control logic, and coverage 99.85% of lines and 99.52% of branches.
On a fresh clone of 2219de4, the commit of this release's records, it passed 10 of 10 steps in
9 min 28 s, alone.
