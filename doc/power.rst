Power estimates
===============

The block's power goes to the ``clk_core`` clock tree, the registers, the logic between them and
the 14 memories. We estimate it on the final layout at the typical corner (TT, 0.7 V), with the
extracted wires of the layout (SPEF) and with switching activity from the final netlist running
three testbench tests. Standard cells are costed by the kit's typical Liberty. A memory counts the
specification's figure when it is enabled every cycle (4.0 mW for 256x128, 3.5 mW for 64x256 and
2.0 mW for 128x64) over the share of the window in which its chip enable is high, and 5% of that
figure over the rest. The memory views exist at the typical corner only, so every figure here is
an estimate.

Windows
-------

Each test prints its window, from its first to its last ingress beat (for idle, the 4,000 cycles
that it watches).

.. list-table::
   :header-rows: 1

   * - Window
     - Test
     - Traffic
   * - Idle
     - ``+test=idle``
     - clock running, descriptors held, no traffic
   * - Quarter load
     - ``+test=quarter``
     - 300 packets of 1,500 bytes, one every 96 cycles
   * - Full load
     - ``+test=workload``
     - 2,000 back-to-back packets of 1,500 bytes into buffers at odd byte offsets

A window with traffic begins with an empty pipeline. The first completion returns 0.4 to 0.6 us
after the first beat, and the writes in flight grow until the host's responses catch up. We
therefore open the window at steady state, one longest write response (900 cycles in both tests)
after the first completion. By then every write issued before the first completion has been
answered. The power wrapper of the testbench (tests/power/rsb_power_top.sv) prints that time as
``power_steady_from_ns``, and scripts/power_activity.py records from there. The idle window has
nothing to settle and is recorded from its start.

Each window is recorded over at most 5 us (``POWER_LONGEST_NS``), about 5,300 cycles, which is
220 packets at full load and 55 at quarter load. The power report keeps the whole window's
activity in memory, and 5 us at full load took 7 minutes to simulate and report on four threads.
The wrapper also counts the ingress beats and completions inside the recorded window, so that a
window off the test's rate shows in the last table below.

Results
-------

Release 1.0 is the layout of run signoff-5, the clean ``make signoff`` of commit e097802. Release
1.1 is the layout of run signoff-6, the clean ``make signoff`` of commit e73e814, which changes the
layout flow only (doc/plan.rst, Repair in release 1.1). The RTL, the testbench, the windows, the
power wrapper and the power scripts are the same in both. The figures come from
``make power-targets`` in each run's checks and ``make power-table`` on its reports, on the run's
own final layout with the power report's own extraction of the routed wires. make power-table
writes the three tables of a run into build/checks/power/table.rst (scripts/power_table.py), and
the rows of both runs are set side by side below.

.. list-table::
   :header-rows: 1
   :widths: 14 8 11 11 11 11 11 11 12

   * - Window
     - Release
     - Clock tree (mW)
     - Registers (mW)
     - Logic (mW)
     - Memories (mW)
     - Leakage (mW)
     - Total (mW)
     - Standard cells (mW)
   * - Idle
     - 1.0
     - 0.210
     - 0.023
     - 0.004
     - 2.600
     - 0.149
     - 2.986
     - 0.386
   * - Idle
     - 1.1
     - 0.211
     - 0.022
     - 0.002
     - 2.600
     - 0.133
     - 2.968
     - 0.368
   * - Quarter load
     - 1.0
     - 6.300
     - 9.040
     - 4.336
     - 9.843
     - 0.136
     - 29.655
     - 19.812
   * - Quarter load
     - 1.1
     - 6.190
     - 9.074
     - 4.447
     - 9.843
     - 0.121
     - 29.676
     - 19.833
   * - Full load
     - 1.0
     - 13.072
     - 20.949
     - 17.097
     - 31.535
     - 0.130
     - 82.783
     - 51.248
   * - Full load
     - 1.1
     - 13.010
     - 21.105
     - 17.586
     - 31.535
     - 0.115
     - 83.352
     - 51.817

