# Braunite-RSB: receive scatter buffer

The receive scatter buffer is one of the two receive slices of a dual-400GbE SmartNIC, built in ASAP7
at 1.0625 GHz and, as a second speed grade with its own layout, at 1.15 GHz. From release 1.5 it also
comes as a compact derivative at 1.0625 GHz in an outline 14% smaller, with ECO 1 in its RTL. It takes packets from
the parser as a 512-bit AXI4-Stream, keeps the first 128 bytes of each packet in one of 64 header
slots and rings a doorbell to the core cluster as soon as they land, stages the payload in 32 KB of
SRAM, and scatters it into host buffers with 512-bit AXI4 writes, realigned to any byte address. A scoreboard collects the out-of-order write responses and sends one
128-bit completion per packet, in order within each receive queue. A register ring on its own 100 MHz
clock reaches status, counters, the drain control and a memory BIST over all 14 SRAM macros.

| Released outline, 306.9 x 193.6 um: ECO 1 (signoff-11) | Compact outline, 284.3 x 179.3 um (signoff-12) |
|---|---|
| ![Routed block, released outline, ECO 1](runs/rsb_eco1_layout.png) | ![Routed block, compact outline](runs/rsb_compact_layout.png) |

Both pictures are at the same scale (about 2.09 pixels a um), with the 14 memories by name, the
standard cells, the M7 to M9 supply straps and the unused spare cells in green. The compact
derivative (right, `make flow-route-picture GRADE=compact`, scaled by `make layout-picture
GRADE=compact`) puts the staging macros that hold the same bytes of even and odd beats face to face
(`u_st0` with `u_st4`, and so on), the header macros from the north-west corner and the context
macro in the north-east corner (doc/plan.rst, Compact outline).

The left picture is the database handed off for the released outline from release 1.4: ECO 1 on the 1.0625 GHz grade (run
signoff-11), with the 14 memories by name, the standard cells, the M7 to M9 supply straps, the
unused spare cells in green and the 177 spare cells that ECO 1 uses in magenta, each ringed. It is
drawn by `make flow-route-picture GRADE=eco1` and scaled by `make layout-picture`. Release 1.1's
layout is in runs/rsb_layout.png.

![Routed block, 1.15 GHz](runs/rsb_fast_layout.png)

The 1.15 GHz grade (run signoff-7) has the same outline, macros and pins, and M8 and M9 supply
straps at half the pitch (`make flow-route-picture GRADE=fast`).

The block is hardened flat as one level, `rsb`. doc/plan.rst describes how it is built (units,
pipelines, floorplan, clocks, power), doc/interface.rst specifies its ports and registers,
doc/design_review.rst lists the faults found in the plan and the test or run that covers each, and
doc/protocol_models.rst describes the protocol models. doc/integration.rst is for the engineer who
places the block in the chip, and doc/power.rst gives the power at idle, quarter and full load. runs/ keeps the record of every run that
decided something.

**RTL freeze** is at commit 7512c38, and the outline is fixed there: core 302.6 x 189.3 um
(57,266 um2, 5,603 sites by 701 rows) and die 306.9 x 193.6 um (59,409 um2), from 53% starting
utilization at 1.6:1. The RTL changes after the freeze are listed in doc/plan.rst with their
reasons.

