Design review
=============

The plan was reviewed before design work by reading it against the requirements for faults in
ordinary operation, at limits, errors and mode changes, and against the budgets. A second set of
cases was found later by reading the plan and the requirements again. Each fault below held for
the plan as first written. The table gives the failing case, how serious it is, the fix that is
now in the specification (doc/interface.rst) or the plan (doc/plan.rst), and the test or run
that covers it. Bench runs are named by their ``+test=`` argument.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - One full descriptor queue stalls the push port, and with jobs in order an empty queue stops
       every queue, so the slice deadlocks.
     - high
     - Credits per queue on ``desc_credit_*``. A push to a full queue is discarded and counted.
       A packet whose queue has no descriptor is cut short with the no-buffer status.
       ``desc_ready`` depends on no queue.
     - ``errors`` (full queue, empty queue, queue empty in mid-packet), ``stress``
   * - A core reset alone in mid-burst attaches new W beats to an old AW, and late responses and
       credits complete or free the wrong things.
     - high
     - A core reset alone is legal only after a drain. Write IDs and slots start free, and a
       response or credit that is not outstanding is counted and ignored.
     - ``drain`` (drain, then core reset alone, then traffic), ``errors`` (stray B and credit)
   * - A toggle handshake between the clocks replays or fakes an access after one domain resets.
     - high
     - Four-phase handshake, each domain's reset crossed to the other and clearing both sides, the
       core taking a request only after seeing it low, CORE_RESET and TIMEOUT answers.
     - ``resets`` (each reset alone and together, at each cycle of a crossing transfer, first access
       after each reset)
   * - Clock gate enables that leave out reset and BIST keep the synchronous reset and the BIST
       from reaching gated registers.
     - high
     - Every unit gate is opened by the registered reset and the BIST-active bit, and the reset
       length covers the gate latch.
     - Four-state reset simulation on RTL and netlist, ``bist`` on an idle block
   * - A packet of 128 bytes or less never has its last segment issued, TUSER longer than the
       packet sends stale staging data, and TUSER shorter overruns the reservation.
     - high
     - A packet without payload is done once its context is written. Staging is reserved by TUSER
       length and never overrun, only the bytes that arrived are written, and the completion
       carries the length error and the counted length.
     - ``errors`` (64-, 128-, 129-byte and maximum-length packets, TUSER longer and shorter)
   * - Reads one memory at a time starve doorbells, giving 333 doorbells per 1,000 cycles.
     - high
     - Arbitration per memory pair. A read takes both memories of a pair and returns two beats.
     - ``doorbell``, figure ``doorbells_per_kcycle`` (goal at least 500)
   * - A DMA writer with three cycles of job setup reaches 928 beats per 1,000 cycles, hidden in
       short runs.
     - high
     - The next job's first buffer and cut overlap the current W beats, and the staging reader runs
       ahead into a FIFO. Measured over at least 2,000 packets.
     - ``workload``, figure ``rx_beats_per_kcycle`` (goal at least 1000)
   * - 64 write IDs cover about 1,150 cycles of write latency at 1,500-byte packets.
     - medium
     - The specification states the envelope: line rate holds for write responses within 1,000
       cycles.
     - ``workload`` with responses within 100 to 900 cycles
   * - Releasing each queue's oldest done packet lets a short packet pass a long one of the same
       queue.
     - medium
     - A queue releases its oldest packet, and only once it is done.
     - ``order`` (long then short packet on one queue), order assertion in every run, message model
   * - IR drop at the south and west edges reaches about 4% with the bumps started 25 um in, and
       the kit's memory views add their own clock energy to the fixed macro power.
     - high
     - Both bump arrays centred on the die, drop judged at the corners and edge bands first, and a
       run-time memory view without internal power.
     - Floorplan-stage drop estimate and the sign-off drop check on the routed layout
   * - Completion latency has no slack if the context read waits for a write or the port adds a
       register.
     - high
     - Context reads win over writes, and the release pipeline is counted register by register
       (doc/plan.rst).
     - Completion latency assertion in every run, scoreboard pipeline model
   * - The insertion delay cap holds only with a low-threshold tree, and low-threshold flops alone
       would fill the share of such cells.
     - medium
     - Tree buffers and gates in SLVT, flops in LVT or RVT, the tree counted in the share.
     - Project scripts on the final layout (insertion delay, SLVT share)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - A write error on the second segment of a packet only counts in a register, so the
       completion reports a good packet whose buffer was not written.
     - high
     - A write-error bit per tag, cleared at allocation and set by any error response of the
       packet, is reported in the completion.
     - ``errors`` (SLVERR on the second segment of a two-segment packet), message model
   * - A packet without payload is done at once, and its release read wins the context memory
       over its own context write, so the completion carries the previous packet's context.
     - high
     - A packet becomes releasable only after its context write has been taken by the memory.
     - ``order`` (zero-payload packets racing releases), scoreboard pipeline model
   * - A core reset after a drain leaves the pusher without credits for descriptors that the block
       held, so the queue starves for ever.
     - high
     - The drain closes the push port, discards held descriptors and returns a credit for each
       before drained rises.
     - ``drain`` (credits returned, traffic after the reset with the pusher's credits intact)
   * - The BIST overwrites live descriptors and later packets go to false host addresses.
     - high
     - The BIST starts only when drained, and its start locks the traffic ports until a core reset.
     - ``bist`` (start refused unless drained, ports locked until reset)
   * - Descriptors that run out in mid-packet leave the writer's behaviour open, so the slice may
       hang.
     - high
     - The rest of the packet is skipped, issued writes complete, and the completion carries the
       no-buffer status, the bytes written and the descriptors used.
     - ``errors`` (queue that runs out in mid-packet)
   * - Drained rises while completions wait on ``cpl_ready``, and a core reset then loses them.
     - high
     - Drained needs every tag free, and a tag is freed only when its completion is accepted.
     - ``drain`` with ``cpl_ready`` held low

Closure review
--------------

These cases were found after the RTL freeze, by the project's checks, by bench runs at more seeds
and by reading the layout's reports, and each fix changed the RTL or the flow.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - The splitter takes a packet's second beat while the first beat's admission is still in
       doubt (a slot, tag or job credit gone after ``rx_tready`` was registered, or the first beat
       waiting in the spare entry). The ``order`` run failed at seeds 7, 11, 12 and 13 of 2 to 13.
     - high
     - The second beat is held until the first beat is admitted.
     - ``order`` at seeds 1 and 7
   * - ``hw_wlast``, ``hdr_rlast`` and, on the final netlist, ``scan_out`` are unknown after reset.
     - medium
     - ``hdr_rlast`` is reset, ``hw_wlast`` is qualified by its valid, and ``scan_out`` is gated by
       ``scan_en`` in a kept cell at the end of each chain.
     - ``make reset-x`` on the RTL and both netlists
   * - Synthesis merges the test-mode reset select into later logic, so case analysis on
       ``test_mode`` cannot cut the reset ports off the reset trees in the functional mode.
     - medium
     - The select is one kept library cell.
     - sign-off's crossings check, without an entry for the reset ports beyond their synchronizers
   * - The DMA writer's read FIFO holds six beats where its loop from claim to window command takes
       five cycles, 514 flops more than the loop needs. Four beats drop ingress to 761.5 beats per
       1,000 cycles.
     - low
     - Five beats.
     - ``workload`` (1,000 beats per 1,000 cycles)
   * - Memories are clocked about 50 ps after the registers that launch into them, against their
       50 ps hold, and hold repair put 2,615 buffers on the paths into them.
     - medium
     - Each memory gate hangs two buffers higher in the register tree.
     - the clock tree stage's report (runs/signoff-5.rst)
   * - Setup repair after the clock tree removes the port buffer of ``hw_awready``, and the scan
       outputs' kept gates get none, so ports meet logic directly.
     - low
     - Port buffers are kept through every repair, and the scan outputs get their own.
     - sign-off's electrical check

ECO 1: receive queue enable
---------------------------

ECO 1 was reviewed from its sources before any bench run. The review read the specification's ECO 1
parts (Packets and admission, and the ``QUEUE_ENABLE`` row of Register ring), the plan's section on
ECO 1, eco/rtl.patch and the three units that it patches. Each case below was worked through the
specification and the patched RTL cycle by cycle. Three things were run besides the reading: a lint
of the patched splitter and register block at ``NUM_QUEUES`` of 8, 12, 16, 17 and 32 (lint only,
with the unused-signal warnings and one warning on a package field name turned off, and clean), a
timing session at SS in the functional mode on the grade's routed database (build/flow/6_final.odb)
with the SS parasitics of its sign-off run, and a query of that database for spare cells. Nothing
was simulated. The queue_enable bench run that signoff/rsb_eco1.toml names does not exist yet, since
eco/tb.patch is not in the tree, so every bench scenario below is still to be written.

The first five findings need a change to the plan or the specification. The rest were found correct
by reading and only need the test or run that is named.

* The routed database has no spare cells. The plan maps 66 gates and 8 flops onto spare cells, and
  the frozen table of ``rsb_eco1`` allows no cell to be added, removed, moved or resized. The
  database that the ECO starts from holds none. No instance in it is named or connected as a spare,
  every core cell's output drives a load (apart from the unused second outputs of 12 full adders),
  and nothing in flow/ places spare cells. flow/eco1.tcl and eco/eco1_gates.tcl, which the plan
  names, are not in the tree either. As planned, the ECO cannot be made in metal alone. The plan
  must choose between a layout rebuilt with spare cells, which is a new base-layer release, and new
  cells in the fill space, which the frozen table and its goals forbid. This is a fault in the plan,
  and it blocks the ECO. The plan's gate list itself was checked by hand and is sound. With flops
  that have only an inverted output, an OA21 of the strobe's complement, the data's complement and
  the reset's complement, then an OAI21 with the strobe and the flop's output, give the reset value
  or the loaded value, and the counts add up to 66 gates.

  Test or run: sign-off's frozen check (goals ``cells_added``, ``cells_removed``, ``cells_moved``
  and ``cells_resized`` all 0) on the ECO layout, and the equivalence check of its netlist against
  the patched RTL.

