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
(`rsb_st256`). The 1.15 GHz grade keeps the released function, without ECO 1, and the released
outline. Release 1.8 mends two faults that every configuration carried, host write data that
waited for the address handshake and ready and valid outputs that stayed high for up to two edges
after a reset port fell, and lays every configuration out anew with the released pins
(runs/release-1.8.rst). Releases 1.9 and 1.10 sign those four databases off with release runs,
release 1.10's on a bench whose locked reference model binds each host write address to the packet
that fits its address, length and data (runs/release-1.10.rst). No database handed off carries
either fault.

| Released outline, 306.9 x 193.6 um: `rsb_eco1` (release 1.8) | Compact outline, 284.3 x 179.3 um: `rsb_compact` (release 1.8) | Compact outline, staging in 256x256 macros: `rsb_st256` (release 1.8) |
|---|---|---|
| ![Routed block, released outline, ECO 1](runs/rsb_eco1_layout.png) | ![Routed block, compact outline](runs/rsb_compact_layout.png) | ![Routed block, compact outline, 256x256 staging macros](runs/rsb_st256_layout.png) |

The three pictures are at the same scale (about 2.09 pixels a um), with the memories by name, drawn
by `make flow-route-picture` and scaled by `make layout-picture` with `GRADE=eco1`, `compact` or
`st256`. Spare cells are green. runs/rsb_fast_layout.png is the 1.15 GHz grade of release 1.8,
and runs/rsb_layout.png is release 1.1's layout.

doc/plan.rst describes how the block is built, doc/interface.rst specifies its ports and registers,
and doc/integration.rst is for the engineer who places it in the chip. doc/power.rst,
doc/design_review.rst and doc/protocol_models.rst cover power, the plan's review and the protocol
models. runs/ keeps the record of every run that decided something, one row each in runs/README.rst.

The RTL was frozen at commit 7512c38, and the released outline is fixed there: core 302.6 x 189.3 um
(57,266 um2, 5,603 sites by 701 rows) and die 306.9 x 193.6 um (59,409 um2), from 53% starting
utilization at 1.6:1. doc/plan.rst (RTL freeze) lists the RTL changes after the freeze with their
reasons, release 1.8's two mends among them. Functional changes leave rtl/ and tb/ without them and
are applied as patches from eco/.

## Configurations

The first four configurations below have the same 14 macros (nine `fakeram_256x128` for staging
and descriptors, four `fakeram7_64x256` for headers, one `fakeram7_128x64` for packet contexts);
`rsb_st256` has 10, its staging store in four `fakeram7_256x256` (two a bank) with the other six.
All run `clk_ring` at 100 MHz. The sign-off runs wrote their rows of runs/signoff.csv with
`--record`, so the record check counts only in the release runs (`--release`).

| Configuration | Outline | Macros | clk_core | RTL | Sign-off | Release runs | Handed off |
|---|---|---|---|---|---|---|---|
| `rsb` | released: core 302.562 x 189.270 um, die 306.882 x 193.590 um (59,409 um2) | 14 | 941.176 ps, 1.0625 GHz | released, with release 1.8's mends | laid out anew in release 1.8 as the reference of the others' frozen checks, not signed off there; signoff-11: SIGNOFF PASS, 28 checks, on release 1.4's layout | release-1.4 to release-1.7: SIGNOFF PASS, 29 | no |
| `rsb_eco1` | released; its own layout from release 1.8 on | 14 | 941.176 ps, 1.0625 GHz | ECO 1 patched in, laid out anew | release-1.8: the record run of 9 checks (`--only ... --record`); release-1.9 and release-1.10: the release runs | release-1.8 to release-1.10: SIGNOFF PASS, 30 (record 24 of 24) | released outline at 1.0625 GHz, release 1.8's database |
| `rsb_fast` | released, M8 and M9 straps at half the pitch | 14 | 869.565 ps, 1.15 GHz | released, with release 1.8's mends | release-1.9: the record run of 9 checks on release 1.8's layout, then the release run; release-1.10: the release run | release-1.9 and release-1.10: SIGNOFF PASS, 29 (record 24 of 24) | 1.15 GHz grade: release 1.8's database |
| `rsb_compact` | compact: core 279.936 x 174.960 um, die 284.256 x 179.280 um (50,961 um2, bound 51,100), ports and pin order as released | 14 | 941.176 ps, 1.0625 GHz | ECO 1 patched in, laid out anew | release-1.8: the record run of 9 checks, then a whole run with `--record`: SIGNOFF PASS, 29 checks | release-1.9 and release-1.10: SIGNOFF PASS, 30 (record 24 of 24) | compact outline, 256x128 staging macros: release 1.8's database |
| `rsb_st256` | compact, as `rsb_compact`; its own macro places | 10 | 941.176 ps, 1.0625 GHz | ECO 1 and the 256x256 staging organization patched in (eco/st256_rtl.patch), laid out anew | release-1.9: the record run of 9 checks on release 1.8's layout, then the release run; release-1.10: the release run | release-1.9 and release-1.10: SIGNOFF PASS, 30 (record 24 of 24) | compact outline, 256x256 staging macros: release 1.8's database |

