signoff-10: the 1.0625 GHz grade with spare cells, and ECO 1 on it
===================================================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit fab02d2 with an empty build
folder: synthesis (68,231 cells), the layout to GDS with the spare cells, the hand-off views, the
project's checks and their bad inputs, all passing. Its sign-off step was killed by the machine's
memory limit, because a second sign-off ran beside it; ``make signoff-run SIGNOFF_FLAGS=--record``
then ran alone in the same clone at commit f159a92 (eco/, signoff/rsb_eco1.toml and tb/pending
changed; the layout's inputs did not) and gave SIGNOFF PASS with 28 checks, writing the rsb rows of
runs/signoff.csv. The final DEF equals the working copy's byte for byte.

::

   PASS  equiv        6 of 6 items passed, 189 s
   PASS  electrical   13 of 13 items passed, 274 s
   PASS  slack        42 of 42 items passed, 280 s
   PASS  lvs          7 of 7 items passed, 438 s
   PASS  power        4 of 4 items passed, 657 s
   PASS  gatesim      24 of 24 items passed, 761 s
   PASS  routing      6 of 6 items passed, 874 s
   PASS  ir           2 of 2 items passed, 887 s
   PASS  drc          3 of 3 items passed, 978 s
   PASS  mutants      2 of 2 items passed, 1029 s
   PASS  clocks       16 of 16 items passed, 1559 s
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rsb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Worst paths (timing/func/SS/setup.rpt, timing/*/FF/hold.rpt):

::

   setup func SS +34.6 ps  u_header_buffer.unclaimed[0]$_DFF_P_ -> u_header_buffer.slot_next[0]$_DFFE_PP_/D
   hold  FF, both modes +5.5 ps  ring_in_data[53] (input) -> u_ring_node.held_tag[5]$_DFFE_PP_/D
                        +6.7 ps  ring_in_data[55] (input) -> u_ring_node.held_tag[7]$_DFFE_PP_/D
   hold  FF, register to register +11.0 ps  u_splitter.job[37] -> u_dma_writer.u_jobs.storage[3][37]

Drop map (ir/VSS.voltage.csv, ir/VDD.voltage.csv): the worst spot is the clock tree buffer
``clkbuf_2_3__f__022494_`` at (202.9, 25.4) um on M1, 15.4 mV on VSS (2.20%), the spot that release
1.2 found for this grid, 21 um below the southern VSS bump row; VDD's worst is 10.8 mV at
``clkbuf_leaf_49__022487_`` (296.7, 47.8) um.

Cells by cause (``make cells``): 77,610 placed cells (release 1.1: 77,474), with 1,909 port
buffers, 681 tree buffers, 1,526 hold buffers (448 at flop data and scan inputs), 3,226 setup
repair cells (535 buffers, 1,594 inverters, 1,097 rebuilt logic), 2,649 slew and load repair
buffers and 408 scan enable and test mode tree buffers, and 1,278 spare cells outside that count.

Figures against release 1.2
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-8 (release 1.2, release 1.1's layout)
     - signoff-10 (release 1.3)
   * - Setup slack, func at SS
     - +31.6 ps
     - +34.6 ps
   * - Hold slack at FF, both modes
     - +11.6 ps; worst port +14.4 ps (``scan_in[6]``)
     - +5.5 ps at the port ``ring_in_data[53]``; +11.0 ps register to register
   * - clk_core insertion at SS (``make layout-targets``)
     - 289.0 ps
     - 295.1 ps (TT 235.0, FF 204.6)
   * - Drop
     - 2.312% (estimate)
     - 2.20% VSS (estimate)
   * - Power (sign-off, whole full-load test)
     - 102.6 mW
     - 103.3 mW
   * - Placed cells
     - 77,474
     - 77,610 and 1,278 spare cells
   * - Spare cells
     - none
     - 71 groups, 1.62%, 142 flops, every row site within 22.33 um
   * - Flops behind clock gates; SLVT share
     - 99.40% of 20,246; 4.65%
     - 99.39% of 20,388; 4.66%
   * - Idle and quarter load; full-load standard cells (``make power-targets``)
     - 0.71%, 35.60%; 51.817 mW
     - 0.69%, 35.67%; 52.468 mW (doc/power.rst)

The hold slack fell from +11.6 to +5.5 ps at two ring port paths into the held tag, 0.5 ps under
the 6 ps margin (tb/pending). The spare groups go in after global placement, so the legalizer, the
tree and every repair start from another placement; the flow's hold repair, on its own extraction,
stopped at its own margin on these port paths, which sign-off reads a little worse. The layout was
not built again for it.
