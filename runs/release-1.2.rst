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


Status as recorded in README
----------------------------

Before the README was rewritten as a hand-off document, it carried the paragraphs below on
this release. Their wording is unchanged, but for references to other parts of the README,
which now name the file that holds them.

Release 1.2 status (kept for reference): signed off in two speed grades. The 1.15 GHz grade: one
clean ``make signoff GRADE=fast SIGNOFF_FLAGS=--record`` in a fresh clone (run signoff-7) built its
layout from synthesis to GDS and gave SIGNOFF PASS with 28 checks passed against
signoff/rsb_fast.limits.toml, and its views, project checks and bad inputs passed there at commit
c837820 (runs/signoff-7.rst). The 1.0625 GHz grade: one clean ``make signoff
SIGNOFF_FLAGS=--record`` at commit c837820 (run signoff-8) rebuilt release 1.1's layout byte for
byte and gave SIGNOFF PASS (runs/signoff-8.rst). tb/pending, the one list of open items, holds what
was missed.

Release 1.2 is commit 81a12f3, the commit that records runs signoff-7 and signoff-8 in
runs/signoff.csv. It adds the 1.15 GHz speed grade: the same RTL, testbench, outline, bumps and
macros, synthesized and laid out at 869.565 ps with its own settings (doc/plan.rst, Speed grade 1.15
GHz, and runs/layout-1.2.rst): a slew and load margin in the routed repair, M8 and M9 straps at half
the pitch, and tree buffers over the M5 strap pairs. The 1.0625 GHz grade keeps release 1.1's
settings and layout. The hand-off views now carry constraints for each mode and corner, compared
with the project's port group by port group (runs/views-5.rst, runs/views-6.rst). ``signoff run
signoff/rsb_fast.toml --release`` on signoff-7's build at that commit, and ``signoff run
signoff/rsb.toml --release`` on signoff-8's build, each gave SIGNOFF PASS with 29 checks, every
figure as recorded (runs/release-1.2.rst).


Targets as recorded in README at release 1.2
--------------------------------------------

The README's target table of release 1.2 and the paragraphs around it, as the README held them
before it was rewritten as a hand-off document. Its columns are releases 1.0, 1.1 and 1.2, and the
table is the one that the README had at commit 81a12f3.

