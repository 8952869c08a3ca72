Receive scatter buffer plan
===========================

The receive scatter buffer (RSB) is one of the two receive slices of a dual-400GbE SmartNIC. It sits
between the packet parser on the west and the PCIe host interface on the east, with the core
cluster to the north. Each packet arrives as 512-bit stream beats. We keep its first 128 bytes in an
on-chip header slot and ring a doorbell to the cluster as soon as they land. The payload goes to a
32 KB staging memory, and a DMA writer scatters it into host buffers that software pushed to us as
descriptors. A scoreboard collects the out-of-order write responses and sends one 128-bit completion
per packet, in order within each receive queue. A register ring on its own 100 MHz clock reaches
status, counters, the drain control and the memory BIST.

The port and register behaviour is specified in doc/interface.rst. This document describes how the
block is built: its units, pipelines, sizes, floorplan, clocks and power. The block is hardened flat
as one level, ``rsb``, in ASAP7 at 1.0625 GHz, and in a second speed grade at 1.15 GHz (Speed grade
1.15 GHz, below).

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Unit
     - Memories
     - Job
   * - ``rsb_splitter``
     - none
     - Two-beat input buffer, admission, header and staging writes, length count, jobs
   * - ``rsb_header_buffer``
     - 4 x fakeram7_64x256
     - 64 header slots, free-slot search, doorbell queue, header reads, slot credits
   * - ``rsb_staging``
     - 8 x fakeram_256x128
     - 512 beats in two beat-interleaved banks, one write and one read a cycle
   * - ``rsb_chain_walker``
     - 1 x fakeram_256x128
     - Descriptor queues, push port and credits, next buffer of a queue
   * - ``rsb_dma_writer``
     - none
     - Buffer planning, 4 KB cuts, write IDs, staging reader, 64-byte rotator, AXI AW and W
   * - ``rsb_scoreboard``
     - 1 x fakeram7_128x64
     - Tags, write IDs, outstanding counts, packet contexts, per-queue in-order release
   * - ``rsb_ring_node``
     - none
     - Register ring on ``clk_ring``, ring registers, request side of the crossing
   * - ``rsb_core_regs``
     - none
     - Core registers and counters, drain and drained, port lock, answer side of the crossing
   * - ``rsb_mbist``
     - none
     - March C- over all 14 memories, started through the ring

Memories, clock gates and synchronizers are used only through wrappers: ``rsb_sram_256x128``,
``rsb_sram_64x256`` and ``rsb_sram_128x64`` (each with its own clock gate, the BIST input mux, the
read register and the BIST compare), ``rsb_clock_gate`` around the ICG cell, ``rsb_sync`` and
``rsb_reset_sync``. Each memory is the instance ``u_macro`` of its wrapper, and the wrappers have
fixed names (``u_staging.u_st0`` to ``u_st7``, ``u_chain_walker.u_desc_ram``,
``u_header_buffer.u_hb0`` to ``u_hb3``, ``u_scoreboard.u_ctx_ram``), so the layout scripts find
them by query.

Data flow
---------

A beat enters the splitter's two-entry input buffer, whose ready output comes from a register. The
first beat of a packet waits at the head of that buffer until the packet has a header slot, a tag,
room in the doorbell queue, a job credit and its staging reservation of ``R`` beats, all of which
the splitter reads from registers. Beats 0 and 1 then go to the header slot, later beats to staging
at consecutive addresses from the reservation's start, and beats beyond the reservation are dropped.
The doorbell is pushed with the write of the header's last beat. At the last beat, a three-stage
pipeline counts the length from the last ``tkeep``, compares it with TUSER and hands the job to the
DMA writer.

The DMA writer takes jobs in admission order. A planner asks the chain walker for the queue's next
buffer and turns each buffer into a plan entry. A cutter splits each entry at 4 KB boundaries, takes
a write ID from the scoreboard for each segment and issues its AW. A window sequencer then walks the
64-byte host windows of each segment, one per cycle, and drives the rotator, which combines the
previous and the current staged beat into one host-aligned beat with its strobes. The staging reader
runs ahead of the windows into a five-beat FIFO, kept from overflowing by credits, and the plan and
segment queues between the stages let the next job's buffer and first cut be ready while the current
job's data goes out. When a job's last segment has been issued, the writer sends the packet's
context (everything the completion needs but the write-error bit) to the scoreboard.

The scoreboard counts outstanding writes per tag. Each write response is looked up by ID in a
register table, decrements its tag's count and is tested for zero in one cycle, so back-to-back
responses to one packet are all counted. The context is written to the 128x64 memory at the tag's
address, and a packet is done when its context has been written and its count is zero. Each queue
keeps its tags in admission order in a linked list. A queue whose oldest packet is done is
releasable. Releasable queues are served round-robin, one a cycle. The pick reads the context
memory, merges the write-error bit and holds the completion until the cluster accepts it, and only
then is the tag freed.

Changes from the first plan
---------------------------

The block follows the architecture plan except where the review (doc/design_review.rst) or a
closer look at the pipelines asked for more. Each change is listed with its reason.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Change
     - Reason
   * - A packet with a queue number of ``NUM_QUEUES`` or more is discarded at the input and counted.
     - Such a packet has no queue whose completion order it could join. The plan's "dropped the
       same way" would need a completion for a queue that does not exist.
   * - The job goes to the DMA writer at the packet's last beat, not its first.
     - The job then carries the counted length, so a length error is known before any write. With
       two header beats per packet, the writer still has two spare cycles per 1,500-byte packet.
   * - The context is written once per packet, by the DMA writer, after the last segment. The
       write-error bit lives in a register per tag.
     - The memory has no bit mask, and a single write holds everything known at that point. A
       packet becomes releasable only once that write has been taken (second review).
   * - The context read starts at the release pick, two cycles after the count reaches zero.
     - The pick needs the queue's head. The completion still rises five cycles after the last
       response, within the six of the requirements.
   * - A tag is freed when its completion is accepted, and drained waits for every tag.
     - A core reset after a drain would otherwise lose completions waiting on ``cpl_ready``.
   * - The doorbell queue has eight entries and is an admission resource.
     - A queue of 64 doorbells would cost about 3,000 flops. Doorbells leave at the cluster's
       pace, and eight cover its round trip at the specified rate.
   * - The drain closes the descriptor push port, discards held descriptors and returns their
       credits.
     - Without it a core reset after a drain leaves the pusher without credits.
   * - The BIST starts only from the drained state and locks the traffic ports until a core reset.
     - The test overwrites descriptors and headers that the chain state still points to.
   * - Descriptors that run out in mid-packet cut the packet short with the no-buffer status.
     - The plan defined only the case of a queue empty at the packet's start.
   * - Leaf clock gates are inferred by synthesis from register enables. Unit gates and memory gates
       are instantiated.
     - Inferred gates follow every enable exactly, so a hand-written enable can only be wrong at
       the unit level, where the testbench sees it.

Pipelines
---------

Doorbell. A header's last beat accepted on edge ``n`` sits at the head of the input buffer after that
edge. The splitter admits the packet or passes the beat on and loads the header write register, the
memory takes the write and the doorbell queue takes the word together, and the queue's output
register drives ``db_valid``. In the quarter-load run every doorbell rose on edge ``n + 4``. The
specification allows five.

Completion. A packet's last response accepted on edge ``n`` is registered on that edge. On ``n + 1``
the count and done state are updated, on ``n + 2`` the pick registers the tag as the context read
address, the memory takes it at the end of that cycle, its read register loads on ``n + 4``, and the
completion register on ``n + 5``. The scoreboard's own unit test measured exactly five edges for
packets of one and two segments. The specification allows six.

Sizes
-----

``NUM_QUEUES`` is 8, which gives 32 descriptors per queue. It was set from the first full synthesis,
which gave 68,740 cells at 8 queues, 70,266 at 16 and 73,190 at 32 (runs/synthesis.rst), so 8 comes
nearest the 50,000 cells of the requirements. The outline is derived from the first synthesis at the
real clock, counted as macro area plus the synthesized cell area over the core area at 53%
utilization, with the long side horizontal at 1.6:1.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Macro area (9 x 1,404.5, 4 x 1,556.1, 1 x 361.2 um2)
     - 19,226 um2
   * - First full synthesis
     - see runs/
   * - Header slots
     - 64, covering 128 cycles of cluster round trip at a doorbell every second cycle
   * - Tags
     - 128, about 3,000 cycles of write latency at 1,500-byte packets
   * - Write IDs
     - 64, line rate for write responses within 1,000 cycles
   * - Staging
     - 512 beats, 23 payloads of 1,500-byte packets

Cell count
~~~~~~~~~~

The requirements planned about 50,000 placed standard cells from a first estimate of 14,000 flops.
The block holds about 20,000 flops. Release 1.0 (sign-off run signoff-5, commit e097802) had 81,718
placed cells, and release 1.1 (run signoff-6) has 77,474, which is the block's size from now on.
67,394 of them come from synthesis and 10,080 from the layout. Taps, end caps and fill are not
counted. ``make cells`` counts both from
the current netlist and final layout with flow/report_cells.tcl (``CELLS_NETLIST`` and ``CELLS_DB``
name others).

Synthesis names registers and instantiated cells by their path, so those carry their unit. Logic and
inferred clock gates get the unit of the named cells that they drive, through other logic, and where
that is more than one unit, the unit that drives them. The few cells that drive several units and
are driven by several are counted as shared. The counts below are from the synthesis of commit
85da68d, after the change to the DMA writer's read FIFO (the store depths below).

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
     - Clock gates
     - Largest stores (flops)
   * - ``u_dma_writer``
     - 23,380
     - 8,077
     - 1,007
     - read FIFO 2,560, write data slice 1,154, beat pair 1,016, plan queue 664, job queue 600,
       rotator stage 568
   * - ``u_scoreboard``
     - 18,426
     - 3,600
     - 86
     - per-tag counts 896, tag links 896, write ID table 448
   * - ``u_header_buffer``
     - 9,081
     - 3,569
     - 579
     - read FIFO 1,542, memory read registers 1,024, doorbell queue 384
   * - ``u_splitter``
     - 7,445
     - 2,096
     - 128
     - input buffer 1,192, write register 512
   * - ``u_staging``
     - 4,364
     - 1,670
     - 288
     - memory read registers 1,024, read data register 512
   * - ``u_chain_walker``
     - 2,340
     - 568
     - 55
     -
   * - ``u_core_regs``
     - 1,581
     - 351
     - 60
     -
   * - ``u_ring_node``
     - 752
     - 197
     - 15
     -
   * - ``u_mbist``
     - 359
     - 112
     - 16
     -
   * - Top level (unit clock gates, reset synchronizers, scan output gates)
     - 146
     - 6
     - 8
     -
   * - Shared between units
     - 357
     - 0
     - 6
     -
   * - Total, with 14 macros besides
     - 68,231
     - 20,246
     - 2,248
     -