* The ingress margin of the lookup is not shown. The plan gives the select as five gates of about
  100 to 140 ps at SS, but no slack for the path. On the routed database at SS, ``rx_tuser[18]`` has
  157.3 ps of setup slack into ``head_beat[18]`` and 207.9 ps into ``spare_beat[18]``. Its port
  buffer's output settles at 684.3 ps from the launching edge, that of ``rx_tuser[14]`` at 678.6 ps
  and that of ``rx_tuser[16]`` at 697.9 ps, since its buffer sits about 53 um further in than the
  others. Through its inverted select, ``rx_tuser[14]`` passes six added gates (an inverter, three
  AO22, the NOR2 and the inverter), and the NOR2 and inverter also lengthen ``rx_tuser[18]``'s own
  path. The plan's estimate would leave 17 to 57 ps at SS. The AO32 gates already on these paths
  take 54 to 139 ps each on this layout, where wires are long, so the added ones may well take more
  than the plan assumes. A metal-only change has no cell to add or resize, so a negative slack could
  not be repaired. This is a fault in the plan. It must give the slack of a trial mapping before the
  ECO is committed, and the 380 ps input budget stays as it is.

  Test or run: sign-off's slack check on the ECO layout, both corners and both modes, with the paths
  from ``rx_tuser[14]`` to ``rx_tuser[18]`` into ``head_beat[18]`` and ``spare_beat[18]`` reported.

