release-1.0: the released commit signed off again
=================================================

Release 1.0 is commit 9cff77d. Both runs below read that commit, in a fresh clone with an empty
build folder.

``make signoff THREADS=8`` built the layout from synthesis to GDS (3.2 minutes), ran the whole
sign-off (26 minutes), built the hand-off views, then the project's checks and their bad inputs.
The layout's DEF is byte for byte that of signoff-5, and the record check found every figure as
runs/signoff.csv holds it.

::

   PASS  gatesim      24 of 24 items passed, 790 s
   PASS  mutants      2 of 2 items passed, 1048 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS rsb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS checks (590 s)
   PASS check-cases (46 s)
   5 passed, 0 failed

``signoff run signoff/rsb.toml --release`` then ran on the same build, with signoff/pending empty,
and passed every release bar.

::

   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS rsb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Against the README
------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - README (signoff-5)
     - release-1.0
   * - Setup and hold slack, worst
     - +58.6 ps, +11.3 ps
     - +58.6 ps, +11.3 ps
   * - clk_core insertion delay at SS
     - 286.6 ps
     - 286.6 ps
   * - Flops behind clock gates, SLVT share
     - 99.40%, 5.88%
     - 99.40%, 5.88%
   * - Static IR drop, power on the workload (estimates)
     - 2.168%, 101.9 mW
     - 2.168%, 101.9 mW
   * - Idle and quarter-load power against full load (estimates)
     - 0.75%, 35.82%
     - 0.75%, 35.82%
   * - Throughput, doorbell rate
     - 1000.0, 501.9 per 1,000 cycles
     - 1000.0, 501.9 per 1,000 cycles
   * - Placed cells
     - 81,718
     - 81,718
   * - Four-state reset, scan shift
     - pass, 8 chains
     - pass, 8 chains

Every figure agrees. The listed misses of the README stand as they were: mutant 93 survives with
its proof, and ``make views-compare`` fails on six items of 2 to 3.4 ps (runs/views-2.rst), which
was not rerun here.


Status as recorded in README
----------------------------

Before the README was rewritten as a hand-off document, it carried the paragraphs below on
this release. Their wording is unchanged, but for references to other parts of the README,
which now name the file that holds them.

Release 1.0 is commit 9cff77d (runs/release-1.0.rst). It is rebuilt by checking out that commit in a
fresh clone and running ``make signoff`` there. ``make gds`` from such a checkout gave release 1.0's
final DEF byte for byte, and sign-off's lock check passed on it (runs/release-1.1.rst).

Release 1.0's figures (signoff-5) stand in the README's target table of releases 1.0 to 1.2, which
runs/release-1.2.rst keeps (Targets as recorded in README at release 1.2).