Within the DMA writer, the reader (``u_reader``) has 4,136 cells, the write data slice (``u_data``)
4,828, the rotator (``u_rotator``) 3,331 and the plan queue (``u_plans``) 1,881. The same count at
519659c, before the two RTL changes after the freeze, gave 68,743 cells and 20,759 flops, of which
the reader had 4,764 cells and 3,242 flops. Synthesis draws every unit anew at any change of the
text, by up to 2%, so only the reader's change is read from the difference.

The layout's cells are counted by cause against the netlist that it was built from. Cells that keep
their synthesized name came from synthesis, and every step of the flow names the cells that it adds
(``inputN`` and ``outputN`` for port buffers, ``clkbuf_*`` for the clock tree, ``holdN`` for hold
repair, ``rebufferN`` and ``remapN`` for setup repair, ``load_slewN`` for slew repair). A hold buffer
counts by its load at the end of its chain, and one that drives logic counts by what that logic
leads to. The table gives the final layouts of signoff-3 (RTL 7512c38), signoff-5 (release 1.0)
and signoff-6 (release 1.1), each against the synthesis of its own commit. Releases 1.0 and 1.1 have
the same RTL and the same synthesized netlist.

.. list-table::
   :header-rows: 1

   * - Cause
     - signoff-3
     - signoff-5
     - signoff-6
   * - Synthesized standard cells (signoff-5: 20,246 flops and 2,248 clock gates)
     - 68,984
     - 68,231
     - 68,231
   * - Taken out by repair: buffers and inverters, and logic that setup repair rebuilt
     - -1,362
     - -2,326
     - -837
   * - Port buffers
     - 1,895
     - 1,909
     - 1,909
   * - Copies of tie cells with too many loads
     - 15
     - 6
     - 6
   * - Clock tree buffers (the clock gates come from synthesis)
     - 723
     - 605
     - 687
   * - Hold buffers at macro inputs, or in the logic before them
     - 2,975
     - 532
     - 580
   * - Hold buffers at flop data and scan inputs, or in the logic before them
     - 2,811
     - 3,678
     - 584
   * - Hold buffers at clock gate enables and output ports
     - 5
     - 0
     - 0
   * - Setup repair buffers and inverter pairs
     - 5,861
     - 5,594
     - 2,243
   * - Setup repair, logic rebuilt in place of synthesized logic
     - 810
     - 1,964
     - 1,010
   * - Slew and load repair buffers
     - 467
     - 427
     - 2,640
   * - Scan enable and test mode trees
     - 1,111
     - 1,098
     - 421
   * - Placed cells
     - 84,295
     - 81,718
     - 77,474
   * - Not counted: taps and end caps
     - 7,518
     - 7,518
     - 7,518
   * - Not counted: filler and decap cells
     - 137,727
     - 137,606
     - 132,528

Resizing changes no count. Besides the scan swap of 20,242 flops, the signoff-5 layout resized 4,719
synthesized cells and moved 4,417 to another threshold. In signoff-3 the memories were clocked about
50 ps after the registers that launch into them, since the tree builder balanced each memory's
gate with the registers and the gate and the memory's clock pin came on top, against the memories'
50 ps hold. Each memory gate now hangs two buffers higher in the tree (flow/cts.tcl), and the hold
buffers before memory inputs fell from 2,975 to 532, while clk_core's insertion delay fell too. The
hold buffers before flops grew by 867, partly from the 6 ps hold margin that the ECO now keeps.
Hold repair (4,210 cells) and setup repair (7,558) made up three quarters of what the 1.0 layout
added. Release 1.1 takes most of it out at its causes (below, and runs/layout-1.1.rst): 1,164 hold
buffers and 3,253 setup repair cells remain. The slew and load repair grew from 427 to 2,640 buffers,
because timing-driven placement no longer buffers the rough placement and slew repair now does that
work on the legal one, under its own name. The 20,246 flops with their clock gates and stores are why
the block is 77,474 cells rather than the 50,000 first planned.

Where the repair goes
~~~~~~~~~~~~~~~~~~~~~

``make repair-report`` runs flow/report_repair.tcl on the final layout and on the layouts of the
tree and route stages, and writes its reports into build/repair (``REPAIR_DB``,
``REPAIR_ROUTE_DB``, ``REPAIR_CTS_DB``, ``REPAIR_NETLIST`` and ``REPAIR_SPEF_DIR`` name others).
The final layout is timed with sign-off's parasitics at SS and FF in both modes. Every figure here
is from the layout of run signoff-5 (commit e097802), whose bytes are those of release 1.0.

Each hold buffer is counted by the worst hold path through it at FF, in either mode. The skew is
the capture clock's arrival less the launch clock's, less that path's reconvergence credit, and a
leaf is the cell that drives a flop's clock pin. The slack is that of the class's endpoints now.

.. list-table::
   :header-rows: 1

   * - Hold buffers by path
     - Buffers
     - Endpoints
     - Skew, median / max (ps)
     - Hold slack, median / min (ps)
   * - Scan links between flops on one leaf
     - 0
     - 0
     -
     -
   * - Scan links across leaves
     - 2,102
     - 1,651
     - 17.1 / 45.7
     - 25.7 / 14.0
   * - Functional paths on one leaf
     - 1
     - 1
     - 0.0 / 0.0
     - 47.1 / 47.1
   * - Functional paths across leaves, same clock gate or both ungated
     - 0
     - 0
     -
     -
   * - Functional paths across leaves, different clock gates or one ungated
     - 153
     - 115
     - 31.4 / 47.7
     - 35.5 / 24.0
   * - Macro inputs
     - 532
     - 396
     - 27.7 / 39.1
     - 29.2 / 17.7
   * - Paths from input ports
     - 1,422
     - 1,082
     - 24.2 / 41.3
     - 23.1 / 12.2
   * - Total
     - 4,210
     -
     -
     -

Half of the hold buffers are on scan links. The chains were stitched by location before the tree
was built, so of the 20,232 links between two flops 11,025 cross from one leaf to another, and
1,651 of those needed buffers. None of the 9,207 links within a leaf needed one. Commit 7c43728
stitches the chains again after the tree, which is not in this layout.

The input ports come next. Their budgets start at clk_core's mean arrival with a minimum input delay
of 0, so a flop clocked later than the mean needs that difference, the 8 ps hold uncertainty and its
hold time in delay. Functional paths take few buffers, and all of them run between flops behind
different clock gates. The macro inputs keep the 532 buffers of the cell count. Every class keeps at
least 12 ps of hold slack at FF, since the ECO left +10.1 ps with our own extraction.

Setup repair cells are counted by their source net, the net of the first driver above them that
setup repair did not add, as synthesis wrote it. Rebuilt logic counts by the net that its cone
drives. Each cell takes the first class of the table that fits it, and the slack is the worst at
SS in func mode through any cell of the class.

.. list-table::
   :header-rows: 1

   * - Setup repair by net
     - Cells
     - Buffers and inverter pairs
     - Rebuilt logic
     - Worst setup slack (ps)
   * - High fanout, source net of 32 loads or more
     - 870
     - 825
     - 45
     - 60.5
   * - Long wires, source to a load over 60 um
     - 3,078
     - 3,047
     - 31
     - 76.7
   * - Paths from or to ports
     - 139
     - 103
     - 36
     - 62.7
   * - Other
     - 3,471
     - 1,619
     - 1,852
     - 60.5
   * - Total
     - 7,558
     - 5,594
     - 1,964
     -

The wide selects account for few of the repair cells. The ten source nets with the most cells
hold 138 of them. Four are the header buffer's selects, two of 258 loads into its read FIFO
(1,536 flops) and two of 257 into ``hdr_rdata``, with 15 or 16 cells each. Three enable 86 to 171
clock gates, two reach 166 flops of the DMA writer's plan queue, and one of 154 loads
reaches the scoreboard's ``next_tag``. Long wires take 3,078 cells, almost all buffers, and most of
the rebuilt logic falls under other paths.

Our own extraction (flow/eco.tcl) and the global route estimate (flow/route.tcl) were compared on
the same endpoints. The first two rows are on the final layout against sign-off's parasitics. The
others are on the routed layout before the ECO, where the netlist of the estimate and of the
extraction is the same.

.. list-table::
   :header-rows: 1

   * - Slack of the 200 worst endpoints
     - Mean difference (ps)
     - Largest (ps)
     - Worst endpoint (ps)
   * - Setup at SS, our extraction against sign-off's
     - -4.8
     - -16.3
     - 46.7 against 58.3
   * - Hold at FF, our extraction against sign-off's
     - +0.6
     - +4.4
     - 10.1 against 10.8
   * - Setup at SS, our extraction against the global route estimate
     - +47.3
     - +284.8
     - 46.8 against -152.6
   * - Hold at FF, our extraction against the global route estimate
     - +0.7
     - +11.4
     - 2.3 against 5.9
   * - Setup at SS, the estimate with the extraction rules against the estimate without
     - +9.8
     - -32.3
     - -185.0 against -152.6

Our extraction reads setup about 5 ps worse than sign-off's, in the cell delays of the data paths,
and hold within 4.4 ps. The global route estimate is far more pessimistic, and the difference
lies in the data wires of a few nets whose global routes detour. The worst estimated endpoint
(``u_staging.u_st4.bist_error``) goes from -152.6 ps to +132.1 ps, because its data path is 251 ps
shorter with extraction and 106 ps of that is wire. On that path ``net12328`` joins pins 47 um
apart, but its global route is 196 um long, with 78 um on M3, while the router drew it in 50 um,
nearly all on M6. It reads 35.8 fF and 93.8 ps in the estimate against 11.2 fF and 5.9 ps.