* New scan links cannot take hold buffers. Whatever cells the eight flops end up on, each joins a
  core chain with a link in and a link out, and those links may cross from the register block's leaf
  to another leaf. Links across leaves needed hold buffers in earlier releases, and no buffer can be
  added in metal. This is a gap in the plan, which should pick the insertion point by the links'
  shift-mode hold and not by distance alone.

  Test or run: sign-off's shift-mode hold at FF and its scan shift check on the ECO layout, with the
  rewritten chain order file.

* A disabled queue's packet waits for more than the drain bit and the lock. The specification says
  that it "still waits for the drain bit and lock at its first beat", which reads as if it waited
  for nothing else. The splitter holds every first beat at the port while a header slot, a tag or a
  job credit is known to be missing (``entry_blocked``), whatever its queue. So with all 64 slots
  held by the cluster, no packet of a disabled queue is discarded until a slot comes back. The RTL
  is unchanged from the release here, and a bad queue number behaves the same way. The specification
  is unclear and should say that a discarded packet's first beat waits at the port like any other
  first beat, and the bench's checker must not expect a prompt discard.

  Test or run: to be covered by the queue_enable bench run: every slot held by the cluster while
  packets of a disabled queue arrive. Each is accepted only after a slot credit, counts once in
  ``CNT_BAD_QUEUE`` and reaches neither the doorbell nor the host.

* The rule for a write's response ignores a core reset. The specification says that every first beat
  accepted after the write's response has left the ring node is governed by the new value. That
  holds only for an OK answer and only until the next core reset, which sets every bit. A write can
  be taken in the first cycle of the synchronized core reset, since only the delayed ``reset_q``
  blocks the take, so it may be answered OK and is overwritten at the next edge. A write answered
  ``CORE_RESET`` never takes effect after the reset, because the core takes a request only after
  seeing it low since its own reset. The RTL is correct. The specification should qualify the
  sentence and list the enables among what the core reset restores (Core reset alone), because
  software must write ``QUEUE_ENABLE`` again after every core reset, the one that ends a BIST lock
  included.

  Test or run: to be covered by the queue_enable bench run: a write of 0 to ``QUEUE_ENABLE`` started
  at each ring cycle around the fall of ``rst_core_n``. After the release the register reads 0xFF
  and a packet on every queue is admitted.

* The decision is made at acceptance for a first beat at the head. The mark on bit 4 of the queue
  number comes from the enable flops and ``rx_tuser[16:14]`` ahead of the skid buffer, so the
  register's value before the accepting edge decides, as specified. A first beat that waits at the
  head for staging keeps the mark it was taken with, and is admitted whole once staging frees up,
  whatever the register does meanwhile. Confirmed correct.

  Test or run: to be covered by the queue_enable bench run: staging filled so that a long packet's
  first beat waits at the head, its queue disabled while it waits, then staging released. The packet
  is admitted, rings its doorbell and completes as usual.

