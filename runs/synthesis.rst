First full synthesis
====================

The first synthesis of the whole RTL at the real clock, with every unit in, set ``NUM_QUEUES``. We
synthesized the same commit (1c555f0) at three values of the parameter, with the synthesis script of
tools/ at the slow corner and 4 threads each.

.. list-table::
   :header-rows: 1

   * - ``NUM_QUEUES``
     - Cells
     - Registers
     - Area with macros (um2)
     - Clock estimate before layout
   * - 8
     - 68,740
     - 20,759
     - 29,876
     - 55 ps short
   * - 16
     - 70,266
     - 20,945
     - 30,022
     - 64 ps short
   * - 32
     - 73,190
     - 21,283
     - 30,343
     - 59 ps short

The queues move the size by less than 5%, so no value comes near the planned 50,000 cells, and 8 comes
nearest. We set ``NUM_QUEUES`` to 8 (commit f9b7b87). The cell count is high because the block has about
21,000 flops against the first estimate of 14,000. The largest stores are the DMA writer's six-beat read
FIFO (3,072 flops), the splitter's two-beat input buffer, the rotator's two stages and the header
buffer's read FIFO, all sized for one beat a cycle. About 2,200 leaf clock gates were inferred.

The synthesis tool's own estimate missed the clock by 55 to 64 ps, from the reset register through the
output gating to the host write and completion ports. Placement and setup repair closed it (see
place-1.rst).
