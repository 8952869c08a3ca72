release-1.3: spare cells in both grades, and ECO 1
==================================================

Release 1.3 records runs signoff-9 (1.15 GHz with spare cells), signoff-10 (1.0625 GHz with spare
cells) and eco-1 (ECO 1 on signoff-10's database) in runs/signoff.csv.

Release 1.3 is commit 3d150cd. This record did not name it when it was written; release 1.7 found it
from the history of runs/signoff.csv: d769176 added the rows of signoff-9 (``rsb_fast``) and
signoff-10 (``rsb``), and 3d150cd ("Release 1.3 records") added eco-1's rows of ``rsb_eco1``
beside them, the last change to the file before release 1.4. The 1.15 GHz release run below ran at
ea9bbf5, 3d150cd's parent, whose runs/signoff.csv already held signoff-9's rows; the 1.0625 GHz one
ran at 5bcf084, which came after it.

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

Every figure in the README's release 1.3 table (kept below) was read from these runs' reports and
the checks in their clones: the sign-off figures (setup, hold, drop, router markers, frozen counts)
from build/signoff/NAME/report.json and the timing and drop reports named in runs/signoff-9.rst,
runs/signoff-10.rst and runs/eco-1.rst; insertion, gating and SLVT from ``make layout-targets``;
idle and quarter load from ``make power-targets``; spare figures from ``make spares-report``; placed
cells from ``make cells``. The release runs' record checks found every recorded figure of both
grades within 2% of the record.


Status as recorded in README
----------------------------

Before the README was rewritten as a hand-off document, it carried the paragraphs below on
this release. Their wording is unchanged, but for references to other parts of the README,
which now name the file that holds them.

Release 1.3 status (kept for reference). Both grades were laid out again with spare cells and signed
off with their own limits: the 1.15 GHz grade in run signoff-9 (SIGNOFF PASS, 28 checks) and the
1.0625 GHz grade in run signoff-10 (SIGNOFF PASS, 28 checks). ECO 1's first mapping gave SIGNOFF
FAIL (equiv, rtl, clocks, electrical; runs/eco-1.rst, Release 1.3 mapping).

Release 1.3 is the commit that records runs signoff-9, signoff-10 and eco-1; ``signoff run
--release`` passed on both grades (29 checks each, every recorded figure within 2%) and was not run
for ECO 1, whose sign-off failed (runs/release-1.3.rst). It adds spare cells to both grades
(doc/plan.rst, Spare cells) and ECO 1 (doc/plan.rst, ECO 1: receive queue enable). The ECO is made
the way every later change is to be made: rtl/ and tb/ stay as released, eco/rtl.patch and
eco/tb.patch are applied to copies in build/eco1/src by make, the patched RTL is synthesized with
the release's script and settings, and flow/eco1.tcl maps the added logic (eco/eco1_gates.tcl) onto
spare cells of the routed database and routes only the nets that it touches. The 1.15 GHz grade
takes no ECO in this release.


Targets as recorded in README at release 1.3
--------------------------------------------

The README's target table of release 1.3 and the paragraphs around it, as the README held them
before it was rewritten as a hand-off document. The CI row was added with the release runs above.

Spare cells and ECO 1. The 1.0625 GHz grade's figures are from run signoff-10 (runs/signoff-10.rst),
the clean ``make signoff`` of commit fab02d2 in a fresh clone, whose sign-off step ran again in the
same clone at commit f159a92 (the layout's inputs unchanged); ECO 1's from the ECO part, run again
in that clone at commit e5cdcd0 with the final mapping; the 1.15 GHz grade's from run signoff-9
(runs/signoff-9.rst).

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - 1.0625 GHz with spares (signoff-10)
     - ECO 1 (signoff-10, rsb_eco1)
     - 1.15 GHz with spares (signoff-9)
     - Measured by
   * - Sign-off command
     - SIGNOFF PASS
     - SIGNOFF PASS, 28 checks
     - SIGNOFF FAIL: equiv, rtl, clocks fail, electrical open; 25 passed (frozen and goals among
       them)
     - SIGNOFF PASS, 28 checks
     - ``make signoff``
   * - Setup slack, func at SS
     - at least +19 ps (+17 ps at 1.15 GHz)
     - +34.6 ps
     - +34.6 ps
     - +32.8 ps
     - sign-off
   * - Hold slack at FF, both modes, ports included
     - at least +6 ps
     - +5.5 ps (``ring_in_data[53]``), missed (tb/pending)
     - +2.7 ps, missed (tb/pending)
     - +10.9 ps
     - sign-off
   * - clk_core insertion at SS, memory clock pins included
     - at most 350 ps
     - 295.1 ps
     - 338.2 ps
     - 302.2 ps
     - ``make layout-targets``
   * - Static drop at peak load
     - at most 2.4%
     - 2.20% (15.4 mV, VSS), estimate
     - 2.21%, estimate
     - 1.51% (VSS; VDD 1.25%), estimate
     - sign-off
   * - Router markers
     - 0
     - 0
     - 0
     - 0
     - sign-off
   * - Spare cells
     - 1 to 2% of placed cells
     - 1,278 in 71 groups, 1.62% of 78,888
     - 1,123 left unused (155 in use)
     - 1,368 in 76 groups, 1.75% of 78,267
     - ``make spares-report``
   * - Spare flops
     - at least 64
     - 142
     - 119 left
     - 152
     - ``make spares-report``
   * - Row sites within reach of a group
     - every site within 25 um
     - worst 22.33 um
     - -
     - worst 22.12 um
     - ``make spares-report``
   * - Cells added, removed, moved, resized by the ECO
     - 0 each
     - -
     - 0 added, 0 removed, 0 moved, 0 resized; 914 nets rerouted
     - -
     - sign-off's frozen check and goals
   * - Flops behind clock gates
     - at least 92%
     - 99.39% of 20,388
     - 99.40% of 20,388
     - 99.39% of 20,398
     - ``make layout-targets``
   * - SLVT share
     - at most 28%
     - 4.66%
     - 4.66%
     - 5.11%
     - ``make layout-targets``
   * - Idle standard-cell power against full load
     - at most 15%
     - 0.69% (0.363 of 52.468 mW), estimate
     - 0.70%, estimate
     - 0.73% (0.411 of 56.258 mW), estimate
     - ``make power-targets``
   * - Quarter-load total power against full load
     - at most 40%
     - 35.67% (29.964 of 84.003 mW), estimate
     - 35.67% (84.051 mW full load), estimate
     - 35.76% (32.325 of 90.397 mW), estimate
     - ``make power-targets``
   * - No control output unknown after reset
     - none
     - none, RTL and final netlist
     - none, patched RTL and ECO netlist
     - none, RTL and final netlist
     - ``make reset-x``
   * - Scan shift through every chain
     - every chain
     - 8 chains pass
     - 8 chains pass (23 new flops in chains 0 and 7)
     - 8 chains pass
     - ``make scan-shift``
   * - Placed cells
     - about 50,000 in the requirements
     - 77,610 and 1,278 spare cells
     - same cells
     - 76,899 and 1,368 spare cells
     - ``make cells``
   * - CI on a clean checkout
     - under 20 minutes
     - 15 min 27 s, 8 of 8 steps (fresh clone of 5bcf084, ECO 1's lock, design, patched bench and
       coverage included)
     -
     -
     - ``.ci/run``