The clock wires matter less. The estimate puts every clk_core sink 20 to 44 ps later (latest 322.4
ps against 286.6 ps), but launch and capture move together, which costs setup 8 ps on average and
hold almost nothing. Layer RC is not the cause either. Read before the estimate, the extraction
rules move the 200 endpoints by 9.8 ps on average and make the worst one worse, and the capacitance
per um of the nets on those paths is 0.159 fF in the estimate against 0.170 fF in the extraction,
with a gcell added to the length of each global wire. The route stage reports read -365.4 ps before
its repair and -152.6 ps after it, but its setup repair started from +22.3 ps by its own reading and
added no cells, so those figures cost only resizing and pin swaps.

The margins cost hold buffers mainly. Before the hold repair of the tree stage, 369 endpoints failed
hold at FF and 1,144 more lay within the 10 ps margin. The tree stage, run again at 4 threads,
reproduced the 1,805 hold buffers of signoff-5 with the margin, and took 830 with a margin of 0,
ending at +2.8 ps with estimated wires. The stages after it were not run on that result. At the
route stage, hold repair found 415 endpoints under the margin, where the stage report before repair
had 22 failing, and added 1,836 buffers. The ECO found 4 endpoints under its 6 ps margin and none
failing with our extraction, and added 534 buffers, ending at +10.1 ps. The setup margin was not
varied.

Repair in release 1.1
~~~~~~~~~~~~~~~~~~~~~

Release 1.1 changes the flow at each cause above and keeps the RTL, the synthesis and the margins
that the plan derives. The trials that chose each change are in runs/layout-1.1.rst, and the
release's own figures are from run signoff-6.

* Scan chains are stitched again after the tree, in the order of a walk down each clock's tree
  (Scan, below). Hold buffers on scan links fall from 2,102 to 50.
* Inputs whose port misses the tree stage's hold margin get a delay cell (HB2xp67, HB3xp67 or
  HB4xp67, RVT) as their port buffer, the shortest that covers the miss, where the port has at
  least 150 ps of setup slack at SS. Each input's register is clocked about 24 ps after the mean
  arrival at FF (above), so the delay belongs at the port, once, and not in buffers before each
  register. In release 1.1, 590 inputs take one.
* Every input port buffer stands at its pin. Placement had drawn 305 of them more than 20 um into
  the block, which left that wire to the driver outside and to the timing models.
* Global routes get slew repair but no timing repair. Their estimate misread setup and the clocks
  (above), and the ECO repairs both on extracted wires.
* Timing-driven placement weights the nets but leaves the netlist alone. Its own passes buffered
  the rough placement. Slew repair and setup repair now work on the legal placement.
* The scan enable gets a tree planned on the global placement (Scan, below).
* After the tree's hold repair, power recovery gives the setup slack above the 10 ps margin back to
  slower thresholds and smaller cells. The SLVT share falls to 4.7% (1.0: 5.9%).
* The ECO keeps 19 ps of setup on our extraction (2% of the period), since our extraction reads
  setup about 5 ps worse than sign-off's, and 6 ps of hold as before.

The one group of functional hold buffers that came from one skew was that of the input ports. We
put the delay at the ports rather than into the tree. Clocking the ingress registers a buffer
earlier would move the same skew onto their paths to the next registers, and sign-off holds the
registers on port paths within 5% of the period (47 ps) of the mean arrival. They already lie up
to 16.9 ps from it in signoff-6, and one tree buffer is about 30 ps at SS. The 154 buffers between
differently gated flops are spread over 132 endpoints (``make repair-report``) and were left to
hold repair.

The tree stage keeps its 10 ps hold margin. With 6 ps there, the ECO had more to mend on routed
wires, and the layout ended with 1,068 hold buffers against 845 (trials G and H). The memory gates
stay two buffers up the tree, and a third level put hold buffers back (trial P1).

Store depths
~~~~~~~~~~~~

Each large store covers a loop: an entry taken in one cycle can be taken again only when the loop
has returned its credit. At one beat a cycle a store needs as many entries as its loop has cycles,
and more only buys slack for bubbles elsewhere. The loops below were read from the RTL, and the
DMA writer's FIFO was checked on the bench.

.. list-table::
   :header-rows: 1
   :widths: 22 42 8 12 8 8

   * - Store
     - Loop
     - Cycles
     - Depth needed
     - Before
     - After
   * - Splitter input buffer (596 bits an entry)
     - ``rx_tready`` is a register, so a stall decided in one cycle stops the port a cycle later
     - 2
     - 2
     - 2
     - 2
   * - DMA writer read FIFO, ``rsb_dma_reader`` (512 bits)
     - claim, read request register, memory, wrapper read register, staging read register, window
       command register, pop
     - 5
     - 5
     - 6
     - 5
   * - Rotator beat pair (previous and current beat)
     - No loop. A host window at a lane offset takes bytes from two consecutive beats.
     - -
     - 2
     - 2
     - 2
   * - Rotator stage register (568 bits)
     - No loop. It splits the six byte-shift levels for timing.
     - -
     - 1
     - 1
     - 1
   * - Write data slice (577 bits)
     - ``hw_wready`` reaches the window pipeline through the registered skid valid
     - 2
     - 2
     - 2
     - 2
   * - Header buffer read FIFO (257 bits)
     - access, request register, memory, wrapper read register, capture stage, FIFO, pop. The
       second beat of a two-beat access comes a cycle later.
     - 5, or 6
     - 6
     - 6
     - 6
   * - Doorbell queue (48 bits)
     - admission, doorbell register, queue, ``db_valid`` register, handshake, room seen by
       admission, one cycle more for a two-beat header
     - 4, or 5
     - 3 at a doorbell every second cycle, 8 by the interface
     - 8
     - 8

The read FIFO was the only store deeper than its loop. In a workload run of 8,000 packets the
staging memory held at most 66 beats with five entries, as with six, while four entries dropped the
bench's workload run to 761.5 beats per 1,000 cycles. The header read FIFO needs its six entries for
two-beat accesses at one beat a cycle. The doorbell queue's loop needs three entries at the
specified doorbell rate when the cluster takes every doorbell at once, but doc/interface.rst gives
the queue eight words, which cover the cluster's own pace. The rotator stage covers no loop, and
taking it out is a question of timing, not of depth.