The clock tree is the clock network's buffers, inverters and clock gates, and the register clock
pins count under registers. Those three columns hold internal and switching power, and leakage is
that of every standard cell. The memories' run-time Liberty still states the switching of their
read data wires (1.30 mW at full load in release 1.0 and 1.55 mW in release 1.1), which is left
out so that each memory counts exactly its figure. The memories count the same in both releases,
because the netlists run the same cycles. The simulation has no cell delays, so glitches are not
counted.

.. list-table::
   :header-rows: 1
   :widths: 34 12 27 27

   * - Target
     - Limit
     - Release 1.0 (signoff-5)
     - Release 1.1 (signoff-6)
   * - Idle standard-cell power against full load
     - at most 15%
     - 0.75% (0.386 of 51.248 mW)
     - 0.71% (0.368 of 51.817 mW)
   * - Quarter-load total power against full load
     - at most 40%
     - 35.82% (29.655 of 82.783 mW)
     - 35.60% (29.676 of 83.352 mW)

Both releases meet both targets. The windows below are those of both runs, which agree to the
nanosecond and in every rate.

.. list-table::
   :header-rows: 1
   :widths: 14 18 14 18 14 14

   * - Run
     - Bench window (ns)
     - Steady from (ns)
     - Recorded (ns)
     - Beats per 1,000 cycles
     - Completions per 1,000 cycles
   * - Idle
     - 509 to 4273
     - 509
     - 509 to 4273
     - 0.0
     - 0.0
   * - Quarter load
     - 512 to 27549
     - 1716
     - 1716 to 6716
     - 248.7
     - 9.8
   * - Full load
     - 512 to 45687
     - 1706
     - 1706 to 6706
     - 1000.0
     - 41.6

Sign-off's power check reports 101.9 mW for the whole full-load test on the layout of signoff-5
and 102.6 mW on that of signoff-6, because it counts every memory as enabled every cycle (53.2 and
53.4 mW) for the IR drop. Here a memory counts its enabled cycles only.

Full load in release 1.1
------------------------

Release 1.1 aimed at a full-load standard-cell power at least 5% below that of release 1.0, which
is at most 48.69 mW against 51.248 mW. It measures 51.817 mW (signoff-6), 1.1% above release 1.0
and 3.13 mW over the aim, so the aim is missed. Sign-off's own check moves the same way. Less its
memory figure, it reads 48.74 mW on signoff-5 and 49.20 mW on signoff-6, 0.9% up.

To see where the power goes, ``make power-classes`` ran the full-load window again on each final
layout, with the activity, extraction and window of power-targets, and summed the power of every
cell by its cause. The cause comes from the names that the layout steps give and from the cell
type (scripts/power_classes.tcl). The figures below are from ``make power-classes`` at commit
5949c92, run on the final layouts of signoff-5 and signoff-6. The standard-cell classes of each layout add
up to its table figure above within 0.002 mW.

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12

   * - Class
     - Cells, 1.0
     - Power, 1.0 (mW)
     - Cells, 1.1
     - Power, 1.1 (mW)
     - Change (mW)
   * - Flops
     - 20,242
     - 20.954
     - 20,242
     - 21.109
     - +0.155
   * - Clock tree buffers
     - 605
     - 8.120
     - 687
     - 8.186
     - +0.066
   * - Clock gates
     - 2,248
     - 5.044
     - 2,248
     - 4.915
     - -0.129
   * - Hold buffers
     - 4,210
     - 0.674
     - 1,164
     - 0.292
     - -0.382
   * - Delay cells at inputs
     - 0
     - 0
     - 590
     - 0.267
     - +0.267
   * - Setup repair
     - 8,621
     - 6.069
     - 3,255
     - 2.467
     - -3.602
   * - Slew and load repair
     - 462
     - 0.773
     - 2,674
     - 4.920
     - +4.147
   * - Port buffers
     - 1,909
     - 1.087
     - 1,319
     - 0.870
     - -0.217
   * - Scan enable tree
     - 0
     - 0
     - 385
     - 0.000
     - 0
   * - Other logic
     - 43,421
     - 8.527
     - 44,910
     - 8.789
     - +0.262
   * - Standard cells
     - 81,718
     - 51.248
     - 77,474
     - 51.815
     - +0.567
   * - Memories, Liberty (left out)
     - 14
     - 1.300
     - 14
     - 1.548
     - +0.248

