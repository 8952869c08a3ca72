release-1.4: ECO 1 signed off in metal alone, and handed off
============================================================

Release 1.4 is commit e9cf0a4, which records run signoff-11 (the 1.0625 GHz grade with spare cells
as ``rsb``, and ECO 1 on its routed database as ``rsb_eco1``) in runs/signoff.csv. signoff-11's
clone was brought to that commit (records and documents only after 0fb184b, the commit that it
built) and the release runs ran on its build, one after the other.

ECO 1. ``signoff run signoff/rsb_eco1.toml --release``:

::

   PASS  frozen       5 of 5 items passed, 308 s
   PASS  equiv        6 of 6 items passed, 279 s
   PASS  electrical   13 of 13 items passed, 269 s
   PASS  slack        42 of 42 items passed, 280 s
   PASS  rtl          7 of 7 items passed, 1059 s
   PASS  clocks       16 of 16 items passed, 1486 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS rsb_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

1.0625 GHz grade. ``signoff run signoff/rsb.toml --release``:

::

   PASS  equiv        6 of 6 items passed, 124 s
   PASS  electrical   13 of 13 items passed, 228 s
   PASS  slack        42 of 42 items passed, 237 s
   PASS  drc          3 of 3 items passed, 905 s
   PASS  ir           2 of 2 items passed, 956 s
   PASS  clocks       16 of 16 items passed, 1404 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS rsb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

1.15 GHz grade. Nothing that it builds from changed since release 1.3: its RTL, bench,
constraints, flow settings and scripts, sign-off configuration and design description are those of
release 1.3 (the changes of 1.4 are ECO 1's files, the project's checks and reports, and the
equivalence scripts, which the grade's ``make equiv`` still proves in 19 s). Its release
run was made nonetheless, on release 1.3's build of the grade (signoff-9's layout, kept in a build
folder of its own) from a fresh clone at e9cf0a4: ``signoff run signoff/rsb_fast.toml --release``
gave SIGNOFF PASS, 29 passed, record 24 of 24 within 2%.