Release 1.0's figures are from run signoff-5 (runs/signoff-5.rst), the clean ``make signoff`` of
commit e097802, whose layout is release 1.0's. Release 1.1's are from run signoff-6
(runs/signoff-6.rst); the 1.0625 GHz grade of release 1.2 has the same layout byte for byte, and run
signoff-8 gave the same sign-off figures. The 1.15 GHz grade's are from run signoff-7
(runs/signoff-7.rst) and the checks run in its clone at commit c837820; its limits are those of the
1.0625 GHz grade but for the period (869.565 ps), the clk_core port budgets (the same fraction of
the period) and the memories' enabled power (the same energy a cycle). The rows under Release 1.1
are the targets that release 1.1 added, which release 1.2 did not set for the new grade.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Release 1.0 (signoff-5)
     - Release 1.1 and 1.2 at 1.0625 GHz (signoff-6, signoff-8)
     - Release 1.2 at 1.15 GHz (signoff-7)
     - Measured by
   * - Sign-off command
     - SIGNOFF PASS
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 28 checks (rsb_fast)
     - ``make signoff``
   * - Setup, both modes, SS and FF, 5% OCV
     - slack at least 0
     - +58.6 ps (func, SS)
     - +31.6 ps (func, SS)
     - +31.1 ps (func, SS)
     - sign-off
   * - Hold, both modes, SS and FF
     - slack at least 0
     - +11.3 ps (FF); +12.5 ps at the worst port
     - +11.6 ps (FF); +14.4 ps (``scan_in[6]``, FF) at the worst port
     - +10.2 ps (FF); +14.7 ps (``ring_in_data[55]``, FF) at the worst port
     - sign-off; ``make integration-ports``
   * - clk_core insertion delay at SS, memory clock pins included
     - at most 350 ps
     - 286.6 ps (TT 225.2, FF 195.1)
     - 289.0 ps (TT 228.1, FF 197.2)
     - 298.1 ps (TT 237.3, FF 206.5)
     - ``make layout-targets``
   * - Flops behind clock gates
     - at least 92%
     - 99.40% of 20,246
     - 99.40% of 20,246
     - 99.40% of 20,246
     - ``make layout-targets``
   * - SLVT share of standard cells
     - at most 28%
     - 5.88%
     - 4.65%
     - 5.11%
     - ``make layout-targets``
   * - Static IR drop at peak load
     - at most 2.4% (3% at 1.25 times peak)
     - 2.168% (15.2 mV), estimate
     - 2.312% (16.2 mV), estimate
     - 1.54% (10.8 mV, VSS; VDD 1.21%), estimate
     - sign-off
   * - Idle standard-cell power against full load
     - at most 15%
     - 0.75% (0.386 of 51.248 mW), estimate
     - 0.71% (0.368 of 51.817 mW), estimate
     - 0.73% (0.412 of 56.451 mW), estimate
     - ``make power-targets``
   * - Quarter-load total power against full load
     - at most 40%
     - 35.82% (29.655 of 82.783 mW), estimate
     - 35.60% (29.676 of 83.352 mW), estimate
     - 35.77% (32.404 of 90.591 mW), estimate
     - ``make power-targets``
   * - Ingress throughput, 1,500-byte packets
     - at least 1000 beats per 1,000 cycles
     - 1000.0
     - 1000.0
     - 1000.0
     - bench ``workload`` in sign-off
   * - Doorbell rate, 64-byte packets
     - at least 500 per 1,000 cycles
     - 501.9
     - 501.9
     - 501.9
     - bench ``doorbell`` in sign-off
   * - Doorbell after the header's last beat
     - at most 5 cycles
     - 4
     - 4
     - 4
     - assertion in every bench run
   * - Completion after the last write response
     - at most 6 cycles
     - 5
     - 5
     - 5
     - assertion in every bench run
   * - No control output unknown after reset
     - none
     - none, on the RTL and the final netlist
     - none, on the RTL and the final netlist
     - none, on the RTL and the final netlist
     - ``make reset-x``
   * - Scan shift through every chain
     - every chain
     - 8 chains pass
     - 8 chains pass
     - 8 chains pass
     - ``make scan-shift``
   * - BIST on the final netlist
     - passes
     - passes in sign-off's gate simulation (24 of 24 runs)
     - passes in sign-off's gate simulation (24 of 24 runs)
     - passes in sign-off's gate simulation (24 of 24 runs)
     - sign-off
   * - Router markers
     - 0
     - 0
     - 0
     - 0
     - sign-off
   * - Placed standard cells
     - about 50,000 in the requirements
     - 81,718
     - 77,474
     - 77,068
     - ``make cells``
   * - Release 1.1
     -
     -
     -
     -
     -
   * - Hold buffers before flop data and scan inputs
     - at most 1,000
     - 3,678
     - 584
     - 602
     - ``make cells``
   * - Hold slack at FF, both modes, ports included
     - at least +6 ps
     - +11.3 ps
     - +11.6 ps; +14.4 ps (``scan_in[6]``, FF) at the worst port
     - -
     - sign-off; ``make integration-ports``
   * - Setup repair cells (buffers, inverter pairs, rebuilt logic)
     - at most 3,800
     - 7,558
     - 3,253
     - 2,798
     - ``make cells``
   * - Setup slack, func at SS, after the ECO
     - at least +19 ps
     - +58.6 ps
     - +31.6 ps
     - -
     - sign-off
   * - SLVT share
     - not above release 1.0's
     - 5.88%
     - 4.65%
     - -
     - ``make layout-targets``
   * - Placed standard cells
     - at most 75,000
     - 81,718
     - 77,474, missed (tb/pending)
     - 77,068
     - ``make cells``
   * - Standard-cell power at full load
     - at least 5% below 1.0's (48.69 mW)
     - 51.248 mW, estimate
     - 51.817 mW (+1.1%), estimate, missed (tb/pending)
     - 56.451 mW, estimate (the grade's own clock)
     - ``make power-targets``
   * - CI on a clean checkout
     - under 20 minutes
     - 10 min 17 s
     - 10 min 21 s, 6 of 6 steps (fresh clone of cf26f02, whose flow is that of e73e814)
     - 11 min 50 s, 7 of 7 steps (fresh clone of cb36396)
     - ``.ci/run``
   * - Release 1.2, 1.15 GHz grade
     -
     -
     -
     -
     -
   * - Setup slack, func at SS, after the ECO
     - at least +17 ps (2% of 869.6 ps)
     - -
     - -
     - +31.1 ps
     - sign-off
   * - Hold slack at FF, both modes, ports included
     - at least +6 ps
     - -
     - -
     - +10.2 ps; +14.7 ps (``ring_in_data[55]``) at the worst port
     - sign-off; ``make integration-ports GRADE=fast``
   * - Static IR drop on each rail at the grade's peak load
     - at most 2.4%
     - -
     - 2.50% on VSS with release 1.1's grid (runs/layout-1.2.rst)
     - VSS 1.54%, VDD 1.21%, estimate
     - sign-off
   * - Written constraints against the project's, port group by port group
     - within 2 ps
     - -
     - all 182 figures (views-5)
     - all 190 figures (views-6)
     - ``make views-compare``
   * - Timing models against the block
     - within 2 ps
     - within 3.4 ps, six items over (views-2)
     - within 1.15 ps (views-4, views-5)
     - within 1.00 ps but one item, -2.65 ps (views-6, tb/pending)
     - ``make views-compare``

Figures marked as estimates rest on the fakeram timing and power views, which exist at the typical
corner only. The power figures use 5 us of each bench window from steady state on the final netlist
(doc/power.rst). The placed cell count is explained by unit and by cause in doc/plan.rst (Sizes):
about 20,000 flops, where the first plan assumed 14,000, and their stores, clock gates and repair.

The BIST runs March C- over all 14 macros. It is started and read through the register ring
(doc/interface.rst), and takes 4,488 clk_core cycles, 4.22 us at 1.0625 GHz (doc/integration.rst).