* The spare entry keeps its own decision. A beat enters the spare entry only behind a first beat
  that waits at the head, and the closure review's fix holds the second beat of a waiting packet at
  the port, so the spare entry can only hold the next packet's first beat behind a waiting one-beat
  packet. The spare beat takes its mark at its own accepting edge and carries it to the head.
  Confirmed correct.

  Test or run: to be covered by the queue_enable bench run: a one-beat packet waiting at the head
  for a job credit and the next packet's first beat in the spare entry, once with that packet's
  queue disabled while it waits (it is admitted) and once with its queue enabled while it waits
  after being taken disabled (it is discarded and counted once).

* A write takes effect at the acknowledge edge, also in mid-packet and between back-to-back packets.
  The enables load in the cycle that takes the access, at the edge that raises ``access_ack``. A
  first beat accepted at that edge sees the old value and one at the next edge the new one. Only a
  first beat's mark is read (``queue_ok`` counts only at the head's first beat), so a packet in
  progress finishes whole whichever way it was decided. Confirmed correct.

  Test or run: to be covered by the queue_enable bench run: back-to-back short packets on one queue
  while a write that disables it is on the ring. The checker accepts either outcome for first beats
  accepted between the write frame's arrival and its response, requires the old outcome before and
  the new after, requires the outcome to switch exactly once, and requires every packet in progress
  to complete whole.

* ``CNT_BAD_QUEUE`` counts a discarded packet exactly once. The discard is taken at the head's first
  beat only, the later beats leave with ``keep_packet`` low and write no header or staging, and one
  event reaches the counter per packet, one-beat packets included. Queue numbers 8 to 15 whose low
  three bits select a disabled queue become 24 to 31 and are still bad, counted once. A discarded
  packet takes no sequence number. The counter does not tell a disabled queue from a bad queue
  number, which the specification accepts. Confirmed correct.

  Test or run: to be covered by the queue_enable bench run: packets of 1, 2, 3 and 200 beats on a
  disabled queue, mixed with queue numbers 8 and 31. ``CNT_BAD_QUEUE`` rises by the number of
  packets, and ``CNT_PACKETS``, the doorbells, the completions and the next admitted packet's
  sequence number do not move for them.

* The register map gains exactly 0x0108. The address matches on all 16 bits, and the read select's
  low five bits (0x08) meet no other register and no counter (0x10 to 0x18), so the OR returns
  exactly the enables. Bits 31:8 read zero and ignore writes. 0x0105, 0x010f and 0x0119 stay
  unmapped, as do 0x0106, 0x0107 and 0x0109 to 0x010e, and their error flag is unchanged. The ring
  node passes all of page 0x01 to the core, so 0x0108 reaches it, and a write is answered OK with
  zero data. Confirmed correct.

  Test or run: to be covered by the queue_enable bench run: a read of 0x0108 after reset returns
  0x000000FF, a write of 0xFFFFFF5A reads back as 0x0000005A, and reads and writes at 0x0105,
  0x0107, 0x0109, 0x010f and 0x0119 are answered ``BAD_ADDRESS`` and leave ``QUEUE_ENABLE`` as it
  was.

* The reset value lands before any packet, and the first write after reset is kept. The enables are
  set by ``reset_q``, and the register block's clock gate is opened by the core reset and kept open
  by ``reset_q``. After the release the core takes its first access in the second cycle after
  ``reset_q`` falls at the earliest, so the reset and a write never meet, and ``rx_tready`` rises
  after the register already holds ones. A ring reset alone keeps the register, and a write in
  flight at a ring reset may or may not have taken effect, as for ``CTRL``. Confirmed correct.

  Test or run: to be covered by the queue_enable bench run: a write of 0 as the first access after a
  core reset, with the next packet discarded, and a ring reset at each cycle of a write, after which
  the register reads either the old or the new value.

* Drain and BIST are unchanged by the enables. The drain holds first beats of every queue, a
  disabled packet in progress is taken and discarded whole, and the splitter is not idle until its
  last beat. A disabled queue's descriptors stay held until the flush, which returns their credits
  before ``STATUS.DRAINED`` rises. The BIST does not touch the register, a write during the lock
  takes effect and reads back, and the core reset that ends the lock sets every bit. Confirmed
  correct.

  Test or run: to be covered by the queue_enable bench run: descriptors pushed to a disabled queue,
  then a drain, with a credit returned for each and ``DRAINED`` rising, and a write of 0x5A followed
  by drain and BIST, reading 0x5A during and after the BIST and 0xFF after the core reset.

* The enable flops are clocked whenever they must be, and their paths are constrained. A taken
  access always has the register block's gate open, since ``take`` implies the pending handshake in
  its enable. The flops feed the splitter's input buffer from the register block's gated clock
  within one period, and the address match is a ring-to-core path under the existing one-period
  bound, which is set by clock and so covers the new endpoints. Confirmed correct by reading.

  Test or run: sign-off's crossings and slack checks on the ECO layout, and the four-state reset
  check (``make reset-x``) on the patched RTL and the ECO netlist.