Power did not fall because most of it is in cells that the layout flow does not change. Flops,
clock tree buffers and clock gates draw 34.12 mW in release 1.0 and 34.21 mW in release 1.1, about
two thirds of the standard cells in both. Both layouts hold the same 20,242 flops and 2,248 clock
gates, and the tree is built to the same targets.

The repair that release 1.1 took out drew little. Hold buffers fell from 4,210 to 1,164 and
their power by 0.38 mW. In release 1.0 a hold buffer drew 0.16 uW on average, where a cell of
other logic drew 0.20 uW and a setup repair cell 0.70 uW, which fits small buffers that sat partly
on paths that toggle little. Setup repair fell by 5,366 cells and 3.60 mW, but slew and load
repair rose by 2,212 cells and 4.15 mW. The long wires of the floorplan still need buffers. In
release 1.0 timing-driven placement put many of them in on the rough placement, and those kept
setup repair's names. In release 1.1 slew repair puts them in on the legal placement under its own
names, and we take them to carry the switching of the same long wires. Setup and slew repair together draw
6.84 mW in release 1.0 and 7.39 mW in release 1.1.

Every input port buffer of release 1.1 stands at its pin (doc/plan.rst, Repair in release 1.1).
In release 1.0 placement drew part of them into the block, towards their loads, and the wire from
the pin to such a buffer was driven by the driver outside the block, whose power no report here
counts. In release 1.1 the block's own buffer drives that wire from the pin. Port buffers and input
delay cells draw 1.137 mW against 1.087 mW, and whatever slew repair added on those nets is
counted under slew and load repair.

Trial R of runs/layout-1.1.rst, the release 1.1 flow with timing-driven placement keeping its own
repair passes, measured 51.13 mW of standard-cell power at full load. There setup repair drew 5.84 mW,
slew and load repair 0.79 mW, clock tree buffers 8.87 mW and flops 20.97 mW. That is 0.2% under
release 1.0, also far from the aim, and its figures are from that trial, not from the runs above.

Some of this was not measured. The toggle rates of the nets that the removed hold buffers sat on
were not read, so the low toggling rests on their power per cell only. The wires that setup repair
buffered in release 1.0 and slew repair in release 1.1 were not compared net by net. The split of
slew repair's rise between the long floorplan wires and the nets behind the input ports, the rise
in other logic (1,489 more cells, 0.26 mW) and the rise in the memories' Liberty switching
(0.25 mW) were not broken down. Only the full-load window was run by class, and glitches are
counted in neither release.

Speed grade 1.15 GHz
--------------------