Staging in 256x256 macros, by unit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first synthesis of the derivative ``rsb_st256`` (section Staging in 256x256 macros below:
ECO 1's patched RTL with the staging store in four 256x256 macros) beside the compact derivative's
(ECO 1's patched RTL, the synthesis of run signoff-12), by unit as in Cell count, with each unit's
synthesized cell area (``make cells-netlist`` for the counts; the areas by the same attribution
from the cells' footprints). Units other than the staging unit are the same RTL and differ only by
how synthesis drew them anew.

.. list-table::
   :header-rows: 1

   * - Unit
     - Compact: cells
     - Compact: um2
     - 256x256 staging: cells
     - 256x256 staging: um2
   * - ``u_splitter``
     - 7,414
     - 1,108.7
     - 7,432
     - 1,112.7
   * - ``u_header_buffer``
     - 9,076
     - 1,694.3
     - 9,077
     - 1,695.3
   * - ``u_staging``
     - 4,370
     - 817.3
     - 4,183
     - 786.1
   * - ``u_chain_walker``
     - 2,273
     - 324.7
     - 2,269
     - 324.5
   * - ``u_dma_writer`` alone
     - 3,539
     - 596.5
     - 3,540
     - 596.5
   * - ``u_dma_writer.u_jobs``
     - 1,355
     - 282.2
     - 1,353
     - 281.9
   * - ``u_dma_writer.u_planner``
     - 506
     - 71.4
     - 515
     - 71.6
   * - ``u_dma_writer.u_plans``
     - 1,888
     - 316.0
     - 1,883
     - 314.8
   * - ``u_dma_writer.u_reader``
     - 4,133
     - 987.8
     - 4,147
     - 988.5
   * - ``u_dma_writer.u_cutter``
     - 1,713
     - 244.6
     - 1,732
     - 245.3
   * - ``u_dma_writer.u_records``
     - 552
     - 88.4
     - 553
     - 88.5
   * - ``u_dma_writer.u_record_slice``
     - 348
     - 54.3
     - 347
     - 54.3
   * - ``u_dma_writer.u_address``
     - 428
     - 70.9
     - 425
     - 70.7
   * - ``u_dma_writer.u_end``
     - 343
     - 59.5
     - 341
     - 59.3
   * - ``u_dma_writer.u_window``
     - 394
     - 61.0
     - 391
     - 60.9
   * - ``u_dma_writer.u_rotator``
     - 3,334
     - 489.5
     - 3,317
     - 488.9
   * - ``u_dma_writer.u_data``
     - 4,832
     - 719.9
     - 4,832
     - 719.8
   * - ``u_scoreboard``
     - 18,409
     - 2,431.5
     - 18,482
     - 2,440.6
   * - ``u_ring_node``
     - 777
     - 113.1
     - 772
     - 113.3
   * - ``u_core_regs``
     - 1,633
     - 230.5
     - 1,610
     - 229.9
   * - ``u_mbist``
     - 361
     - 55.2
     - 350
     - 54.4
   * - Top level
     - 144
     - 14.8
     - 143
     - 14.7
   * - Shared between units
     - 365
     - 44.4
     - 361
     - 43.7
   * - Total (flops: compact 20,269, this derivative 20,205)
     - 68,187
     - 10,876.5
     - 68,055
     - 10,856.2

The staging unit loses 187 cells, 64 of them flops (the BIST command and read-enable registers of
four wrappers) and 17 clock gates, and 31 um2; the whole netlist 132 cells and 20 um2. Macros are
19,162 um2 against 19,226 um2 (four 256x256 at 2,793 um2 in place of eight 256x128 at 1,404.5 um2).


Floorplan
---------

All fakeram pins sit on one edge of the macro, on M4. The staging macros stand in one row flush with
the south core edge, in facing pairs (the west one mirrored, MY, the east one R0), so that both pin
edges of a pair face one channel. The descriptor macro stands at the south-west corner next to the
descriptor pins, with its pins facing east. The header macros stand flush with the north edge in two
facing pairs near the cluster ports, and the context macro at the north-east between the write
response port and the completion port. The logic band runs between the two macro rows, from the
ingress pins on the west to the host write pins on the east, so the 512-bit path from staging through
the rotator runs east along the band.

Each channel is sized from its macros' pin counts: a register per pin, five hold buffers per input at
60% density, and the wires of every pin turning onto the layers above, whichever is widest, and never
less than a row that gets its own tap. That gives about 16 um between a pair of 256x128 macros and
about 23 um between a pair of 64x256 macros. The flow prints each channel's figures.

Pins follow the neighbours: ``rx_`` on the west edge, ``hw_`` on the east, ``db_``, ``hdr_``,
``cr_`` and ``cpl_`` on the north, ``desc_``, ``ring_``, ``scan_`` and ``test_mode`` on the south.
``clk_core`` and ``rst_core_n`` enter at the middle of the north edge, above the logic band's centre,
so the clock root sits between the header row and the band. ``clk_ring`` and ``rst_ring_n`` enter on
the south edge beside the ring pins. Signals route on M2 to M7, and M8 and M9 carry power only.

Clocks and resets
-----------------

``clk_core`` runs at 0.941176 ns and ``clk_ring`` at 10 ns, asynchronous to each other. In the scan
shift mode both clock ports run at 10 ns under the same names, with ``scan_en`` and ``test_mode``
high.

The idle budget needs gating near the root. Each unit has one gate beside the root buffer, opened by
that unit's own pending work, the registered reset and the BIST-active bit. Behind it, every register
bank with an enable has a leaf gate, and each memory's clock comes from a gate opened by its chip
enable. The insertion delay budget at the slow corner is 350 ps from the ``clk_core`` port to every
sink, memory clock pins included: 25 ps from the port to the root, 40 ps of root buffer and unit gate,
160 ps of trunk and branches, 40 ps of leaf gate and 60 ps of leaf buffering, with 25 ps to spare.
That holds only with SLVT tree buffers and gates, while the flops stay LVT or RVT, and the tree
counts in the SLVT share of at most 28%.

Each reset port is asserted asynchronously and released through a two-flop synchronizer in its own
domain, followed by one plain register. Each ready and valid output passes an AND gate with its
domain's reset port, so it falls with the port in either mode, while the units are reset
synchronously two or three edges later. We keep the reset synchronous inside, since an
asynchronous fall carried into the units' reset logic and clock gate enables would reach their D
and enable pins at any time in the cycle, untimed. Every unit registers that reset once more and resets its
control registers synchronously, so the ASAP7 scan flop, which has no reset pin, serves every register
but the synchronizers. Datapath registers carry no reset. In test mode the synchronizer is bypassed,
so scan controls the reset.

Register accesses cross from the ring to the core with a four-phase handshake through ``rsb_sync``,
with address, data and answer held until the acknowledge (a qualified crossing). Each domain's
synchronized reset is crossed into the other and clears both sides of the handshake.

Power
-----

Full load is the peak-load workload at the typical corner: back-to-back 1,500-byte packets with
random payload into buffers at odd byte offsets. Each memory counts 4.0 mW (256x128), 3.5 mW (64x256)
or 2.0 mW (128x64) when enabled every cycle and 5% of that when disabled, so the 14 memories draw
52 mW when all are enabled. Sign-off adds the fixed memory power to whatever the memory's Liberty
states, and the fakeram views state about 2.7 pJ a cycle on their clock. The flow therefore builds a
run-time Liberty view of each fakeram with its internal power removed and its timing unchanged, and
each memory counts exactly the specification's figure. The fakeram views exist only at the typical
corner, so their timing carries a 10% derate, and every figure that rests on them is an estimate.
The power at idle, quarter load and full load, and the windows that it is taken over, are given in
doc/power.rst.

Static IR drop is linear in current, so 3% at 1.25 times peak power is 2.4% at peak power, or
16.8 mV on each 0.7 V rail at the typical corner. The grid runs M1 rails, M5 and M6 straps at 5.4 um,
M7 straps at 10.8 um, and M8 and M9 straps at 10 um, 1.6 um wide. VDD bumps stand on a 50 um grid and
VSS bumps on the same grid moved 25 um in x and y, with both arrays centred on the die, so that every
rail has a bump row and column within about 40 um of every edge. Each bump's 16 um landing covers
its rail's M9 straps, and those points are the feed points given to sign-off.

Speed grade 1.15 GHz
--------------------

The block has a second speed grade at 1.15 GHz (clk_core period 869.565 ps), with the same RTL,
outline, bumps and testbench, and its own layout in build/fast (``GRADE=fast`` on every make goal,
configuration signoff/rsb_fast.toml). Its limits are those of the 1.0625 GHz grade but for the
period, the clk_core port budgets at the same fraction of the period (ingress 351.1 ps, descriptor
push 388.0 ps, host write 434.2 ps, core-cluster ports 462.0 ps) and the memories' enabled power at
the same energy a cycle (4.329, 3.788 and 2.165 mW). The constraints take the grade from
``RSB_GRADE``, and the flow's settings (flow/settings.tcl, Speed grade) list what the grade changes.
The 1.0625 GHz grade keeps release 1.1's settings: ``make gds`` of it gives release 1.1's final DEF
byte for byte.

Where the grade fails first
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1's layout was timed under the grade's constraints by ``signoff run
signoff/rsb_fast.toml --only timing`` (its own output folder) and by ``make grade-report`` (flow/
report_grade.tcl), which sorts every endpoint under the grade's 17 ps setup target by the class of
its worst path: ports, memory access (a macro starts or ends it), high-fanout select (a net on it
reaches 32 or more registers through buffers), long wire (a driver and a load on it 60 um apart or
more), logic inside one unit, logic across units. Sign-off read -39.97 ps at SS in the functional
mode, with 58 of 45,104 endpoints failing (-0.986 ns in all); hold stays at +11.6 ps, since the
period does not enter it. The worst path is the DMA writer's free count (``current_addr[0]`` to
``free_count[2]``), 13 cells.

.. list-table:: Endpoints of release 1.1's layout under 17 ps at SS, func, at 1.15 GHz
   :header-rows: 1

   * - Class
     - Under 17 ps
     - Failing
     - Worst (ps)
     - Cells on the median path
   * - Ports
     - 1
     - 0
     - +13.8
     - 12
   * - Memory access
     - 0
     - 0
     - -
     - -
   * - High-fanout select
     - 29
     - 24
     - -40.8
     - 17
   * - Long wire
     - 0
     - 0
     - -
     - -
   * - Logic inside a unit
     - 54
     - 31
     - -39.4
     - 17
   * - Logic across units
     - 12
     - 5
     - -23.9
     - 19

These figures are on sign-off's parasitics; our extraction puts 117 endpoints under 17 ps and 86
failing, worst -49.4 ps, in the same classes. The selects that fail are control fans: the free
count's address bit (40 registers), the chain walker's descriptor word bit 65 into the planner's
offset and remaining counts (53), and the scoreboard's tag pointers (up to 162). None of them is one of
the 512-bit data selects, no memory access fails, and no path with a long wire comes within 17 ps:
the macros and channels that the floorplan sets do not limit the grade. The failing logic is 16 to
24 cells deep within the header buffer's slot search, the DMA writer's reader and cutter, and the
scoreboard's pick.

At the grade's power the release 1.1 grid drops 2.50% on VSS (17.5 mV at a leaf tree buffer at
(202.9, 25.4) um, between the staging macros u_st6 and u_st7 on the south edge) and 1.71% on VDD,
with 111.04 mW in sign-off's power check (``--only power,ir``). The worst spot lies 21 um below the
southern row of VSS bumps, and the die's southern and northern strips are fed from one side only.
Cells under a VSS bump read 2.4 to 4.2 mV there, the cells within 3 um of the worst buffer 9.4 mV,
and the buffer itself 17.5 mV. Each bump landed on a single M9 strap of its rail, since the
straps of a rail stood 10 um apart under a 16 um landing.

What each change was expected to buy, and what it bought (runs/layout-1.2.rst):

* Synthesis at the grade's period, which the constraints give it: the deep control paths mapped for
  the shorter period. It gave 68,287 cells against 68,231. ``make equiv GRADE=fast`` proved the
  grade's final netlist (signoff-7's layout) equal to the RTL, and sign-off's equiv and rtl checks
  passed in signoff-7.
* The same flow and margins at the new period (tree 10 ps, ECO 19 ps of setup on our extraction,
  above the grade's target of 2% of the period, 17.4 ps; our extraction reads setup worse than
  sign-off's, runs/views-5.rst). The failing endpoints are all logic, so no register, macro move or channel change was
  planned: repair was expected to close them, and the grade's first layout (trial A) read +30.8 ps
  at SS in sign-off's timing, with hold +9.2 ps at FF.
* A 15% margin on slew and load in the routed repair. Trial A left one two-pin slew buffer net,
  detoured round the staging macros, 15% over its slew limit in sign-off (0.367 against 0.32 ns)
  while our extraction read it within the limit. With the margin, sign-off's electrical check
  passes.
* M8 and M9 straps at half the pitch (5 um for each rail), 1.44 um wide. Three straps of each rail
  now lie under every bump landing, and the straps of a rail stand half as far apart. Expected: a
  drop well under 2.4%; trial G1 read 1.54% on VSS and 1.35% on VDD. Straps 1.6 um wide at that
  pitch leave 0.9 um between them, where the technology LEF asks 1 um for straps of 1 um and
  wider, so they narrowed to 1.44 um. In sign-off (signoff-7) the worst spot moved to a slew repair
  buffer at (202.5, 5.4) um on the south edge, 10.8 mV (1.54%) on VSS, and to (76.5, 167.7) um on
  the north edge on VDD, 8.5 mV (1.21%); DRC, LVS and routing passed there, with no router marker.
* Tree buffers stood over the M5 strap pairs. A tree buffer draws 37 to 53 uW at full load, the
  most of any cell, through rails of 18 nm to the via stacks at the M5 straps. Moving each by at
  most half the strap pitch onto a VDD and VSS pair was expected to take most of its own drop
  away: the tree buffers' worst drop fell from 9.8 to 6.8 mV (trials G1 and G2), while the block's
  worst spot, now away from the tree, stayed at 1.55%.

Thresholds follow slack through the repair steps: timing-driven placement leaves the netlist alone
(Repair in release 1.1), the tree stage's setup repair swaps and sizes on the failing paths and
power recovery gives slack above the margin back to slower thresholds, and the ECO repairs on
extracted wires. ``make vt-report`` gives the SLVT share and the leakage at TT after each stage:

.. list-table:: Thresholds after each stage (``make vt-report``)
   :header-rows: 1

   * - Stage
     - SLVT share, 1.1
     - Leakage at TT, 1.1 (uW)
     - SLVT share, 1.15 GHz
     - Leakage at TT, 1.15 GHz (uW)
   * - Placement
     - 1.13%
     - 34.3
     - 2.03%
     - 44.5
   * - Clock tree and repair
     - 4.51%
     - 141.7
     - 5.07%
     - 152.4
   * - Global and detailed route
     - 4.67%
     - 143.7
     - 5.13%
     - 153.8
   * - ECO (final)
     - 4.65%
     - 144.1
     - 5.11%
     - 154.2

The clock tree is all SLVT (its buffers and gates, about 2,970 cells) and carries most of the
leakage at both grades. The grade's own swaps add about 340 SLVT cells and 10 uW at TT, against a
28% cap on the share.

What the grade costs
~~~~~~~~~~~~~~~~~~~~

``make cells`` counts each grade's final layout against the netlist it was built from (release 1.1:
run signoff-6; 1.15 GHz: run signoff-7, whose layout trial G3 is):