* The branch for more than 16 queues (``g_queue_flag``) reads right but is not simulated. Its flag
  follows the beats through the head and spare loads and is ANDed into ``queue_ok``. It has no
  reset, but it is read only with a valid head. The mark branch also holds below 16 queues that are
  not a power of two. At 12 queues the padded enable bits mark queues 12 to 15, which are bad
  anyway. Both branches pass the lint above, and neither has run in a bench.

  Test or run: to be covered by the queue_enable bench run at ``NUM_QUEUES`` of 32 (flag branch) and
  16 (the largest mark build), with the scenarios above.

Answers, release 1.3
~~~~~~~~~~~~~~~~~~~~

* No spare cells: both grades were laid out again with spare groups (doc/plan.rst, Spare cells)
  before ECO 1 was mapped; the frozen check and its goals (no cell added, removed, moved or
  resized) run in sign-off of ``rsb_eco1``.
* Ingress timing: measured on the mapped layout, not estimated. The select was moved to the skid
  registers' inputs (one AO21 after it) and those two registers take their clock through spare
  buffers; sign-off reads +34.6 ps of setup over the whole ECO layout (runs/eco-1.rst).
* Scan hold: each new flop joins the chain of its own gated clock at the link nearest to it;
  sign-off's slack check in ``shift`` at FF passes (runs/eco-1.rst), and ``make scan-shift
  GRADE=eco1`` shifts through the rewritten order.
* A disabled queue's first beat held at the port like any other, and the core reset enabling every
  queue again: both are now in the interface (Packets and admission, Core reset alone).
* The bench run ``queue_enable`` (eco/tb.patch) covers reset value and read-back, the unmapped
  addresses, disable and enable in mid-packet and in random traffic, the counts, a write carried
  out right after a core reset, a change while a first beat waits for staging, and descriptors of a
  disabled queue held, used and reclaimed. It does not see the core's acknowledge, so the edge
  rule is checked outside the few cycles around each write, and no run builds 16 or 32 queues.

Compact outline
---------------

The plan's section Compact outline (doc/plan.rst) was reviewed before its first placement by
reading it against the derivative's requirements, the specification and the code that builds it
(flow/floorplan_compact.tcl, flow/settings.tcl, flow/cts.tcl, flow/pdn.tcl), and by counting from
the floorplan it built and from the released layouts (release 1.4's final DEF and the drop and
power maps of its sign-off). No layout tool was run for the review; one placement of the first
floorplan (F1) existed and was read too. The review stopped at five serious faults. Each is given
with the case worked, the test or run that covers it, and what the runs of the derivative showed
(runs/layout-1.5.rst names each floorplan, F1 to F4).

* The south-east corner is about half the area that the east data path fills. The plan gave the
  38.2 x 84 um corner (3,209 um2) the rotator and the write data slice only, but the path into it
  also holds the reader's FIFO (2,560 flops) and the beat pair at the writer's top (1,016 flops).
  The released layout put all of it into its corner (2,743 um2 of cells, 46% full against a 35.5%
  mean); the same in the compact corner would fill 85%. F1's placement filled the corner to 57%,
  spread the FIFO from x = 70 to 252 um, and left the north-east corner at 4%.

  Test or run: cell area by region at each placement, and the setup paths through the FIFO and the
  beat pair at sign-off. F2 gave each staging channel one 128-bit slice (below), so the FIFO follows
  the slices along the row; F3 centred the east pins on the east edge. F3's placement: south-east
  corner 52%, band 48%, mean 44%; the north-east corner stays nearly empty (3%) with the context
  macro in it. At sign-off (signoff-12) the worst setup path at SS is in the splitter (+45.8 ps),
  not on the FIFO or the beat pair; the other paths of that region were not listed one by one.

* The two targets that the outline tests have no estimate. Without a figure for the recovered
  cells and power, the plan cannot say whether the outline meets at most 75,000 placed cells and
  48.69 mW at full load; from F1's placement the same growth to the final layout gave about 77,300
  cells.

  Test or run: ``make cells`` and ``make power-targets`` on every complete layout of the derivative.
  F1: 78,278 cells without spares. F2, after the bank-slice pairing: 75,626 cells and 49.176 mW.
  F3: 75,144 cells and 49.239 mW. The released outline: 77,610 cells and 52.468 mW.

* The drop at the south-east corner and east edge was not estimated. VSS has 15 bumps against 18,
  the east-most VSS column stands 40 um from the core's east edge against 13.8 um, and the corner's
  logic draws about 42% more per um2 than the released corner's; a scaling gave 1.8 to 2.3% against
  the plan's 1.6%.

  Test or run: sign-off's power and drop checks on each routed trial, with the worst spot read. F2:
  VSS 1.86%, VDD 1.37%, both at a repair buffer at (126.3, 4.1) um, at the south edge in the
  second staging channel, not in the south-east corner. F3: VSS 1.71%, VDD 1.38% at the same spot.

