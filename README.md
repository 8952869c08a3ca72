# Braunite-RSB: receive scatter buffer

The receive scatter buffer is one of the two receive slices of a dual-400GbE SmartNIC, built in ASAP7
at 1.0625 GHz and, as a second speed grade with its own layout, at 1.15 GHz. It takes packets from the parser as a 512-bit AXI4-Stream, keeps the first 128 bytes of
each packet in one of 64 header slots and rings a doorbell to the core cluster as soon as they land,
stages the payload in 32 KB of SRAM, and scatters it into host buffers with 512-bit AXI4 writes,
realigned to any byte address. A scoreboard collects the out-of-order write responses and sends one
128-bit completion per packet, in order within each receive queue. A register ring on its own 100 MHz
clock reaches status, counters, the drain control and a memory BIST over all 14 SRAM macros.

![Routed block, 1.0625 GHz](runs/rsb_layout.png)

The picture is the final layout of release 1.1 and of the 1.0625 GHz grade of release 1.2 (runs
signoff-6 and signoff-8): the 14 memories by name, the standard cells and the M7 to M9 supply straps,
drawn by `make flow-route-picture` and scaled by `make layout-picture`.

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

**Status: signed off, release 1.1.** One clean `make signoff SIGNOFF_FLAGS=--record` of commit
e73e814 in a fresh clone (run signoff-6) built the layout from synthesis to GDS, gave SIGNOFF PASS
with 28 checks passed and recorded runs/signoff.csv, built the hand-off views, and passed every
project check and failed every bad input as it should. tb/pending, the one list of open items, holds
the two release 1.1 targets that were missed.

**Release 1.1** is commit 11115c9, the commit that records run signoff-6. It keeps the RTL, the
testbench and the synthesis of release 1.0 and changes the layout flow at the causes of its repair
(doc/plan.rst, Repair in release 1.1, and runs/layout-1.1.rst): the scan chains follow the clock tree, inputs that miss hold get a delay cell as
their port buffer, input buffers stand at their pins, the scan enable has a planned tree, timing
repair runs on the legal placement and on extracted wires only, and power recovery follows the
tree's hold repair. `signoff run signoff/rsb.toml --release` on signoff-6's build at that commit
gave SIGNOFF PASS with 29 checks, every figure as recorded (runs/release-1.1.rst).

**Release 1.0** is commit 9cff77d (runs/release-1.0.rst). It is rebuilt by checking out that commit
in a fresh clone and running `make signoff` there. `make gds` from such a checkout gave release 1.0's
final DEF byte for byte, and sign-off's lock check passed on it (runs/release-1.1.rst). Its figures
stay in the table below.

## Targets and measured results

Release 1.0's figures are from run signoff-5 (runs/signoff-5.rst), the clean `make signoff` of commit
e097802, whose layout is release 1.0's. Release 1.1's are from run signoff-6 (runs/signoff-6.rst).
The rows under **Release 1.1** are the targets that release 1.1 added.

