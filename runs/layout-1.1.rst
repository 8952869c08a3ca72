layout-1.1: taking the repair out of the release 1.0 layout
============================================================

Release 1.0 added 15,813 cells in layout, and three quarters of them were repair (doc/plan.rst,
Where the repair goes). These trials changed the flow one cause at a time, from the placement of
release 1.0's synthesis (the RTL and the synthesis script are unchanged, so every trial starts from
the same netlist). Each ran placement, tree, routing and ECO in the place-and-route tool on 5 to 8
threads, about five minutes a run, and was judged on its final layout with ``make cells-layout``
and the stage slack reports (``*_slack.rpt``, our estimates and extraction). Runs of the same
scripts give the same layout, so each difference below comes from its change. None of these layouts
went to sign-off but N2, whose whole sign-off in a working copy passed every check but its record.
The flow of trial Q is the one that release 1.1 builds, and run signoff-6 gave the same layout.

Causes and changes
------------------

Scan links. The chains were stitched by location before the tree, and half of 1.0's hold buffers
sat on links between flops of different leaves. Stitching again after the tree, in the order of a
walk down each clock's tree (flow/scan_order.tcl, trial A), took the tree stage's hold buffers on
scan links from 832 to 31.

Global routes. Their estimate read setup 47 ps worse than extraction on average and up to 285 ps on
detoured nets, and moved clock arrivals by up to 44 ps. In 1.0 the route stage's repair sized 2,839
cells on that reading and then bought 1,836 hold buffers. Trial F1 leaves timing repair out
there and lets the ECO repair on extracted wires: 1,912 hold buffers against 2,013.

Input ports. The port budgets give inputs a minimum delay of 0 from the mean clock arrival, and the
ingress registers are clocked about 24 ps after it at FF, so 1.0 put 1,422 hold buffers behind the
input ports. At the tree stage of trial A, 478 inputs missed the 10 ps hold margin and every one of them had
more than 150 ps of setup slack. Each such input now gets a delay cell (HB2xp67 to HB4xp67) as its
port buffer, the shortest that covers its miss (467 ports in trial H, 590 in release 1.1).

Scan enable. Slew repair left about 1,100 small buffers on the scan enable, which is constant in
both modes. A tree planned on the global placement (flow/scan_enable_tree.tcl) has 385.

Timing-driven placement. Its repair passes buffer and size while cells are still spread roughly,
and in 1.0 they left 6,927 buffers and inverter pairs that kept setup repair's names. With the
netlist left alone there (trial K), slew repair and setup repair on the legal placement add 2,827
setup repair cells and 2,745 slew repair buffers, where H had 5,948 and 401. Hold rose from 845 to
1,412 and the SLVT share from 5.3% to 6.7%, above release 1.0's 5.88%.

Power recovery. Recovering power after the tree's hold repair (trial N2) moved cells back to slower
thresholds and smaller sizes: SLVT share 5.1%, 1,128 hold buffers, 77,114 cells. Recovery ahead of
hold repair (trial I) left more hold buffers (1,242 against 845).

Trials
------