* Port hold. The released flow already read +5.5 ps at a ring port against the +6 ps margin, the
  ring clock and pins move, and the root point (x = 203.3 um) puts the ingress registers about
  166 um from it against 98 um.

  Test or run: sign-off's hold check at FF in both modes, every port included, and its port
  register skew. F2: worst hold +10.5 ps (between scoreboard registers), port register skew
  23.7 ps at SS (limit 47). F3: worst hold +8.9 ps. The port hold of the signed-off layout is in
  runs/signoff-12.rst.

* The congestion check counted the wrong buses and looked in the wrong place. The header and staging
  write data are the same 512 nets of the splitter, so at most 1,024 wires run east-west over the
  staging row's west half, and the pressure is where the staging read data enter the east corner.

  Test or run: the global route's congestion report of each trial. F1: 669 gcell edges above the
  derated capacity, F2 and F3: 225 and 206 (the released layout: 1,077), 0 router markers in every
  trial. The plan's bus count is corrected.

Minor points: the plan's 15 ps of added insertion was not derived (the tree stage read 292 to 296 ps
in every trial, sign-off's mean arrival 243 ps in F2); the region table is an estimate, not a
constraint (the fill by region is measured instead); it left out the 421 um2 beside the context
macro; the settings comment gave 0.606 for the start utilization where the floorplan reads 0.615
(corrected); the pin order is read from the released floorplan, and sign-off's frozen check
compares every side's order with the released final layout, so a drift would fail there; the kept
order comes from the released placement and not from the new data flow, which matters little over
stretches of 24 to 51 um; and the power density rises 28% per um2 of free area, against the 16% per
um2 of die that the plan gave.

Staging in 256x256 macros
-------------------------

The plan's section Staging in 256x256 macros (doc/plan.rst) was reviewed before any trial of its
floorplan was read, against the derivative's requirements, the specification (doc/interface.rst,
including its Memory BIST section) and the records that the plan rests on (runs/layout-1.5.rst,
runs/signoff-12.rst), with the code that builds it (flow/settings.tcl, flow/floorplan_compact.tcl,
flow/pdn.tcl, eco/st256_rtl.patch, eco/st256_tb.patch, tb/models) and the kit's abstracts and
timing views of the four macro types. No layout tool was run for the review; the fill by region of
a first placement (F1) and its floorplan log existed and were read too. The review stopped at five
serious faults. Each is given with the case worked, the test or run that covers it, and what the
trials showed (runs/layout-1.6.rst names each trial).

* The logic-by-region estimate hides the north imbalance and did not learn from F3. Its row "north
  pins to the east edge" (33%) joins the two regions that F3 left at 57% (under the north pins)
  and 3% (beside the context macro), and every row is raw synthesized area, although F3's placement
  ran 7 to 18 points over the estimate in the channels, the corner and under the pins. F1's
  placement read 56.1% under the north pins and 19.7% in the corner beside the context macro,
  against a 43.8% core, and the south-west strip and header row about 12 points under it.

  Test or run: the fill of each region at every placement, with the regions under the north pins,
  beside the context macro and each staging channel apart, and the scoreboard's setup repair after
  route. Results under runs/layout-1.6.rst, trials F1 and F2.

* Port hold rests on a ring-port figure, and the plan changes what F1 of the compact outline
  changed. The +9.9 ps it cites is ``ring_in_data[62]`` on the south edge; the only evidence for the
  core-clock ports is that the compact F1 took 1,128 hold buffers before ``hw_wdata``, ``hdr_rdata``
  and ``cpl_data`` and F2 none, with the cause not separated. This plan moves the clock root 12 um
  east, spreads the north outputs on both sides of it and brings the south-east corner, with the
  write data slice, to within about 30 um of the root point; and the input ports lose the most hold
  between the estimate and the route.

  Test or run: hold buffers before output ports at the tree stage and after the routed repair
  (``make cells``), and sign-off's port register skew and port hold. F1 and F1b: no hold buffer at
  an output port and 0 to 21 in logic before them, port register skew 17.5 ps at SS in F1b's
  sign-off. The fault showed at the input ports instead: F1b's sign-off read +3.8 ps at FF on
  ``rx_tuser[14]``, where our extraction read +7.4 ps, and F1e +4.7 ps on ``rx_tdata[299]``;
  sign-off counts the port budgets from its own mean clock arrival. F1f aims the port delay cells
  at 26 ps on the estimate and looks at the ports again after the setup repair: its sign-off slack
  check read +10.6 ps at FF with no port under it (runs/layout-1.6.rst, Input port hold at
  sign-off; the released-flow figures of the kept layout in runs/signoff-13.rst).

