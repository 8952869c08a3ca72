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

Every figure in the README's release 1.5 table (kept below) was read from signoff-12's reports and
the steps in its clone: the sign-off figures (setup, hold, drop, router markers, the frozen check
and the goals, wire length) from build/signoff/rsb_compact/report.json of signoff-12, which the
release run gave again figure for figure; the worst port hold from ``make integration-ports
GRADE=compact`` on the same layout (identical DEF) with the parasitics of its sign-off; insertion,
gating and SLVT from ``make layout-targets`` (282.1 ps, 99.39% of 20,405, 4.83%); idle, quarter and
full load from ``make power-targets`` (0.82%, 36.19%, 49.239 mW); spares from ``make spares-report``
(1,224 in 68 groups, 1.60% of 76,368, 136 flops, 21.20 um); the equivalence from ``make equiv
GRADE=compact`` (proved in 35 s in the clone, 21 s in the working copy); the QUEUE_ENABLE run from
``make gate-queue-enable GRADE=compact``; the cell counts by cause from ``make cells GRADE=compact``
in the working copy on the same layout (75,144 without spares); the views from ``make views-compare
GRADE=compact`` (no failure). The released outline's column repeats signoff-11's figures (its
records in runs/signoff-11.rst and the README's release 1.4 table, kept in runs/release-1.4.rst) and
``make cells`` on its layout (2,649 slew and load buffers, 1,526 hold buffers, 3,226 setup repair
cells, 681 clock tree buffers, 77,610 cells without spares).


Status as recorded in README
----------------------------

Before the README was rewritten as a hand-off document, it carried the paragraphs below on
this release. Their wording is unchanged, but for references to other parts of the README,
which now name the file that holds them.

Status: release 1.5, the compact derivative signed off. One clean ``make signoff GRADE=compact
SIGNOFF_FLAGS=--record`` in a fresh clone (run signoff-12) built the released 1.0625 GHz grade's
layout (byte for byte release 1.4's start, for the frozen comparison), synthesized ECO 1's patched
RTL and laid it out anew in the compact outline (core 279.936 x 174.960 um, die 50,961 um2 against
the bound of 51,100 um2), and gave SIGNOFF PASS as ``rsb_compact``: ports and each side's pin order
as released (sign-off's frozen check), setup +45.8 ps, hold +8.9 ps at FF, insertion 282.1 ps, drop
1.71%, 0 router markers, and the bench's twelve runs, one of which writes QUEUE_ENABLE, on the RTL,
the synthesized and the final netlist. Its views, the project's checks and their bad inputs, ``make
equiv GRADE=compact`` and the queue_enable run on the final netlist pass (runs/signoff-12.rst). Two
targets of the derivative are missed by a little and listed in tb/pending with their causes: 75,144
placed cells without spares against 75,000, and 49.239 mW at full load against 48.69 mW (released
outline: 77,610 cells and 52.468 mW; runs/layout-1.5.rst). ECO 1's own test now also runs on ECO 1's
final netlist (``make gate-queue-enable GRADE=eco1``, part of ``make signoff GRADE=eco1``), and
passes (runs/eco-1.rst). ``rsb``, ``rsb_fast`` and ``rsb_eco1`` stay as released: their final DEFs
were rebuilt byte for byte at commit 7bed8ee from empty build folders.

Databases handed off. For the released outline (306.9 x 193.6 um): ECO 1's database on the 1.0625
GHz grade, build/eco1/flow/6_final.odb with its DEF, GDS and netlist and its views in
build/eco1/views (``rsb_eco1``, run signoff-11). For the compact outline (284.3 x 179.3 um): the
derivative's database, build/compact/flow/6_final.odb with its DEF, GDS and netlist and its views in
build/compact/views (``rsb_compact``, run signoff-12; doc/integration.rst, Release 1.5). Both carry
QUEUE_ENABLE. The 1.15 GHz grade's database is release 1.3's.

The README's two pictures (runs/rsb_eco1_layout.png and runs/rsb_compact_layout.png) are at the same
scale (about 2.09 pixels a um), with the 14 memories by name, the standard cells, the M7 to M9
supply straps and the unused spare cells in green. The compact derivative
(runs/rsb_compact_layout.png, ``make flow-route-picture GRADE=compact``, scaled by ``make
layout-picture GRADE=compact``) puts the staging macros that hold the same bytes of even and odd
beats face to face (``u_st0`` with ``u_st4``, and so on), the header macros from the north-west
corner and the context macro in the north-east corner (doc/plan.rst, Compact outline).

runs/rsb_eco1_layout.png is the database handed off for the released outline from release 1.4: ECO 1
on the 1.0625 GHz grade (run signoff-11), with the 14 memories by name, the standard cells, the M7
to M9 supply straps, the unused spare cells in green and the 177 spare cells that ECO 1 uses in
magenta, each ringed. It is drawn by ``make flow-route-picture GRADE=eco1`` and scaled by ``make
layout-picture``. Release 1.1's layout is in runs/rsb_layout.png. The 1.15 GHz grade in
runs/rsb_fast_layout.png (run signoff-7) has the same outline, macros and pins, and M8 and M9 supply
straps at half the pitch (``make flow-route-picture GRADE=fast``).


Targets as recorded in README at release 1.5
--------------------------------------------

The README's target table of release 1.5 and the paragraphs around it, as the README held them
before it was rewritten as a hand-off document. The CI row was added with the release runs above.

The derivative's targets against the released outline's figures (the grade with spares, run
signoff-11, ``rsb``). The compact column is run signoff-12 at commit 526fbfa, whose layout is that
of trial F3 (runs/layout-1.5.rst) byte for byte.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Released outline (signoff-11, rsb)
     - Compact derivative (signoff-12, rsb_compact)
     - Measured by
   * - Sign-off command
     - SIGNOFF PASS
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 29 checks (frozen ports and pin order included)
     - ``make signoff GRADE=compact``
   * - Die area
     - at most 51,100 um2
     - 59,409 um2
     - 50,961 um2 (284.256 x 179.280 um)
     - sign-off's goals
   * - Setup slack, func at SS
     - at least +19 ps
     - +34.6 ps
     - +45.8 ps
     - sign-off
   * - Hold slack at FF, both modes, ports included
     - at least +6 ps
     - +5.5 ps (``ring_in_data[53]``), missed (tb/pending)
     - +8.9 ps (``u_splitter.spare_beat[410]`` into ``u_hb2.rdata[161]``); +9.9 ps
       (``ring_in_data[62]``) at the worst port
     - sign-off; ``make integration-ports GRADE=compact``
   * - clk_core insertion at SS, memory clock pins included
     - at most 350 ps
     - 295.1 ps
     - 282.1 ps (TT 220.6, FF 189.1)
     - ``make layout-targets``
   * - Static drop at peak load, each rail
     - at most 2.4%
     - 2.20% (VSS), estimate
     - 1.71% VSS (12.0 mV), 1.38% VDD, estimate
     - sign-off
   * - Router markers
     - 0
     - 0
     - 0
     - sign-off
   * - Flops behind clock gates
     - at least 92%
     - 99.39% of 20,388
     - 99.39% of 20,405
     - ``make layout-targets``
   * - SLVT share
     - at most 28% and not above 5.88%
     - 4.66%
     - 4.83%
     - ``make layout-targets``
   * - Idle standard-cell power against full load
     - at most 15%
     - 0.69%, estimate
     - 0.82% (0.405 of 49.239 mW), estimate
     - ``make power-targets``
   * - Quarter-load total power against full load
     - at most 40%
     - 35.67%, estimate
     - 36.19% (29.232 of 80.774 mW), estimate
     - ``make power-targets``
   * - Throughput: ingress beats, doorbells per 1,000 cycles
     - at least 1000 and 500
     - 1000.0, 501.9
     - 1000.0, 501.9
     - bench in sign-off
   * - Scan shift through every chain
     - every chain
     - 8 chains pass
     - 8 chains pass
     - ``make scan-shift``
   * - No control output unknown after reset
     - none
     - none
     - none, patched RTL and final netlist
     - ``make reset-x``
   * - BIST on the final netlist
     - passes
     - passes
     - passes (sign-off's gate simulation, 24 of 24 runs)
     - sign-off
   * - Equivalence with the patched RTL
     - proved, bad input fails
     - -
     - proved in 21 s; the bad input fails with a difference
     - ``make equiv GRADE=compact``
   * - QUEUE_ENABLE on the final netlist
     - passes
     - -
     - the idle run carries the queue_enable test in sign-off's bench and gate simulation; ``make
       gate-queue-enable`` passes, its bad input fails
     - sign-off; ``make gate-queue-enable GRADE=compact``
   * - Spare cells
     - 1 to 2% of placed cells, at least 64 flops, every site within 25 um
     - 1.62%, 142 flops, 22.33 um
     - 1,224 in 68 groups, 1.60% of 76,368; 136 flops; worst 21.20 um
     - ``make spares-report``
   * - Placed standard cells without spares
     - at most 75,000
     - 77,610
     - 75,144, missed (tb/pending)
     - ``make cells``
   * - Full-load standard-cell power at TT
     - at most 48.69 mW
     - 52.468 mW, estimate
     - 49.239 mW, estimate, missed (tb/pending)
     - ``make power-targets``
   * - Wire length
     - -
     - 1.051 m
     - 0.847 m
     - sign-off
   * - Slew and load repair buffers
     - -
     - 2,649
     - 1,907
     - ``make cells``
   * - Hold buffers
     - -
     - 1,526
     - 331
     - ``make cells``
   * - Setup repair cells
     - -
     - 3,226
     - 3,112
     - ``make cells``
   * - Clock tree buffers
     - -
     - 681
     - 759
     - ``make cells``
   * - Views against the block
     - within 2 ps
     - -
     - every item (views-compare, 0 failures)
     - ``make views-compare GRADE=compact``
   * - CI on a clean checkout
     - under 20 minutes
     - 11 min 42 s (release 1.4)
     - 13 min 7 s, 9 of 9 steps, the derivative's configuration, lock and design checks among them
       (fresh clone of 2c1dcef)
     - ``.ci/run``

The equivalence row's 21 s is the proof's time in the working copy. In signoff-12's clone the
proof took 35 s (runs/signoff-12.rst), as the section above says.

The floorplan changed the wire length (bank-slice pairing of the staging macros took 19% off the
global route's wire between trials F1 and F2), the slew and load buffers and the hold buffers (F1's
1,128 hold buffers before output ports came from port registers clocked before the mean arrival);
the setup repair (mostly in the scoreboard) and the clock tree buffers stayed about as they were
(runs/layout-1.5.rst).


Open items as recorded in README at release 1.5
-----------------------------------------------

The README listed these open items at release 1.5. It now gives one line to each, with the
record that holds its detail.

* The compact derivative misses two targets by a little (tb/pending): 75,144 placed cells without
  spares against at most 75,000, and 49.239 mW of standard-cell power at full load against at most
  48.69 mW. The floorplan took 2,466 cells and 3.2 mW off the released outline's figures, mostly in
  slew, load and hold buffers; the scoreboard's setup repair, the flops, the clock tree and the
  clock gates do not follow the floorplan, and the routed hold repair alone moved the count by 370
  to 500 cells between the five layouts tried (runs/layout-1.5.rst). The rows are keyed
  ``release_1.5:rsb_compact_*``: sign-off reads a row keyed ``rsb_compact:`` as one of its own
  checks and refuses one that names no check.
* ECO 1 (release 1.4) is signed off. ``make views-compare GRADE=eco1`` fails two model items at
  ``hw_awready`` (setup at SS with 40 ps edges, -3.05 ps, and with the port drivers, -2.23 ps; the
  model optimistic), traced to the timing-model writer, which leaves out the paths through one full
  adder's CON to SN arc as on the 1.15 GHz grade (runs/views-7.rst, tb/pending). The ECO's own
  queue_enable run now also runs on ECO 1's final netlist, one four-state start without cell delays
  (``make gate-queue-enable GRADE=eco1``); its two bad inputs fail on an unknown ring output out of
  reset before the test's first QUEUE_ENABLE write, and on the register's read-back value from a
  two-state start (runs/eco-1.rst).
* Hold margin of the 1.0625 GHz grade with spares (``rsb``): +5.5 ps at FF against the +6 ps kept
  since release 1.1, on the ring port path ``ring_in_data[53]`` into ``u_ring_node.held_tag[5]``
  (release 1.2: +11.6 ps, worst port +14.4 ps), in runs signoff-10 and signoff-11. The spare groups
  go in after global placement and change every later step's start; the flow's hold repair on its
  own extraction left this port path 0.5 ps short of the margin at sign-off. Sign-off's slack check
  passes. The database handed off, ECO 1's, meets the margin (+7.1 ps; a spare buffer in front of
  ``held_tag[5]``); the grade's own layout was not built again (tb/pending).
* Placed cells: release 1.1 has 77,474 cells against the 75,000 that it aimed at. 2,640 slew and
  load repair buffers remain, most of them on long wires that the floorplan sets, and the three
  trials aimed at the rest gave more cells (runs/layout-1.1.rst, Not reached).
* Full-load standard-cell power: 51.817 mW (1.1% above release 1.0's 51.248 mW) against at most
  48.69 mW. Flops and the clock network carry about two thirds of it and the layout does not change
  them, and the long wires' buffers moved from setup repair to slew repair (doc/power.rst).
* Mutant 93 of the control draw survives: staging macro 7's read register loaded on an idle enable.
  No port or register read can show it, because every use of the read register follows a real read
  by one cycle. tb/formal/staging_read_proof.py proves by k-induction that it changes no output,
  with a late-loading register as its failing case. It rests on no datapath access in BIST mode,
  which the RTL's drain and lock rules give and the bench supports but no proof covers.
* Views: the constraints written for the views now come one file for each mode and corner, written
  with that corner alone, and ``make views-compare`` compares them with the project's constraints
  port group by port group. They agree in every figure on both grades (runs/views-5.rst,
  runs/views-6.rst). The 1.0625 GHz grade's comparison passes. On the 1.15 GHz grade one model item
  is over the 2 ps tolerance: ``hw_awready`` setup at FF with 40 ps input edges, where the model's
  setup figure is 2.65 ps below the block's, so the model is optimistic there (release 1.2 read it
  as pessimistic). The timing-model writer leaves out the block's paths through one full adder's
  output-to-output arc (CON to SN); no other of the 3,172 input figures at FF is affected
  (runs/views-6.rst, tb/pending). The views' parasitics read setup about 8.5 ps worse than
  sign-off's because the place-and-route tool's extraction gives 8.3% more capacitance; OpenROAD's
  extraction with the same script reproduces sign-off's parasitics, and the views keep the team's
  tool (runs/views-5.rst). The reset ports' bounds into registers cannot be carried by a model.
* The 1.15 GHz grade's first-failing classes were logic paths; no register, macro move or channel
  change was needed, and the grade's deepest paths close by repair with +31.1 ps. Which of the
  synthesis at the shorter period and the grid change gave the grade's smaller setup repair was not
  separated, nor whether the tree buffers' move onto the strap pairs or the tree's nine more buffers
  raised the clock tree's power by 14% against 8.2% for the clock (doc/power.rst).
* The second equivalence bad input (an AND2 made OR2 deep in the core) ends with no answer after 20
  to 39 minutes. It still fails the check but names no difference, so CI runs only the conclusive
  case.
* The protocol models are cut down: the message model runs at 2 tags, the pipeline model at 3 tags
  with one-segment packets and at 2 tags with two-segment packets (doc/protocol_models.rst).
* A clk_core stopped and restarted near a ring TIMEOUT could in theory let an abandoned register
  access take effect. The DRC deck runs on 124 of the die's 620 windows at this size, as the command
  does. The bench never exercises scan shift; the scan-shift check does that on the netlist.
