release-1.1: the released commit under the release bars
=======================================================

Release 1.1 is commit 11115c9, the commit that records run signoff-6. Its layout, views and checks
are those of signoff-6: the clean ``make signoff SIGNOFF_FLAGS=--record`` of commit e73e814 in a
fresh clone (runs/signoff-6.rst). The commits between e73e814 and 11115c9 change documents, run
records and the power-by-cause report only, and no layout, constraint or test input.

That clone was brought to 11115c9, and ``signoff run signoff/rsb.toml --release`` ran on its build,
with the two project rows of tb/pending (placed cells and full-load power, the 1.1 targets that were
missed) and the committed runs/signoff.csv. It passed every release bar, and the record check found
every figure as runs/signoff.csv holds it.

::

   PASS  slack        42 of 42 items passed, 305 s
   PASS  gatesim      24 of 24 items passed, 865 s
   PASS  ir           2 of 2 items passed, 892 s
   PASS  mutants      2 of 2 items passed, 1047 s
   PASS  clocks       16 of 16 items passed, 1579 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS rsb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

CI (``.ci/run`` with an empty HOME) ran on a fresh clone of cf26f02, whose flow and constraints are
those of e73e814: 6 of 6 steps passed in 10 minutes 21 seconds.

Against the README
------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - README (signoff-6)
     - release-1.1
   * - Setup and hold slack, worst
     - +31.6 ps, +11.6 ps
     - +31.6 ps, +11.6 ps
   * - clk_core latency at SS (sign-off)
     - 240.6 ps
     - 240.6 ps
   * - Static IR drop, power on the workload (estimates)
     - 2.312%, 102.6 mW
     - 2.312%, 102.6 mW
   * - Throughput, doorbell rate
     - 1000.0, 501.9 per 1,000 cycles
     - 1000.0, 501.9 per 1,000 cycles
   * - Placed cells, router markers
     - 77,474, 0
     - 77,474, 0
   * - BIST in gate simulation
     - 24 of 24 runs
     - 24 of 24 runs

Every figure agrees. The project's own figures in the README (insertion delay, gating, SLVT share,
power targets, reset and scan checks, cell counts by cause, hold and setup repair) come from
signoff-6's ``make checks`` and ``make cells`` on this same layout and were not run again.

Release 1.0
-----------

Release 1.0 stays commit 9cff77d. A fresh clone of it, checked out at 9cff77d, built the layout with
``make gds THREADS=6`` in 5.8 minutes, and its final DEF is byte for byte that of release-1.0.
Sign-off's lock check passed on that checkout against the current lock. The whole sign-off of
release 1.0 was not run again here (runs/release-1.0.rst has it).


Status as recorded in README
----------------------------

Before the README was rewritten as a hand-off document, it carried the paragraphs below on
this release. Their wording is unchanged, but for references to other parts of the README,
which now name the file that holds them.

Release 1.1 is commit 11115c9, the commit that records run signoff-6. It keeps the RTL, the
testbench and the synthesis of release 1.0 and changes the layout flow at the causes of its repair
(doc/plan.rst, Repair in release 1.1, and runs/layout-1.1.rst). ``signoff run signoff/rsb.toml
--release`` on signoff-6's build at that commit gave SIGNOFF PASS with 29 checks, every figure as
recorded (runs/release-1.1.rst).

Release 1.1's figures (signoff-6) stand in the README's target table of releases 1.0 to 1.2, which
runs/release-1.2.rst keeps (Targets as recorded in README at release 1.2).
