# Braunite-RSB: receive scatter buffer

The receive scatter buffer is one of the two receive slices of a dual-400GbE SmartNIC, built in ASAP7
at 1.0625 GHz. It takes packets from the parser as a 512-bit AXI4-Stream, keeps the first 128 bytes of
each packet in one of 64 header slots and rings a doorbell to the core cluster as soon as they land,
stages the payload in 32 KB of SRAM, and scatters it into host buffers with 512-bit AXI4 writes,
realigned to any byte address. A scoreboard collects the out-of-order write responses and sends one
128-bit completion per packet, in order within each receive queue. A register ring on its own 100 MHz
clock reaches status, counters, the drain control and a memory BIST over all 14 SRAM macros.

![Routed block](runs/rsb_layout.png)

The picture is the final layout of run signoff-5, made by `make layout-picture` from the flow's
picture of the routed layout.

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

**Status: signed off.** One clean `make signoff` of commit e097802 (run signoff-5) built the
layout from synthesis to GDS, gave SIGNOFF PASS with 28 checks passed and recorded runs/signoff.csv,
built the hand-off views, and passed every project check and failed every bad input as it should.
tb/pending, the one list of open items, is empty.

**Release 1.0** is commit 9cff77d. A second clean `make signoff` of that commit and
`signoff run signoff/rsb.toml --release` both gave SIGNOFF PASS, with every figure equal to the
table below (runs/release-1.0.rst). The open items below are weaknesses and listed misses of our own checks,
not misses of a target.

## Targets and measured results

Every figure is from run signoff-5 (runs/signoff-5.rst), the clean `make signoff` of commit
e097802, unless its row says otherwise.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off command | SIGNOFF PASS | SIGNOFF PASS, 28 checks | signoff-5 |
| Setup, both modes, SS and FF, 5% OCV | slack at least 0 | +58.6 ps (func, SS) | signoff-5 |
| Hold, both modes, SS and FF | slack at least 0 | +11.3 ps (FF); +12.5 ps at the worst port | signoff-5; `make integration` on its layout |
| clk_core insertion delay at SS, memory clock pins included | at most 350 ps | 286.6 ps (TT 225.2, FF 195.1) | `make layout-targets` in signoff-5 |
| Flops behind clock gates | at least 92% | 99.40% of 20,246 | `make layout-targets` in signoff-5 |
| SLVT share of standard cells | at most 28% | 5.88% | `make layout-targets` in signoff-5 |
| Static IR drop at peak load | at most 2.4% (3% at 1.25 times peak) | 2.168% (15.2 mV), estimate | signoff-5 |
| Idle standard-cell power against full load | at most 15% | 0.75% (0.386 of 51.248 mW), estimate | `make power-targets` in signoff-5 |
| Quarter-load total power against full load | at most 40% | 35.82% (29.655 of 82.783 mW), estimate | `make power-targets` in signoff-5 |
| Ingress throughput, 1,500-byte packets | at least 1000 beats per 1,000 cycles | 1000.0 | bench `workload` in signoff-5 |
| Doorbell rate, 64-byte packets | at least 500 per 1,000 cycles | 501.9 | bench `doorbell` in signoff-5 |
| Doorbell after the header's last beat | at most 5 cycles | 4 | assertion in every bench run, signoff-5 |
| Completion after the last write response | at most 6 cycles | 5 | assertion in every bench run, signoff-5 |
| No control output unknown after reset | none | none, on the RTL and the final netlist | `make reset-x` in signoff-5 |
| Scan shift through every chain | every chain | 8 chains pass | `make scan-shift` in signoff-5 |
| BIST on the final netlist | passes | the `bist` run passes in sign-off's gate simulation (24 of 24 runs) | signoff-5 |
| Placed standard cells | about 50,000 in the requirements; 81,718 in the corrected plan | 81,718 (65,905 from synthesis, 15,813 added by the layout) | signoff-5; `make cells` |

Figures marked as estimates rest on the fakeram timing and power views, which exist at the typical
corner only. The power figures use 5 us of each bench window from steady state on the final
netlist (doc/power.rst). The placed cell count is explained by unit and by cause in doc/plan.rst
(Sizes): about 20,000 flops, where the first plan assumed 14,000, and their stores, clock gates,
hold and setup repair.

The BIST runs March C- over all 14 macros. It is started and read through the register ring
(doc/interface.rst), and takes 4,488 clk_core cycles, 4.22 us at 1.0625 GHz (doc/integration.rst).

## Open items

- Mutant 93 of the control draw survives: staging macro 7's read register loaded on an idle
  enable. No port or register read can show it, because every use of the read register follows a
  real read by one cycle. tb/formal/staging_read_proof.py proves by k-induction that it changes no
  output, with a late-loading register as its failing case. It rests on no datapath access in BIST
  mode, which the RTL's drain and lock rules give and the bench supports but no proof covers.
- The timing models agree with the block within 1 ps under the views' own constraints, but with
  40 ps input edges their input setup is up to 3.4 ps optimistic, and the constraints written for
  the views differ from the project's by up to 2.2 ps at FF. `make views-compare` fails on these six
  items (runs/views-2.rst). The top needs 4 ps of setup margin at the block's inputs, or edges of
  20 ps or less there. The reset ports' bounds into registers cannot be carried by a model, and
  runs/views-2.rst gives what the block leaves the top.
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
| `make cells`, `make integration`, `make power-table` | the cell count by unit and cause, the port and pin reports of doc/integration.rst, the power table |
| `make model` | the protocol models (needs the `rumur` package, outside CI) |

The sign-off command `signoff` is a tool that the project needs, installed on the build machine, and
configured in signoff/rsb.toml with the locked limits in signoff/rsb.limits.toml. The tools that run
each step, and their versions, are listed in tools/README.rst. Build results go to `build/`.