tb/pending holds project rows only (release 1.1's cell and power targets, release 1.2's and 1.3's
views-compare items, the grade's hold margin); none is a check of rsb, rsb_eco1 or rsb_fast.

CI: ``.ci/run`` with an empty HOME on a fresh clone of 0f65811 (the flow of 0fb184b) passed 8 of 8
steps in 11 min 42 s, beside signoff-11's checks.

README figures against the runs
-------------------------------

Every figure in the README's release 1.4 table (kept below) was read from signoff-11's reports and
the checks in its clone: the sign-off figures (setup, hold, port skew, clock slew, drop, router
markers, frozen counts and goals) from build/signoff/rsb/report.json and
build/signoff/rsb_eco1/report.json and the timing and drop reports named in runs/signoff-11.rst;
insertion, gating and SLVT from ``make layout-targets``; idle and quarter load from ``make
power-targets``; spare figures from ``make spares-report``; the equivalence from ``make equiv
GRADE=eco1``. The release runs' record checks found every recorded figure within 2% of the record:
24 of 24 for each of rsb_eco1, rsb and rsb_fast.


Status as recorded in README
----------------------------

Before the README was rewritten as a hand-off document, it carried the paragraphs below on
this release. Their wording is unchanged, but for references to other parts of the README,
which now name the file that holds them.

Release 1.4 status (kept for reference): ECO 1 (receive queue enable) signed off in metal alone and
handed off. One clean ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone (run signoff-11)
built the 1.0625 GHz grade with spare cells (SIGNOFF PASS as ``rsb``, the layout of release 1.3 byte
for byte) and made ECO 1 on its routed database, which gave SIGNOFF PASS as ``rsb_eco1`` with 29
checks passed: no cell added, moved or resized, 23 spare flops renamed in place to the registers
they implement, equivalence and the RTL comparison pairing every register, no pin over the slew
limit, every port register within the port skew bound and every clock pin within the clock slew
limit, hold +7.1 ps and setup +34.6 ps. ``make equiv GRADE=eco1`` proves the ECO's netlist equal to
the patched RTL (runs/eco-1.rst, runs/signoff-11.rst). The 1.15 GHz grade stays as released in 1.3
(run signoff-9). What is missed is listed in tb/pending and among the README's open items.

Release 1.4 is commit e9cf0a4, the commit that records run signoff-11 in runs/signoff.csv. ``signoff
run --release`` at that commit on signoff-11's build gave SIGNOFF PASS for ``rsb_eco1`` (30 checks),
for ``rsb`` (29 checks) and, on release 1.3's build of that grade, for ``rsb_fast`` (29 checks),
every recorded figure within 2% (runs/release-1.4.rst). It maps ECO 1 again on the same routed
database, with the same RTL patch: the spare flops take their registers' names, the ingress select
sits along the path from the rx port to the skid registers so that no port register is clocked later
for it, long wires get spare buffers before the route and the last slew and hold misses are mended
by spare buffers in repair rounds on the routed database, and far flops take their clock through a
spare buffer beside them (doc/plan.rst, ECO 1: receive queue enable). The first mapping's held-data
bits loaded on their clock gate alone, which equivalence named and this mapping mends
(runs/eco-1.rst). ``make signoff`` of the ECO also runs the project's equivalence proof and its bad
inputs.

Release 1.4 database (kept for reference). ECO 1's database on the 1.0625 GHz grade, as ``make
signoff`` (or ``make eco`` after the grade's ``make gds``) builds it; it stays the database handed
off for the released outline.


Targets as recorded in README at release 1.4
--------------------------------------------

The README's target table of release 1.4 and the paragraphs around it, as the README held them
before it was rewritten as a hand-off document.

ECO 1 handed off. Both columns are from run signoff-11 (runs/signoff-11.rst), the clean ``make
signoff SIGNOFF_FLAGS=--record`` of commit 0fb184b in a fresh clone: the 1.0625 GHz grade with spare
cells (``rsb``, the layout of release 1.3 byte for byte) and ECO 1 on its database (``rsb_eco1``),
with the project's checks in that clone. The 1.15 GHz grade keeps release 1.3's figures
(runs/release-1.3.rst, Targets as recorded in README at release 1.3).

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - 1.0625 GHz with spares (signoff-11, rsb)
     - ECO 1, handed off (signoff-11, rsb_eco1)
     - Measured by
   * - Sign-off command
     - SIGNOFF PASS
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 29 checks
     - ``make signoff``
   * - Equivalence of the ECO's netlist with the patched RTL
     - proved
     - -
     - proved: sign-off pairs all 20,287 registers (equiv all proved equal to the patched synthesis;
       rtl 20,281 proved and no difference in 64 random runs); ``make equiv GRADE=eco1`` proved in
       two proofs
     - sign-off's equiv and rtl; ``make equiv GRADE=eco1``
   * - Cells added, removed, moved, resized by the ECO
     - moved and resized 0; added and removed at most the 23 renamed flops
     - -
     - 23 added, 23 removed (the renamed flops), 0 moved, 0 resized; 681 nets rerouted
     - sign-off's frozen check and goals
   * - Setup slack, func at SS
     - at least +19 ps
     - +34.6 ps
     - +34.6 ps
     - sign-off
   * - Hold slack at FF, both modes, ports included
     - at least +6 ps
     - +5.5 ps (``ring_in_data[53]``), missed (tb/pending)
     - +7.1 ps (``ring_in_data[55]`` into ``held_tag[7]``)
     - sign-off
   * - Pins over the slew and load limits
     - 0 at every corner
     - 0
     - 0
     - sign-off's electrical check
   * - rx port registers off the mean clock arrival at SS
     - at most 47 ps
     - 18.7 ps
     - 19.2 ps
     - sign-off's clocks check
   * - Clock slew at the register clock pins at TT
     - at most 60 ps
     - 51.7 ps
     - 52.6 ps
     - sign-off's clocks check
   * - clk_core insertion at SS, memory clock pins included
     - at most 350 ps
     - 295.1 ps
     - 339.0 ps
     - ``make layout-targets``
   * - Static drop at peak load
     - at most 2.4%
     - 2.20% (15.4 mV, VSS), estimate
     - 2.20% (15.4 mV, VSS), estimate
     - sign-off
   * - Router markers
     - 0
     - 0
     - 0
     - sign-off
   * - Spare cells
     - 1 to 2% of placed cells
     - 1,278 in 71 groups, 1.62% of 78,888
     - 177 in use, 1,101 left (119 flops)
     - ``make spares-report``
   * - Flops behind clock gates
     - at least 92%
     - 99.39% of 20,388
     - 99.39% of 20,388
     - ``make layout-targets``
   * - SLVT share
     - at most 28%
     - 4.66%
     - 4.66%
     - ``make layout-targets``
   * - Idle standard-cell power against full load
     - at most 15%
     - 0.69%, estimate
     - 0.70%, estimate
     - ``make power-targets``
   * - Quarter-load total power against full load
     - at most 40%
     - 35.67% (84.003 mW full load), estimate
     - 35.67% (84.031 mW full load), estimate
     - ``make power-targets``
   * - No control output unknown after reset
     - none
     - none, RTL and final netlist
     - none, patched RTL and ECO netlist
     - ``make reset-x``
   * - Scan shift through every chain
     - every chain
     - 8 chains pass
     - 8 chains pass (23 new flops in chains 0 and 7)
     - ``make scan-shift``
   * - CI on a clean checkout
     - under 20 minutes
     - 11 min 42 s, 8 of 8 steps (fresh clone of 0f65811)
     -
     - ``.ci/run``
