signoff-6: release 1.1, one clean make signoff of the block
============================================================

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` ran in a fresh clone of commit e73e814 with an
empty build folder. It synthesized the RTL of release 1.0 again (the same 68,231 cells), built the
layout to GDS (3.9 minutes), ran the whole sign-off (29 minutes), built the hand-off views, then the
project's own checks and their bad inputs. The sign-off gave SIGNOFF PASS and wrote
runs/signoff.csv.

::

   PASS  bench        16 of 16 items passed, 72 s
   PASS  equiv        6 of 6 items passed, 180 s
   PASS  slack        42 of 42 items passed, 285 s
   PASS  lvs          7 of 7 items passed, 451 s
   PASS  gatesim      24 of 24 items passed, 873 s
   PASS  ir           2 of 2 items passed, 1022 s
   PASS  drc          3 of 3 items passed, 1117 s
   PASS  routing      6 of 6 items passed, 1132 s
   PASS  mutants      2 of 2 items passed, 1169 s
   PASS  clocks       16 of 16 items passed, 1719 s
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rsb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The layout is byte for byte that of trial Q in runs/layout-1.1.rst. A whole sign-off of trial N2's
layout from a working copy, before the input buffers were stood at their pins, had passed every
check but its record (setup +38.7 ps, wire length 3.8% over signoff-5's).

What changed since release 1.0
------------------------------

Only the layout flow changed (doc/plan.rst, Repair in release 1.1). The trials that chose each change
are in runs/layout-1.1.rst.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-5 (release 1.0)
     - signoff-6 (release 1.1)
   * - Placed cells, utilization
     - 81,718, 57.6%
     - 77,474, 57.3%
   * - Added by the layout (synthesis keeps 65,905 and 67,394)
     - 15,813
     - 10,080
   * - Hold buffers: before flops and scan inputs, before macro inputs
     - 3,678, 532
     - 584, 580
   * - Hold buffers by path: scan links, functional, macro inputs, input ports
     - 2,102, 154, 532, 1,422
     - 50, 154, 580, 380
   * - Input port buffers that are delay cells
     - 0
     - 590
   * - Setup repair: buffers and inverter pairs, rebuilt logic
     - 5,594, 1,964
     - 2,243, 1,010
   * - Slew and load repair buffers
     - 427
     - 2,640
   * - Scan enable and test mode trees
     - 1,098
     - 421
   * - Clock tree buffers
     - 605
     - 687
   * - Setup slack, worst over both modes and corners
     - +58.6 ps
     - +31.6 ps
   * - Hold slack, worst
     - +11.3 ps
     - +11.6 ps
   * - clk_core insertion delay at SS, TT, FF (``make layout-targets``)
     - 286.6, 225.2, 195.1 ps
     - 289.0, 228.1, 197.2 ps
   * - Clock latency, skew and port skew (sign-off, SS)
     - 238.3, 44.0, 24.1 ps
     - 240.6, 45.1, 16.9 ps
   * - Clock pin slew at the typical corner
     - 32.9 ps
     - 34.6 ps
   * - SLVT share
     - 5.88%
     - 4.65%
   * - Static IR drop at the workload's power (estimate)
     - 2.168% (15.2 mV)
     - 2.312% (16.2 mV), on VSS at a clock buffer
   * - Power on the workload, typical corner (sign-off, estimate)
     - 101.9 mW
     - 102.6 mW
   * - Cell area, wire length
     - 13,551 um2, 1.007 m
     - 13,340 um2, 1.046 m
   * - Router markers
     - 0
     - 0

The hold buffers by path come from ``make repair-report`` with sign-off's parasitics of each run
(doc/plan.rst, Where the repair goes, for signoff-5; build/repair of the same target on signoff-6's
layout).

Power in the full-load window (``make power-targets`` in each run, doc/power.rst), in mW, release 1.0
against 1.1: clock tree 13.072 and 13.010, registers 20.949 and 21.105, logic 17.097 and 17.586,
leakage 0.130 and 0.115, standard cells 51.248 and 51.817. The 5% reduction that release 1.1 aimed
at is missed and listed in tb/pending. ``make power-classes`` puts the cause in the repair of long
wires, which moved from setup repair (6.07 to 2.47 mW) to slew repair (0.77 to 4.92 mW), while flops
and the clock network, two thirds of the total, stay as they were.

Worst paths
-----------

The worst setup path now runs in the DMA writer's reader, from ``current_addr[0]`` to
``free_count[2]``, at +31.6 ps in the functional mode at SS: the free count of the read FIFO, which
decodes the address through an adder chain. The ECO keeps 19 ps on our extraction, which read the
path at +22.2 ps, and sign-off reads the 200 worst endpoints 6.4 ps better than our extraction on
average and up to 15.0 ps (``make repair-report``). The release pick of signoff-5 (``pick_valid_q`` to ``pick_tag_q``) is
no longer the worst.

::

   Startpoint: u_dma_writer.u_reader.current_addr[0]$_DFFE_PP_
   Endpoint: u_dma_writer.u_reader.free_count[2]$_DFF_P_
        0.2532 ^ u_dma_writer.u_reader.current_addr[0]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
        1.1045 ^ u_dma_writer.u_reader.free_count[2]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
        1.1362   data required time
        0.0316   slack (MET)

The worst hold path is a scan link in the splitter, from ``spare_beat[355]`` to the scan input of
``beat_data[38]``, at +11.6 ps at FF in both modes. It is one of the 2,614 links that cross from one
clock leaf to another, where the capture flop's leaf is later than the launch flop's. The worst
hold at SS is also a scan link (``head_beat[11]`` to ``head_beat[6]``, +33.8 ps).

Project checks
--------------

``make checks`` and ``make check-cases`` ran in the same ``make signoff`` on this layout.

Every check passed and every bad input failed as it should.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figures
   * - Four-state reset, RTL and final netlist
     - PASS
     - no control output unknown after either reset (3,181 core and 296 ring cycles)
   * - Scan shift
     - PASS
     - 8 chains in the tree order written at the tree stage (7 of 2,862 or 2,863 flops on
       ``clk_core``, 193 flops on ``clk_ring``), each shifted through and matched against its order
   * - Layout targets
     - PASS
     - 99.40% of 20,246 flops gated, SLVT 4.65% of 77,474 cells, clk_core insertion 289.0 ps at SS
   * - Power targets
     - PASS
     - idle 0.71% (0.368 of 51.817 mW), quarter load 35.60% (29.676 of 83.352 mW), estimates
   * - Bad inputs
     - PASS
     - a reset removed, three broken chains, ungated flops, an SLVT swap, a slow clock root, a
       clock slew limit and clock gates held open each fail their check

Not checked here: the hand-off views were built but not compared with the block in this run
(runs/views-4.rst compares them), and the power figures are estimates on the memories' typical
views.