.. list-table:: Placed cells by cause
   :header-rows: 1

   * - Cause
     - Release 1.1
     - 1.15 GHz
   * - Synthesized standard cells
     - 68,231
     - 68,287
   * - Taken out by the layout (buffers, inverters and other logic)
     - -837
     - -720
   * - Resized (counted above)
     - 4,471
     - 4,621
   * - Moved to another threshold (counted above)
     - 4,230
     - 4,984
   * - Port buffers and tie copies
     - 1,915
     - 1,915
   * - Clock tree buffers
     - 687
     - 696
   * - Hold buffers (at and before macro inputs, flop data and scan inputs)
     - 1,164
     - 1,099
   * - Setup repair (buffers, inverter pairs, rebuilt logic)
     - 3,253
     - 2,798
   * - Slew and load repair buffers
     - 2,640
     - 2,546
   * - Scan enable and test mode tree
     - 421
     - 447
   * - Placed standard cells
     - 77,474
     - 77,068

The grade adds no register: the RTL is release 1.1's, and its 20,246 flops and 2,248 clock gates are
the same. What it costs is in thresholds and sizes: 754 more cells moved to another threshold and
150 more resized, with the SLVT share at 5.11% against 4.65%. Its setup repair is smaller than
release 1.1's (2,798 cells against 3,253), from a netlist synthesized for the shorter period, and
the grade ends with 406 fewer placed cells. Which of the synthesis and the grid change (the
layouts differ in both) gave the smaller repair was not separated.

RTL freeze
----------

The RTL was frozen at commit 7512c38, after the first whole sign-off runs had asked for their last
fixes. The outline follows from that RTL's synthesis at 53% starting utilization and 1.6:1. The core is
302.6 x 189.3 um (57,282 um2) and the die, with a 2.16 um margin on every side, is 306.9 x 193.6 um
(59,409 um2). After the freeze an RTL change needs a reason from a report, a review or a failing test,
written in its commit. The floorplan now builds this outline (5,603 sites by 701 rows) whatever the
netlist, and stops if macros and cells would fill more than 56% of the core at the start.

Changes after the freeze:

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - ``hdr_rlast`` gets a synchronous reset, and ``hw_wlast`` is qualified by the write data
       slice's valid
     - The four-state reset check found both outputs unknown after reset.
   * - Each ``scan_out`` goes through a kept AND cell with ``scan_en`` (``rsb_scan_out_gate``),
       and layout ends the chain on it
     - The four-state reset check found ``scan_out`` unknown in the functional mode on the final
       netlist, because scan flops have no reset.
   * - The test-mode reset select in ``rsb_reset_sync`` is one kept library cell
       (``rsb_reset_select``)
     - Synthesis had merged the select into the logic after it, so case analysis on ``test_mode``
       could not cut the reset ports off the reset trees in the functional mode.
   * - The splitter holds a packet's second beat also while a slot, a tag or a job credit is
       already missing when its first beat is taken, and while a first beat waits in the spare
       entry of the input buffer
     - The testbench's order run failed on 15 of 40 seeds, with a second beat taken before its
       packet was admitted.
   * - The DMA writer's staging read FIFO has five entries instead of six
     - The review of the cell count against the plan derived every store's depth from the loop it
       covers (Sizes), and this FIFO's loop is five cycles. It saves 512 flops.
   * - The window sequencer no longer counts accepted write addresses before a segment's first
       window; the cutter pushes each segment's record with its address, so the data may lead the
       address on the host bus
     - A host slave that raises ``hw_awready`` only beside ``hw_wvalid``, which AXI4 allows
       (A3.3.1), deadlocked the block with one packet.
   * - Every ready and valid output is ANDed with its domain's reset port
     - A transfer presented as a reset port fell was still taken one or two edges later and lost
       in the reset: a header read taken that way was never answered.

Scan
----

There are eight chains: seven on ``clk_core`` and one on ``clk_ring``. The flow swaps every plain
flop for the scan flop after the floorplan and stitches the chains by location after a first global
placement, so that placement and its repair see the chain wires. Once the clock tree is built, every
chain is stitched again in the order of a walk down its clock's tree (flow/scan_order.tcl). A chain
then links all flops under one leaf, nearest first, before it moves to the nearest leaf of the same
parent, and the seven core chains take equal runs of that walk. In release 1.0 the chains were
stitched by location only, 11,025 of the 20,232 links crossed from one leaf to another, and 2,102
hold buffers sat on scan links. The tree order leaves about 2,550 links across leaves, most of them
between sibling leaves. The chain order file ``scan_chains.txt``, which the scan shift check reads,
is written at the tree stage. No chain ends on a synchronizer's first stage. The ASAP7 scan flop has
only an inverted output, so the chains invert, which the shift simulation accounts for.

The scan enable reaches about 22,500 pins (every scan flop and the instantiated clock gates) and is
held constant in both modes, so only its slews and loads count. Placement takes out whatever buffers
it had and builds a planned tree (flow/scan_enable_tree.tcl): the pins are split into boxes of at
most 64 by halving along the longer side, each box gets a BUFx12f at its centre, and the buffers are
grouped the same way in boxes of 12 until the port drives at most 12. That gives about 385 buffers
on three levels, where slew repair had built about 1,100 small ones.

Spare cells
-----------

Both grades carry spare cells from release 1.3 on, so that a late functional change can be made in
metal alone (flow/spares.tcl, settings in flow/settings.tcl).

Mix. A group holds the cell types that the control logic uses most, at the drive it uses, in RVT
like that logic (RVT is 86% of the placed cells): two scan flops (SDFHx1, the design's flop, so a
new register can join a chain), two NAND2x1 and two NOR2x1, two INVx2, AO21x1, OA21x2, AOI21x1
and OAI21x1 (the AND-OR and OR-AND forms), two AO22x1 (ASAP7 has no mux cell; AO22 with an
inverted select is the 2:1 mux, and a select tree needs several), an XOR2x1, and a BUFx2 and a
BUFx4. Inverters and buffers are a size up, since an ECO's gates lie farther apart than synthesis
placed them; ECO 1 (below) showed that, in its first mapping, x1 gates driving 40 to 80 um
wires took 150 to 280 ps each at SS. One TIELOx1 ties every input of its group low; outputs are
open, and the flops' clock pins hang on the clock net of the nearest placed flop, so that the tree
builder gives them a leaf and they run only when that flop's clock runs. Tie nets are named
``spare_gNN_low0``: a net named like its tie cell made the parasitics' node names ambiguous, and
sign-off then found the tie nets without parasitics and could not read the netlist.

Placement. After global placement, groups go first where the rows are farthest from every group
so far (the first at the densest logic), until every row site lies within 23.5 um of a group's
centre, then where logic density times the distance to the nearest group is highest, until the
spare cells are 1.7% of the cells placed at that point and at least eight such density groups are
in. The legalizer then takes free sites; spares other than flops are kept from the repairs, and
flops stay free for the tree builder. The scan chains leave spare flops out.

Count and reach (``make spares-report``, flow/report_spares.tcl, which measures every row and
every second site to the nearest cell of a group and fails on a share outside 1 to 2%, fewer than
64 spare flops or a site beyond 25 um; ``make spares-case`` removes the groups around the middle
of the core and must fail, and does, with 37,549 sites beyond 25 um):

.. list-table::
   :header-rows: 1

   * - Grade (run)
     - Groups (reach, density)
     - Spare cells
     - Share of placed cells
     - Spare flops
     - Worst reach
   * - 1.0625 GHz (signoff-10)
     - 71 (63, 8)
     - 1,278
     - 1.62% of 78,888
     - 142
     - 22.33 um
   * - 1.15 GHz (signoff-9)
     - 76 (68, 8)
     - 1,368
     - 1.75% of 78,267
     - 152
     - 22.12 um

Groups by density go where the placed logic is densest and farthest from a group; with the reach
met first, the density rule chose only five groups at 1.0625 GHz and none at 1.15 GHz, so at
least eight such groups are now placed in every grade.

Largest change one group holds: two register bits with a load enable and a synchronous set or
clear (a flop, OA21 and OAI21 each, as ECO 1's enable bits), or about eleven gates of logic (a
four-input match and a 2:1 select with its inverter, say), or one buffered wire of 60 to 100 um.
A change larger than that spreads over neighbouring groups, as ECO 1 does.

ECO 1: receive queue enable
---------------------------

ECO 1 adds ``QUEUE_ENABLE`` (register ring, 0x0108; Receive scatter buffer interface, sections
Register ring and Packets and admission) to the 1.0625 GHz grade as a metal-only change. rtl/ and
tb/ stay as released; eco/rtl.patch and eco/tb.patch are applied to copies in build/eco1/src
(``make eco-src``), and ``GRADE=eco1`` synthesizes the patched copy with the release's script and
settings, makes the layout change (``make eco``) and signs it off as ``rsb_eco1``.

RTL. The change is written so that its logic maps onto few spare gates and keeps every existing
register:

