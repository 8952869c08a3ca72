layout-1.6: the derivative with the staging store in four 256x256 macros
========================================================================

These runs laid out the derivative ``rsb_st256`` (``GRADE=st256``, signoff/rsb_st256.toml,
doc/plan.rst, Staging in 256x256 macros) from its first synthesis (68,055 cells), which every trial
shares. Each trial ran ``make GRADE=st256 gds`` from the floorplan on (about eight minutes on eight
threads) and was judged at placement and global route first: the layout picture, the fill of each
region (the cell area placed in it over its free area), the global route's congestion report by
region and its wire length, then the routed slack on our extraction, ``make cells`` (cells by
cause), ``make hold-classes`` (the tree stage's estimate against the routed extraction by path
class) and, for the trial kept, ``make power-targets``. Each is beside the compact derivative's
layout F3 (runs/layout-1.5.rst), which run signoff-12 signed off. F1 and F1b ran in the working copy,
F2 in a worktree of its own with its own build folder.

Hold before the first route
---------------------------

Before the first detailed route, ``make hold-classes`` compared F3's tree-stage database on the
placement estimate with its routed database (before its repair) on our extraction. For 90% of
each class to read the routed repair's 6 ps, the estimate had to read (routed minus estimate, 10th
percentile, in brackets):

.. list-table::
   :header-rows: 1

   * - Class
     - F3, estimate to 25 ps
     - F3, estimate to 60 ps
     - F1 (tree stage at 8 ps)
     - F1b (memory inputs at 17 ps)
   * - Flop data from flops
     - 6.6 ps (-0.6)
     - 6.7 ps (-0.7)
     - 6.6 ps (-0.6)
     - 6.5 ps (-0.5)
   * - Scan inputs
     - 6.3 ps (-0.3)
     - 6.3 ps (-0.3)
     - 6.4 ps (-0.4)
     - 6.4 ps (-0.4)
   * - Memory inputs
     - 8.0 ps (-2.0)
     - 12.7 ps (-6.7)
     - 16.8 ps (-10.8)
     - 26.4 ps (-20.4, 12 endpoints)
   * - Input ports
     - 14.8 ps (-8.8)
     - 20.8 ps (-14.8)
     - 15.6 ps (-9.6)
     - 15.0 ps (-9.0)
   * - Output ports
     - none under 25 ps routed
     - none under 25 ps routed
     - 7.7 ps (-1.7)
     - 8.4 ps (-2.4)

The first column is the comparison that set F1's targets; it counted only endpoints that both
reports list, and the estimate's report then stopped at 25 ps like the routed one, so an endpoint
comfortable on the estimate and short once routed could not count (the design review's third
fault). From F1 on, the estimate's report reaches 60 ps and the routed misses without an estimate
figure are counted: none in any trial. Read again that way, F3's memory and input port classes
need more than the first column gave.

Floorplans
----------

F1 (commit db4d4f2), the plan as written: staging macros ``u_st0`` facing ``u_st4`` and ``u_st2``
facing ``u_st6`` in 22.5 um channels, the south-east corner 59.2 um wide, the north pins from the
header row to the context macro's channel (182.4 to 248.2 um), the context macro in the north-east
corner; the tree stage's hold margin 8 ps and the port delay cells' target 15 ps, from F3's first
comparison above.

- Placement: fill by region south-west strip 31.7%, channel A 49.1%, channel B 43.2%, staging row
  with its channels 46.2%, south-east corner 45.6%, band 45.8%, header channels 32.1%, under the
  north pins 56.1%, beside the context macro 19.7%, whole core 43.8% (F3: 38, 42, 52, 48, 33, 57,
  3 and 44%). Setup +37.8 ps on the estimate; 3.5% SLVT at placement (F3 1.2%).
- Tree stage: setup -126.2 ps before repair (F3 -46.9 ps), its misses the enables of the DMA
  writer's inferred clock gates in the data slice and the reader's beat FIFO (65 of the 68 failing
  endpoints, from ``u_dma_writer.u_data.skid_valid`` and ``u_dma_writer.u_reader.write_slot[4]``,
  -70 to -84 ps), and one scan link; 945 buffers inserted (F3 582), 138 hold buffers, 723 port
  delay cells.
- Global route: 0.987 m of wire, 125 gcell edges above the derated capacity (F3 206), none in
  channel A.
- Routed, our extraction: setup +25.0 ps, hold +1.2 ps at the address pins of ``u_st6``, which
  the estimate had read 12 to 22 ps better; the routed repair inserted 291 hold buffers for 4
  endpoints and ended at +10.6 ps.
