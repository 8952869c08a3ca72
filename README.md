# Braunite-RSB: receive scatter buffer

The receive scatter buffer is one of the two receive slices of a dual-400GbE SmartNIC, built in
ASAP7 and hardened flat as one block, `rsb`. It takes packets from the parser as a 512-bit
AXI4-Stream, keeps the first 128 bytes of each packet in one of 64 header slots and rings a doorbell
to the core cluster as soon as they land, stages the payload in 32 KB of SRAM, and scatters it into
host buffers with 512-bit AXI4 writes, realigned to any byte address. A scoreboard collects the
out-of-order write responses and sends one 128-bit completion per packet, in order within each
receive queue. A register ring on its own 100 MHz clock reaches status, counters, the drain control
and a memory BIST over all its SRAM macros (14, or 10 where the staging store is four 256x256
macros).

Four databases are handed off. At 1.0625 GHz the block carries ECO 1, which adds the receive queue
enable register `QUEUE_ENABLE`, and comes both in the released outline and in a compact outline 14%
smaller; in the compact outline it comes with either staging store, eight 256x128 macros
(`rsb_compact`) or four 256x256 macros for a chip whose memory compiler offers that macro
(`rsb_st256`). The 1.15 GHz grade keeps the released RTL and outline.

| Released outline, 306.9 x 193.6 um: `rsb_eco1` (signoff-11) | Compact outline, 284.3 x 179.3 um: `rsb_compact` (signoff-12) | Compact outline, staging in 256x256 macros: `rsb_st256` (signoff-13) |
|---|---|---|
| ![Routed block, released outline, ECO 1](runs/rsb_eco1_layout.png) | ![Routed block, compact outline](runs/rsb_compact_layout.png) | ![Routed block, compact outline, 256x256 staging macros](runs/rsb_st256_layout.png) |

The three pictures are at the same scale (about 2.09 pixels a um), with the memories by name, drawn
by `make flow-route-picture` and scaled by `make layout-picture` with `GRADE=eco1`, `compact` or
`st256`. Unused spare cells are green, and the 177 that ECO 1 uses are magenta.
runs/rsb_fast_layout.png is the 1.15 GHz grade as laid out in release 1.2 (signoff-7), before it
took spare cells, and runs/rsb_layout.png is release 1.1's layout.

doc/plan.rst describes how the block is built, doc/interface.rst specifies its ports and registers,
and doc/integration.rst is for the engineer who places it in the chip. doc/power.rst,
doc/design_review.rst and doc/protocol_models.rst cover power, the plan's review and the protocol
models. runs/ keeps the record of every run that decided something, one row each in runs/README.rst.

The RTL was frozen at commit 7512c38, and the released outline is fixed there: core 302.6 x 189.3 um
(57,266 um2, 5,603 sites by 701 rows) and die 306.9 x 193.6 um (59,409 um2), from 53% starting
utilization at 1.6:1. doc/plan.rst lists the RTL changes after the freeze with their reasons. Later
functional changes leave rtl/ and tb/ as released and are applied as patches from eco/.

## Configurations

The first four configurations below have the same 14 macros (nine `fakeram_256x128` for staging
and descriptors, four `fakeram7_64x256` for headers, one `fakeram7_128x64` for packet contexts);
`rsb_st256` has 10, its staging store in four `fakeram7_256x256` (two a bank) with the other six.
All run `clk_ring` at 100 MHz. The sign-off runs wrote their rows of runs/signoff.csv with
`--record`, so the record check counts only in the release runs (`--release`).

