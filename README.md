# Braunite-RSB: receive scatter buffer

The receive scatter buffer is one of the two receive slices of a dual-400GbE SmartNIC, built in ASAP7
at 1.0625 GHz. It takes packets from the parser as a 512-bit AXI4-Stream, keeps the first 128 bytes of
each packet in one of 64 header slots and rings a doorbell to the core cluster as soon as they land,
stages the payload in 32 KB of SRAM, and scatters it into host buffers with 512-bit AXI4 writes,
realigned to any byte address. A scoreboard collects the out-of-order write responses and sends one
128-bit completion per packet, in order within each receive queue. A register ring on its own 100 MHz
clock reaches status, counters, the drain control and a memory BIST over all 14 SRAM macros.

![Routed block](runs/rsb_layout.png)

The picture is made by `make layout-picture` from the flow's picture of the routed layout.

The block is hardened flat as one level, `rsb`. doc/plan.rst describes how it is built (units,
pipelines, floorplan, clocks, power), doc/interface.rst specifies its ports and registers,
doc/design_review.rst lists the faults found in the plan and the test or run that covers each, and
doc/protocol_models.rst describes the protocol models. runs/ keeps the record of every run that
decided something.

**RTL freeze** is at commit 7512c38. The core is 302.6 x 189.3 um (57,282 um2) and the die
306.9 x 193.6 um (59,409 um2), from 53% starting utilization at 1.6:1.

**Status: not signed off.** The sign-off command gave SIGNOFF PASS on the routed layout (run
signoff-3), but the project's own four-state reset check fails, and the placed cell count is far
above the plan. Both are listed in signoff/pending.

## Targets and measured results

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Sign-off command | SIGNOFF PASS | SIGNOFF PASS, 28 checks | signoff-3 | bf96e0c |
| Setup, both modes, SS and FF, 5% OCV | slack at least 0 | +19.5 ps | signoff-3 | bf96e0c |
| Hold, both modes, SS and FF | slack at least 0 | +3.9 ps | signoff-3 | bf96e0c |
| clk_core insertion delay at SS, memory clock pins included | at most 350 ps | 334.1 ps (FF 220.2, TT 259.1) | `make layout-targets` on signoff-3's layout | bf96e0c |
| Flops behind clock gates | at least 92% | 99.41% | `make layout-targets` | bf96e0c |
| SLVT share of standard cells | at most 28% | 6.09% | `make layout-targets` | bf96e0c |
| Static IR drop at peak load | at most 2.4% (3% at 1.25 times peak) | 2.036% (14.3 mV), estimate | signoff-3 | bf96e0c |
| Idle standard-cell power against full load | at most 15% | 0.76%, estimate | `make power-targets` on signoff-3's layout | bf96e0c |
| Quarter-load total power against full load | at most 40% | 35.58% (29.6 of 83.3 mW), estimate | `make power-targets` on signoff-3's layout | bf96e0c |
| Ingress throughput, 1,500-byte packets | at least 1000 beats per 1,000 cycles | 1000.0 | bench `workload` in signoff-3 | bf96e0c |
| Doorbell rate, 64-byte packets | at least 500 per 1,000 cycles | 501.9 | bench `doorbell` in signoff-3 | bf96e0c |
| Doorbell after the header's last beat | at most 5 cycles | 4 | bench `quarter`; assertion in every run | f9b7b87 |
| Completion after the last write response | at most 6 cycles | 5 | scoreboard unit test; assertion in every run | 36fa1ec |
| No control output unknown after reset | none | hw_wlast, hdr_rlast, and scan_out on the netlist | `make reset-x` | bf96e0c |
| Scan shift through every chain | every chain | 8 chains pass | `make scan-shift` | bf96e0c |
| Placed standard cells | about 50,000 | 84,295 | signoff-3 | bf96e0c |

Figures marked as estimates rest on the fakeram timing and power views, which exist at the typical
corner only. The power targets use the first 10 us of each bench window (idle, quarter, workload) on
the final netlist.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the checks of every landing (also `.ci/run`): sign-off's lock, design, bench, coverage and mutant checks, the flow through placement, the flow's own checks, equivalence and the early sign-off |
| `make signoff` | the layout from the committed files to GDS, the whole sign-off, then the project's own checks |
| `make bench` | the testbench runs on the RTL |
| `make synth`, `make place`, `make gds` | synthesis, layout through placement, layout to GDS |
| `make checks` | the project's own checks: reset, scan shift, layout and power targets |
| `make model` | the protocol models (needs the `rumur` package, outside CI) |

The sign-off command `signoff` is a tool that the project needs, installed on the build machine, and
configured in signoff/rsb.toml with the locked limits in signoff/rsb.limits.toml. The tools that run
each step, and their versions, are listed in tools/README.rst. Build results go to `build/`.
