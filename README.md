# Braunite-RSB: receive scatter buffer

The receive scatter buffer is one of the two receive slices of a dual-400GbE SmartNIC, built in ASAP7
at 1.0625 GHz. It takes packets from the parser as a 512-bit AXI4-Stream, keeps the first 128 bytes of
each packet in one of 64 header slots and rings a doorbell to the core cluster as soon as they land,
stages the payload in 32 KB of SRAM, and scatters it into host buffers with 512-bit AXI4 writes,
realigned to any byte address. A scoreboard collects the out-of-order write responses and sends one
128-bit completion per packet, in order within each receive queue. A register ring on its own 100 MHz
clock reaches status, counters, the drain control and a memory BIST over all 14 SRAM macros.

![Placed block](runs/rsb_layout.png)

The picture is made by `make layout-picture` from the flow's picture of the latest layout.

The block is hardened flat as one level, `rsb`. doc/plan.rst describes how it is built (units,
pipelines, floorplan, clocks, power), doc/interface.rst specifies its ports and registers, and
doc/design_review.rst lists the faults found in the plan and the test or run that covers each.

**Status: not signed off.** The open items are listed in signoff/pending and in the table below.

## Targets and measured results

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Ingress throughput, 1,500-byte packets | at least 1000 beats per 1,000 cycles | 1000.0 | bench `workload` (sign-off bench check) | f9b7b87 |
| Doorbell rate, 64-byte packets | at least 500 per 1,000 cycles | 501.9 | bench `doorbell` | f9b7b87 |
| Doorbell after the header's last beat | at most 5 cycles | 4 | bench `quarter`, assertion in every run | f9b7b87 |
| Completion after the last write response | at most 6 cycles | 5 | scoreboard unit test, assertion in every run | 36fa1ec |
| Setup at SS, functional mode | WNS at least 0 | +19.0 ps, ideal clocks, placed | place-1 | 1c555f0 |
| Placed standard cells | about 50,000 | 78,679 (taps aside) | place-1 | 1c555f0 |

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the checks of every landing (also `.ci/run`): sign-off's lock, design, bench, coverage and mutant checks, the flow through placement, the flow's own checks and the early sign-off |
| `make bench` | the testbench runs on the RTL |
| `make synth`, `make place` | synthesis, then floorplan, power grid and placement |
| `make model` | the protocol models (needs the `rumur` package, outside CI) |

The sign-off command `signoff` is a tool that the project needs, installed on the build machine, and
configured in signoff/rsb.toml with the locked limits in signoff/rsb.limits.toml. The tools that run
each step, and their versions, are listed in tools/README.rst. Build results go to `build/`.