| Configuration | Outline | Macros | clk_core | RTL | Sign-off | Release runs | Handed off |
|---|---|---|---|---|---|---|---|
| `rsb` | released: core 302.562 x 189.270 um, die 306.882 x 193.590 um (59,409 um2) | 14 | 941.176 ps, 1.0625 GHz | released | signoff-11: SIGNOFF PASS, 28 checks | release-1.4 to release-1.7: SIGNOFF PASS, 29 | no, superseded by `rsb_eco1` on the same layout |
| `rsb_eco1` | released, metal-only change of `rsb` | 14 | 941.176 ps, 1.0625 GHz | ECO 1 patched in | signoff-11, and signoff-14 on the same layout: SIGNOFF PASS, 29 checks | release-1.4 to release-1.7: SIGNOFF PASS, 30 | released outline at 1.0625 GHz |
| `rsb_fast` | released, M8 and M9 straps at half the pitch | 14 | 869.565 ps, 1.15 GHz | released | signoff-9: SIGNOFF PASS, 28 checks | release-1.3, release-1.4, release-1.7: SIGNOFF PASS, 29 | 1.15 GHz grade (release 1.3's database) |
| `rsb_compact` | compact: core 279.936 x 174.960 um, die 284.256 x 179.280 um (50,961 um2, bound 51,100), ports and pin order as released | 14 | 941.176 ps, 1.0625 GHz | ECO 1 patched in, laid out anew | signoff-12: SIGNOFF PASS, 29 checks | release-1.5, release-1.6, release-1.7: SIGNOFF PASS, 30 | compact outline, 256x128 staging macros |
| `rsb_st256` | compact, as `rsb_compact`; its own macro places | 10 | 941.176 ps, 1.0625 GHz | ECO 1 and the 256x256 staging organization patched in (eco/st256_rtl.patch), laid out anew | signoff-13: SIGNOFF PASS, 29 checks | release-1.6, release-1.7: SIGNOFF PASS, 30 | compact outline, 256x256 staging macros |

A handed-off database is `6_final.odb` with its DEF, GDS and netlist in build/eco1/flow,
build/fast/flow, build/compact/flow or build/st256/flow, and its views are in build/eco1/views and
so on. Release 1.7 changes no layout: after its change to the views, fresh clones with empty build
folders rebuilt the final DEFs of `rsb`, `rsb_eco1`, `rsb_fast`, `rsb_compact` and `rsb_st256` byte
for byte (runs/release-1.7.rst). Its timing models carry the block's paths through the full adders'
output-to-output arcs, which the model writer leaves out, and are nowhere optimistic against the
block at a table index (runs/views-8.rst). doc/integration.rst gives what the chip sees of each
database.

## Targets

Estimates rest on the fakeram timing and power views, which exist at the typical corner only, and
power uses 5 us of each bench window from steady state on the final netlist (doc/power.rst). Each
release's own table, with `rsb` and the earlier layouts, is kept in runs/release-1.2.rst to
runs/release-1.5.rst.

| Target | Limit | `rsb_eco1` | `rsb_fast` | `rsb_compact` | `rsb_st256` | Measured by |
|---|---|---|---|---|---|---|
| Die area | at most 51,100 um2 in the compact outline | 59,409 um2, released outline (signoff-11) | 59,409 um2 (signoff-9) | 50,961 um2 (signoff-12) | 50,961 um2 (signoff-13) | sign-off's goals |
| Setup slack, func at SS | at least +19 ps (+17 ps at 1.15 GHz) | +34.6 ps (signoff-11) | +32.8 ps (signoff-9) | +45.8 ps (signoff-12) | +32.4 ps (signoff-13) | sign-off |
| Hold slack at FF, both modes, ports included | at least +6 ps | +7.1 ps (signoff-11) | +10.9 ps (signoff-9) | +8.9 ps (signoff-12) | +10.6 ps (signoff-13) | sign-off |
| rx port registers off the mean clock arrival at SS; clock slew at TT | at most 47 ps; at most 60 ps | 19.2 ps; 52.6 ps (signoff-14) | 21.5 ps (its limit 43.5 ps at 1.15 GHz); 38.7 ps, on release 1.3's database (release-1.7) | 19.2 ps; 29.0 ps (signoff-12) | 17.7 ps; 31.3 ps (signoff-13) | sign-off's clocks check |
| Pins over the slew and load limits; router markers | 0 at every corner; 0 | 0; 0 (signoff-11) | 0; 0 (signoff-9) | 0; 0 (signoff-12) | 0; 0 (signoff-13) | sign-off |
| clk_core insertion at SS, memory clock pins included | at most 350 ps | 339.0 ps (signoff-11) | 302.2 ps (signoff-9) | 282.1 ps (signoff-12) | 280.6 ps (signoff-13) | `make layout-targets` |
| Static drop at peak load, each rail | at most 2.4% | 2.20% VSS, VDD 10.8 mV, estimate (signoff-11) | 1.51% VSS, 1.25% VDD, estimate (signoff-9) | 1.71% VSS, 1.38% VDD, estimate (signoff-12) | 1.77% VSS, 1.36% VDD, estimate, each staging macro at 8.0 mW (signoff-13) | sign-off |
| Flops behind clock gates; SLVT share of standard cells | at least 92%; at most 28%, and 5.88% at 1.0625 GHz | 99.39%; 4.66% (signoff-11) | 99.39%; 5.11% (signoff-9) | 99.39%; 4.83% (signoff-12) | 99.39%; 4.53% (signoff-13) | `make layout-targets` |
| Idle standard-cell power; quarter-load total power; each against full load | at most 15%; at most 40% | 0.70%; 35.67%, estimates (signoff-11) | 0.73%; 35.76%, estimates (signoff-9) | 0.82%; 36.19%, estimates (signoff-12) | 0.78%; 36.13%, estimates (signoff-13) | `make power-targets` |
| Full-load standard-cell power at TT | at most 48.69 mW, not set at 1.15 GHz | 52.496 mW, estimate, missed (signoff-14); `rsb` 52.468 mW (signoff-10) | 56.258 mW, estimate (signoff-9) | 49.239 mW, estimate, missed (signoff-12) | 47.616 mW, estimate (signoff-13); also at most 49.239 mW, the compact derivative's | `make power-targets` |
| Placed standard cells without spares | at most 75,000, not set at 1.15 GHz | 77,610 as in `rsb`, missed (signoff-10) | 76,899 (signoff-9) | 75,144, missed (signoff-12) | 74,899 (signoff-13); also at most 75,144, the compact derivative's | `make cells` |
| Hold buffers at flop data and scan inputs; setup repair cells | at most 1,000; at most 3,800 | 448; 3,226 as in `rsb` (signoff-10) | 230; 2,826 (signoff-9) | 331 hold buffers in all; 3,112 (signoff-12) | 571 hold buffers in all, 173 at or before flop data and scan inputs; 4,422, over the 3,800 (signoff-13) | `make cells` |
| Spare cells | 1 to 2% of placed cells, at least 64 flops, every row site within 25 um | 177 used, 1,101 left (119 flops), 22.33 um (signoff-11) | 1.75%, 152 flops, 22.12 um (signoff-9) | 1.60%, 136 flops, 21.20 um (signoff-12) | 1.61%, 136 flops, 20.55 um (signoff-13) | `make spares-report` |
| Cells changed by the ECO | none moved or resized, at most the 23 renamed flops added and removed | 23 added and removed, 0 moved or resized (signoff-11) | - | - | - | sign-off's goals |
| Ingress beats and doorbells per 1,000 cycles | at least 1000 and 500 | 1000.0, 501.9 (signoff-11) | 1000.0, 501.9 (signoff-9) | 1000.0, 501.9 (signoff-12) | 1000.0, 501.9 (signoff-13) | bench in sign-off |
| Control outputs unknown after reset; scan shift | none; every chain | none, 8 chains (signoff-11) | none, 8 chains (signoff-9) | none, 8 chains (signoff-12) | none, 8 chains (signoff-13) | `make reset-x`, `make scan-shift` |
| BIST on the final netlist | passes | passes (signoff-11) | passes (signoff-9) | passes (signoff-12) | passes over the 10 memories, a stuck bit in each staging memory; its numbering's bad input fails (signoff-13) | sign-off's gate simulation |
| Equivalence of the final netlist with the RTL | proved | proved, 20,287 registers paired (signoff-11) | proved (signoff-9) | proved (signoff-12) | proved (signoff-13) | sign-off; `make equiv` |
| QUEUE_ENABLE run on the final netlist | passes, bad input fails | passes, bad input fails, in a whole `make signoff GRADE=eco1` (signoff-14) | - | passes, bad input fails (signoff-12) | passes, bad input fails (signoff-13) | `make gate-queue-enable` |
| Views against the block | within 2 ps; the timing models nowhere optimistic at a table index | every item; the corrected tables within 0.01 ps at every index (signoff-14) | every item, release 1.3's database compared for the first time (views-8) | every item, nothing to correct (views-8) | every item (views-8) | `make views-compare` |

CI (`.ci/run`) must pass on a clean checkout in under 20 minutes. On a fresh clone of ede315b
(release 1.7) it passed 10 of 10 steps in 15 min 12 s beside a release run, and on one of 00b00f9
in 10 min 45 s, the derivatives' configuration, lock and design checks among them
(runs/release-1.7.rst). The timing models'
correction and its bad inputs need a routed database, so they run in `make signoff`, not in CI.

## Open items

The rows of tb/pending, each a key and its reason:

- `release_1.3:hold_margin_base`: `rsb` has +5.5 ps of hold at FF from `ring_in_data[53]`, under the
  +6 ps margin that `rsb_eco1` meets (runs/signoff-10.rst).
- `release_1.5:rsb_compact_placed_cells`: the compact derivative has 75,144 placed cells against
  75,000 (runs/layout-1.5.rst).
- `release_1.5:rsb_compact_full_load_power`: its full-load standard-cell power is 49.239 mW against
  48.69 mW (runs/layout-1.5.rst).

The compact rows are keyed `release_1.5:` because sign-off reads a row keyed `rsb_compact:` as one
of its own checks (runs/release-1.5.rst). Release 1.1's two rows (75,000 placed cells and 48.69 mW
at full load) are removed, since `rsb_st256` meets both (74,899 cells and 47.616 mW in
signoff-13); the released grade's own figures stay as given in the targets above
(runs/release-1.6.rst).

