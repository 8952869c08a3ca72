signoff-7: the 1.15 GHz grade, one clean make signoff
=====================================================

``make signoff GRADE=fast SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit 6b38552 with an
empty build folder (``build/fast``). It synthesized release 1.1's RTL at the grade's period (68,287
cells), built the layout to GDS (193 s), and ran the whole sign-off of signoff/rsb_fast.toml
(26 minutes), which gave SIGNOFF PASS and wrote the grade's rows of runs/signoff.csv.

::

   PASS  bench        16 of 16 items passed, 91 s
   PASS  equiv        6 of 6 items passed, 112 s
   PASS  electrical   13 of 13 items passed, 244 s
   PASS  slack        42 of 42 items passed, 250 s
   PASS  lvs          7 of 7 items passed, 412 s
   PASS  gatesim      24 of 24 items passed, 799 s
   PASS  power        4 of 4 items passed, 850 s
   PASS  drc          3 of 3 items passed, 996 s
   PASS  ir           2 of 2 items passed, 1043 s
   PASS  mutants      2 of 2 items passed, 1076 s
   PASS  routing      6 of 6 items passed, 1078 s
   PASS  clocks       16 of 16 items passed, 1554 s
   PASS  sdc          21 of 21 items passed, 1555 s
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rsb_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The next step of ``make signoff``, the hand-off views, failed there: the abstract writer merged the
grade's M9 straps, 1.06 um apart, into one obstruction, and flow/views.tcl's check that M9 holds
only the pin straps stopped. Commit c837820 proves instead, where the straps merge, that no signal
net reaches M8 or M9, and a signal wire added on M9 fails it. The clone was brought to c837820
(views and records only; the layout's inputs are unchanged) and the views, the project's checks and
their bad inputs were run there with ``GRADE=fast``. The layout is byte for byte that of trial G3 in
runs/layout-1.2.rst, which the working copy built on 8 threads.

Figures against release 1.1
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-6 (1.0625 GHz)
     - signoff-7 (1.15 GHz)
   * - clk_core period
     - 941.176 ps
     - 869.565 ps
   * - Setup slack, func at SS (sign-off)
     - +31.6 ps
     - +31.1 ps
   * - Hold slack at FF, both modes (sign-off)
     - +11.6 ps
     - +10.2 ps
   * - Worst port hold at FF (``make integration-ports``)
     - +14.4 ps (``scan_in[6]``)
     - +14.7 ps (``ring_in_data[55]``)
   * - clk_core insertion at SS, memory clock pins included (``make layout-targets``)
     - 289.0 ps
     - 298.1 ps (TT 237.3, FF 206.5)
   * - SLVT share
     - 4.65%
     - 5.11%
   * - Static drop, VSS and VDD (sign-off)
     - 2.31%, 1.58%
     - 1.54%, 1.21%
   * - Sign-off power
     - 102.6 mW
     - 111.13 mW
   * - Placed standard cells
     - 77,474
     - 77,068
   * - Hold buffers; setup repair cells; slew and load repair buffers
     - 1,164; 3,253; 2,640
     - 1,099; 2,798; 2,546
   * - Wire length
     - 1.046e6 um
     - 1.018e6 um
   * - Router markers
     - 0
     - 0

The worst setup path lies in the splitter: ``u_splitter.reserve_pending_beats[0]`` to
``u_splitter.free_plus_one[9]``, a count through seven full adders, inside one unit:

::

   0.2645 ^ u_splitter.reserve_pending_beats[0]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
   0.3660 v u_splitter.reserve_pending_beats[0]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
   0.4641 v _092153_/CON (FAx1_ASAP7_75t_L)
   0.9324 v _092216_/CON (FAx1_ASAP7_75t_R)
   1.0512 v u_splitter.free_plus_one[9]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
   1.0824   data required time
   0.0311   slack (MET)

The worst hold path runs from the splitter's job register into the DMA writer's job store,
``u_splitter.job[49]`` to ``u_dma_writer.u_jobs.storage[7][49]``, at FF: +10.2 ps.

The drop's worst spot is ``load_slew41688`` at (202.5, 5.4) um on VSS (10.8 mV) and
``load_slew42061`` at (76.5, 167.7) um on VDD (8.5 mV), on the south and north edges, furthest from
the bump rows. The tree buffers read at most 6.8 mV on VSS and 5.5 mV on VDD.