The 1.15 GHz grade (doc/plan.rst, Speed grade 1.15 GHz) was measured with the windows, the power
wrapper and the scripts of release 1.0, on the final layout of run signoff-7 (``make checks`` with
``GRADE=fast``, the power report's own extraction). Two things differ. The bench runs at the grade's
period (``+period_ns=0.869565``, scripts/power_activity.py's ``--period-ns``), so each window holds
the same cycles in less time. The memories count the grade's enabled power, 4.329, 3.788 and
2.165 mW, the same energy a cycle as 4.0, 3.5 and 2.0 mW at 1.0625 GHz. The check in signoff-7 still
took the 1.0625 GHz figures for the memories and gave 35.90% at quarter load; commit 16857ac takes
them from the grade's limits file, and the same reports then give the figures below.

.. list-table::
   :header-rows: 1
   :widths: 14 8 11 11 11 11 11 11 12

   * - Window
     - Grade
     - Clock tree (mW)
     - Registers (mW)
     - Logic (mW)
     - Memories (mW)
     - Leakage (mW)
     - Total (mW)
     - Standard cells (mW)
   * - Idle
     - 1.0625 GHz (1.1)
     - 0.211
     - 0.022
     - 0.002
     - 2.600
     - 0.133
     - 2.968
     - 0.368
   * - Idle
     - 1.15 GHz
     - 0.244
     - 0.024
     - 0.002
     - 2.814
     - 0.143
     - 3.226
     - 0.412
   * - Quarter load
     - 1.0625 GHz (1.1)
     - 6.190
     - 9.074
     - 4.447
     - 9.843
     - 0.121
     - 29.676
     - 19.833
   * - Quarter load
     - 1.15 GHz
     - 7.071
     - 9.813
     - 4.737
     - 10.654
     - 0.129
     - 32.404
     - 21.750
   * - Full load
     - 1.0625 GHz (1.1)
     - 13.010
     - 21.105
     - 17.586
     - 31.535
     - 0.115
     - 83.352
     - 51.817
   * - Full load
     - 1.15 GHz
     - 14.756
     - 22.867
     - 18.707
     - 34.139
     - 0.122
     - 90.591
     - 56.451

.. list-table::
   :header-rows: 1
   :widths: 34 12 27 27

   * - Target
     - Limit
     - 1.0625 GHz (signoff-6)
     - 1.15 GHz (signoff-7)
   * - Idle standard-cell power against full load
     - at most 15%
     - 0.71% (0.368 of 51.817 mW)
     - 0.73% (0.412 of 56.451 mW)
   * - Quarter-load total power against full load
     - at most 40%
     - 35.60% (29.676 of 83.352 mW)
     - 35.77% (32.404 of 90.591 mW)

The grade meets both targets. Its recorded windows run 1,000.0 beats and 42.3 completions per 1,000
cycles at full load (1.0625 GHz: 1,000.0 and 41.6) and 250.5 and 10.4 at quarter load (248.7 and
9.8); the 5 us windows hold about 5,750 cycles here against 5,300. Standard-cell power at full load
rises by 8.9%, against 8.2% for the clock alone: the clock tree and the registers rise by 13.4% and
8.3%, and the logic by 6.4%. The leakage rises by 6%, from the faster thresholds that the grade
took (doc/plan.rst, Speed grade 1.15 GHz).

``make power-classes GRADE=fast`` ran the full-load window again on the same layout with the
grade's period:

.. list-table::
   :header-rows: 1

   * - Class
     - 1.0625 GHz (signoff-6), mW
     - 1.15 GHz (signoff-7), mW
   * - Flops
     - 21.109
     - 22.871
   * - Clock tree buffers
     - 8.186
     - 9.332
   * - Clock gates
     - 4.915
     - 5.518
   * - Hold buffers
     - 0.292
     - 0.265
   * - Delay cells at inputs
     - 0.267
     - 0.262
   * - Setup repair
     - 2.467
     - 2.433
   * - Slew and load repair
     - 4.920
     - 5.143
   * - Port buffers
     - 0.870
     - 1.059
   * - Other logic
     - 8.789
     - 9.569
   * - Standard cells
     - 51.817
     - 56.452

The clock tree buffers rise by 14%, more than the clock: the grade's tree has nine more buffers,
and its buffers stand over the M5 strap pairs, up to 2.7 um from where the tree builder put them.
Which of the two adds the power was not separated. Setup repair draws less than at 1.0625 GHz with
455 fewer cells.

Steady state
------------

To see whether the start matters, the layout of signoff-3 with sign-off's extraction (scripts of
commit bc00694) was also run with each window
opened 5 us after steady state (``POWER_START_OFFSET_NS=5000``), and at the bench's start. For the
latter, the steady start in a copy of activity/windows.txt was set to the bench's start, and
power-targets ran on it without remaking power-activity. Every window is 5 us long, and the idle
window is the same in all three.

.. list-table::
   :header-rows: 1

   * - Window opens at
     - Full load, total (mW)
     - Full load, standard cells (mW)
     - Quarter load, total (mW)
     - Quarter against full
   * - bench start (512 ns)
     - 82.282
     - 50.843
     - 29.347
     - 35.67%
   * - steady state (1,903 and 1,716 ns)
     - 82.586
     - 51.045
     - 29.413
     - 35.62%
   * - 5 us after steady state
     - 82.586
     - 51.039
     - 29.216
     - 35.38%

At full load the two steady windows agree within 0.02%, and the window from the bench's start is
0.4% lower while the pipeline fills. At quarter load the three differ by up to 0.7%, because
5 us holds only about 55 packets and the completions in it vary (9.2 to 10.6 per 1,000 cycles,
against 10.4 for the test). Neither ratio moves by more than 0.3 points, well inside both limits.

The earlier power targets took the first 10 us from the bench's start with the power
report's own extraction of the routed wires (run checks-1): idle 0.76% and quarter load 35.58%
(29.6 of 83.3 mW). Those runs differ in length and extraction as well as start, so they are not
set against the rows above.

Spare cells in release 1.3
--------------------------

Release 1.3 puts spare cells into both grades' layouts (doc/plan.rst, Spare cells): 71 groups,
1,278 cells at 1.0625 GHz and 76 groups, 1,368 cells at 1.15 GHz. Their inputs are tied low and
their outputs open, so they switch nothing; their flops' clock pins hang on the gated clock of
the nearest placed flop and take clock pin power whenever that clock runs. Their leakage, from
the kit's RVT typical views (each cell's leakage averaged over its input states, the way the
report takes it), is about 2.5 nW a group: 0.18 uW at 1.0625 GHz and 0.19 uW at 1.15 GHz, or
0.15% of the standard cells' leakage in the full-load window.

