release-1.3: spare cells in both grades, and ECO 1
==================================================

Release 1.3 records runs signoff-9 (1.15 GHz with spare cells), signoff-10 (1.0625 GHz with spare
cells) and eco-1 (ECO 1 on signoff-10's database) in runs/signoff.csv.

1.15 GHz grade. signoff-9's clone was brought to commit ea9bbf5 (its layout's inputs unchanged
since f79d950; later commits touch the ECO, documents, records and checks only), and ``signoff run
signoff/rsb_fast.toml --release`` ran on its build:

::

   PASS  slack        42 of 42 items passed, 315 s
   PASS  gatesim      24 of 24 items passed, 1076 s
   PASS  drc          3 of 3 items passed, 1159 s
   PASS  mutants      2 of 2 items passed, 1178 s
   PASS  ir           2 of 2 items passed, 1216 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS rsb_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

1.0625 GHz grade. signoff-10's clone was brought to commit 5bcf084, whose flow change (spare cells
joined to the supply nets as they are placed) gives the same final DEF byte for byte (rebuilt in
the working copy for both grades), and ``signoff run signoff/rsb.toml --release`` ran on its build:

::

   PASS  slack        42 of 42 items passed, 304 s
   PASS  gatesim      24 of 24 items passed, 750 s
   PASS  drc          3 of 3 items passed, 1022 s
   PASS  mutants      2 of 2 items passed, 1039 s
   PASS  ir           2 of 2 items passed, 1112 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS rsb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

tb/pending held project rows and rows of rsb_eco1 then, none of them a check of rsb or rsb_fast.

CI: ``.ci/run`` with an empty HOME on a fresh clone of 5bcf084 passed 8 of 8 steps in 15 min 27 s,
beside the 1.0625 GHz release run. A first CI run on 3d150cd had failed its flow checks on the placed
database (spare cells' supply pins not yet joined, spare flops' tied scan enable), which 5bcf084
mends.

ECO 1. ``signoff run signoff/rsb_eco1.toml --release`` was not run: the ECO's own sign-off failed
(equiv, rtl, clocks; electrical open; runs/eco-1.rst), and a release run admits nothing open.

README figures against the runs
-------------------------------

Every figure in the README's release 1.3 table was read from these runs' reports and the checks in
their clones: the sign-off figures (setup, hold, drop, router markers, frozen counts) from
build/signoff/NAME/report.json and the timing and drop reports named in runs/signoff-9.rst,
runs/signoff-10.rst and runs/eco-1.rst; insertion, gating and SLVT from ``make layout-targets``;
idle and quarter load from ``make power-targets``; spare figures from ``make spares-report``;
placed cells from ``make cells``. The release runs' record checks found every recorded figure of
both grades within 2% of the record.
