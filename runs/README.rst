Runs
====

One row per run that decided something. Figures are at the slow corner in the functional mode unless a
column says otherwise. Each run has its record beside this file.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - syn-1
     - 1c555f0
     - synthesis
     - -64 (estimate)
     -
     -
     -
     -
     - 30,022
     - synthesis.rst
   * - place-1
     - 1c555f0
     - detailed placement
     - +19.0
     - 0
     - +41.1 (ideal clocks)
     -
     -
     - 30,022 synthesized, core 57,455
     - place-1.rst
   * - cts-1
     - 911131b
     - clock tree, repair at both corners
     - +29.2
     - 0
     - +10.0 (FF)
     -
     -
     -
     - cts-1.rst
   * - route-1
     - 2648913
     - global route; detailed route stopped (DRT-0073)
     -
     -
     -
     - 1,086 edges above the derated capacity, none short of tracks
     -
     -
     - route-1.rst
   * - route-2
     - 80860e9
     - detailed route, GDS
     - +34.2 (own extraction)
     - 0
     - +2.6 (FF)
     - 1,525 edges above the derated capacity, none short of tracks
     - 0 (router)
     - 33,382 cells and macros, core 57,256
     - route-2.rst
   * - route-3
     - 3a915d3
     - detailed route, GDS
     - +40.1 (own extraction)
     - 0
     - +2.8 (FF)
     - 1,081 edges above the derated capacity, none short of tracks
     - 0 (router)
     -
     - route-3.rst
   * - signoff-1
     - 428d0d2
     - whole sign-off on the routed layout
     - +49.1 (sign-off)
     - 0
     - +3.6 (sign-off)
     - as route-3
     - 0 (router and deck)
     - 13,958 cells, core 57,256
     - signoff-1.rst
   * - signoff-2
     - 7512c38
     - whole sign-off, stopped at 20 minutes (memory)
     - +49 or better (slack passed)
     - 0
     - passed
     - as route-3
     - 0 (router)
     -
     - signoff-2.rst
   * - signoff-3
     - bf96e0c
     - whole sign-off, SIGNOFF PASS
     - +19.5 (sign-off)
     - 0
     - +3.9 (sign-off)
     - as route-3
     - 0 (router and deck)
     - 13,933 cells, core 57,266
     - signoff-3.rst
   * - checks-1
     - bf96e0c
     - the project's own checks on the final layout
     -
     -
     -
     -
     -
     -
     - checks-1.rst
   * - signoff-4
     - e22666e
     - whole sign-off of a working copy; all passed but record (figures moved)
     - +58.6 (sign-off)
     - 0
     - +11.3 (sign-off)
     - 1,066 edges above the derated capacity, none short of tracks
     - 0 (router and deck)
     - 13,551 cells, core 57,266
     - signoff-5.rst
   * - signoff-5
     - e097802
     - clean make signoff: layout, SIGNOFF PASS with --record, views, project checks and bad inputs all pass
     - +58.6 (sign-off)
     - 0
     - +11.3 (sign-off)
     - 1,066 edges above the derated capacity, none short of tracks
     - 0 (router and deck)
     - 13,551 cells, core 57,266
     - signoff-5.rst
   * - views-2
     - e097802
     - hand-off views of signoff-5 against the block; six items over 2 ps (listed miss)
     -
     -
     -
     -
     -
     -
     - views-2.rst
   * - release-1.0
     - 9cff77d
     - clean make signoff and signoff run --release of the released commit: SIGNOFF PASS, checks pass
     - +58.6 (sign-off)
     - 0
     - +11.3 (sign-off)
     - as signoff-5
     - 0 (router and deck)
     - 13,551 cells, core 57,266
     - release-1.0.rst
   * - layout-1.1
     - 7c43728 to e73e814
     - trials of the 1.1 flow on release 1.0's synthesis, placement to ECO, own extraction; a whole sign-off of trial N2 failed only its record
     - +20.2 to +47.6 (own extraction)
     - 0
     - +6.4 to +12.5 (own extraction)
     - no edge short of tracks
     - 0 (router)
     - 77,114 to 80,978 cells
     - layout-1.1.rst
   * - signoff-6
     - e73e814
     - release 1.1, clean make signoff: layout, SIGNOFF PASS with --record, views, project checks and bad inputs
     - +31.6 (sign-off)
     - 0
     - +11.6 (sign-off)
     - 1,463 edges above the derated capacity, none short of tracks
     - 0 (router and deck)
     - 13,340 cells, core 57,266
     - signoff-6.rst
   * - views-4
     - e73e814
     - hand-off views of signoff-6 against the block; one item over 2 ps, the written shift constraints at the ring inputs at SS (listed miss)
     -
     -
     -
     -
     -
     -
     - views-4.rst
   * - release-1.1
     - 11115c9
     - signoff run --release on signoff-6's build at the released commit: SIGNOFF PASS, record equal
     - +31.6 (sign-off)
     - 0
     - +11.6 (sign-off)
     - as signoff-6
     - 0 (router and deck)
     - 13,340 cells, core 57,266
     - release-1.1.rst
   * - views-5
     - 42cecda
     - views of signoff-6 with constraints for each mode and corner, compared port group by port group: all 182 group figures agree, pass; the views' parasitics read 8.5 ps worse setup (extraction's capacitance)
     -
     -
     -
     -
     -
     -
     - views-5.rst
   * - grade-1
     - 5e1f35c
     - release 1.1's layout under the 1.15 GHz grade's constraints (signoff --only timing, --only power,ir): 58 endpoints fail, VSS drop 2.50%
     - -40.0 (sign-off)
     - -986
     - +11.6 (sign-off)
     - as signoff-6
     - as signoff-6
     - as signoff-6
     - layout-1.2.rst
   * - layout-1.2
     - 5e1f35c to 6b38552
     - trials of the 1.15 GHz grade from synthesis to GDS (A, G1, G2, G3); sign-off runs with --only and a whole working-copy run of G2
     - +20.0 to +22.3 (own extraction); +30.8 (sign-off, A)
     - 0
     - +9.6 to +11.2 (own extraction)
     - not read
     - 0 (router) in A and G3; 192 supply-strap spacing markers in G1 and G2
     - 76,708 to 77,068 cells
     - layout-1.2.rst
   * - signoff-7
     - 6b38552, c837820
     - 1.15 GHz grade, clean make signoff GRADE=fast: layout, SIGNOFF PASS with --record; views, project checks and bad inputs at c837820
     - +31.1 (sign-off)
     - 0
     - +10.2 (sign-off)
     - not read
     - 0 (router and deck)
     - 13,320 cells, core 57,266
     - signoff-7.rst
   * - views-6
     - c837820
     - hand-off views of signoff-7 against the block; written constraints agree in all 190 group figures; one model item 2.65 ps optimistic, traced to the timing-model writer (listed miss)
     -
     -
     -
     -
     -
     -
     - views-6.rst
   * - signoff-8
     - de843f6, c837820
     - 1.0625 GHz grade at release 1.2, clean make signoff: release 1.1's layout byte for byte, SIGNOFF PASS with an equal record, views, checks, bad inputs and views-compare pass
     - +31.6 (sign-off)
     - 0
     - +11.6 (sign-off)
     - as signoff-6
     - 0 (router and deck)
     - 13,340 cells, core 57,266
     - signoff-8.rst
   * - release-1.2
     - 81a12f3
     - signoff run --release of both grades (1.15 GHz on signoff-7's build, 1.0625 GHz on signoff-8's): SIGNOFF PASS, records equal
     - +31.1 (sign-off)
     - 0
     - +10.2 (sign-off)
     - as signoff-7
     - 0 (router and deck)
     - 13,320 cells, core 57,266
     - release-1.2.rst
   * - signoff-9
     - f79d950, 597bb46
     - 1.15 GHz grade with spare cells, clean make signoff: SIGNOFF PASS (28), record written, views, checks and bad inputs pass (the spares case after its script's fix)
     - +32.8 (sign-off)
     - 0
     - +10.9 (sign-off)
     - -
     - 0 (router and deck)
     - 13,477 cells, core 57,266
     - signoff-9.rst
   * - signoff-10
     - fab02d2, f159a92
     - 1.0625 GHz grade with spare cells, clean make signoff: SIGNOFF PASS (28), record written, views, checks and bad inputs pass; hold +5.5 ps at a ring port, 0.5 ps under the margin
     - +34.6 (sign-off)
     - 0
     - +5.5 (sign-off)
     - -
     - 0 (router and deck)
     - 13,507 cells, core 57,266
     - signoff-10.rst
   * - eco-1
     - b810474, e5cdcd0; 0fb184b
     - ECO 1 on signoff-10's database, metal only. Release 1.3 mapping (155 spare cells; 914 nets rerouted by sign-off's count): SIGNOFF FAIL (equiv and rtl pair no spare-flop register, clocks, electrical open). Release 1.4 mapping (177 spare cells, 23 flops renamed to their registers; 681 nets rerouted): SIGNOFF PASS in signoff-11
     - +34.6 (sign-off)
     - 0
     - +2.7 (sign-off)
     - -
     - 0 (router and deck); 60 pins over the slew limit at SS
     - as signoff-10
     - eco-1.rst
   * - views-7
     - bbe1477
     - ECO 1's views against its layout (release 1.3 mapping): views-compare fails the two hw_awready model items at SS (-3.05 and -2.23 ps), traced to the timing-model writer's dropped CON to SN arc as in views-6 (listed miss)
     -
     -
     -
     -
     -
     -
     - views-7.rst
   * - signoff-11
     - 0fb184b
     - clean make signoff: the 1.0625 GHz grade with spare cells (release 1.3's layout byte for byte) SIGNOFF PASS (28), and ECO 1 on it SIGNOFF PASS (29) with records written; views, checks, bad inputs and the ECO's equivalence proof pass; the ECO's views-compare fails its two listed hw_awready items
     - +34.6 (sign-off, both)
     - 0
     - +5.5 (rsb), +7.1 (rsb_eco1)
     - -
     - 0 (router and deck)
     - 13,507 cells, core 57,266
     - signoff-11.rst
   * - release-1.4
     - e9cf0a4
     - signoff run --release on signoff-11's build: rsb_eco1 SIGNOFF PASS (30) and rsb SIGNOFF PASS (29), records equal within 2%; rsb_fast on release 1.3's build of its grade SIGNOFF PASS (29)
     - +34.6 (sign-off, both)
     - 0
     - +7.1 (rsb_eco1), +5.5 (rsb)
     - -
     - 0 (router and deck)
     - 13,507 cells, core 57,266
     - release-1.4.rst
   * - layout-1.5 F1
     - 897c012
     - compact derivative, the plan as first written (macros paired by name): routed setup -11.5 ps and 117 slew misses on bank-select nets crossing two channels; 78,278 cells without spares
     - -11.5 (our extraction, routed)
     - -
     - +0.7 (our extraction, routed)
     - 669 edges above derated capacity, none short
     - 0 (router)
     - 78,278 cells, core 48,978
     - layout-1.5.rst
   * - layout-1.5 F2
     - 557cddd
     - staging macros u_stK facing u_stK+4, header u_hb0 facing u_hb2: global-route wire 1.263 to 1.020 m; whole sign-off passed all but the record (build/compact/so-f2)
     - +32.8 (sign-off)
     - 0
     - +10.5 (sign-off)
     - 225 edges above derated capacity, none short
     - 0 (router and deck)
     - 75,626 cells, 13,361 um2
     - layout-1.5.rst
   * - layout-1.5 F3
     - 14ec479
     - context macro in the north-east corner, east pins centred: the routed database needs no repair; the derivative's floorplan. F4a (tree buffers off the straps) and F4b (no tree-stage setup margin) on it gave more cells
     - +45.8 (sign-off)
     - 0
     - +8.9 (sign-off)
     - 206 edges above derated capacity, none short
     - 0 (router and deck)
     - 75,144 cells, 13,351 um2
     - layout-1.5.rst
   * - signoff-12
     - 526fbfa
     - clean make signoff GRADE=compact: the released grade's layout (signoff-11's byte for byte), ECO 1's patched RTL in the compact outline, rsb_compact SIGNOFF PASS (29) with its record written; views, views-compare, checks, bad inputs, equivalence and the queue_enable run on the final netlist pass (13 of 13 steps)
     - +45.8 (sign-off)
     - 0
     - +8.9 (sign-off)
     - 206 edges above derated capacity, none short
     - 0 (router and deck)
     - 75,144 cells, 13,351 um2, core 48,978
     - signoff-12.rst
   * - release-1.5
     - 4c086ad
     - signoff run --release in signoff-12's clone: rsb_compact SIGNOFF PASS (30), rsb SIGNOFF PASS (29), rsb_eco1 SIGNOFF PASS (30), records equal within 2%
     - +45.8 (rsb_compact), +34.6 (rsb, rsb_eco1)
     - 0
     - +8.9 (rsb_compact), +5.5 (rsb), +7.1 (rsb_eco1)
     - -
     - 0 (router and deck)
     - as signoff-12 and signoff-11
     - release-1.5.rst
   * - layout-1.6 F1
     - db4d4f2
     - st256 derivative, the plan as written, tree-stage hold 8 ps: address pins of u_st6 lost 12 to 22 ps to routing and the routed repair took 291 hold buffers for 4 endpoints
     - +25.0 (our extraction, routed)
     - -
     - +1.2 (our extraction, routed)
     - 125 edges above derated capacity, none short
     - 0 (router)
     - 74,885 cells
     - layout-1.6.rst
   * - layout-1.6 F1b
     - bdd60cc
     - F1 with memory inputs at 17 ps at the tree stage: no routed repair; whole sign-off passed all but the record, hold +3.8 ps at the port rx_tuser[14]
     - +45.2 (sign-off)
     - 0
     - +3.8 (sign-off)
     - 121 edges above derated capacity, none short
     - 0 (router and deck)
     - 74,749 cells, 47.540 mW full load
     - layout-1.6.rst
   * - layout-1.6 F2
     - worktree on bdd60cc
     - context macro low on the east edge and the north pins over it: north fill 53.3 and 27.5% (F1 56.1 and 19.7%), 482 more cells; not kept
     - +31.2 (our extraction, routed)
     - -
     - +7.3 (our extraction, routed)
     - 123 edges above derated capacity, none short
     - 0 (router)
     - 75,231 cells
     - layout-1.6.rst
   * - layout-1.6 F1c to F1f
     - f2e82a5, 5da1b07
     - input port hold at sign-off: routed repair to 10 ps (F1c, 336 hold buffers), port delay cells with 100 ps of setup room (F1d, no change) and again after the setup repair (F1e, +4.7 ps at rx_tdata[299]), aimed at 26 ps (F1f, kept)
     - +32.4 (F1f, sign-off slack check)
     - 0
     - +10.6 (F1f, sign-off slack check)
     - 134 edges above derated capacity (F1f), none short
     - 0 (router)
     - 74,899 cells (F1f)
     - layout-1.6.rst
   * - signoff-13
     - 01d5d9d
     - clean make signoff GRADE=st256: the released grade's layout (signoff-12's byte for byte), the patched RTL with four 256x256 staging macros in the compact outline (trial F1f's DEF byte for byte), rsb_st256 SIGNOFF PASS (29) with its record written; checks, bad inputs, equivalence, the queue_enable and BIST numbering runs pass; views-compare fails three hw_awready items (13 of 14 steps)
     - +32.4 (sign-off)
     - 0
     - +10.6 (sign-off)
     - 134 edges above derated capacity, none short
     - 0 (router and deck)
     - 74,899 cells, 13,305 um2, core 48,978
     - signoff-13.rst
   * - release-1.6
     - 4daeb57
     - signoff run --release: rsb_st256 SIGNOFF PASS (30) in signoff-13's clone; rsb_compact (30), rsb (29) and rsb_eco1 (30) on builds made at 5da1b07 whose final DEFs equal signoff-12's; records equal within 2%; CI 10 of 10 in 12 min 27 s
     - +32.4 (rsb_st256), +45.8 (rsb_compact), +34.6 (rsb, rsb_eco1)
     - 0
     - +10.6 (rsb_st256), +8.9 (rsb_compact), +5.5 (rsb), +7.1 (rsb_eco1)
     - -
     - 0 (router and deck)
     - as signoff-13 and signoff-12
     - release-1.6.rst
   * - views-8
     - b00c070
     - timing models corrected for the writer's left-out arcs between two outputs of a cell (flow/views_arcs.tcl, reviewed first: doc/design_review.rst); make views, views-compare and views-compare-arcs-case on rsb_fast, rsb_compact and rsb_st256 rebuilt byte for byte in a fresh clone: every comparison passes, hw_awready's setup moved +2.69/+2.41 ps (fast), +3.19 ps at SS (st256), nothing on compact; both bad inputs fail at hw_awready alone
     - -
     - -
     - -
     - -
     - -
     - as release 1.6
     - views-8.rst
   * - signoff-14
     - b00c070
     - clean make signoff GRADE=eco1 --record in a fresh clone: rsb and rsb_eco1 DEFs byte for byte release 1.6's, rsb_eco1 SIGNOFF PASS (29), its record rows unchanged; views-compare passes (hw_awready +8.66 ps at SS, +4.92 ps at FF), both correction bad inputs fail; checks, equiv, gate-queue-enable and their bad inputs pass (13 of 13 steps); full-load standard-cell power 52.496 mW
     - +34.6 (sign-off)
     - 0
     - +7.1 (sign-off)
     - -
     - 0 (router and deck)
     - as signoff-11
     - signoff-14.rst
   * - release-1.7
     - ede315b
     - signoff run --release, one at a time: rsb_eco1 (30) and rsb (29) in signoff-14's clone; rsb_fast (29), rsb_compact (30) and rsb_st256 (30) in a fresh clone that rebuilt their layouts after the views change; every final DEF byte for byte release 1.6's; records equal (24 of 24 each); CI 10 of 10 in 15 min 12 s
     - +34.6 (rsb, rsb_eco1), +32.8 (rsb_fast), +45.8 (rsb_compact), +32.4 (rsb_st256)
     - 0
     - +5.5 (rsb), +7.1 (rsb_eco1), +10.9 (rsb_fast), +8.9 (rsb_compact), +10.6 (rsb_st256)
     - -
     - 0 (router and deck)
     - as signoff-9, signoff-11, signoff-12 and signoff-13
     - release-1.7.rst
   * - layout-1.8
     - 0e250fa
     - every configuration laid out anew from the mended RTL: the reset ports' delay bounds read by sign-off and layout, the clocked checks by synthesis (52 ps missed); ECO 1's metal script stopped on the new database, so ECO 1 laid out anew; the test trees repaired on the final wires in sessions of their own; the released outline's pins laid from release 1.7's floorplan; own extraction after the routed repair
     - +26.3 (rsb), +27.3 (rsb_eco1), +24.8 (rsb_fast), +22.1 (rsb_compact), +26.1 (rsb_st256)
     - 0
     - +11.3 (rsb), +11.5 (rsb_eco1), +10.7 (rsb_fast), +9.9 (rsb_compact), +12.0 (rsb_st256)
     - -
     - 0 (router)
     - as release 1.7
     - layout-1.8.rst
   * - release-1.8
     - 55769dc
     - record run then rsb_eco1 --release (SIGNOFF PASS, 30, record 24 of 24) and rsb_compact whole --record (SIGNOFF PASS, 29), one at a time; rsb_fast and rsb_st256 laid out, checked and their views compared, not signed off; CI 10 of 10 in 13 min 21 s
     - +39.2 (rsb_eco1), +31.9 (rsb_compact)
     - 0
     - +11.6 (rsb_eco1), +10.6 (rsb_compact)
     - -
     - 0 (router and deck)
     - 59,409 (rsb_eco1), 50,961 (rsb_compact)
     - release-1.8.rst
   * - release-1.9
     - 7ba1215
     - the bench's model mended (locked copy) and the stress run in both host write-address modes; record runs of rsb_fast and rsb_st256, then release runs of rsb_fast (SIGNOFF PASS, 29), rsb_st256, rsb_compact and rsb_eco1 (SIGNOFF PASS, 30 each), every record 24 of 24, one at a time; the GDS without dates; views compared on all four
     - +39.2 (rsb_eco1), +31.9 (rsb_fast), +31.9 (rsb_compact), +29.0 (rsb_st256)
     - 0
     - +11.6 (rsb_eco1), +10.5 (rsb_fast), +10.6 (rsb_compact), +11.8 (rsb_st256)
     - -
     - 0 (router and deck)
     - 59,409 (rsb_eco1, rsb_fast), 50,961 (rsb_compact, rsb_st256)
     - release-1.9.rst
   * - release-1.10
     - 55db5a5
     - the corrected locked reference model and the stress run at seed 540; release runs of rsb_fast (SIGNOFF PASS, 29), rsb_st256, rsb_compact and rsb_eco1 (SIGNOFF PASS, 30 each), every record 24 of 24, one at a time, on release 1.8's layouts, every figure as release 1.9's
     - +39.2 (rsb_eco1), +31.9 (rsb_fast), +31.9 (rsb_compact), +29.0 (rsb_st256)
     - 0
     - +11.6 (rsb_eco1), +10.5 (rsb_fast), +10.6 (rsb_compact), +11.8 (rsb_st256)
     - -
     - 0 (router and deck)
     - 59,409 (rsb_eco1, rsb_fast), 50,961 (rsb_compact, rsb_st256)
     - release-1.10.rst