| Target | Limit | Release 1.0 (signoff-5) | Release 1.1 (signoff-6) | Measured by |
|---|---|---|---|---|
| Sign-off command | SIGNOFF PASS | SIGNOFF PASS, 28 checks | SIGNOFF PASS, 28 checks | `make signoff` |
| Setup, both modes, SS and FF, 5% OCV | slack at least 0 | +58.6 ps (func, SS) | +31.6 ps (func, SS) | sign-off |
| Hold, both modes, SS and FF | slack at least 0 | +11.3 ps (FF); +12.5 ps at the worst port | +11.6 ps (FF); +14.4 ps (`scan_in[6]`, FF) at the worst port | sign-off; `make integration-ports` |
| clk_core insertion delay at SS, memory clock pins included | at most 350 ps | 286.6 ps (TT 225.2, FF 195.1) | 289.0 ps (TT 228.1, FF 197.2) | `make layout-targets` |
| Flops behind clock gates | at least 92% | 99.40% of 20,246 | 99.40% of 20,246 | `make layout-targets` |
| SLVT share of standard cells | at most 28% | 5.88% | 4.65% | `make layout-targets` |
| Static IR drop at peak load | at most 2.4% (3% at 1.25 times peak) | 2.168% (15.2 mV), estimate | 2.312% (16.2 mV), estimate | sign-off |
| Idle standard-cell power against full load | at most 15% | 0.75% (0.386 of 51.248 mW), estimate | 0.71% (0.368 of 51.817 mW), estimate | `make power-targets` |
| Quarter-load total power against full load | at most 40% | 35.82% (29.655 of 82.783 mW), estimate | 35.60% (29.676 of 83.352 mW), estimate | `make power-targets` |
| Ingress throughput, 1,500-byte packets | at least 1000 beats per 1,000 cycles | 1000.0 | 1000.0 | bench `workload` in sign-off |
| Doorbell rate, 64-byte packets | at least 500 per 1,000 cycles | 501.9 | 501.9 | bench `doorbell` in sign-off |
| Doorbell after the header's last beat | at most 5 cycles | 4 | 4 | assertion in every bench run |
| Completion after the last write response | at most 6 cycles | 5 | 5 | assertion in every bench run |
| No control output unknown after reset | none | none, on the RTL and the final netlist | none, on the RTL and the final netlist | `make reset-x` |
| Scan shift through every chain | every chain | 8 chains pass | 8 chains pass | `make scan-shift` |
| BIST on the final netlist | passes | passes in sign-off's gate simulation (24 of 24 runs) | passes in sign-off's gate simulation (24 of 24 runs) | sign-off |
| Router markers | 0 | 0 | 0 | sign-off |
| Placed standard cells | about 50,000 in the requirements | 81,718 | 77,474 | `make cells` |
| **Release 1.1** | | | | |
| Hold buffers before flop data and scan inputs | at most 1,000 | 3,678 | 584 | `make cells` |
| Hold slack at FF, both modes, ports included | at least +6 ps | +11.3 ps | +11.6 ps; +14.4 ps (`scan_in[6]`, FF) at the worst port | sign-off; `make integration-ports` |
| Setup repair cells (buffers, inverter pairs, rebuilt logic) | at most 3,800 | 7,558 | 3,253 | `make cells` |
| Setup slack, func at SS, after the ECO | at least +19 ps | +58.6 ps | +31.6 ps | sign-off |
| SLVT share | not above release 1.0's | 5.88% | 4.65% | `make layout-targets` |
| Placed standard cells | at most 75,000 | 81,718 | 77,474, missed (tb/pending) | `make cells` |
| Standard-cell power at full load | at least 5% below 1.0's (48.69 mW) | 51.248 mW, estimate | 51.817 mW (+1.1%), estimate, missed (tb/pending) | `make power-targets` |
| CI on a clean checkout | under 20 minutes | 10 min 17 s | 10 min 21 s, 6 of 6 steps (fresh clone of cf26f02, whose flow is that of e73e814) | `.ci/run` |

Figures marked as estimates rest on the fakeram timing and power views, which exist at the typical
corner only. The power figures use 5 us of each bench window from steady state on the final
netlist (doc/power.rst). The placed cell count is explained by unit and by cause in doc/plan.rst
(Sizes): about 20,000 flops, where the first plan assumed 14,000, and their stores, clock gates and
repair.

The BIST runs March C- over all 14 macros. It is started and read through the register ring
(doc/interface.rst), and takes 4,488 clk_core cycles, 4.22 us at 1.0625 GHz (doc/integration.rst).

## Open items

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
- The timing models of release 1.1 agree with the block within 1.15 ps under the views' own
  constraints, with 40 ps input edges and with the project's port drivers, now that the input
  buffers stand at their pins and the models carry the pin wire's delay at each edge
  (runs/views-4.rst). `make views-compare` fails on one item: the constraints written for the views
  take their port budgets from a reference register chosen with both corners loaded, which sits 3.6
  ps early at SS, so they give the ring inputs 4.5 ps more setup at SS, and 3.7 ps less hold in the
  functional mode, than the project's constraints. The comparison of the written constraints looks
  at the whole block's worst slack only, so the functional mode hides the same difference. The
  views' own parasitics read setup about 9 ps worse than sign-off's (not investigated). The reset
  ports' bounds into registers cannot be carried by a model.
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
| `make ci` | the checks of every landing (also `.ci/run`): sign-off's lock, design, bench, coverage and mutant checks, the flow through placement, the flow's own checks, equivalence and the early sign-off |
| `make signoff` | the layout from the committed files to GDS, the whole sign-off, then the project's own checks |
| `make bench` | the testbench runs on the RTL |
| `make synth`, `make place`, `make gds` | synthesis, layout through placement, layout to GDS |
| `make checks` | the project's own checks: reset, scan shift, layout and power targets |
| `make views` | the hand-off views: database, GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC of each mode |
| `make cells`, `make repair-report` | the cell count by unit and cause, and where the repair cells go by path and net class |
| `make integration`, `make power-table`, `make power-classes` | the port and pin reports of doc/integration.rst, the power table, the full-load power by cell cause |
| `make model` | the protocol models (needs the `rumur` package, outside CI) |

The sign-off command `signoff` is a tool that the project needs, installed on the build machine, and
configured in signoff/rsb.toml with the locked limits in signoff/rsb.limits.toml. The tools that run
each step, and their versions, are listed in tools/README.rst. Build results go to `build/`.