A handed-off database is `6_final.odb` with its DEF, GDS and netlist in build/eco1/flow,
build/fast/flow, build/compact/flow or build/st256/flow, and its views are in build/eco1/views and
so on. Release 1.8 lays out every configuration anew from the mended RTL (runs/layout-1.8.rst):
ECO 1 is now its own layout in the released outline rather than a metal change of the grade's, and
every database keeps the released ports, pins, pin order and outline of its outline. The timing
models carry the block's paths through the full adders' output-to-output arcs, which the model
writer leaves out, and are nowhere optimistic against the block at a table index. doc/integration.rst
gives what the chip sees of each database.

## Targets

Estimates rest on the fakeram timing and power views, which exist at the typical corner only, and
power uses 5 us of each bench window from steady state on the final netlist (doc/power.rst). Every
figure below is of release 1.8's layouts: sign-off's from the release runs of release 1.10
(runs/release-1.10.rst), the views' from `make views-compare` in release 1.9, the others from the
project's checks on the same layouts in release 1.8 (runs/release-1.8.rst). Each earlier release's
own table is kept in runs/release-1.2.rst to runs/release-1.5.rst.

| Target | Limit | `rsb_eco1` | `rsb_fast` | `rsb_compact` | `rsb_st256` | Measured by |
|---|---|---|---|---|---|---|
| Die area | at most 51,100 um2 in the compact outline | 59,409 um2, released outline | 59,409 um2 | 50,961 um2 | 50,961 um2 | sign-off's goals |
| Setup slack, func at SS | at least +19 ps (+17 ps at 1.15 GHz) | +39.2 ps | +31.9 ps | +31.9 ps | +29.0 ps | sign-off |
| Hold slack at FF, both modes, ports included | at least +6 ps | +11.6 ps | +10.5 ps | +10.6 ps | +11.8 ps | sign-off |
| rx port registers off the mean clock arrival at SS; clock slew at TT | at most 47 ps (43.5 ps at 1.15 GHz); at most 60 ps | 23.6 ps; 32.9 ps | 20.5 ps; 45.2 ps | 18.9 ps; 41.2 ps | 25.4 ps; 25.1 ps | sign-off's clocks check |
| Pins over the slew and load limits; router markers | 0 at every corner; 0 | 0; 0 | 0; 0 | 0; 0 | 0; 0 | sign-off |
| clk_core insertion at SS, memory clock pins included | at most 350 ps | 284.2 ps | 302.2 ps | 302.1 ps | 299.5 ps | `make layout-targets` |
| Static drop at peak load, each rail | at most 2.4% | 2.07% VSS, 1.49% VDD, estimate | 1.79% VSS, 1.29% VDD, estimate | 1.18% VSS, 0.88% VDD, estimate | 1.24% VSS, 0.98% VDD, estimate | sign-off |
| Flops behind clock gates; SLVT share of standard cells | at least 92%; at most 28%, and 5.88% at 1.0625 GHz | 99.40%; 6.80%, over the 5.88% | 99.40%; 7.51% | 99.39%; 6.96%, over the 5.88% | 99.39%; 7.04%, over the 5.88% | `make layout-targets` |
| Idle standard-cell power; quarter-load total power; each against full load | at most 15%; at most 40% | 0.86%; 33.69%, estimates | 0.80%; 33.58%, estimates | 0.91%; 33.81%, estimates | 1.03%; 33.95%, estimates | `make power-targets` |
| Full-load standard-cell power at TT | at most 48.69 mW, not set at 1.15 GHz | 45.730 mW, estimate | 50.646 mW, estimate | 43.830 mW, estimate | 42.234 mW, estimate | `make power-targets` |
| Placed standard cells without spares | at most 75,000, not set at 1.15 GHz | 68,537 | 68,938 | 67,630 | 67,469 | `make cells` |
| Hold buffers at flop data and scan inputs; setup repair cells | at most 1,000; at most 3,800 | 183; 2,411 | 265; 2,550 | 709; 1,909 | 570; 1,863 | `make cells` |
| Spare cells | 1 to 2% of placed cells, at least 64 flops, every row site within 25 um | 1.86%, 144 flops, 21.60 um | 1.97%, 154 flops, 21.11 um | 1.60%, 122 flops, 22.24 um | 1.63%, 124 flops, 21.63 um | `make spares-report` |
| Ingress beats and doorbells per 1,000 cycles | at least 1000 and 500 | 1000.0, 501.9 | 1000.0, 501.9 | 1000.0, 501.9 | 1000.0, 501.9 | bench in sign-off |
| Control outputs unknown after reset; scan shift | none; every chain | none, 8 chains | none, 8 chains | none, 8 chains | none, 8 chains | `make reset-x`, `make scan-shift` |
| BIST on the final netlist | passes | passes | passes | passes | passes | sign-off's gate simulation |
| Equivalence of the final netlist with the RTL | proved | proved (sign-off); `make equiv` proved | proved (sign-off) | proved (sign-off); `make equiv` proved | proved (sign-off); `make equiv` proved | sign-off; `make equiv` |
| QUEUE_ENABLE run on the final netlist | passes, bad input fails | passes, bad input fails | - | passes, bad input fails | passes, bad input fails | `make gate-queue-enable` |
| Views against the block | within 2 ps; the timing models nowhere optimistic at a table index | every item; nothing to correct | every item; nothing to correct | every item; nothing to correct | every item; nothing to correct | `make views-compare` |