**Status: release 1.5, the compact derivative signed off.** One clean `make signoff GRADE=compact
SIGNOFF_FLAGS=--record` in a fresh clone (run signoff-12) built the released 1.0625 GHz grade's
layout (byte for byte release 1.4's start, for the frozen comparison), synthesized ECO 1's patched
RTL and laid it out anew in the compact outline (core 279.936 x 174.960 um, die 50,961 um2 against
the bound of 51,100 um2), and gave SIGNOFF PASS as `rsb_compact`: ports and each side's pin order
as released (sign-off's frozen check), setup +45.8 ps, hold +8.9 ps at FF, insertion 282.1 ps, drop
1.71%, 0 router markers, and the bench's twelve runs, one of which writes QUEUE_ENABLE, on the RTL,
the synthesized and the final netlist. Its views, the project's checks and their bad inputs,
`make equiv GRADE=compact` and the queue_enable run on the final netlist pass
(runs/signoff-12.rst). Two targets of the derivative are missed by a little and listed in
tb/pending with their causes: 75,144 placed cells without spares against 75,000, and 49.239 mW at
full load against 48.69 mW (released outline: 77,610 cells and 52.468 mW; runs/layout-1.5.rst).
ECO 1's own test now also runs on ECO 1's final netlist (`make gate-queue-enable GRADE=eco1`, part
of `make signoff GRADE=eco1`), and passes (runs/eco-1.rst). `rsb`, `rsb_fast` and `rsb_eco1` stay
as released: their final DEFs were rebuilt byte for byte at commit 7bed8ee from empty build
folders.

**Databases handed off.** For the released outline (306.9 x 193.6 um): ECO 1's database on the
1.0625 GHz grade, build/eco1/flow/6_final.odb with its DEF, GDS and netlist and its views in
build/eco1/views (`rsb_eco1`, run signoff-11). For the compact outline (284.3 x 179.3 um): the
derivative's database, build/compact/flow/6_final.odb with its DEF, GDS and netlist and its views in
build/compact/views (`rsb_compact`, run signoff-12; doc/integration.rst, Release 1.5). Both carry
QUEUE_ENABLE. The 1.15 GHz grade's database is release 1.3's.

**Release 1.5** is commit 4c086ad, the commit that records run signoff-12 in runs/signoff.csv.
In signoff-12's clone at that commit, `signoff run --release` gave SIGNOFF PASS for `rsb_compact`
(30 checks), for `rsb` (29 checks, on the released grade's layout that signoff-12 rebuilt) and for
`rsb_eco1` (30 checks, on `make eco` there), every recorded figure within 2%
(runs/release-1.5.rst).

**Release 1.4 status (kept for reference): ECO 1 (receive queue enable) signed off in metal alone and handed off.**
One clean `make signoff SIGNOFF_FLAGS=--record` in a fresh clone (run signoff-11) built the
1.0625 GHz grade with spare cells (SIGNOFF PASS as `rsb`, the layout of release 1.3 byte for byte)
and made ECO 1 on its routed database, which gave SIGNOFF PASS as `rsb_eco1` with 29 checks passed:
no cell added, moved or resized, 23 spare flops renamed in place to the registers they implement,
equivalence and the RTL comparison pairing every register, no pin over the slew limit, every port
register within the port skew bound and every clock pin within the clock slew limit, hold +7.1 ps
and setup +34.6 ps. `make equiv GRADE=eco1` proves the ECO's netlist equal to the patched RTL
(runs/eco-1.rst, runs/signoff-11.rst). The 1.15 GHz grade stays as released in 1.3 (run
signoff-9). What is missed is listed in tb/pending and under Open items below.

**Release 1.3 status (kept for reference).** Both grades were laid out again with spare cells and
signed off with their own limits: the 1.15 GHz grade in run signoff-9 (SIGNOFF PASS, 28 checks) and
the 1.0625 GHz grade in run signoff-10 (SIGNOFF PASS, 28 checks). ECO 1's first mapping gave
SIGNOFF FAIL (equiv, rtl, clocks, electrical; runs/eco-1.rst, Release 1.3 mapping).

**Release 1.2 status (kept for reference): signed off in two speed grades.** The 1.15 GHz grade: one clean `make
signoff GRADE=fast SIGNOFF_FLAGS=--record` in a fresh clone (run signoff-7) built its layout from
synthesis to GDS and gave SIGNOFF PASS with 28 checks passed against signoff/rsb_fast.limits.toml,
and its views, project checks and bad inputs passed there at commit c837820 (runs/signoff-7.rst).
The 1.0625 GHz grade: one clean `make signoff SIGNOFF_FLAGS=--record` at commit c837820 (run
signoff-8) rebuilt release 1.1's layout byte for byte and gave SIGNOFF PASS (runs/signoff-8.rst).
tb/pending, the one list of open items, holds what was missed.

**Release 1.2** is commit 81a12f3, the commit that records runs signoff-7 and signoff-8 in
runs/signoff.csv. It adds the 1.15 GHz speed grade: the same RTL, testbench, outline, bumps and macros, synthesized and laid out at 869.565 ps with its own settings (doc/plan.rst,
Speed grade 1.15 GHz, and runs/layout-1.2.rst): a slew and load margin in the routed repair, M8 and
M9 straps at half the pitch, and tree buffers over the M5 strap pairs. The 1.0625 GHz grade keeps
release 1.1's settings and layout. The hand-off views now carry constraints for each mode and corner,
compared with the project's port group by port group (runs/views-5.rst, runs/views-6.rst).
`signoff run signoff/rsb_fast.toml --release` on signoff-7's build at that commit, and `signoff run
signoff/rsb.toml --release` on signoff-8's build, each gave SIGNOFF PASS with 29 checks, every
figure as recorded (runs/release-1.2.rst).

**Release 1.3** is the commit that records runs signoff-9, signoff-10 and eco-1; `signoff run
--release` passed on both grades (29 checks each, every recorded figure within 2%) and was not run
for ECO 1, whose sign-off failed (runs/release-1.3.rst). It adds spare cells to both grades (doc/plan.rst, Spare cells) and ECO 1 (doc/plan.rst,
ECO 1: receive queue enable). The ECO is made the way every later change is to be made: rtl/ and tb/
stay as released, eco/rtl.patch and eco/tb.patch are applied to copies in build/eco1/src by make,
the patched RTL is synthesized with the release's script and settings, and flow/eco1.tcl maps the
added logic (eco/eco1_gates.tcl) onto spare cells of the routed database and routes only the nets
that it touches. The 1.15 GHz grade takes no ECO in this release.

**Release 1.4** is commit e9cf0a4, the commit that records run signoff-11 in runs/signoff.csv.
`signoff run --release` at that commit on signoff-11's build gave SIGNOFF PASS for `rsb_eco1` (30
checks), for `rsb` (29 checks) and, on release 1.3's build of that grade, for `rsb_fast` (29
checks), every recorded figure within 2% (runs/release-1.4.rst).
It maps ECO 1 again on the same routed database, with the same RTL patch: the spare flops take
their registers' names, the ingress select sits along the path from the rx port to the skid
registers so that no port register is clocked later for it, long wires get spare buffers before
the route and the last slew and hold misses are mended by spare buffers in repair rounds on the
routed database, and far flops take their clock through a spare buffer beside them (doc/plan.rst,
ECO 1: receive queue enable). The first mapping's held-data bits loaded on their clock gate alone,
which equivalence named and this mapping mends (runs/eco-1.rst). `make signoff` of the ECO also
runs the project's equivalence proof and its bad inputs.

**Release 1.4 database (kept for reference).** ECO 1's database on the 1.0625 GHz grade, as `make
signoff` (or `make eco` after the grade's `make gds`) builds it; it stays the database handed off
for the released outline.

**Building each grade.** `make signoff` builds and signs off the 1.0625 GHz grade in build/ with
signoff/rsb.toml, then makes ECO 1 on its database and signs that off with signoff/rsb_eco1.toml
(`GRADE=eco1`, build/eco1; `make eco` builds the ECO alone); `make signoff GRADE=fast` builds and signs off the 1.15 GHz grade in build/fast with
signoff/rsb_fast.toml and designs/rsb_fast.json (written from design.json by
scripts/grade_design.py). Every other goal takes `GRADE=fast` the same way, and neither grade's build
touches the other's. The constraints (constraints/rsb.sdc) and the flow's settings take the grade
from `RSB_GRADE`, which the Makefile sets. `make signoff GRADE=compact` builds the compact
derivative in build/compact with signoff/rsb_compact.toml and designs/rsb_compact.json (written
from design.json by scripts/eco_design.py): the released grade's layout first (the frozen
comparison's start), then ECO 1's patched copies (eco/rtl.patch, eco/tb.patch and
eco/compact_tb.patch, applied in build/compact/src), their synthesis and the layout in the compact
outline, which the flow's settings take from `RSB_OUTLINE` (flow/settings.tcl, Outline; its
default keeps the released outline).

**Release 1.1** is commit 11115c9, the commit that records run signoff-6. It keeps the RTL, the
testbench and the synthesis of release 1.0 and changes the layout flow at the causes of its repair
(doc/plan.rst, Repair in release 1.1, and runs/layout-1.1.rst). `signoff run signoff/rsb.toml
--release` on signoff-6's build at that commit gave SIGNOFF PASS with 29 checks, every figure as
recorded (runs/release-1.1.rst).

**Release 1.0** is commit 9cff77d (runs/release-1.0.rst). It is rebuilt by checking out that commit
in a fresh clone and running `make signoff` there. `make gds` from such a checkout gave release 1.0's
final DEF byte for byte, and sign-off's lock check passed on it (runs/release-1.1.rst).

## Targets and measured results

Release 1.0's figures are from run signoff-5 (runs/signoff-5.rst), the clean `make signoff` of commit
e097802, whose layout is release 1.0's. Release 1.1's are from run signoff-6 (runs/signoff-6.rst);
the 1.0625 GHz grade of release 1.2 has the same layout byte for byte, and run signoff-8 gave the
same sign-off figures. The 1.15 GHz grade's are from run signoff-7 (runs/signoff-7.rst) and the
checks run in its clone at commit c837820; its limits are those of the 1.0625 GHz grade but for the
period (869.565 ps), the clk_core port budgets (the same fraction of the period) and the memories'
enabled power (the same energy a cycle). The rows under **Release 1.1** are the targets that release
1.1 added, which release 1.2 did not set for the new grade.

| Target | Limit | Release 1.0 (signoff-5) | Release 1.1 and 1.2 at 1.0625 GHz (signoff-6, signoff-8) | Release 1.2 at 1.15 GHz (signoff-7) | Measured by |
|---|---|---|---|---|---|
| Sign-off command | SIGNOFF PASS | SIGNOFF PASS, 28 checks | SIGNOFF PASS, 28 checks | SIGNOFF PASS, 28 checks (rsb_fast) | `make signoff` |
| Setup, both modes, SS and FF, 5% OCV | slack at least 0 | +58.6 ps (func, SS) | +31.6 ps (func, SS) | +31.1 ps (func, SS) | sign-off |
| Hold, both modes, SS and FF | slack at least 0 | +11.3 ps (FF); +12.5 ps at the worst port | +11.6 ps (FF); +14.4 ps (`scan_in[6]`, FF) at the worst port | +10.2 ps (FF); +14.7 ps (`ring_in_data[55]`, FF) at the worst port | sign-off; `make integration-ports` |
| clk_core insertion delay at SS, memory clock pins included | at most 350 ps | 286.6 ps (TT 225.2, FF 195.1) | 289.0 ps (TT 228.1, FF 197.2) | 298.1 ps (TT 237.3, FF 206.5) | `make layout-targets` |
| Flops behind clock gates | at least 92% | 99.40% of 20,246 | 99.40% of 20,246 | 99.40% of 20,246 | `make layout-targets` |
| SLVT share of standard cells | at most 28% | 5.88% | 4.65% | 5.11% | `make layout-targets` |
| Static IR drop at peak load | at most 2.4% (3% at 1.25 times peak) | 2.168% (15.2 mV), estimate | 2.312% (16.2 mV), estimate | 1.54% (10.8 mV, VSS; VDD 1.21%), estimate | sign-off |
| Idle standard-cell power against full load | at most 15% | 0.75% (0.386 of 51.248 mW), estimate | 0.71% (0.368 of 51.817 mW), estimate | 0.73% (0.412 of 56.451 mW), estimate | `make power-targets` |
| Quarter-load total power against full load | at most 40% | 35.82% (29.655 of 82.783 mW), estimate | 35.60% (29.676 of 83.352 mW), estimate | 35.77% (32.404 of 90.591 mW), estimate | `make power-targets` |
| Ingress throughput, 1,500-byte packets | at least 1000 beats per 1,000 cycles | 1000.0 | 1000.0 | 1000.0 | bench `workload` in sign-off |
| Doorbell rate, 64-byte packets | at least 500 per 1,000 cycles | 501.9 | 501.9 | 501.9 | bench `doorbell` in sign-off |
| Doorbell after the header's last beat | at most 5 cycles | 4 | 4 | 4 | assertion in every bench run |
| Completion after the last write response | at most 6 cycles | 5 | 5 | 5 | assertion in every bench run |
| No control output unknown after reset | none | none, on the RTL and the final netlist | none, on the RTL and the final netlist | none, on the RTL and the final netlist | `make reset-x` |
| Scan shift through every chain | every chain | 8 chains pass | 8 chains pass | 8 chains pass | `make scan-shift` |
| BIST on the final netlist | passes | passes in sign-off's gate simulation (24 of 24 runs) | passes in sign-off's gate simulation (24 of 24 runs) | passes in sign-off's gate simulation (24 of 24 runs) | sign-off |
| Router markers | 0 | 0 | 0 | 0 | sign-off |
| Placed standard cells | about 50,000 in the requirements | 81,718 | 77,474 | 77,068 | `make cells` |
| **Release 1.1** | | | | | |
| Hold buffers before flop data and scan inputs | at most 1,000 | 3,678 | 584 | 602 | `make cells` |
| Hold slack at FF, both modes, ports included | at least +6 ps | +11.3 ps | +11.6 ps; +14.4 ps (`scan_in[6]`, FF) at the worst port | - | sign-off; `make integration-ports` |
| Setup repair cells (buffers, inverter pairs, rebuilt logic) | at most 3,800 | 7,558 | 3,253 | 2,798 | `make cells` |
| Setup slack, func at SS, after the ECO | at least +19 ps | +58.6 ps | +31.6 ps | - | sign-off |
| SLVT share | not above release 1.0's | 5.88% | 4.65% | - | `make layout-targets` |
| Placed standard cells | at most 75,000 | 81,718 | 77,474, missed (tb/pending) | 77,068 | `make cells` |
| Standard-cell power at full load | at least 5% below 1.0's (48.69 mW) | 51.248 mW, estimate | 51.817 mW (+1.1%), estimate, missed (tb/pending) | 56.451 mW, estimate (the grade's own clock) | `make power-targets` |
| CI on a clean checkout | under 20 minutes | 10 min 17 s | 10 min 21 s, 6 of 6 steps (fresh clone of cf26f02, whose flow is that of e73e814) | 11 min 50 s, 7 of 7 steps (fresh clone of cb36396) | `.ci/run` |
| **Release 1.2, 1.15 GHz grade** | | | | | |
| Setup slack, func at SS, after the ECO | at least +17 ps (2% of 869.6 ps) | - | - | +31.1 ps | sign-off |
| Hold slack at FF, both modes, ports included | at least +6 ps | - | - | +10.2 ps; +14.7 ps (`ring_in_data[55]`) at the worst port | sign-off; `make integration-ports GRADE=fast` |
| Static IR drop on each rail at the grade's peak load | at most 2.4% | - | 2.50% on VSS with release 1.1's grid (runs/layout-1.2.rst) | VSS 1.54%, VDD 1.21%, estimate | sign-off |
| Written constraints against the project's, port group by port group | within 2 ps | - | all 182 figures (views-5) | all 190 figures (views-6) | `make views-compare` |
| Timing models against the block | within 2 ps | within 3.4 ps, six items over (views-2) | within 1.15 ps (views-4, views-5) | within 1.00 ps but one item, -2.65 ps (views-6, tb/pending) | `make views-compare` |

Figures marked as estimates rest on the fakeram timing and power views, which exist at the typical
corner only. The power figures use 5 us of each bench window from steady state on the final
netlist (doc/power.rst). The placed cell count is explained by unit and by cause in doc/plan.rst
(Sizes): about 20,000 flops, where the first plan assumed 14,000, and their stores, clock gates and
repair.

The BIST runs March C- over all 14 macros. It is started and read through the register ring
(doc/interface.rst), and takes 4,488 clk_core cycles, 4.22 us at 1.0625 GHz (doc/integration.rst).

### Release 1.3

Spare cells and ECO 1. The 1.0625 GHz grade's figures are from run signoff-10 (runs/signoff-10.rst),
the clean `make signoff` of commit fab02d2 in a fresh clone, whose sign-off step ran again in the
same clone at commit f159a92 (the layout's inputs unchanged); ECO 1's from the ECO part, run again
in that clone at commit e5cdcd0 with the final mapping; the 1.15 GHz
grade's from run signoff-9 (runs/signoff-9.rst).

| Target | Limit | 1.0625 GHz with spares (signoff-10) | ECO 1 (signoff-10, rsb_eco1) | 1.15 GHz with spares (signoff-9) | Measured by |
|---|---|---|---|---|---|
| Sign-off command | SIGNOFF PASS | SIGNOFF PASS, 28 checks | SIGNOFF FAIL: equiv, rtl, clocks fail, electrical open; 25 passed (frozen and goals among them) | SIGNOFF PASS, 28 checks | `make signoff` |
| Setup slack, func at SS | at least +19 ps (+17 ps at 1.15 GHz) | +34.6 ps | +34.6 ps | +32.8 ps | sign-off |
| Hold slack at FF, both modes, ports included | at least +6 ps | +5.5 ps (`ring_in_data[53]`), missed (tb/pending) | +2.7 ps, missed (tb/pending) | +10.9 ps | sign-off |
| clk_core insertion at SS, memory clock pins included | at most 350 ps | 295.1 ps | 338.2 ps | 302.2 ps | `make layout-targets` |
| Static drop at peak load | at most 2.4% | 2.20% (15.4 mV, VSS), estimate | 2.21%, estimate | 1.51% (VSS; VDD 1.25%), estimate | sign-off |
| Router markers | 0 | 0 | 0 | 0 | sign-off |
| Spare cells | 1 to 2% of placed cells | 1,278 in 71 groups, 1.62% of 78,888 | 1,123 left unused (155 in use) | 1,368 in 76 groups, 1.75% of 78,267 | `make spares-report` |
| Spare flops | at least 64 | 142 | 119 left | 152 | `make spares-report` |
| Row sites within reach of a group | every site within 25 um | worst 22.33 um | - | worst 22.12 um | `make spares-report` |
| Cells added, removed, moved, resized by the ECO | 0 each | - | 0 added, 0 removed, 0 moved, 0 resized; 914 nets rerouted | - | sign-off's frozen check and goals |
| Flops behind clock gates | at least 92% | 99.39% of 20,388 | 99.40% of 20,388 | 99.39% of 20,398 | `make layout-targets` |
| SLVT share | at most 28% | 4.66% | 4.66% | 5.11% | `make layout-targets` |
| Idle standard-cell power against full load | at most 15% | 0.69% (0.363 of 52.468 mW), estimate | 0.70%, estimate | 0.73% (0.411 of 56.258 mW), estimate | `make power-targets` |
| Quarter-load total power against full load | at most 40% | 35.67% (29.964 of 84.003 mW), estimate | 35.67% (84.051 mW full load), estimate | 35.76% (32.325 of 90.397 mW), estimate | `make power-targets` |
| No control output unknown after reset | none | none, RTL and final netlist | none, patched RTL and ECO netlist | none, RTL and final netlist | `make reset-x` |
| Scan shift through every chain | every chain | 8 chains pass | 8 chains pass (23 new flops in chains 0 and 7) | 8 chains pass | `make scan-shift` |
| Placed cells | about 50,000 in the requirements | 77,610 and 1,278 spare cells | same cells | 76,899 and 1,368 spare cells | `make cells` |
| CI on a clean checkout | under 20 minutes | 15 min 27 s, 8 of 8 steps (fresh clone of 5bcf084, ECO 1's lock, design, patched bench and coverage included) | | | `.ci/run` |

### Release 1.4

ECO 1 handed off. Both columns are from run signoff-11 (runs/signoff-11.rst), the clean `make
signoff SIGNOFF_FLAGS=--record` of commit 0fb184b in a fresh clone: the 1.0625 GHz grade with
spare cells (`rsb`, the layout of release 1.3 byte for byte) and ECO 1 on its database
(`rsb_eco1`), with the project's checks in that clone. The 1.15 GHz grade keeps release 1.3's
figures (table above).

| Target | Limit | 1.0625 GHz with spares (signoff-11, rsb) | ECO 1, handed off (signoff-11, rsb_eco1) | Measured by |
|---|---|---|---|---|
| Sign-off command | SIGNOFF PASS | SIGNOFF PASS, 28 checks | SIGNOFF PASS, 29 checks | `make signoff` |
| Equivalence of the ECO's netlist with the patched RTL | proved | - | proved: sign-off pairs all 20,287 registers (equiv all proved equal to the patched synthesis; rtl 20,281 proved and no difference in 64 random runs); `make equiv GRADE=eco1` proved in two proofs | sign-off's equiv and rtl; `make equiv GRADE=eco1` |
| Cells added, removed, moved, resized by the ECO | moved and resized 0; added and removed at most the 23 renamed flops | - | 23 added, 23 removed (the renamed flops), 0 moved, 0 resized; 681 nets rerouted | sign-off's frozen check and goals |
| Setup slack, func at SS | at least +19 ps | +34.6 ps | +34.6 ps | sign-off |
| Hold slack at FF, both modes, ports included | at least +6 ps | +5.5 ps (`ring_in_data[53]`), missed (tb/pending) | +7.1 ps (`ring_in_data[55]` into `held_tag[7]`) | sign-off |
| Pins over the slew and load limits | 0 at every corner | 0 | 0 | sign-off's electrical check |
| rx port registers off the mean clock arrival at SS | at most 47 ps | 18.7 ps | 19.2 ps | sign-off's clocks check |
| Clock slew at the register clock pins at TT | at most 60 ps | 51.7 ps | 52.6 ps | sign-off's clocks check |
| clk_core insertion at SS, memory clock pins included | at most 350 ps | 295.1 ps | 339.0 ps | `make layout-targets` |
| Static drop at peak load | at most 2.4% | 2.20% (15.4 mV, VSS), estimate | 2.20% (15.4 mV, VSS), estimate | sign-off |
| Router markers | 0 | 0 | 0 | sign-off |
| Spare cells | 1 to 2% of placed cells | 1,278 in 71 groups, 1.62% of 78,888 | 177 in use, 1,101 left (119 flops) | `make spares-report` |
| Flops behind clock gates | at least 92% | 99.39% of 20,388 | 99.39% of 20,388 | `make layout-targets` |
| SLVT share | at most 28% | 4.66% | 4.66% | `make layout-targets` |
| Idle standard-cell power against full load | at most 15% | 0.69%, estimate | 0.70%, estimate | `make power-targets` |
| Quarter-load total power against full load | at most 40% | 35.67% (84.003 mW full load), estimate | 35.67% (84.031 mW full load), estimate | `make power-targets` |
| No control output unknown after reset | none | none, RTL and final netlist | none, patched RTL and ECO netlist | `make reset-x` |
| Scan shift through every chain | every chain | 8 chains pass | 8 chains pass (23 new flops in chains 0 and 7) | `make scan-shift` |
| CI on a clean checkout | under 20 minutes | 11 min 42 s, 8 of 8 steps (fresh clone of 0f65811) | | `.ci/run` |

### Release 1.5: the compact derivative

The derivative's targets against the released outline's figures (the grade with spares, run
signoff-11, `rsb`). The compact column is run signoff-12 at commit 526fbfa, whose layout is that of
trial F3 (runs/layout-1.5.rst) byte for byte.

| Target | Limit | Released outline (signoff-11, rsb) | Compact derivative (signoff-12, rsb_compact) | Measured by |
|---|---|---|---|---|
| Sign-off command | SIGNOFF PASS | SIGNOFF PASS, 28 checks | SIGNOFF PASS, 29 checks (frozen ports and pin order included) | `make signoff GRADE=compact` |
| Die area | at most 51,100 um2 | 59,409 um2 | 50,961 um2 (284.256 x 179.280 um) | sign-off's goals |
| Setup slack, func at SS | at least +19 ps | +34.6 ps | +45.8 ps | sign-off |
| Hold slack at FF, both modes, ports included | at least +6 ps | +5.5 ps (`ring_in_data[53]`), missed (tb/pending) | +8.9 ps (`u_splitter.spare_beat[410]` into `u_hb2.rdata[161]`); +9.9 ps (`ring_in_data[62]`) at the worst port | sign-off; `make integration-ports GRADE=compact` |
| clk_core insertion at SS, memory clock pins included | at most 350 ps | 295.1 ps | 282.1 ps (TT 220.6, FF 189.1) | `make layout-targets` |
| Static drop at peak load, each rail | at most 2.4% | 2.20% (VSS), estimate | 1.71% VSS (12.0 mV), 1.38% VDD, estimate | sign-off |
| Router markers | 0 | 0 | 0 | sign-off |
| Flops behind clock gates | at least 92% | 99.39% of 20,388 | 99.39% of 20,405 | `make layout-targets` |
| SLVT share | at most 28% and not above 5.88% | 4.66% | 4.83% | `make layout-targets` |
| Idle standard-cell power against full load | at most 15% | 0.69%, estimate | 0.82% (0.405 of 49.239 mW), estimate | `make power-targets` |
| Quarter-load total power against full load | at most 40% | 35.67%, estimate | 36.19% (29.232 of 80.774 mW), estimate | `make power-targets` |
| Throughput: ingress beats, doorbells per 1,000 cycles | at least 1000 and 500 | 1000.0, 501.9 | 1000.0, 501.9 | bench in sign-off |
| Scan shift through every chain | every chain | 8 chains pass | 8 chains pass | `make scan-shift` |
| No control output unknown after reset | none | none | none, patched RTL and final netlist | `make reset-x` |
| BIST on the final netlist | passes | passes | passes (sign-off's gate simulation, 24 of 24 runs) | sign-off |
| Equivalence with the patched RTL | proved, bad input fails | - | proved in 21 s; the bad input fails with a difference | `make equiv GRADE=compact` |
| QUEUE_ENABLE on the final netlist | passes | - | the idle run carries the queue_enable test in sign-off's bench and gate simulation; `make gate-queue-enable` passes, its bad input fails | sign-off; `make gate-queue-enable GRADE=compact` |
| Spare cells | 1 to 2% of placed cells, at least 64 flops, every site within 25 um | 1.62%, 142 flops, 22.33 um | 1,224 in 68 groups, 1.60% of 76,368; 136 flops; worst 21.20 um | `make spares-report` |
| Placed standard cells without spares | at most 75,000 | 77,610 | 75,144, missed (tb/pending) | `make cells` |
| Full-load standard-cell power at TT | at most 48.69 mW | 52.468 mW, estimate | 49.239 mW, estimate, missed (tb/pending) | `make power-targets` |
| Wire length | - | 1.051 m | 0.847 m | sign-off |
| Slew and load repair buffers | - | 2,649 | 1,907 | `make cells` |
| Hold buffers | - | 1,526 | 331 | `make cells` |
| Setup repair cells | - | 3,226 | 3,112 | `make cells` |
| Clock tree buffers | - | 681 | 759 | `make cells` |
| Views against the block | within 2 ps | - | every item (views-compare, 0 failures) | `make views-compare GRADE=compact` |
| CI on a clean checkout | under 20 minutes | 11 min 42 s (release 1.4) | 13 min 7 s, 9 of 9 steps, the derivative's configuration, lock and design checks among them (fresh clone of 2c1dcef) | `.ci/run` |

The floorplan changed the wire length (bank-slice pairing of the staging macros took 19% off the
global route's wire between trials F1 and F2), the slew and load buffers and the hold buffers (F1's
1,128 hold buffers before output ports came from port registers clocked before the mean arrival);
the setup repair (mostly in the scoreboard) and the clock tree buffers stayed about as they were
(runs/layout-1.5.rst).

## Open items

- The compact derivative misses two targets by a little (tb/pending): 75,144 placed cells without
  spares against at most 75,000, and 49.239 mW of standard-cell power at full load against at most
  48.69 mW. The floorplan took 2,466 cells and 3.2 mW off the released outline's figures, mostly in
  slew, load and hold buffers; the scoreboard's setup repair, the flops, the clock tree and the clock
  gates do not follow the floorplan, and the routed hold repair alone moved the count by 370 to
  500 cells between the five layouts tried (runs/layout-1.5.rst). The rows are keyed
  `release_1.5:rsb_compact_*`: sign-off reads a row keyed `rsb_compact:` as one of its own checks and
  refuses one that names no check.
- ECO 1 (release 1.4) is signed off. `make views-compare GRADE=eco1` fails two model items at
  `hw_awready` (setup at SS with 40 ps edges, -3.05 ps, and with the port drivers, -2.23 ps; the
  model optimistic), traced to the timing-model writer, which leaves out the paths through one full
  adder's CON to SN arc as on the 1.15 GHz grade (runs/views-7.rst, tb/pending). The ECO's own
  queue_enable run now also runs on ECO 1's final netlist, one four-state start without cell
  delays (`make gate-queue-enable GRADE=eco1`); its two bad inputs fail on an unknown ring output
  out of reset before the test's first QUEUE_ENABLE write, and on the register's read-back value
  from a two-state start (runs/eco-1.rst).
- Hold margin of the 1.0625 GHz grade with spares (`rsb`): +5.5 ps at FF against the +6 ps kept
  since release 1.1, on the ring port path `ring_in_data[53]` into `u_ring_node.held_tag[5]`
  (release 1.2: +11.6 ps, worst port +14.4 ps), in runs signoff-10 and signoff-11. The spare groups
  go in after global placement and change every later step's start; the flow's hold repair on its
  own extraction left this port path 0.5 ps short of the margin at sign-off. Sign-off's slack check
  passes. The database handed off, ECO 1's, meets the margin (+7.1 ps; a spare buffer in front of
  `held_tag[5]`); the grade's own layout was not built again (tb/pending).
- Placed cells: release 1.1 has 77,474 cells against the 75,000 that it aimed at. 2,640 slew and
  load repair buffers remain, most of them on long wires that the floorplan sets, and the three
  trials aimed at the rest gave more cells (runs/layout-1.1.rst, Not reached).
- Full-load standard-cell power: 51.817 mW (1.1% above release 1.0's 51.248 mW) against at most
  48.69 mW. Flops and the clock network carry about two thirds of it and the layout does not change
  them, and the long wires' buffers moved from setup repair to slew repair (doc/power.rst).
- Mutant 93 of the control draw survives: staging macro 7's read register loaded on an idle
  enable. No port or register read can show it, because every use of the read register follows a
  real read by one cycle. tb/formal/staging_read_proof.py proves by k-induction that it changes no
  output, with a late-loading register as its failing case. It rests on no datapath access in BIST
  mode, which the RTL's drain and lock rules give and the bench supports but no proof covers.
- Views: the constraints written for the views now come one file for each mode and corner, written
  with that corner alone, and `make views-compare` compares them with the project's constraints port
  group by port group. They agree in every figure on both grades (runs/views-5.rst,
  runs/views-6.rst). The 1.0625 GHz grade's comparison passes. On the 1.15 GHz grade one model item
  is over the 2 ps tolerance: `hw_awready` setup at FF with 40 ps input edges, where the model's
  setup figure is 2.65 ps below the block's, so the model is optimistic there (release 1.2 read it
  as pessimistic). The timing-model writer leaves out the block's paths through one full adder's
  output-to-output arc (CON to SN); no other of the 3,172 input figures at FF is affected
  (runs/views-6.rst, tb/pending). The views' parasitics read setup about 8.5 ps worse than
  sign-off's because the place-and-route tool's extraction gives 8.3% more capacitance; OpenROAD's
  extraction with the same script reproduces sign-off's parasitics, and the views keep the team's
  tool (runs/views-5.rst). The reset ports' bounds into registers cannot be carried by a model.
- The 1.15 GHz grade's first-failing classes were logic paths; no register, macro move or channel
  change was needed, and the grade's deepest paths close by repair with +31.1 ps. Which of the
  synthesis at the shorter period and the grid change gave the grade's smaller setup repair was not
  separated, nor whether the tree buffers' move onto the strap pairs or the tree's nine more buffers
  raised the clock tree's power by 14% against 8.2% for the clock (doc/power.rst).
- The second equivalence bad input (an AND2 made OR2 deep in the core) ends with no answer after 20
  to 39 minutes. It still fails the check but names no difference, so CI runs only the conclusive
  case.
- The protocol models are cut down: the message model runs at 2 tags, the pipeline model at 3 tags
  with one-segment packets and at 2 tags with two-segment packets (doc/protocol_models.rst).
- A clk_core stopped and restarted near a ring TIMEOUT could in theory let an abandoned register
  access take effect. The DRC deck runs on 124 of the die's 620 windows at this size, as the
  command does. The bench never exercises scan shift; the scan-shift check does that on the netlist.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the checks of every landing (also `.ci/run`): sign-off's lock, design, bench, coverage and mutant checks, the 1.15 GHz grade's, ECO 1's and the compact derivative's configuration, lock and design checks, the flow through placement, the flow's own checks, equivalence and the early sign-off |
| `make signoff` | the layout from the committed files to GDS, the whole sign-off, then the project's own checks, then the same for ECO 1 on that layout; `GRADE=fast` (on this and every goal) for the 1.15 GHz grade in build/fast, `GRADE=eco1` for ECO 1 alone in build/eco1 |
| `make eco`, `make eco-src`, `make eco-bench` | ECO 1's layout on the grade's routed database; its patched RTL and bench; the patched bench |
| `make signoff GRADE=compact` | the compact derivative: the released grade's layout (the frozen comparison's start), ECO 1's patched RTL synthesized and laid out in the compact outline in build/compact, the whole sign-off of `rsb_compact`, views, the project's checks, equivalence and the queue_enable run on the final netlist |
| `make gate-queue-enable`, `make gate-queue-enable-case` | the patched bench's queue_enable run on the final netlist of `GRADE=eco1` or `GRADE=compact`, and its bad input |
| `make equiv`, `make equiv-case` | the project's equivalence proof of the final netlist against the RTL, and its bad inputs (`GRADE=eco1`: two proofs, the patched RTL against its synthesis and the ECO's netlist against that synthesis with registers paired by name) |
| `make spares-report` | spare cells by type, their share and the reach of every row site |
| `make bench` | the testbench runs on the RTL |
| `make synth`, `make place`, `make gds` | synthesis, layout through placement, layout to GDS |
| `make checks` | the project's own checks: reset, scan shift, layout and power targets |
| `make views` | the hand-off views: database, GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC of each mode and corner |
| `make cells`, `make repair-report` | the cell count by unit and cause, and where the repair cells go by path and net class |
| `make grade-report`, `make vt-report` | setup endpoints under 17 ps by the class of their path; threshold share and leakage after each layout stage |
| `make integration`, `make power-table`, `make power-classes` | the port and pin reports of doc/integration.rst, the power table, the full-load power by cell cause |
| `make model` | the protocol models (needs the `rumur` package, outside CI) |

The sign-off command `signoff` is a tool that the project needs, installed on the build machine, and
configured in signoff/rsb.toml with the locked limits in signoff/rsb.limits.toml, for the
1.15 GHz grade in signoff/rsb_fast.toml with signoff/rsb_fast.limits.toml, and for ECO 1 in
signoff/rsb_eco1.toml with signoff/rsb_eco1.limits.toml, and for the compact derivative in
signoff/rsb_compact.toml with signoff/rsb_compact.limits.toml. ECO 1's sources are made with patch(1). The tools that run
each step, and their versions, are listed in tools/README.rst. Build results go to `build/`.