* The hold-target method cannot run as written before a floorplan's first route, it left open which
  run, statistic and mechanism set the targets, and the comparison counted only endpoints present
  in both reports, so an endpoint comfortable on the estimate and short once routed was missed; and
  lowering the tree stage's margin is the direction that earlier trials found costlier.

  Test or run: ``make hold-classes`` now lists the estimate out to 60 ps against 25 ps routed and
  counts routed misses without an estimate (none in F1 or F1b). F3's databases gave the first
  targets (flops 6.6 ps, scan 6.3, memory inputs 8.0, input ports 14.8); F1, routed with 8 ps at
  the tree stage, found the memory inputs' address pins 12 to 22 ps worse once routed (target
  16.8 ps) and took 291 routed hold buffers for 4 endpoints; F1b, with the memory inputs at 17 ps
  through hold uncertainty at their clock pins and port delay cells at 16 ps, routed at +7.4 ps
  hold and needed no routed repair (74,749 cells without spares against F1's 74,885).

* The 22.5 um staging channel is not justified by the plan's own figures: about 530 crossing nets
  in 22.5 um is denser than F3's 260 in 16.3 um, the wire rule with them added asks 25.2 um, the
  256x256's read pins sit at its south end, up to 84 um from the band, and the read slices were
  sent both north into the band and east over the macros, where no repeater can stand.

  Test or run: the global route's congestion report by region, and the slew and load repair of
  the routed layout. F1 and F1b: 125 and 121 gcell edges above the derated capacity (F3: 206),
  none in channel A and 9 in channel B, the rest in the band and over the header row as in F3; 0
  router markers; slew and load buffers 1,808 and 1,812 (F3 1,907). The channels were left at
  22.5 um.

* The BIST test showed one of the four staging macros: the bench's single staging fault moved to
  ``u_st4``, so the connections of ``u_st0``, ``u_st2`` and ``u_st6`` to the BIST's error bits,
  the lower half of a 256x256 and a stuck-at-1 in one were never failed, and a wrong number would
  pass.

  Test or run: the bist run now puts a stuck bit into every staging memory, both halves and both
  values, expecting 0, 2, 4 and 6 (eco/st256_tb.patch), on the RTL, the synthesized and the final
  netlist in sign-off's bench and gate simulation; ``make bist-map-case`` runs it on the final
  netlist with the error bits of memories 2 and 6 swapped, and the run fails ("BIST_RESULT
  0000c916, expected memory 2 at address 201").

Minor points, each taken into the plan: the channel arithmetic (four channels to two take 20.2 um,
not 36 um); the pin count (the flow's 522 signal pins without the clock, the macro's 523); the
macros' supply pins join the M5 straps only; the drop estimate of 1.7 to 1.9% was not derived
(sign-off's drop map of each routed trial is read instead); 12 um more to the root is about 4 ps of
insertion, not 3; and the interface has no per-memory BIST selection, so a released memory number
has only a result-number answer (doc/interface.rst, Memory BIST, says so).

Timing models' arcs between two outputs
---------------------------------------

The stage that corrects the timing models for the writer's left-out arcs (flow/views_arcs.tcl,
runs/views-8.rst) was reviewed before any model of a release was built with it, by a reviewer with
no part in it, against the release's requirement: the correction found by timing the block with
every arc and without the arcs between two outputs of a cell at every index of the model's own
tables, no pin, cell or figure named, the model nowhere optimistic afterwards. The review ran its
own probes on the ``rsb_st256`` layout of signoff-13 at SS (the stage unchanged, the written model
timed at output indices in the comparison's model session, brute-force timing of all 2,044 data
ports without the arcs, and two altered copies of the corrected model), and read the stage's
outputs on the other three handed-off layouts. It found three serious faults:

* Output tables were compared on the wrong scale. The stage took the number in an output's table as
  the model's figure, but the timer reads the model with the constraints' derates (1.05 late, 0.95
  early) and with the pin's own capacitance on the load axis: at ``hw_awvalid`` the table holds
  506.38 ps, the timer reads 531.70 ps and the block gives 535.95 ps. Any layout where such an arc
  reaches an output would have stopped the stage with a false "optimistic" verdict, or written the
  difference one pin capacitance off. No layout reaches an output today, so that branch had never
  run.

  Test or run: the stage now stops on any output in the fan-out of such an arc ("outputs behind an
  arc between two outputs ..., whose tables this stage does not correct"); output tables are
  corrected by no step, and doc/integration.rst says so. On all four handed-off layouts the
  fan-out holds no output (runs/views-8.rst).

* Tables of a measured input that no timing reached were passed over in silence: ``rst_core_n``'s
  setup table, which the writer makes from the input's ``set_max_delay`` paths, was counted as
  examined with nothing moved; a clock named apart from its port, or a check without a table,
  would have emptied the measurement with no error.

  Test or run: the stage times ``set_max_delay`` ends as a role of their own and stops if they move
  without the arcs; it stops on a table of such an input that no check reaches at any index unless
  its ``set_max_delay`` paths are unchanged (then the report names that reason), on a check of the
  block without a table in the model, on a clock whose source is not a single port, and on tables
  of a timing type that it does not time. Its report now splits the figures left as written into
  those timed both ways, those of unchanged ``set_max_delay`` paths and those of inputs that reach
  no such arc.

* The check of the correction was circular. The stage's own "optimistic after" figure came from its
  in-memory values, bounded by its own gate, and the comparison's three conditions read
  ``hw_awready`` at the two table cells (0/0 and 40/40 ps) that the stage had set from the block's
  own timing. A copy of the corrected model with the writer's figures put back in 39 of the 64
  corrected cells, each 3.19 ps optimistic, passed the comparison with no failure.

  Test or run: the stage's detail table lists every index of every table that it timed, and
  ``make views-compare`` now times block and model read back from the written Liberty at each of
  those indices (flow/views_compare.tcl with ``VIEWS_INDEX_POINTS``); a model figure more than
  0.05 ps under the block's (the writer's rounding) or 2 ps off either way fails. ``make
  views-compare-arcs-case`` runs two bad inputs, the writer's models and the corrected models with
  every other moved figure put back as written (tests/cases/views_arcs_half_written.py), and both
  must fail, at moved pins only.

Minor points: the 0.05 ps zone in which a written figure counts as the block's leaves up to 0.05 ps
optimistic (the index comparison allows the same); a scalar or one-axis table of such an input stops
the stage, which is the intent; flow/views.mk named runs/views-8.rst before it was written. Found
sound by the review: FAx1's CON to SN is the only such arc in the cells used; the inputs that the
fan-in names are the only ones whose figures move (brute force over 2,044 ports moved
``hw_awready`` alone); rows and columns are read the right way round; the pessimistic side is right
for setup and hold; and hold tables that already hold the arcs' paths are kept, not doubled.

Write data before its address, and outputs that fall with a reset
-----------------------------------------------------------------

The change that lets a burst's data lead its address and gates the ready and valid outputs with
the reset ports was reviewed on its RTL and constraints, before any of its layouts was signed off,
by a reviewer with no part in it. The review worked the write path, the reset synchronizer in both
modes, scan, the crossings and the ECO patch through by hand and in its own simulations, and found
four serious faults:

* The bench still required every address before its data: the order runs failed ("burst started
  before its AW") in three places of the bench and its model.

  Test or run: the bench's host slave takes a burst's first data beat with its address at the
  earliest, which AXI4 allows and which the locked monitor checks; the directed run
  ``write_data_first`` (one 1,000-byte packet to a slave that raises ``hw_awready`` only beside
  ``hw_wvalid``) and the host mode ``+aw_ready_with_w`` on the second order run both fail on the
  RTL before the change and pass after it.

* The data of a burst still waits for an earlier burst's address handshake while two addresses
  wait, since the cutter pushes a segment only into a free place of the two-entry address slice.
  A slave that raises ``hw_awready`` at random and only beside ``hw_wvalid`` stalled the workload
  for good, once two bursts' data had gone with their addresses still waiting.

  No change: such a slave waits for a later burst's data before it takes an earlier burst's
  address, which is not among the dependencies that AXI4 (A3.3.1) lets a slave have. No master
  with a finite number of write IDs can serve it, since once every ID is in use with its data
  sent, the master must wait for a response, and so for an address handshake. doc/interface.rst,
  Host writes, gives the bound, and the README lists it.

* The asynchronous clear that the change first put on the synchronizer's third register carried
  the port's fall into the units' synchronous reset logic and into the clock gates' enables
  (``gate_force``), at any time in the cycle and untimed: a timer with preset and clear arcs
  enabled found the fall at ``u_splitter_gate`` after 385 ps and at ``u_scoreboard.id_next_q`` after
  796 ps.

  Test or run: the third register is plain again, so the units are reset synchronously by the
  third edge, and only the AND gates at the ready and valid outputs take the fall. The crossing
  check passes with the reset rows naming the two synchronizer registers alone.

* The gated outputs now fall at any time in the cycle at neighbours that run on. A ring reset at
  any time can cut ``ring_out_valid`` within a cycle, and a core reset after a drain drops
  ``hw_bready``, ``cr_ready`` and ``hdr_arready`` within a cycle.

  No change: falling with the port is what keeps a port from taking a transfer while the logic
  behind it is in reset. doc/integration.rst, Resets, now says what a neighbour that stays out of
  reset sees in the cycle of the fall, and the bound after which no transfer is taken.

Minor points, each mended in the documents: the logic is reset by the third edge, not the first;
"their data has then all been presented" was not true with ``hw_wready`` low; the integration
notes' open item still described the removed reset bound; the SDC's reason for the reset ports'
hold exception named no launch clock where the port has one. The review also found that the bench
checked the outputs only from the ninth cycle of a reset: every run now checks each ready and
valid output while its reset port is low, 10 ps after the fall, every 50 ps and at every edge.
Found sound by the review: W follows the AW order, the writer's idle and busy still cover waiting
addresses, write IDs do not depend on the address handshake, the synchronizer release and test
mode, scan, the crossings, and the ECO patches, which apply with offsets only.
