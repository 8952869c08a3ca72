place-1: first placement of the full RTL
========================================

The first run of the whole flow through detailed placement, on commit 1c555f0 (``NUM_QUEUES`` 16),
with ideal clocks and wires estimated from placement, at the slow corner with 5% derates and 28 ps of
setup uncertainty. The core came out at 303.2 x 189.5 um from 19,226 um2 of macros and 11,225 um2 of
synthesized cells at 53%.

An earlier run with the scoreboard still being written left -51 ps after design repair, on the
scoreboard's head-advance path (the next tag, then its done bit, read from two 128-entry tables in
series). Setup repair on the legal placement is now part of the placement stage, and this run met
setup in both modes.

::

   place, mode func, slow corner, estimated wires
   setup WNS 19.0 ps, TNS 0.0 ps
   hold WNS 41.1 ps, TNS 0.0 ps (ideal clocks)
   u_splitter -> u_scoreboard      6   19.0  u_splitter.free_plus_two[1] -> u_scoreboard.tag_next_q[0]
   u_scoreboard -> u_scoreboard   48   40.6  u_scoreboard.pick_tag_q[4] -> u_scoreboard.head_done[13]
   u_chain_walker -> u_dma_writer  8   43.8  u_desc_ram.rdata[68] -> u_planner.offset[13]

Two faults of the flow were found and fixed in this run. Synthesis tied the test enable of its 2,186
inferred clock gates low, which would stop their flops in scan shift, so the scan swap now connects them
to ``scan_en``. The floorplan check did not know the clock inverters that repair put in the ``scan_en``
tree, and now does.

Open after this run: the clocks are ideal, the fakeram views exist at the typical corner only (derated
10%), and the chains are not stitched. The test-mode reset bypass leaves a path from ``rst_core_n`` to
``cpl_valid`` and ``hw_wvalid`` through the output gating, bounded by the reset's maximum delay.