Other open items:

- `rsb_st256` takes 4,422 setup repair cells, over the 3,800 that release 1.1 set for the released
  grade (compact: 3,112): after the tree, the enables of the DMA writer's inferred clock gates miss
  by up to 84 ps, where the compact derivative's worst miss was 47 ps; the regions under and beside
  its north pins stay 12 and 24 points off the core's mean fill at placement (runs/layout-1.6.rst).

- Mutant 93 survives. tb/formal/staging_read_proof.py proves that it changes no output, resting on
  no datapath access in BIST mode, which no proof covers (runs/signoff-5.rst).
- The second equivalence bad input ends with no answer after 20 to 39 minutes, so CI runs only the
  conclusive case (tools/README.rst).
- ECO 1's queue_enable run on the netlist is one four-state start without cell delays, and its bad
  input fails on an unknown ring output before its first QUEUE_ENABLE write (runs/eco-1.rst,
  runs/signoff-14.rst).
- The protocol models are cut down to 2 or 3 tags (doc/protocol_models.rst).
- A clk_core stopped and restarted near a ring TIMEOUT could in theory let an abandoned register
  access take effect (runs/release-1.5.rst).
- The DRC deck runs on a share of the die's windows, as the command does: 124 of the released die's
  620 (runs/signoff-5.rst), 105 of the compact die's 522 (runs/signoff-13.rst).
