release-1.5: the compact derivative
===================================

Release 1.5 is commit 4c086ad, which records run signoff-12 (the compact derivative as
``rsb_compact``) in runs/signoff.csv. signoff-12's clone was brought to that commit (records,
documents and the layout picture's scale only after 526fbfa, the commit that it built) and the
release runs ran there, one after the other.

The compact derivative. ``signoff run signoff/rsb_compact.toml --release`` on signoff-12's build:

::

   PASS  equiv        6 of 6 items passed, 242 s
   PASS  slack        42 of 42 items passed, 252 s
   PASS  frozen       2 of 2 items passed, 281 s
   PASS  rtl          7 of 7 items passed, 857 s
   PASS  gatesim      24 of 24 items passed, 1033 s
   PASS  ir           2 of 2 items passed, 1070 s
   PASS  clocks       16 of 16 items passed, 1562 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS rsb_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults

Setup +45.8 ps, hold +8.9 ps, 0.847 m of wire and 99.09 mW, the figures of signoff-12.

The released grade and ECO 1. Their builds in the same clone were made at the commits of the run:
the released grade's layout by signoff-12's first step at 526fbfa (its final DEF equals
signoff-11's byte for byte), and ECO 1 by ``make eco`` at 4c086ad (its final DEF equals
signoff-11's byte for byte). Their own inputs (RTL, patches, bench, constraints, configurations)
are release 1.4's; the flow files that the derivative shares with them changed only behind
``RSB_OUTLINE`` and ``GRADE=compact``, which the byte-for-byte DEFs show.

``signoff run signoff/rsb.toml --release``:

::

   PASS  equiv        6 of 6 items passed, 153 s
   PASS  electrical   13 of 13 items passed, 266 s
   PASS  slack        42 of 42 items passed, 278 s
   PASS  ir           2 of 2 items passed, 902 s
   PASS  drc          3 of 3 items passed, 943 s
   PASS  clocks       16 of 16 items passed, 1489 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS rsb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff run signoff/rsb_eco1.toml --release``:

::

   PASS  equiv        6 of 6 items passed, 244 s
   PASS  electrical   13 of 13 items passed, 272 s
   PASS  slack        42 of 42 items passed, 294 s
   PASS  frozen       5 of 5 items passed, 347 s
   PASS  rtl          7 of 7 items passed, 1267 s
   PASS  clocks       16 of 16 items passed, 1601 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS rsb_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The 1.15 GHz grade's release run was not made for this release; its final DEF was rebuilt byte for
byte at 7bed8ee (runs/layout-1.5.rst).

tb/pending holds project rows only (release 1.1's cell and power targets, release 1.2's and 1.3's
views-compare items, the released grade's hold margin, and the derivative's cell and power
targets); none is a check of rsb_compact, rsb or rsb_eco1. Sign-off reads a row keyed
``rsb_compact:`` as one of its own checks and refuses one that names none (``tb/pending:
rsb_compact:placed_cells must name one check of this configuration``), so the derivative's rows
are keyed ``release_1.5:rsb_compact_placed_cells`` and ``release_1.5:rsb_compact_full_load_power``.

CI: ``.ci/run`` with an empty HOME on a fresh clone of 526fbfa (the flow of signoff-12) passed 9 of
9 steps in 11 min 43 s, the derivative's configuration, lock and design checks among them; on a
fresh clone of 2c1dcef (the release's records added) it passed 9 of 9 steps in 13 min 7 s.

README figures against the runs
-------------------------------

Every figure in the README's release 1.5 table was read from signoff-12's reports and the steps in
its clone: the sign-off figures (setup, hold, drop, router markers, the frozen check and the goals,
wire length) from build/signoff/rsb_compact/report.json of signoff-12, which the release run gave
again figure for figure; the worst port hold from ``make integration-ports GRADE=compact`` on the
same layout (identical DEF) with the parasitics of its sign-off; insertion, gating and SLVT from
``make layout-targets`` (282.1 ps, 99.39% of 20,405, 4.83%); idle, quarter and full load from ``make
power-targets`` (0.82%, 36.19%, 49.239 mW); spares from ``make spares-report`` (1,224 in 68
groups, 1.60% of 76,368, 136 flops, 21.20 um); the equivalence from ``make equiv GRADE=compact``
(proved in 35 s in the clone, 21 s in the working copy); the QUEUE_ENABLE run from ``make
gate-queue-enable GRADE=compact``; the cell counts by cause from ``make cells GRADE=compact`` in
the working copy on the same layout (75,144 without spares); the views from ``make views-compare
GRADE=compact`` (no failure). The released outline's column repeats signoff-11's figures (its
records in runs/signoff-11.rst and the README's release 1.4 table) and ``make cells`` on its
layout (2,649 slew and load buffers, 1,526 hold buffers, 3,226 setup repair cells, 681 clock tree
buffers, 77,610 cells without spares).