* ``rsb_ring_node`` holds one more bit with the address that it presents to the core,
  ``access_queue_enable``, loaded with it from the held address's match of 0x0108. The match is
  made in the ring's 10 ns cycle and crosses as one held bit like the address: the address's
  high bits sit beside the ring's side of the block, 180 um from the register block, and a
  match made at the register block (the first mapping) arrived 1.4 ns after the ring's edge,
  against the crossing bound of one core period.
* ``rsb_core_regs`` holds eight new flops, ``queue_enable``, set to ones by the unit's delayed
  core reset (``reset_q``) and loaded from ``access_wdata[7:0]`` at the end of the cycle that
  takes a write with that bit set. A read ORs the bits onto the read select, which is zero at
  0x08 in the low five bits, and the map check counts the address as present. Their clock is the
  unit's gated clock, which runs in every cycle that takes an access and while ``reset_q`` is
  high. The released register block reads only bit 0 of the write data, so synthesis kept only
  bit 0 of the ring node's held and presented data; bits 7 to 1 come back as two flops a bit.
* ``rsb_splitter`` looks the enable bit up with the port's queue number (``rx_tuser[16:14]``) as
  the beat enters the skid buffer, and ORs its complement onto bit 4 of the queue number that the
  beat carries. A first beat taken while its queue is disabled therefore reaches the head with a
  queue number of 16 or more, and the admission's existing bad-queue path discards it and counts
  it; the packet's other beats carry marks that nothing reads. This needs ``NUM_QUEUES`` of 16 or
  less; a build with more queues carries a flag with each beat instead (``g_queue_flag``), which
  this build does not elaborate and no run has simulated.

Gates. eco/eco1_gates.tcl lists the added logic as taps (existing nets named by a pin of an
existing cell), gates and flops; flow/eco1.tcl places each where its connections balance, takes
the free spare of its type nearest that point within 40 um, else another spare type that serves
(an AO22 for an AO21, an AOI21 for a NAND2 or NOR2, an exclusive OR with one input low for a
buffer), else builds it from NAND2, NOR2 and inverters there. The list: the 0x0108 match in the
ring node (a tree of 15 NAND2 and NOR2 and two inverters) into one spare flop; seven held and
seven presented data bits (14 flops, 7 inverters, and 7 AO22 that keep a held bit on the take
select's complement, as synthesis built bit 0: the held fields' gated clock serves more
registers than the held data); the write strobe from the handshake registers themselves (the
take signal arrives late through the reset's buffer tree); per bit an AOI21 and OAI21 for the
next value, and an inverter and an AO21 onto the read data input; the error input cleared on a
match; and at the ingress an 8:1 select of AO22 gates with inverted selects, its last level made
twice, and the OR onto the queue number's bit 4 in front of each skid register.

Flops. Each new flop takes the free spare flop with the least sum of its distances from a leaf of
the named register's gated clock and from its balanced point (drawn four times as hard to that
register as to a gate), and joins the chain of that clock at the link with the shortest detour;
the chain order file is rewritten. A presented data bit may take a leaf of the presented address's
gate as well as its own (one enable, the RTL's start of a core access; equivalence holds it to
it). A flop takes the nearest leaf, a weak one (an x12 or x16 driver with more than 24 sinks, x6 to
x10 with more than eight, x4 with more than two, or a weaker driver) counted 30 um further and each new flop already on a leaf 10 um, so that the stubs spread. A leaf carries
new flops directly up to 45 um a stub (55 um from an x12 driver) and 120 um of new wire (200 um
from an x12 driver); each farther flop hangs on a spare buffer within 15 um of it. Each spare flop
is then renamed in place to the instance name of the register that it implements in the patched
RTL's synthesis (same master, site and orientation, brackets escaped as the database writes every
register), so that equivalence pairs it by name; sign-off's goals count each of the 23 as one cell
removed and one added, and the frozen table still holds every cell below metal where it was.

Wires and hold. Before the route, every new connection that reaches more than 55 um from a weak
driver (30 um from the ports' fractional hold buffers) gets a strong buffering spare (BUFx4,
BUFx2, or OA21x2 with its inputs joined) about 40 um along the way, and the buffer's own net is
looked at again. After the route, up to four rounds on the script's own extraction take each pin
over 85% of the slew limit at SS whose net carries the ECO's loads, and give it a strong buffer
beside its driver, and take each endpoint under +10 ps of hold at FF in either mode that has
80 ps of setup room, and put a weak buffering spare in front of it; the touched nets are routed
again after each round; a path from an input port into a leaf that took new flops keeps 12 ps
more, since sign-off read such a path 12.7 ps worse than this extraction. The held tag's bit 5,
which the grade's sign-off reads at +5.5 ps and this extraction above +10 ps, gets its hold buffer
from the list.

Timing. The ingress select is on the ``rx_tuser`` input path, whose specification budget leaves
about 460 ps at SS for the port buffer, the added select and the skid buffer's existing input
select. The released path has 124 ps of setup slack into ``head_beat[18]``. Release 1.3 closed it
by clocking both skid registers of bit 18 through spare buffers, which put them 79 ps off the rx
port registers' mean clock arrival (the bound is 47 ps). Release 1.4 keeps every port register on
its leaf and places each level of the select further along the line from the port's buffer to
the spare skid register (anchors in the list), with two inverters of bit 14 and the last level
made twice, so that every stage drives a short wire and the long wires carry the enable bits,
which have a whole cycle. The RTL is unchanged; the runs of ECO 1 record the figures
(runs/eco-1.rst).

Compact outline
---------------

The compact derivative (configuration ``rsb_compact``, ``GRADE=compact``, build/compact) is the
1.0625 GHz block in an outline about 14% smaller, for a chip whose slot for this slice is smaller.
It carries ECO 1's function in its RTL (the patched copies of eco/, so rtl/ stays as released), the
same 14 macros, ``NUM_QUEUES`` 8, every unit, the same clocks, uncertainty, port budgets, modes and
scan chains. Its layout settings are the released ones but for those that the outline changes
(flow/settings.tcl, Outline, selected by ``RSB_OUTLINE``); the macros and pins are placed by
flow/floorplan_compact.tcl. The released outline's layouts put about 35% of the area outside the
macros under standard cells, left the east third sparse and crowded the logic into the central band,
and the long wires of that floorplan carry release 1.1's two missed targets (placed cells and
full-load power). This outline is laid out anew from the data flow, so it also tests that cause.

Outline. 62% starting utilization of the frozen RTL's first synthesis (about 30,350 um2 of macros
and synthesized cells, which filled 53% of the released core) at 1.6:1 with the long side
horizontal:

.. list-table::
   :header-rows: 1

   * - Item
     - Released outline
     - Compact outline
   * - Core (sites x rows)
     - 5,603 x 701, 302.562 x 189.270 um
     - 5,184 x 648, 279.936 x 174.960 um
   * - Core area
     - 57,266 um2
     - 48,978 um2
   * - Die (2.16 um margin)
     - 306.882 x 193.590 um, 59,409 um2
     - 284.256 x 179.280 um, 50,961 um2 (the specification's bound is 51,100 um2)
   * - Free area outside the macros
     - 38,040 um2
     - 29,752 um2
   * - Start utilization of the frozen RTL
     - 0.530
     - 0.620
   * - Start utilization of ECO 1's patched synthesis (19,226 + 10,877 um2)
     - 0.526
     - 0.615
   * - Standard cells over the free area, at release 1.4's final 13,507 um2
     - 35.5%
     - 45.4%

The floorplan stops above 0.65 at the start, the same margin over the planned start as the released
outline keeps (0.56 over 0.53).

Data flow. A beat enters on the west; the splitter writes beats 0 and 1 to a header slot and later
beats to staging, 512 bits each. The staging reader takes 512-bit beats out of the staging macros,
and the rotator and the write data slice carry them to the host write port on the east. The header
buffer answers header reads and sends doorbells on the north; the scoreboard takes write responses
from the east and sends completions on the north; the chain walker takes descriptor pushes from
the south; the ring node, core registers and BIST sit by the ring port on the south. Each macro
stands by the units that read and write it:

- Staging pairs along the south edge, from x = 44.9 to 243.9 um: every beat's write arrives from the
  splitter on the west and every read leaves toward the east, so the row spans the block under the
  logic band with the write bus entering at its west end and the read data leaving at its east end.
  The macros facing one channel hold the same 16 bytes of even and odd beats (``u_stK`` with
  ``u_stK+4``), so each channel takes one 128-bit slice of the write data and gives one slice of the
  read data through its bank select, and no bit crosses from one channel to another. The row stops
  38.2 um short of the east edge, and that corner (38.2 x 84 um) holds the rotator and the write
  data slice, next to the host write pins, with the reader's FIFO and the beat pair along the row
  and the band above it.
- The descriptor macro at x = 28.2 um with its pins facing west, into a 26 um strip at the south-west
  corner that holds the chain walker, ring node, core registers and BIST (783 um2 of synthesized
  cells), with the descriptor, ring and scan pins under it. Its back meets the back of the first
  staging macro, so no channel is lost between them.
- The header pairs flush with the north edge from the west corner (x = 2.2 to 180.2 um), above the
  splitter, since every header write comes from it and the header read and doorbell paths go north.
  ``u_hb0`` faces ``u_hb2`` (bytes 0 to 31 of a header beat) and ``u_hb1`` faces ``u_hb3``
  (bytes 32 to 63), so each write bit reaches one header channel.
- The north pins between the header row and the context macro (x = 182.4 to 224.2 um), with the core
  clock and reset in their middle where the released order has them.
- The context macro in the north-east corner (x = 265.4 um), pins west; the scoreboard, which writes
  and reads it, takes the stretch under the north pins and the east end of the band, between the
  write-response pins and the completion pins.

Sketch of the outline as built (north up, not to scale; x and y in um from the core's lower-left
corner; ``ch`` a channel that two macros face, ``>`` and ``<`` the side that a macro's pins face):

::

      x:  0                   91                  180        224         265   280
      175 +----------------------------------------+-----------+-------------+-----+
          | hb0 > ch < hb2     hb1 > ch < hb3     | north     |             |< ctx |
          | (bytes 0 to 31)    (bytes 32 to 63)   | pins      |             |      |
      130 +----------------------------------------+ cpl db hdr cr clk rst  +------+
     west |                                                                        | east
     pins |  splitter     header buffer     writer's control     scoreboard        | pins
    78 to |  band, 44 um high: reader FIFO and beat pair above the slices          | 60 to
      129 |                                                                        | 120
       86 +--+-----+-------------+-------------+-------------+-------------+-------+
          |SW| <d  |  st0>ch<st4 |  st1>ch<st5 |  st2>ch<st6 |  st3>ch<st7 | SE    |
          |  | e   |   slice 0   |   slice 1   |   slice 2   |   slice 3   | rot.  |
          |  | s   |             |             |             |             | data  |
        0 +--+-----+-------------+-------------+-------------+-------------+-------+
           south pins, x 3 to 27

Channels. Each channel is sized from its macros' pin counts as in the released outline (a register
per pin and five hold buffers per input at 60% density, or the wires of every pin turning onto the
layers above, whichever is wider): 16.3 um between a staging pair (266 pins each, wires 8.5 um,
cells 5.8 um, and at least a tapped row) and 22.5 um between a header pair (520 pins each, cells
20.4 um, wires 16.6 um). The descriptor macro's 266 pins face the 26 um strip, wider than its own
channel (16.3 um). The context macro (137 pins) faces the 85 um stretch between the header row and
it.

Pins. Each side keeps the released pin order, which the floorplan reads from the released
floorplan and checks after placing (and sign-off's frozen table checks against the released final
layout). Each side's pins stand together, alternating between the side's two pin layers, each at
least two tracks from the last pin on its layer: the 598 ingress pins on the west between the macro
rows (78.2 to 129.2 um), the 669 host write pins in the middle of the east edge (59.7 to 119.7 um,
the write data at their south end by the write data corner, the write responses at their north end
toward the scoreboard), the 486 north pins in two stretches on either side of the core clock and reset
(182.4 to 224.2 um), and the 291 south pins under the south-west strip (3.2 to 27.1 um). Signals
route on M2 to M7; M8 and M9 carry power only.

Logic by region. The synthesized cell area of each unit (patched synthesis, attributed as in Cell
count), placed where its macros and ports put it; the final layout adds about a quarter (release
1.4: 10,877 um2 synthesized, 13,507 um2 placed):

.. list-table::
   :header-rows: 1

   * - Region
     - Free area (um2)
     - Units
     - Synthesized cells (um2)
     - Share
   * - South-west strip
     - 2,186
     - chain walker 325, core registers 231, ring node 113, BIST 55, top and shared 59
     - 783
     - 36%
   * - Staging channels (4 x 16.3 x 84 um)
     - 5,477
     - staging 817, half the staging reader 494
     - 1,311
     - 24%
   * - South-east corner
     - 3,209
     - rotator 490, write data slice 720
     - 1,210
     - 38%
   * - Band between the rows (44.2 x 279.9 um)
     - 12,370
     - splitter 1,109, half the reader 494, the writer's control (jobs, plans, planner, cutter,
       records, address, end, window and its top) 1,845, half the header buffer 847, part of the
       scoreboard 1,000
     - 5,295
     - 43%
   * - Header channels (2 x 22.5 x 46.8 um)
     - 2,106
     - half the header buffer 847
     - 847
     - 40%
   * - Under the north pins (42 x 46.8 um)
     - 2,110
     - scoreboard's completion path and part of its tables 700
     - 700
     - 33%
   * - North-east corner and the context channel
     - 1,876
     - the rest of the scoreboard 731
     - 731
     - 39%
   * - Whole core
     - 29,334
     -
     - 10,877
     - 37%