Cells are from ``make cells-layout``. Hold counts the hold buffers at flop data and scan inputs and
in the logic before them. Setup counts setup repair buffers, inverters and rebuilt logic. Slack is
our own extraction after the ECO at SS (setup, func) and FF (hold), in ps.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Cells
     - Hold, flops
     - Hold, macros
     - Setup repair
     - Slew repair
     - Scan enable tree
     - SLVT
     - Setup / hold
   * - 1.0
     - release 1.0 (signoff-5)
     - 81,718
     - 3,678
     - 532
     - 7,558
     - 427
     - 1,098
     - 5.9%
     - 46.7 / 10.1
   * - A
     - chains stitched after the tree
     - 79,685
     - 1,520
     - 493
     - 7,446
     - 633
     - 1,107
     - 5.8%
     - 47.6 / 12.5
   * - F1
     - A, no timing repair on global routes
     - 79,431
     - 1,488
     - 424
     - 7,466
     - 464
     - 1,100
     - 5.5%
     - 37.6 / 9.7
   * - G
     - F1, planned scan enable tree, input delay cells, tree hold margin 6 ps
     - 77,896
     - 613
     - 454
     - 5,986
     - 407
     - 402
     - 6.1%
     - 25.4 / 8.6
   * - H
     - G with the tree hold margin at 10 ps
     - 77,652
     - 354
     - 491
     - 5,948
     - 401
     - 401
     - 5.3%
     - 20.2 / 11.2
   * - K
     - H, placement leaves the netlist alone
     - 77,564
     - 794
     - 617
     - 2,827
     - 2,745
     - 425
     - 6.7%
     - 32.7 / 10.7
   * - M
     - H, placement keeps its last repair pass only (overflow 0.2)
     - 77,755
     - 231
     - 359
     - 6,621
     - 547
     - 398
     - 5.7%
     - 36.5 / 11.0
   * - N2
     - K, power recovery after hold repair, ECO keeps 19 ps of setup
     - 77,114
     - 569
     - 554
     - 2,922
     - 2,694
     - 420
     - 5.1%
     - 29.1 / 10.8
   * - N3
     - H, power recovery after hold repair
     - 78,022
     - 728
     - 495
     - 5,948
     - 401
     - 392
     - 4.8%
     - 26.0 / 11.9
   * - Q
     - N2, input buffers at their pins (release 1.1, signoff-6)
     - 77,474
     - 584
     - 580
     - 3,253
     - 2,640
     - 421
     - 4.7%
     - 22.2 / 12.0
   * - R
     - Q, placement keeps its repair passes
     - 77,114
     - 65
     - 392
     - 6,309
     - 432
     - 399
     - 5.1%
     - 38.4 / 6.4
   * - P1
     - N2, memory gates three buffers up the tree
     - 77,868
     - 294
     - 508
     - 2,849
     - 2,655
     - 415
     - 4.8%
     - 23.6 / 11.2
   * - P3
     - N2, clock tree aimed at 45 ps register slew
     - 77,463
     - 927
     - 371
     - 3,054
     - 2,696
     - 423
     - 5.2%
     - 33.6 / 11.2

Input buffers. Placement had drawn 305 input port buffers more than 20 um from their pins, up to
84 um, so the driver outside saw that wire. ``make views-compare`` on N2 found the timing models up
to 2.3 ps optimistic at ``hw_awready`` (60 um of pin wire) and up to 3.3 ps pessimistic under the
port drivers. Trial Q stands every input buffer at its pin, and the comparison then failed on one
item of the written shift-mode constraints alone.

Trial R keeps the placement's own repair passes on top of Q, to see whether the cells that they
add cost less power than the slew repair that replaces them: 51.13 mW of standard-cell power in the
full-load window against Q's 51.82 mW (``make power-classes``, doc/power.rst), with 6,309 setup
repair cells.

Trials B1 to E2 (placement leaving the netlist alone, repair on global routes of a few cells only,
delay cells for all hold repair, no hold repair at the tree) each ended with 3,200 to 4,000 hold
buffers and are left out of the table. P1 also put 1,128 hold buffers before output ports, a class
that no other trial had, and P3 built as many clock buffers (751) as N2 (748).

Not reached
-----------

Release 1.1 holds 77,474 cells against the 75,000 asked of it (N2: 77,114). Of what N2's layout
adds, 2,694 are slew and load repair buffers, and 2,001 of those sit on 714 nets of fewer than 16
loads that span 100 um or more. Those wires come from the floorplan (macro rows north and south, the 512-bit paths
along the band), which release 1.1 keeps. Three trials aimed at the rest: the placement's last
repair pass alone (M), the memory clocks a level higher for the 554 macro input hold buffers (P1),
and a slower clock edge for fewer leaf buffers (P3). Each gave more cells than N2. Standing the
input buffers at their pins (Q) cost 360 cells, for timing models that agree with the block.
