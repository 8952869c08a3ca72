release-1.6: the staging store in four 256x256 macros, and the README as a hand-off document
============================================================================================

Release 1.6 is commit 4daeb57, which records run signoff-13 (the derivative ``rsb_st256``) in
runs/signoff.csv. Later commits add records and documents only. The release runs ran one after the
other, each in a clone brought to 4daeb57.

The derivative. ``signoff run signoff/rsb_st256.toml --release`` in signoff-13's clone, on its
build (made at 01d5d9d; the commits up to 4daeb57 changed no input of that layout):

::

   PASS  equiv        6 of 6 items passed, 224 s
   PASS  slack        42 of 42 items passed, 225 s
   PASS  frozen       2 of 2 items passed, 264 s
   PASS  rtl          7 of 7 items passed, 793 s
   PASS  gatesim      24 of 24 items passed, 908 s
   PASS  ir           2 of 2 items passed, 1082 s
   PASS  clocks       16 of 16 items passed, 1320 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS rsb_st256: 30 passed; not applicable: antenna, rebuilt, levels, faults

Setup +32.4 ps, hold +10.6 ps, 0.806 m of wire and 97.59 mW, the figures of signoff-13; the record
check compared all 24 recorded figures.

The compact derivative. ``signoff run signoff/rsb_compact.toml --release`` in the clone that
rebuilt the released layouts at 5da1b07 (runs/layout-1.6.rst, Released layouts and syntheses
rebuilt), on its build there, whose final DEF equals signoff-12's byte for byte; no input of those
layouts changed between 5da1b07 and 4daeb57 (the Makefile's macro count, which is 14 for them, the
power report's per-memory option, documents and records):

::

   PASS  equiv        6 of 6 items passed, 232 s
   PASS  slack        42 of 42 items passed, 241 s
   PASS  frozen       2 of 2 items passed, 286 s
   PASS  gatesim      24 of 24 items passed, 1033 s
   PASS  rtl          7 of 7 items passed, 1162 s
   PASS  ir           2 of 2 items passed, 1179 s
   PASS  clocks       16 of 16 items passed, 1518 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS rsb_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults

Setup +45.8 ps, hold +8.9 ps, 0.847 m of wire and 99.09 mW, the figures of signoff-12.

The released grade and ECO 1, in the same clone on its builds of 5da1b07 (``make gds`` and ``make
eco``, each final DEF equal to signoff-12's byte for byte):

``signoff run signoff/rsb.toml --release``:

::

   PASS  equiv        6 of 6 items passed, 122 s
   PASS  electrical   13 of 13 items passed, 226 s
   PASS  slack        42 of 42 items passed, 234 s
   PASS  ir           2 of 2 items passed, 847 s
   PASS  drc          3 of 3 items passed, 852 s
   PASS  clocks       16 of 16 items passed, 1374 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS rsb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Setup +34.6 ps, hold +5.5 ps (the open ``release_1.3:hold_margin_base`` item), 1.051 m of wire
and 103.28 mW, the figures of signoff-11 and signoff-12.

``signoff run signoff/rsb_eco1.toml --release``:

::

   PASS  electrical   13 of 13 items passed, 235 s
   PASS  slack        42 of 42 items passed, 247 s
   PASS  equiv        6 of 6 items passed, 263 s
   PASS  frozen       5 of 5 items passed, 292 s
   PASS  rtl          7 of 7 items passed, 832 s
   PASS  clocks       16 of 16 items passed, 1528 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS rsb_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Setup +34.6 ps, hold +7.1 ps, 1.060 m of wire and 103.30 mW, the figures of signoff-11.

The 1.15 GHz grade's release run was not made for this release; its final DEF and synthesis were
rebuilt byte for byte at 5da1b07, and its last release run is release-1.4's.

CI
--

``.ci/run`` with an empty HOME (``env -i`` with PATH and HOME only) on a fresh clone of 4daeb57
passed 10 of 10 steps in 747 s (12 min 27 s): ci-function 270 s, ci-grade 6 s, ci-eco 47 s,
ci-compact 7 s, ci-st256 6 s, place 37 s, flow-checks 2 s, flow-check-cases 2 s, ci-equiv 225 s,
early 144 s. It ran beside the compact derivative's release run. The same on a fresh clone of
487f776, which adds the release records and this README, passed 10 of 10 steps in 672 s (11 min
12 s); the commits after it change this record and the README only.

README figures against their runs
---------------------------------

The README's ``rsb_st256`` column, each figure with the run and file that gives it; the other
columns are release 1.5's (runs/release-1.5.rst), re-checked against their records when the README
was rewritten:

.. list-table::
   :header-rows: 1

   * - README figure
     - Value
     - Source
   * - Die area
     - 50,961 um2
     - signoff-13, report.json ``die_area_um2`` 50,961.4 and the goals check
   * - Setup slack, func at SS
     - +32.4 ps
     - signoff-13, ``setup_slack_func_SS_ns`` 0.032375
   * - Hold slack at FF, both modes
     - +10.6 ps
     - signoff-13, ``hold_slack_func_FF_ns`` and ``hold_slack_shift_FF_ns`` 0.010566
   * - Port registers off the mean arrival at SS; clock slew at TT
     - 17.7 ps; 31.3 ps
     - signoff-13, clocks check (``port_skew_ns`` 0.017686, ``clock_slew_ps`` 31.257)
   * - Pins over the limits; router markers
     - 0; 0
     - signoff-13, electrical check and ``router_violations`` 0
   * - clk_core insertion at SS
     - 280.6 ps
     - signoff-13 clone, layout-targets.log
   * - Static drop
     - 1.77% VSS, 1.36% VDD
     - signoff-13, ir check
   * - Gated flops; SLVT share
     - 99.39%; 4.53%
     - signoff-13 clone, layout-targets.log
   * - Idle; quarter load against full load
     - 0.78%; 36.13%
     - signoff-13 clone, power-targets.log
   * - Full-load standard-cell power
     - 47.616 mW
     - signoff-13 clone, power-targets.log ``power_workload_stdcell_mw``
   * - Placed cells without spares
     - 74,899
     - ``make cells GRADE=st256`` on F1f, whose final DEF equals signoff-13's byte for byte
   * - Hold buffers; setup repair cells
     - 571 (173 at or before flop data and scan inputs); 4,422
     - the same ``make cells`` report
   * - Spare cells
     - 1.61%, 136 flops, 20.55 um
     - signoff-13 clone, spares.log
   * - Throughput
     - 1000.0, 501.9
     - signoff-13, goals check
   * - Reset and scan shift
     - none; 8 chains
     - signoff-13 clone, reset-x and scan-shift logs
   * - BIST; equivalence; queue_enable run
     - pass, with their bad inputs failing
     - signoff-13, gatesim 24 of 24; equiv.log (23 s), equiv-case.log, gate-queue-enable logs,
       bist-map-case.log
   * - Views
     - three items over at ``hw_awready``
     - signoff-13, views-compare.log

Every figure agrees with its source; none was rounded past the README's last digit.

Pending rows
------------

tb/pending gained ``release_1.6:rsb_st256_views_compare`` (runs/signoff-13.rst) and lost release
1.1's two rows, ``release_1.1:placed_cells`` and ``release_1.1:full_load_power``: they stood for
the aims of 75,000 placed cells without spares and 48.69 mW of standard-cell power at full load
until a configuration met them, and ``rsb_st256`` meets both (74,899 cells, 47.616 mW). The
released grade's own figures are unchanged (77,610 cells and 52.468 mW in signoff-10). The compact
derivative's two rows stay: its figures are unchanged.

The README as a hand-off document
---------------------------------

The README was rewritten for the engineer who takes the block over, at about 15,500 characters
against 37,800, and brought to this release (about 19,000 with the derivative's row, column and
picture): what the block is, one table of the configurations and which database is handed off for
which outline, one table of the targets with a column for each configuration handed off and each
figure naming its run, the open items once, how to build and sign off, and one line a release.
What the old README alone held moved into the release records: each release's status paragraphs
and target table to runs/release-1.0.rst to runs/release-1.5.rst under "Status as recorded in
README" and "Targets as recorded in README at release N", and the open items as the README gave
them at release 1.5 to runs/release-1.5.rst. Two figures of the old README disagreed with their
records: the compact derivative's equivalence time (21 s in the README, a working-copy run; 35 s in
signoff-12), and the 1.15 GHz picture, which is release 1.2's layout, not the database handed off;
the new README follows the records.