The table was the estimate before the first placement (the context macro then stood right after
the north pins, and the table leaves out the 421 um2 beside it). No region was to be more than 6
points above the mean (37%); the staging channels are the emptiest, as in the released outline,
since their width is set by the macro pins' wires and the hold buffers that the memory inputs take
after the tree. The placer does not follow such a table, so each trial measures the fill instead.
The floorplan as built (F3 in runs/layout-1.5.rst) placed the cells at the placement stage thus:
south-west strip 38%, staging row with its channels 42%, south-east corner 52%, band 48%, under the
header row 33%, under the north pins 57% (the scoreboard), north-east corner beside the context
macro 3%, whole core 44%.

The released outline's band was 58.4 um high; this one is 44.2 um, with about 920 horizontal
tracks on M4 and 690 on M6 (2,110 in the released band). The splitter's write data reach the header
and the staging macros on the same 512 nets, and the staging read data leave the channels as 512
bits once each channel's bank select has taken its slice, so at most about 1,024 wires run
east-west over the staging row; the macros block only M1 to M4, so M6 over the staging row (84 um,
1,310 tracks) and over the header row (46.8 um, 730 tracks) carries them as well. The global route's
congestion report, the layout picture and the repair counts are read at each trial.

Grid. The same power in 14.2% less die area is about 16% more power per um2. At release 1.4's grid
the drop would scale from 2.20% (signoff-11) to about 2.56%, over the 2.4% limit. Release 1.2's
M8 and M9 straps at half the pitch (5 um, 1.44 um wide) took the 1.15 GHz grade from 2.50% to
1.54%, a factor of 0.62, which gives about 1.6% here; the tree buffers stand on the M5 strap pairs
as in that grade. The bumps stay at a 50 um pitch with both arrays centred on the new die: VDD at
x = 17.1 + 50k and y = 14.6 + 50k um (24 bumps), VSS 25 um on in both (15 bumps), so each rail
has a bump row and column within 40 um of every core edge (the released outline's east VSS column
stood 13.8 um from its edge). Measured (runs/layout-1.5.rst): F2 1.86% on VSS and F3 1.71%, with
VDD at 1.37 and 1.38%, both at a repair buffer by the south edge in the second staging channel,
(126.4, 4.9) um, and not in the corners.

Clock. The core clock enters in the middle of the north pins (x = 203.3 um), and the tree's root
point stands below it in the middle of the band (y = 108.2 um). The farthest register is at the
south-west corner, about 308 um from the root point against about 265 um in the released outline;
at the tree's wire and buffer figures that costs about 15 ps of insertion over the released tree
(295.1 ps in signoff-10), so about 310 ps of the 350 ps budget, memory clock pins included. The
ingress and host write ports' hold follows the insertion at their registers, and the port delay
cells of the released flow stay. Measured: the tree stage's estimate gave 292 to 296 ps in every
trial, and ``make layout-targets`` on the layout signed off gives 282.1 ps at SS, memory clock pins
included; the worst port hold at FF is +9.9 ps (``ring_in_data[62]``). The estimate above missed
one effect: in F1 the output registers of the north and east ports stood near the root and were
clocked before the mean arrival that the port budgets count from, which took 1,128 hold buffers;
in F2, after the bank-slice pairing, no output port took one (the cause of that change was not
separated).

Spare cells follow the same rules (every row site within 25 um of a group, 1 to 2% of the placed
cells, at least 64 spare flops).

Each floorplan tried is judged at placement and global route from the congestion map, the layout
picture, the worst paths and the repair counts beside the released outline's (runs/layout-1.5.rst).

Staging in 256x256 macros
-------------------------

The derivative ``rsb_st256`` (``GRADE=st256``, build/st256) is the compact derivative with its 32 KB
staging store built from four fakeram7_256x256 macros, two a bank, in place of eight
fakeram_256x128: 10 macros in all, for a chip whose memory compiler offers the 256x256 single-port
macro. The 256x256 macro is 33.25 x 84.0 um (the area of two 256x128 side by side), has its 523
signal pins on its west edge on M4 with the data pins every 0.144 um (the 256x128's every
0.288 um), and in the kit's timing view the same clock energy and timing as the 256x128. Everything
else is the compact derivative's: the outline, ``NUM_QUEUES`` 8, every other unit and macro, the
clocks, uncertainty, port budgets, modes and scan chains, and the ports and each side's pin order
as released.

RTL. ECO 1's patched RTL with one further change, the staging store's macro organization, made as a
patch on ECO 1's patch (eco/st256_rtl.patch, applied by make to the copies in build/st256/src after
eco/rtl.patch): a wrapper ``rsb_sram_256x256`` (the 256x128 wrapper at 256 bits, with the same
BIST port and read register), and in ``rsb_staging`` bank 0 as ``u_st0`` (bytes 0 to 31 of the
beat) and ``u_st2`` (bytes 32 to 63), bank 1 as ``u_st4`` and ``u_st6``. The depth (256 rows a
bank), the banks, the even and odd interleave, the write-wins schedule, the two-cycle read and the
registered bank select are unchanged, so throughput and latency are the compact derivative's. A
patch, not a parameter, because rtl/ then stays the released text: every released configuration's
synthesis reads the same files, byte for byte, with no new parameter to prove inert, and the
derivative already takes ECO 1 the same way. Each 256x256 macro takes the instance name and the
BIST number of the lower of the two 256x128 macros whose bits it holds, so that a BIST result
names the same bank and the same first byte in both organizations (doc/interface.rst, Memory
BIST). Its bench is the compact derivative's with the stuck staging bit of the bist run moved into
the upper half of ``u_st4`` (eco/st256_tb.patch); tb/models/fakeram7_256x256.sv models the macro
from its ports and timing view, with the stuck-at hook of the others.

First synthesis. The patched RTL synthesizes to 68,055 cells, 20,205 of them flops and 2,205 clock
gates, and 10,856 um2 of standard cells besides 19,162 um2 of macros; the compact derivative's
patched synthesis gave 68,187 cells, 20,269 flops, 2,222 gates and 10,877 um2 (Sizes, Staging in
256x256 macros, by unit). The difference is the staging unit's: four wrappers in place of eight
take 64 BIST command and read-enable flops and 17 clock gates off, and the unit goes from 817 to
786 um2.

