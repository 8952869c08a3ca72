signoff-9: the 1.15 GHz grade with spare cells, one clean make signoff
=====================================================================

``make signoff GRADE=fast`` ran in a fresh clone of commit f79d950 with an empty build folder
(``build/fast``): synthesis (68,287 cells), the layout to GDS with the spare cells (225 s), the
hand-off views, the project's checks and their bad inputs. Its sign-off step stopped at once,
because ``SIGNOFF_FLAGS`` had asked for ``--record --release`` together, which the command refuses;
``make signoff-run GRADE=fast SIGNOFF_FLAGS=--record`` then ran in the same clone on the same build
and gave SIGNOFF PASS (28 checks), writing the grade's rows of runs/signoff.csv. The bad-input step
failed once, on ``make spares-case``, whose damage script stopped on a tie net's dont_touch before
the reach could be judged; commit 597bb46 mends the script, and ``make check-cases GRADE=fast`` in
the clone at that commit passed all five (the layout's inputs are unchanged).

::

   PASS  equiv        6 of 6 items passed, 119 s
   PASS  electrical   13 of 13 items passed, 252 s
   PASS  slack        42 of 42 items passed, 262 s
   PASS  rtl          7 of 7 items passed, 742 s
   PASS  gatesim      24 of 24 items passed, 775 s
   PASS  power        4 of 4 items passed, 820 s
   PASS  drc          3 of 3 items passed, 967 s
   PASS  ir           2 of 2 items passed, 1006 s
   PASS  routing      6 of 6 items passed, 1021 s
   PASS  mutants      2 of 2 items passed, 1026 s
   PASS  clocks       16 of 16 items passed, 1668 s
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rsb_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Worst paths (sign-off's reports, timing/func/SS/setup.rpt and timing/func/FF/hold.rpt):

::

   setup func SS +32.8 ps  cpl_ready (input, 380 ps budget share) -> u_scoreboard.completion_q[26]$_DFFE_PP_/D
                           through remap38324 (OR2x6, fanout 58) and _100450_ (OA22x2)
   hold  func FF +10.9 ps  u_splitter.job[21]$_DFFE_PP_ -> u_dma_writer.u_jobs.storage[6][21]$_DFFE_PP_/D

Drop map (ir/VSS.voltage.csv, ir/VDD.voltage.csv): the worst spot is the slew buffer
``load_slew41839`` at (76.5, 167.9) um on M1, 10.6 mV on VSS (1.51%), and its neighbour
``load_slew41503`` 8.8 mV on VDD, in the channel between the header memories ``u_hb0`` and ``u_hb1``.

Figures against release 1.2
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-7 (release 1.2)
     - signoff-9 (release 1.3)
   * - Setup slack, func at SS
     - +31.1 ps
     - +32.8 ps
   * - Hold slack at FF, both modes
     - +10.2 ps
     - +10.9 ps
   * - clk_core insertion at SS, memory clock pins included (``make layout-targets``)
     - 298.1 ps
     - 302.2 ps (FF 197.8)
   * - SLVT share
     - 5.11%
     - 5.11%
   * - Flops behind clock gates
     - 99.40% of 20,246
     - 99.39% of 20,398 (152 spare flops among them)
   * - Drop, VSS and VDD
     - 1.54%, 1.21%
     - 1.51%, 1.25%
   * - Power (sign-off, whole full-load test)
     - 111.13 mW
     - 110.93 mW
   * - Placed cells (``make cells``)
     - 77,068
     - 76,899 and 1,368 spare cells (78,267)
   * - Setup repair cells (buffers, inverters, rebuilt logic)
     - 2,798
     - 2,826
   * - Hold buffers at flop data and scan inputs
     - 602
     - 230
   * - Slew and load repair buffers
     - -
     - 2,547
   * - Spare cells (``make spares-report``)
     - none
     - 76 groups, 1,368 cells (1.75%), 152 flops, every row site within 22.12 um
   * - Idle and quarter load (``make power-targets``)
     - 0.73%, 35.77%
     - 0.73%, 35.76%

Setup, hold, insertion, drop and power moved by under 2% of their limits. The hold buffers at flop
data and scan inputs fell from 602 to 230; the spare groups go in after global placement, so the
legalizer, the tree and every repair start from another placement, and the leaf clustering that
follows was not compared with release 1.2's, so the cause of that fall is not traced. Checks in the
clone: layout targets, power targets, four-state reset on RTL and netlist, scan shift through all 8
chains and the spares report passed.