- Cells without spares 74,885: hold 429, setup repair 4,975 (438 buffers, 947 inverters, 3,590
  rebuilt cones), slew and load 1,808, clock tree 654.

F1b (commit bdd60cc): F1 with the tree stage's memory inputs at 17 ps (hold uncertainty at the
memory clock pins for the stage's repair alone) and the port delay cells at 16 ps, from F1's
comparison. The floorplan and placement are F1's byte for byte.

- Tree stage: 393 hold buffers, 730 port delay cells.
- Global route: 0.987 m, 121 gcell edges above the derated capacity: band 39, over the header row
  47 (as in F3), over the staging macros 15, channel B 9, channel A none, die edge 11.
- Routed, our extraction: setup +33.0 ps, hold +7.4 ps, no pin over a limit, so the routed
  database needed no repair and is final; 0 router markers; detailed route 0.807 m (F3 0.847 m).
- Cells without spares 74,749: hold 393 (369 before memory inputs), setup repair 4,697 (460
  buffers, 923 inverters, 3,314 rebuilt cones), slew and load 1,812, clock tree 654.
- ``make power-targets`` on our extraction: full-load standard-cell power 47.540 mW at TT, idle
  0.78%, quarter load 36.14%.

F2 (a worktree on F1b, not kept): the north imbalance, the design review's first fault. The context macro
stands at the east edge with its bottom on the header row's (130.3 to 151.9 um) instead of in the
corner, and the north pins run from the header row to 278.2 um over it (98 um instead of 68), so
that the completion side of the scoreboard can spread east above the macro.

- Placement: under the north pins (the same 180.2 to 248.2 um box) 53.3%, the corner east of it
  27.5% (F1 56.1 and 19.7%), every other region within a point of F1; setup +4.3 ps on the
  estimate, 1.2% SLVT.
- Tree stage: 753 hold buffers (F1b 393), 721 port delay cells.
- Global route: 0.995 m, 123 gcell edges above the derated capacity.
- Routed, our extraction: setup +31.2 ps, hold +7.3 ps; the routed repair mended two scan enable
  tree nets only.
- Cells without spares 75,231: hold 753 (728 before memory inputs), setup repair 3,355, slew and
  load 1,889, clock tree 650.

F2 moved the north fill by 3 and 8 points and took 482 cells more, all of them hold buffers before
the memory inputs at the tree stage, over the 75,144 that the derivative must not exceed; its
smaller setup repair (3,355 against 4,697) came with a placement that the estimate read 33 ps
tighter. F1b's floorplan is the derivative's (F1c to F1f below change only the hold targets).
Neither floorplan brought the regions under and beside
the north pins within 6 points of the core's mean: the scoreboard (3,603 cells) stays near the
completion pins and the context macro wherever they stand.

Input port hold at sign-off
---------------------------

Sign-off of F1b (a whole run in the working copy, its own folder) passed every check but the record
(not made in a working run): setup +45.2 ps, drop 1.62% on VSS and 1.26% on VDD at (99.3, 4.3) um
in channel A, 0 router markers, 0 pins over a limit, port register skew 17.5 ps at SS. Its hold at
FF was +3.8 ps, on the input port path ``rx_tuser[14]`` into ``u_splitter.spare_beat[14]``, which
our extraction read at +7.4 ps and our timer on sign-off's parasitics at +6.6 ps: sign-off counts
the port budgets from its own mean clock arrival. The derivative keeps +6 ps at FF, ports
included, so four more trials went after the input ports, each judged by ``signoff run
--only slack,parasitics`` in its own folder:

- F1c (on F1b): the routed repair to 10 ps on our extraction. It found 11 endpoints under 10 ps
  (one port, ten scan links) and inserted 336 hold buffers, to +13.7 ps: 75,085 cells without
  spares. Not kept.
- F1d (on F1b): port delay cells for ports with 100 ps of setup slack at SS (released 150 ps;
  ``rx_tuser[14]`` had 109.6 ps). The layout came out as F1b's: on the estimate that port read
  16 ps or more when the delay cells were chosen, and the setup repair after them sped its path up.
- F1e (commit f2e82a5): F1d and a second pass of the port delay cells after the setup repair,
  which gave ``rx_tuser[14]`` its cell. Routed: setup +34.9 ps, hold +7.7 ps, no routed repair.
  Sign-off's slack check: setup +44.0 ps, hold +4.7 ps at FF on ``rx_tdata[299]`` into
  ``u_splitter.head_beat[383]``, then ``rx_tdata[487]`` at +5.5 ps.