The windows, wrapper and scripts are those of release 1.0; the figures are the clean
``make signoff`` runs of release 1.3 (``make power-targets power-table`` in their clones, on the
report's own extraction of the final layouts with the spare cells in; build/checks/power/table.rst
there).

.. list-table::
   :header-rows: 1
   :widths: 22 12 12 12 12 12 12 12

   * - Window, grade
     - Clock tree (mW)
     - Registers (mW)
     - Logic (mW)
     - Memories (mW)
     - Leakage (mW)
     - Total (mW)
     - Standard cells (mW)
   * - Idle, 1.0625 GHz
     - 0.206
     - 0.022
     - 0.002
     - 2.600
     - 0.134
     - 2.963
     - 0.363
   * - Quarter load, 1.0625 GHz
     - 6.320
     - 9.142
     - 4.539
     - 9.843
     - 0.121
     - 29.964
     - 20.122
   * - Full load, 1.0625 GHz
     - 13.165
     - 21.248
     - 17.939
     - 31.535
     - 0.116
     - 84.003
     - 52.468
   * - Idle, 1.15 GHz
     - 0.242
     - 0.024
     - 0.002
     - 2.814
     - 0.143
     - 3.225
     - 0.411
   * - Quarter load, 1.15 GHz
     - 6.979
     - 9.869
     - 4.692
     - 10.654
     - 0.130
     - 32.325
     - 21.671
   * - Full load, 1.15 GHz
     - 14.623
     - 22.984
     - 18.527
     - 34.139
     - 0.124
     - 90.397
     - 56.258

Idle standard-cell power is 0.69% of full load at 1.0625 GHz and 0.73% at 1.15 GHz (at most 15%),
and quarter-load total power 35.67% and 35.76% (at most 40%). At 1.0625 GHz the full-load
standard cells take 0.651 mW (1.3%) more than release 1.1's layout (51.817 mW): the clock tree
0.155 mW, the registers 0.143 mW and the logic 0.353 mW. The spare cells' own share is their
flops' clock pins, 142 of 20,388 sinks; the rest follows from a new placement, since the groups
go in after global placement and the legalizer and every later step then start from a different
placement (placed cells by cause in runs/signoff-10.rst). At 1.15 GHz the full-load standard
cells take 0.193 mW less than release 1.2's layout (56.451 mW).

Staging in 256x256 macros
-------------------------

The derivative ``rsb_st256`` (doc/plan.rst, Staging in 256x256 macros) was measured with the same
windows, wrapper and scripts on the layout of run signoff-13 (``make checks GRADE=st256`` in its
clone; the same final DEF as trial F1f of runs/layout-1.6.rst). The 256x256 staging macro counts
8.0 mW enabled and 5% of that disabled, the two 256x128 macros whose bits it holds
(signoff/rsb_st256.limits.toml); every other memory as before.

.. Made by make power-table GRADE=st256 from build/st256/checks/power/reports of run signoff-13 on build/st256/flow/6_final.def with the report's own extraction

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 12 12 12 12 12

   * - Window
     - Clock tree (mW)
     - Registers (mW)
     - Logic (mW)
     - Memories (mW)
     - Leakage (mW)
     - Total (mW)
     - Standard cells (mW)
   * - Idle
     - 0.216
     - 0.022
     - 0.002
     - 2.600
     - 0.130
     - 2.971
     - 0.371
   * - Quarter load
     - 6.114
     - 9.080
     - 3.447
     - 9.843
     - 0.118
     - 28.601
     - 18.758
   * - Full load
     - 12.909
     - 21.018
     - 13.578
     - 31.535
     - 0.111
     - 79.151
     - 47.616