CI (`.ci/run`) must pass on a clean checkout in under 20 minutes. On a fresh clone of 2219de4,
release 1.10's records, with an empty HOME, it passed 10 of 10 steps in 9 min 28 s alone (and on
55db5a5, the commit of the release runs, in 14 min 18 s beside a sign-off run), the
configurations' lock and design checks, the bench, coverage and mutants, the flow through
placement, equivalence and the early sign-off among them (runs/release-1.10.rst). The timing
models' correction and its bad inputs need a routed database, so they run in `make signoff`, not
in CI.

## Open items

The rows of tb/pending, each a key and its reason:

- `release_1.3:hold_margin_base`: `rsb` had +5.5 ps of hold at FF from `ring_in_data[53]`, under
  the +6 ps margin (runs/signoff-10.rst); laid out anew in release 1.8 it reads +11.3 ps on our
  extraction and was not signed off there.
- `release_1.8:slvt_share`: the SLVT share of the standard cells is 6.80% to 7.04% at 1.0625 GHz,
  over the 5.88% kept since release 1.0 though within the specification's 28%
  (runs/release-1.8.rst).

The rows are keyed `release_1.N:` because sign-off reads a row keyed with a configuration's name
as one of its own checks (runs/release-1.5.rst). Release 1.5's two rows on the compact derivative
are removed: in release 1.8 it has 67,630 placed cells and 43.830 mW at full load, and `rsb_eco1`
meets both targets too (68,537 cells, 45.730 mW). `rsb_st256`'s setup repair, over the 3,800 cells
in release 1.6 (4,422), is 1,863 cells in release 1.8.

Other open items:

- The data of a host write waits for an earlier burst's address handshake while the addresses of
  the two bursts before it both wait, since the address slice holds two. A slave that takes a
  burst's data and then waits for a later burst's data before it accepts that burst's address can
  stall the block; AXI4 (A3.3.1) gives a slave no such dependency, and no master with a finite
  number of write IDs could serve it (doc/design_review.rst, Write data before its address).
- The bench's locked monitor accepts a burst's data no earlier than its address, so its host slave
  never takes data ahead of the address.
- At 941.176 ps the stress run at seed 540 meets a packet that ends with the no-buffer status
  while the descriptor pushed after it goes to the next packet of its queue; at `rsb_fast`'s
  869.565 ps it does not, since that grade's description differs from design.json only in the
  period. The grade's RTL is `rsb`'s (runs/release-1.10.rst).
- The reset run presents transfers on every port as each reset port falls in functional mode, but
  no transfer is presented during a test-mode reset, and its output check samples every 50 ps
  between the clock edges.

- Mutant 93 survives. tb/formal/staging_read_proof.py proves that it changes no output, resting on
  no datapath access in BIST mode, which no proof covers (runs/signoff-5.rst).
- The second equivalence bad input ends with no answer after 20 to 39 minutes, so CI runs only the
  conclusive case (tools/README.rst).
- ECO 1's queue_enable run on the netlist is one four-state start without cell delays, and its bad
  input fails on an unknown ring output before its first QUEUE_ENABLE write (runs/eco-1.rst,
  runs/signoff-14.rst).