Outline. The compact outline: core 279.936 x 174.960 um (5,184 sites by 648 rows), die
284.256 x 179.280 um, 50,961 um2 (the specification's bound is 51,100 um2), each interface on its
side with each side's released pin order, the same bump arrays, and M8 and M9 for power only.
Macros 19,162 um2 and synthesized cells 10,856 um2 start at 0.613 utilization (compact 0.615).

Data flow and macro places. Release 1.5's rule holds: macros facing one channel hold the same bits,
so a channel takes one slice of the write data and gives one slice of the read data through the
bank select, and nothing crosses between channels. ``u_st0`` faces ``u_st4`` (bytes 0 to 31 of even
and odd beats) and ``u_st2`` faces ``u_st6`` (bytes 32 to 63). Each channel therefore takes a
256-bit slice of the write data, which drives both macros' 256 write pins, and takes the 2 x 256
read outputs into the wrappers' read registers, whose bank select gives the slice's 256 read bits:
about 1,024 data nets at each channel, twice F3's (runs/layout-1.5.rst). The south row, west to
east, in x from the die's lower-left corner (the core starts at 2.16 um):

- South-west strip, 2.2 to 28.2 um, as in F3: the chain walker, ring node, core registers and BIST,
  with the south pins (3.2 to 27.1 um) under it.
- Descriptor macro, 28.2 to 44.9 um, pins west into the strip; its back meets ``u_st0``'s.
- ``u_st0`` (mirrored, pins east) 44.9 to 78.2 um, channel A 78.2 to 100.7 um, ``u_st4`` 100.7 to
  133.9 um; its back meets ``u_st2``'s (mirrored) 133.9 to 167.2 um, channel B 167.2 to 189.7 um,
  ``u_st6`` 189.7 to 222.9 um.
- South-east corner, 222.9 to 282.1 um (59.2 x 84 um, 21 um wider than F3's 38.2 um): the staging
  read path toward the east edge, that is the rotator, the write data slice and the part of the
  reader's beat FIFO that does not sit along the row, next to the host write pins (59.7 to
  119.7 um on the east edge, the write data at their south end).

The splitter's write bus enters the row from the band at channel A (bytes 0 to 31) and channel B
(bytes 32 to 63); the read slices leave the channels toward the south-east corner, channel A's
over ``u_st4``, ``u_st2``, channel B and ``u_st6`` on M6 (the macros block M1 to M4 only). Going
from four channels of 16.3 um to two of 22.5 um takes 20.2 um out of the row (its east end moves
21.0 um west); the corner takes it, since the read path, the rotator and the write data slice are
the units that the east edge waits on.

North row as in F3 but for the pins: the header pairs from the west corner (2.2 to 180.2 um,
``u_hb0`` facing ``u_hb2`` and ``u_hb1`` facing ``u_hb3``), the context macro in the north-east
corner (265.4 to 282.1 um, pins west). The north pins now take the whole stretch from the header
row to the context macro's channel, 182.4 to 248.2 um (F3: 182.4 to 224.2 um), with the core clock
and reset in their middle at 215.3 um: F3 left the corner between its north pins and the context
macro at 3% and the region under its pins at 57%, and the completion and credit pins spread over
the stretch pull the scoreboard's output side east into that corner.

Channels. The pin rule of release 1.5 (a register per pin and five hold buffers per input at 60%
density, or the wires of every pin turning onto three layers at 0.048 um, whichever is wider)
gives 18.9 um for a 256x256 pair: the wires of 2 x 522 pins (16.7 um; the flow counts the signal
pins without the clock, 522 of the macro's 523), wider than their cells (11.4 um). The header pairs
have as many pins (2 x 520) on a shorter edge and a 22.5 um channel (their cells set it) and routed
in every compact trial; each staging channel also passes the slice's write bus and read bus, about
530 nets, north into the band, against about 260 in a F3 channel. So each staging channel is
22.5 um, the header channels' width (``compact_staging_channel_min``). That is still about 26 of
these nets a um inside the halos against about 18 in F3 (the design review's count; the wire rule
with the crossing nets added would ask 25.2 um), so the channels' congestion is measured at each
trial's global route. The
descriptor macro's 266 pins face the 26 um strip; the context macro's 137 pins face the 17 um
between the north pins and it and the band below.

Logic by region. Synthesized cell area of each unit (this derivative's first synthesis, attributed
as in Cell count), placed where its macros and ports put it; the final layout adds about a quarter.
No region is to be more than 6 points from the mean (36%). The table is the estimate before the
first placement; each trial measures the placed fill by region.

.. list-table::
   :header-rows: 1

   * - Region (die um)
     - Free area (um2)
     - Units
     - Synthesized cells (um2)
     - Share
   * - South-west strip (2.2 to 28.2, 2.2 to 86.2)
     - 2,186
     - chain walker 325, core registers 230, ring node 113, BIST 54, top and shared 58
     - 780
     - 36%
   * - Staging channels (2 x 22.5 x 84)
     - 3,780
     - staging 786, half the staging reader 494
     - 1,280
     - 34%
   * - South-east corner (222.9 to 282.1, 2.2 to 86.2)
     - 4,973
     - half the staging reader 494, rotator 489, write data slice 720
     - 1,703
     - 34%
   * - Band between the rows (44.2 x 279.9)
     - 12,372
     - splitter 1,113, the writer's control (jobs, plans, planner, cutter, records, address, end,
       window and its top) 1,845, half the header buffer 848, the scoreboard's response side 1,000
     - 4,806
     - 39%
   * - Header channels (2 x 22.5 x 46.8)
     - 2,106
     - half the header buffer 848
     - 848
     - 40%
   * - North pins to the east edge (180.2 to 282.1, 130.3 to 177.1, context macro out)
     - 4,408
     - the rest of the scoreboard 1,441 (completion path, tables, context access)
     - 1,441
     - 33%
   * - Whole core
     - 29,816
     -
     - 10,856
     - 36%

F3's placement filled the south-west strip to 38%, the staging row with its channels to 42%, the
south-east corner to 52% and the band to 48%: the band and the corner took more than the estimate,
and the wider corner here is what takes the difference.

As placed (F1 and F1b, the floorplan kept; runs/layout-1.6.rst): south-west strip 31.7%, staging
row with its channels 46.2% (channel A 49.1%, channel B 43.2%), south-east corner 45.6%, band 45.8%,
header channels 32.1%, north pins to the east edge 46.0%, whole core 43.8%. Within the north row the
scoreboard stays under the completion pins: 56.1% under them and 19.7% in the corner beside the
context macro (F3: 57% and 3%). Trial F2 put the context macro low on the east edge and ran the
north pins over it to 278 um; that moved those two regions to 53.3% and 27.5% and cost 482 hold
buffers at the tree stage, so it was not kept. The south-west strip and the header channels stay
about 12 points under the mean, as their widths come from the pins that they serve.

Band and congestion. The band (44.2 um high, about 920 horizontal tracks on M4 and 690 on M6) is
F3's. The splitter's 512 write nets run east over it to the two channels and the header channels;
the read slices (512 bits) run east from the channels to the corner over the staging row on M6
(84 um, 1,310 tracks), so at most about 1,024 wires cross any x over the south row and the band,
as in F3. The 512-bit paths add no crossing: they stay in slices. F3's global route had 206 gcell
edges over capacity; each trial reads the congestion report, its map and the layout picture.

Grid. At peak load each 256x256 macro counts 8.0 mW for IR (the limits' figure: the two 256x128
whose bits it holds), so the four staging macros draw the same 32 mW as the eight, over the same
area, with their M4 supply rails (109 of each rail, as on the 256x128, across a macro twice as
wide) joined to the M5 straps that cross them, twice as many a macro; standard cells are as in
F3. The compact grid
stays: M8 and M9 straps at 5 um, 1.44 um wide, the tree buffers on the M5 strap pairs, the same
bumps. F3's drop was 1.71% on VSS and 1.38% on VDD, at a repair buffer by the south edge in a
staging channel; expected here 1.7 to 1.9%, under the 2.4% limit, with the worst spot again in a
staging channel, now one of two, each carrying twice the nets.

Clock. The core clock enters at 215.3 um on the north edge (F3: 203.3 um) and the tree's root point
stands below it in the band. The farthest register, at the south-west corner, is about 320 um from
the root against 308 in F3, about 3 ps more at the tree's figures; F3's insertion was 282.1 ps at SS
(memory clock pins included), so about 285 to 295 ps against 350. There are 10 memory clock pins
in place of 14, each behind its gate and two tree levels as before.

Hold. The ports' hold follows the insertion at their registers, as in F3 (worst port +9.9 ps at
FF). The tree stage repairs hold on the placement estimate with a 10 ps target; between F3, F4a
and F4b the routed repair alone moved the cell count by 370 to 500 cells. Before each detailed
route, the hold slack of each endpoint at the tree stage on the estimate is compared with the
same endpoint's on the routed extraction, by path class (input ports, memory inputs, flop data
from flops, scan inputs, output ports), by flow/hold_classes.tcl, and the tree stage's hold target
is set from it: each class's target is what the estimate has to read for 90% of the class to read
the routed repair's 6 ps margin on the routed extraction, so that the tree stage buys the hold
that routing takes away and no more. The tree stage has one hold margin for every endpoint, the
port delay cells (which replace a port buffer) a target of their own, and memory inputs one set as
hold uncertainty at the memory clock pins for the stage's repair alone (flow/cts.tcl); the
targets chosen and the comparisons behind them are in flow/settings.tcl and runs/layout-1.6.rst.

Spare cells follow the same rules: every row site within 25 um of a group, 1 to 2% of the placed
cells, at least 64 spare flops.

Sketch of the floorplan (north up, not to scale; x in um from the die's lower-left corner; ``ch`` a
channel that two macros face, ``>`` and ``<`` the side that a macro's pins face):

::

      x:  2                   91                180    215   248      265   282
      177 +----------------------------------------+-----------------+----+-----+
          | hb0 > ch < hb2     hb1 > ch < hb3     | north pins,     |    |<ctx |
          | (bytes 0 to 31)    (bytes 32 to 63)   | clk and rst at  |    |     |
      130 +----------------------------------------+ their middle    +----+-----+
     west |                                                                      | east
     pins |  splitter   header buffer   writer's control   scoreboard's response | pins
    78 to |  band, 44 um high                                            side    | 60 to
      129 |                                                                      | 120
       86 +--+-----+---------------------+---------------------+---------------+
          |SW| <d  |  st0 > ch A < st4   |  st2 > ch B < st6   |  south-east   |
          |  | e   |  bytes 0 to 31      |  bytes 32 to 63     |  corner:      |
          |  | s   |  of even and odd    |  of even and odd    |  reader,      |
          |  |     |  beats              |  beats              |  rotator,     |
          |  |     |                     |                     |  write data   |
        2 +--+-----+---------------------+---------------------+---------------+
        x: 2  28   45    78      101   134    167     190   223             282
           south pins, x 3 to 27

Each floorplan tried is judged at placement and global route from the congestion map, the layout
picture, the worst paths and the repair counts beside signoff-12's (runs/layout-1.6.rst).