.. list-table::
   :header-rows: 1
   :widths: 50 15 35

   * - Target
     - Limit
     - Estimate
   * - Idle standard-cell power against full load
     - at most 15%
     - 0.78% (0.371 of 47.616 mW)
   * - Quarter-load total power against full load
     - at most 40%
     - 36.13% (28.601 of 79.151 mW)

.. list-table::
   :header-rows: 1
   :widths: 14 18 14 18 14 14

   * - Run
     - Bench window (ns)
     - Steady from (ns)
     - Recorded (ns)
     - Beats per 1,000 cycles
     - Completions per 1,000 cycles
   * - Idle
     - 509 to 4273
     - 509
     - 509 to 4273
     - 0.0
     - 0.0
   * - Quarter load
     - 512 to 27549
     - 1716
     - 1716 to 6716
     - 248.7
     - 9.8
   * - Full load
     - 512 to 45687
     - 1706
     - 1706 to 6706
     - 1000.0
     - 41.6

Both targets are met. Beside the compact derivative (run signoff-12, the same windows) the
standard cells draw 47.616 mW at full load against 49.239 mW: the clock tree 12.909 against 13.815
mW, the logic 13.578 against 14.311 mW, the registers 21.018 against 20.992 mW. The derivative has
four memory wrappers fewer (64 flops and 17 clock gates less in the staging unit), 10 memory clock
pins against 14 and 654 tree buffers against 759, and 0.806 m of routed wire against 0.847 m; which
of these took the clock tree's 0.9 mW was not separated.

The memories' own power at full load was taken two ways: by the specification's figures, as the
targets count it, and by the kit's timing views, whose clock-pin energy and leakage the flow's
copies leave out (``make power-liberty``, the full-load window with the kit's own views, each
memory's power by ``report_power -instances``; for the derivative on trial F1f's database in the
working copy, whose final DEF equals signoff-13's byte for byte, and for the compact derivative on
signoff-12's build). The staging memories are enabled in 91.7% of the
window's cycles in both configurations.

.. list-table::
   :header-rows: 1

   * - Memories at full load
     - Compact (signoff-12)
     - 256x256 staging (F1f, signoff-13's layout)
   * - Staging, by the specification's figures
     - 29.48 mW (8 x 4.0 mW)
     - 29.48 mW (4 x 8.0 mW)
   * - Staging, by the kit's timing views
     - 22.33 mW (2.78 to 2.81 mW each)
     - 11.29 mW (2.80 to 2.84 mW each)
   * - All memories, by the specification's figures
     - 31.54 mW
     - 31.54 mW
   * - All memories, by the kit's timing views
     - 24.11 mW
     - 13.08 mW

By the specification's figures the memories change nothing: the 256x256 macro counts as the two
256x128 whose bits it holds. By the kit's views the 256x256 macro draws what a 256x128 draws (the
same clock-pin energy, 1.345 pJ an edge, and the same 0.129 mW of leakage), so the staging store
draws half: 2.63 mW of each macro's figure is its clock pin's energy, and the wider write and read
data add 0.02 to 0.08 mW a macro. The drop that sign-off measures counts each staging macro at its
8.0 mW (1.77% on VSS in signoff-13, runs/signoff-13.rst).

Running again
-------------

On a new layout, after a whole sign-off of it, the table is made again by

.. code-block:: sh

   make power-targets power-table POWER_SPEF=build/signoff/rsb/parasitics/TT.spef

or without ``POWER_SPEF``, in which case the report extracts the
routed wires itself with the kit's rules. ``POWER_DB`` and ``POWER_DEF`` default to the flow's
final layout, and must come from the same stage. The table's first line, a comment, names the
layout and parasitics that it was made from.

``make power-classes`` runs the full-load window again with the power of every cell summed by its
class, into build/checks/power/classes/workload.log. It takes the same ``POWER_DB`` and
``POWER_DEF``, and ``CHECKS_DIR`` keeps two layouts apart.