- The protocol models are cut down to 2 or 3 tags (doc/protocol_models.rst).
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
  0.05 ps of optimism (the writer's rounding), and its bad inputs need a routed database with a
  moved figure, so CI does not run them and on release 1.8's layouts, where the stage moves no
  figure, no sign-off does (runs/views-8.rst, runs/release-1.8.rst).

runs/release-1.5.rst keeps these items as the README gave them at release 1.5, with their reasons.

## Building and signing off

| Command | What it does |
|---|---|
| `make ci` | the checks of every landing (also `.ci/run`): sign-off's lock, design, bench, coverage and mutants, each configuration's description, the flow through placement and its checks, equivalence, the early sign-off |
| `make signoff` | `rsb` from the committed files to GDS, its whole sign-off, views, the project's checks and bad inputs |
| `make signoff GRADE=eco1`, `fast`, `compact` or `st256` | one configuration alone in its build folder (eco1, compact and st256 first build the released layout, which their frozen check compares with) |
| `make eco`, `make eco-src`, `make eco-bench` | ECO 1's layout from its patched RTL, its patched RTL and bench, the patched bench |
| `make synth`, `make place`, `make gds` | synthesis, layout through placement, layout to GDS |
| `make bench`, `make checks` | the testbench on the RTL; the project's reset, scan shift, layout and power checks |
| `make equiv`, `make equiv-case` | the equivalence proof of the final netlist against the RTL, and its bad inputs |
| `make gate-queue-enable`, `make gate-queue-enable-case` | the patched bench's queue_enable run on the final netlist of eco1, compact or st256, and its bad input |
| `make bist-map-case GRADE=st256` | the bist run on the final netlist with two staging memories' BIST error bits swapped, which must fail |
| `make views`, `make views-compare`, `make views-compare-arcs-case` | the hand-off views (doc/integration.rst, Hand-off views), their timing models corrected for the writer's left-out arcs (runs/views-8.rst), their comparison with the block, and the correction's two bad inputs |
| `make cells`, `make repair-report`, `make spares-report`, `make grade-report`, `make vt-report`, `make integration`, `make power-table`, `make power-classes`, `make power-liberty`, `make hold-classes` | reports on a finished layout: cells by cause, repair by path and net class, spare cells, setup endpoints under 17 ps by class, thresholds by stage, the ports and pins of doc/integration.rst, power, the memories' power by the kit's views, hold of the tree stage's estimate against the routed extraction by path class |
| `make model` | the protocol models (needs the `rumur` package, outside CI) |

Every goal takes `GRADE`, and no configuration's build touches another's. ECO 1 and the compact
derivatives build the 1.0625 GHz grade's layout first.
The constraints (constraints/rsb.sdc) and the flow's settings take the grade from `RSB_GRADE`, and
the settings take the outline from `RSB_OUTLINE` (flow/settings.tcl, Outline), both set by the
Makefile. scripts/grade_design.py and scripts/eco_design.py write designs/rsb_fast.json,
designs/rsb_compact.json and designs/rsb_st256.json from design.json. ECO 1's patches
(eco/rtl.patch, eco/tb.patch, and eco/compact_tb.patch for the derivatives) are applied to copies in
build/eco1/src, build/compact/src or build/st256/src, the last with eco/st256_rtl.patch and
eco/st256_tb.patch on top (the staging store in four 256x256 macros, and its bench's BIST faults).
flow/eco1.tcl and eco/eco1_gates.tcl, which mapped ECO 1's added logic onto spare cells of the
grade's routed database up to release 1.7, are kept but no longer built, with their equivalence bad
input tests/cases/equiv_eco1_write_strobe.tcl: they run at commit a9e67a9 (`make eco`, `make
equiv-case GRADE=eco1`), on that commit's database.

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
| 1.8 | 55769dc | layout-1.8, release-1.8 | host write data that no longer waits for the address handshake and ready and valid outputs that fall with their reset port, every configuration laid out anew with the released pins and ECO 1 as its own layout; `rsb_eco1` released, `rsb_compact` signed off, `rsb_fast` and `rsb_st256` laid out and checked but not signed off |
| 1.9 | 7708df9 | release-1.9 | release 1.8's four databases signed off with release runs, `rsb_fast` and `rsb_st256` for the first time, on a bench whose reference model no longer drops a packet that the writer still serves and whose stress run meets a host slave that raises `hw_awready` only beside `hw_wvalid`; GDS without dates |
| 1.10 | 2219de4 | release-1.10 | release 1.8's four databases signed off again with release runs at 55db5a5, on that commit's bench: the corrected locked reference model, which binds each host write address to the packet that fits its address, length and data, and the stress run at seed 540, which meets a packet answered with the no-buffer status whose queue's next descriptor goes to the next packet |
