release-1.2: the release bars on both grades
============================================

Release 1.2 is commit 81a12f3, which records runs signoff-7 (1.15 GHz) and signoff-8 (1.0625 GHz) in
runs/signoff.csv. The clone of signoff-7 was brought to that commit, whose changes since the run's
layout touch records, documents, the views' abstract check and the power targets' memory figures
only, and ``signoff run signoff/rsb_fast.toml --release --out build/signoff-release-fast`` ran on
its build:

::

   PASS  slack        42 of 42 items passed, 269 s
   PASS  gatesim      24 of 24 items passed, 845 s
   PASS  mutants      2 of 2 items passed, 942 s
   PASS  drc          3 of 3 items passed, 961 s
   PASS  ir           2 of 2 items passed, 967 s
   PASS  record       24 of 24 items passed, 0 s
   figures: ... power_mw=111.13 period_ns=0.86957 setup_slack_ns=0.031137 hold_slack_ns=0.010161 ...
   SIGNOFF PASS rsb_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

tb/pending held three project rows then (the two release 1.1 targets and the 1.15 GHz grade's one
views item), none of them a sign-off check.

The 1.0625 GHz grade's layout is release 1.1's byte for byte (runs/signoff-8.rst). The clone of
signoff-8 was brought to commit 61af439 (records and documents only after 81a12f3), and ``signoff run
signoff/rsb.toml --release --out build/signoff-release-base`` ran on its build:

::

   PASS  record       24 of 24 items passed, 0 s
   figures: ... power_mw=102.59 period_ns=0.94118 setup_slack_ns=0.031637 hold_slack_ns=0.011612 ...
   SIGNOFF PASS rsb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

CI (``.ci/run`` with an empty HOME) passed 7 of 7 steps on fresh clones of cb36396 (11 min 50 s) and
of 61af439 (13 min 13 s, beside the release run above).

README figures against the runs
-------------------------------

.. list-table::
   :header-rows: 1

   * - README figure, 1.15 GHz
     - README
     - Run
     - Equal
   * - Sign-off
     - SIGNOFF PASS, 28 checks
     - signoff-7: 28 passed; release: 29 with the record
     - yes
   * - Setup, func at SS
     - +31.1 ps
     - setup_slack_ns=0.031137 (signoff-7 and release)
     - yes
   * - Hold at FF
     - +10.2 ps
     - hold_slack_ns=0.010161 (signoff-7 and release)
     - yes
   * - Worst port hold at FF
     - +14.7 ps (``ring_in_data[55]``)
     - ``make integration-ports GRADE=fast`` on signoff-7's layout and parasitics
     - yes
   * - Insertion at SS
     - 298.1 ps
     - ``make layout-targets`` in signoff-7's clone
     - yes
   * - Gating, SLVT
     - 99.40%, 5.11%
     - ``make layout-targets`` in signoff-7's clone
     - yes
   * - Static drop
     - VSS 1.54%, VDD 1.21%
     - signoff-7's ir logs (1.08e-02 and 8.50e-03 V); the release run's ir passed
     - yes
   * - Idle, quarter load
     - 0.73%, 35.77%
     - signoff-7's power reports with the grade's memory figures (commit 16857ac)
     - yes
   * - Throughput, doorbell rate
     - 1000.0, 501.9
     - bench_rx_beats_per_kcycle=1000, bench_doorbells_per_kcycle=501.9 (both runs)
     - yes
   * - Placed cells
     - 77,068
     - ``make cells GRADE=fast`` and layout-targets' standard_cells on signoff-7's layout
     - yes
   * - Router markers
     - 0
     - routing passed (both runs); the ECO's router reported 0
     - yes
   * - CI
     - 11 min 50 s, 7 of 7
     - .ci/run with an empty HOME on a fresh clone of cb36396
     - yes