- The bench never exercises scan shift, which the scan-shift check does on the netlist
  (runs/release-1.5.rst).
- Two causes on the 1.15 GHz grade were not separated: what gave its smaller setup repair, and what
  raised its clock tree power by 14% (doc/plan.rst, What the grade costs, and doc/power.rst).
- The views' parasitics read setup about 8.5 ps worse than sign-off's (runs/views-5.rst), and a
  timing model cannot carry the reset ports' bounds (doc/integration.rst, Open items).
- The timing models' correction covers input tables: it stops if an output lies behind an arc
  between two outputs of a cell (none does in the four databases), its index comparison allows
  0.05 ps of optimism (the writer's rounding), and its bad inputs need a routed database, so CI does
  not run them (runs/views-8.rst).

runs/release-1.5.rst keeps these items as the README gave them at release 1.5, with their reasons.

## Building and signing off

| Command | What it does |
|---|---|
| `make ci` | the checks of every landing (also `.ci/run`): sign-off's lock, design, bench, coverage and mutants, each configuration's description, the flow through placement and its checks, equivalence, the early sign-off |
| `make signoff` | `rsb` from the committed files to GDS, its whole sign-off, views, the project's checks and bad inputs, then the same for `rsb_eco1` on that layout |
| `make signoff GRADE=eco1`, `fast`, `compact` or `st256` | one configuration alone in its build folder (compact and st256 first build the released layout, which their frozen check compares with) |
| `make eco`, `make eco-src`, `make eco-bench` | ECO 1's layout on the grade's routed database, its patched RTL and bench, the patched bench |
| `make synth`, `make place`, `make gds` | synthesis, layout through placement, layout to GDS |
| `make bench`, `make checks` | the testbench on the RTL; the project's reset, scan shift, layout and power checks |
| `make equiv`, `make equiv-case` | the equivalence proof of the final netlist against the RTL, and its bad inputs (two proofs for eco1, through the patched synthesis) |
| `make gate-queue-enable`, `make gate-queue-enable-case` | the patched bench's queue_enable run on the final netlist of eco1, compact or st256, and its bad input |
| `make bist-map-case GRADE=st256` | the bist run on the final netlist with two staging memories' BIST error bits swapped, which must fail |
| `make views`, `make views-compare`, `make views-compare-arcs-case` | the hand-off views (doc/integration.rst, Hand-off views), their timing models corrected for the writer's left-out arcs (runs/views-8.rst), their comparison with the block, and the correction's two bad inputs |
| `make cells`, `make repair-report`, `make spares-report`, `make grade-report`, `make vt-report`, `make integration`, `make power-table`, `make power-classes`, `make power-liberty`, `make hold-classes` | reports on a finished layout: cells by cause, repair by path and net class, spare cells, setup endpoints under 17 ps by class, thresholds by stage, the ports and pins of doc/integration.rst, power, the memories' power by the kit's views, hold of the tree stage's estimate against the routed extraction by path class |
| `make model` | the protocol models (needs the `rumur` package, outside CI) |

Every goal takes `GRADE`, and no configuration's build touches another's. ECO 1 starts from the
1.0625 GHz grade's routed database, and the compact derivatives build that grade's layout first.
The constraints (constraints/rsb.sdc) and the flow's settings take the grade from `RSB_GRADE`, and
the settings take the outline from `RSB_OUTLINE` (flow/settings.tcl, Outline), both set by the
Makefile. scripts/grade_design.py and scripts/eco_design.py write designs/rsb_fast.json,
designs/rsb_compact.json and designs/rsb_st256.json from design.json. ECO 1's patches
(eco/rtl.patch, eco/tb.patch, and eco/compact_tb.patch for the derivatives) are applied to copies in
build/eco1/src, build/compact/src or build/st256/src, the last with eco/st256_rtl.patch and
eco/st256_tb.patch on top (the staging store in four 256x256 macros, and its bench's BIST faults),
and flow/eco1.tcl maps ECO 1's added logic onto spare cells of the routed database.

The sign-off command `signoff` is a tool that the project needs, installed on the build machine.
Each configuration has its own signoff/NAME.toml with locked limits in signoff/NAME.limits.toml, and
a release run is `signoff run signoff/NAME.toml --release` on a finished build. ECO 1's sources are
made with patch(1). tools/README.rst lists the tools that run every other step, with their versions.

## Release history

A release is the commit that records its sign-off runs in runs/signoff.csv. runs/release-N.rst
holds its release runs, and its status and targets as the README gave them.

| Release | Commit | Runs | What it added |
|---|---|---|---|
| 1.0 | 9cff77d | signoff-5, release-1.0 | the block at 1.0625 GHz, rebuilt by `make signoff` in a fresh clone of 9cff77d |
| 1.1 | 11115c9 | signoff-6, release-1.1 | the layout flow changed at the causes of its repair (doc/plan.rst, Repair in release 1.1) |
| 1.2 | 81a12f3 | signoff-7, signoff-8, release-1.2 | the 1.15 GHz grade, and views with constraints for each mode and corner |
| 1.3 | 3d150cd, the commit that added eco-1's rows to runs/signoff.csv beside signoff-9's and signoff-10's (release runs at ea9bbf5, its parent, and 5bcf084) | signoff-9, signoff-10, eco-1, release-1.3 | spare cells in both grades, and ECO 1's first mapping, which failed sign-off |
| 1.4 | e9cf0a4 | signoff-11, release-1.4 | ECO 1 signed off in metal alone and handed off |
| 1.5 | 4c086ad | signoff-12, release-1.5 | the compact derivative |
| 1.6 | 4daeb57 | signoff-13, release-1.6 | the compact derivative with its staging store in four 256x256 macros (`rsb_st256`), and this README as a hand-off document |
| 1.7 | ede315b | signoff-14, views-8, release-1.7 | timing models that carry the block's paths through arcs between two outputs of a cell, compared with the block at every table index; the views of every handed-off database compared; the figures missing from the record measured |