- F1f (commit 5da1b07): F1e with the port delay cells aiming at 26 ps on the estimate, 10 ps above
  the class's 16 ps, for sign-off's reading 3 to 8 ps under ours. 765 delay cells (F1e 731).
  Global route 134 gcell edges above the derated capacity; routed: setup +24.0 ps, hold +4.5 ps
  on the scan-in path from a port into the first flop of a chain, and the routed repair added 178
  hold buffers. ``make hold-classes`` on F1f afterwards: flops would have needed 6.8 ps on the
  estimate, scan inputs 6.4, output ports 7.8, input ports 18.4 and memory inputs 27.6 (16
  endpoints). Sign-off's slack check: setup
  +32.4 ps, hold +10.6 ps at FF on a scan link in the core registers, no port under it.
  Cells without spares 74,899: hold 571, setup repair 4,422 (535 buffers, 801 inverters, 3,086
  rebuilt cones), slew and load 1,816, clock tree 654; detailed route 0.806 m.

F1f is the derivative's layout, and run signoff-13 built it again from a fresh clone
(runs/signoff-13.rst). The routed hold repair moved the count by 178 to 336 cells between F1b, F1c
and F1f, as it did between the compact trials.

Figures beside the compact derivative
-------------------------------------

The layout kept (F1f) as run signoff-13 built and signed it off, beside the compact derivative's
(F3, run signoff-12); repair counts by ``make cells``, power by ``make power-targets`` and ``make
power-liberty`` (doc/power.rst, Staging in 256x256 macros).

.. list-table::
   :header-rows: 1

   * - Figure
     - Compact, F3 (signoff-12)
     - 256x256 staging, F1f (signoff-13)
   * - Memory clock pins
     - 14
     - 10
   * - Wire length (sign-off)
     - 0.847 m
     - 0.806 m
   * - Gcell edges above the derated capacity
     - 206
     - 134
   * - Slew and load repair buffers
     - 1,907
     - 1,816
   * - Hold buffers
     - 331
     - 571
   * - Setup repair cells
     - 3,112
     - 4,422
   * - Clock tree buffers
     - 759
     - 654
   * - Placed cells without spares
     - 75,144
     - 74,899
   * - Full-load standard-cell power at TT
     - 49.239 mW
     - 47.616 mW
   * - Drop's worst spot
     - 1.71% VSS at (126.4, 4.9) um, second staging channel
     - 1.77% VSS at (99.3, 5.9) um, channel A
   * - Staging macros at full load, by the specification's figures
     - 29.48 mW
     - 29.48 mW
   * - Staging macros at full load, by the kit's timing views
     - 22.33 mW
     - 11.29 mW

What the memories changed: four wrappers fewer and 10 memory clock pins instead of 14, two staging
channels instead of four and 41 mm less wire; the tree has 105 buffers fewer and the standard cells
draw 1.62 mW less at full load (clock tree 12.91 against 13.82 mW). Against that, the setup repair
grew by 1,310 cells (535 buffers, 801 inverters and 3,086 rebuilt cones), after a tree stage whose
first misses were the DMA writer's clock gate enables (-126 ps worst, against F3's -47 ps), and the
hold buffers by 240, half of them at the memory inputs, whose address pins lose 12 to 22 ps to
routing. The drop is the same within 0.06 points: the staging macros draw the same 32 mW at peak by
the limits, over the same area.

Released layouts and syntheses rebuilt
--------------------------------------

At commit 5da1b07, with every change that the derivative made to shared files (flow/settings.tcl's
st256 branch, flow/cts.tcl's port delay pass and memory hold target behind settings that the
released outlines leave unset, flow/floorplan.tcl and flow/floorplan_compact.tcl, flow/flow.mk's
macro list, flow/gds.py and the scripts' memory models and macro count from the configuration),
each released layout was built again in a fresh clone with an empty build folder
(``THREADS=4``): ``make gds`` gave signoff-12's final DEF of ``rsb`` byte for byte, then ``make
eco`` gave signoff-12's final DEF of ``rsb_eco1``, ``make gds GRADE=fast`` release 1.3's final
DEF of ``rsb_fast`` and ``make gds GRADE=compact`` signoff-12's final DEF of ``rsb_compact``, each
byte for byte; the synthesized netlists of the four were equal to those of the same runs byte for
byte. Run signoff-13 built ``rsb``'s layout again at the same commit (its first step), with the
same DEF.
