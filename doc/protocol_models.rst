Protocol models
===============

Completions must leave in admission order within each queue although write responses return in
any order, so we checked the completion protocol in Murphi before writing the scoreboard. There
are two models. The message model follows packets through every unit and neighbour that takes
part, one message at a time. The pipeline model steps the scoreboard clock by clock, with the
registers and tables of the RTL. Both are run by ``make model`` (the fragment ``model/model.mk``)
with Rumur, whose generated C is compiled with ``gcc -O2 -mcx16`` and run on two threads.
Deadlock detection is Rumur's stuttering mode: a state from which every enabled rule leads back
to itself is an error. A run fails on any error or deadlock, and on a run longer than five
minutes.

Message model
-------------

``model/rsb_messages.m`` holds the splitter's admission (a slot, a tag, the queue's order list,
a job and a doorbell), the doorbell queue and the cluster, slot credits, the descriptor pusher
with its per-queue credits, the chain walker's held descriptors, the DMA writer taking a buffer
for each segment or finding none, write IDs, the host's responses in any order with OKAY or an
error, the release in admission order, the completion handshake and the drain with its flush of
held descriptors.

A rule that receives a message checks that its state expects it. A job end must find its tag
busy and not yet ended, a response must find its ID outstanding and its packet with a write
outstanding, a descriptor push must find room, a returned credit must not exceed the queue's
entries, and a slot credit must name a slot in use. A stray response is taken only for an ID
with no write at the host and must find the ID free at the scoreboard. A stray slot credit is
taken only for a slot that is not in use.

.. list-table::
   :header-rows: 1

   * - Property
     - Where it is checked
   * - A write ID, a tag and a slot have one owner at a time
     - At every allocation, at every response and credit, and as invariants
   * - Completion data
     - At acceptance: written segments, descriptors used, no-buffer and write-error status
       against what the host and the chain walker saw
   * - Order
     - At acceptance, against the admission order of the queue
   * - Credits are conserved
     - Invariant per queue: pusher, returning and held add up to the queue's entries
   * - Drain
     - The drain may end only with no write outstanding
   * - Deadlock
     - Stuttering detection

Pipeline model
--------------

``model/rsb_scoreboard.m`` is one rule per clock cycle, with one choice of all inputs: a tag
allocation to either queue, a segment issue, a write response (or none), a job end and
``cpl_ready``. Every register of the scoreboard takes its next value from the present values,
as in the RTL. The model holds the B register, the one-cycle loop (ID table read, counter update
with a segment issue to the same tag counted in the same cycle, zero test, write-error bit), the
registered ID and tag encoders that leave out the entry taken in the same cycle, the job-end
FIFO and the context write register, the single-port context memory on which the release read
wins, the written flag set when the memory takes the write, the per-queue head, tail and next
table with the head's done state, the round-robin pick, the two-cycle context read, the
completion register with its skid buffer and the count of reserved completions, and the tag
freed at acceptance.

The head's done state changes in three ways, and the model has each. A response that makes a
packet done is seen one edge later by comparing its tag with every queue's head, and the pick
in that cycle already counts it. A context write that makes a packet done is compared in the
same way but reaches the pick one cycle later. When a queue's head is picked, the queue is left
out of the next pick, and at the following edge the head moves to the next tag and takes that
tag's done state from its registers.

The environment is the splitter, the DMA writer and the host. Jobs are worked in admission
order, a job end comes no earlier than the cycle of the job's last segment issue, and a response
comes for any write at the host in any cycle after its issue. A stray response is offered in
the cycle after a response to the same ID, which is the case where the ID table is changing.
Reference state beside the design checks that the released tag is busy and done, that its
completion follows admission order within its queue, carries its own context and the right
write-error bit, that the read never meets a write on the memory port, that an issued ID is
free, and that each counter equals the writes outstanding at the host.

Sizes and runs
--------------

.. list-table::
   :header-rows: 1

   * - Run
     - Queues
     - Tags
     - Write IDs
     - Other sizes
     - States
     - Time
   * - Message model
     - 2
     - 2
     - 2
     - 2 slots, 2 descriptor entries per queue, packets of 0 to 2 segments
     - 6,824,880
     - 81 s
   * - Pipeline model
     - 2
     - 3
     - 2
     - packets of 0 or 1 segment, job-end FIFO of 1, room for 2 completions
     - 2,699,645
     - 181 s
   * - Pipeline model, second size
     - 2
     - 2
     - 2
     - packets of 0 to 2 segments, otherwise as above
     - 196,401
     - 15 s

The figures are from one ``make model`` run on two threads, and no run found an error.

What the models leave out
-------------------------

The message model with three tags had not finished after 400 s and 72 million states, so it
runs with two. A third packet in flight is covered only at the pipeline level. The pipeline
model with three tags and packets of two segments had not finished after 900 s, so it runs at
two sizes: three tags with single-segment packets, and two tags with packets of up to two
segments. A response and a new segment of one packet in one cycle is therefore checked with two
tags only.

The pipeline model keeps one job-end FIFO entry and room for two completions, where the RTL has
two entries and room for four, so that the room stall is reached with three tags. Its context
record stands for the whole context by the tag alone, and the message model checks the data
fields. Segments stand for buffers one to one, so a cut at a 4 KB boundary is not modelled.
Neither model has reset, the BIST, the counters or the doorbell contents. A credit or response
that names a slot or ID in use but not held by the neighbour cannot be told from a real one,
and neither model sends one.

At these sizes the pipeline model cannot tell a written flag set when the write is presented
from one set when the memory takes it, since a release read of the waiting packet needs four
reads in a row, that is four tags and three queues. The RTL sets the flag when the memory takes
the write.

What we decided
---------------

The models found no fault in the design as described here. Each of the checks was seen to fail
on a design variant that we considered, or on a weakened copy of the model. Every such case is a
test of its own for the top-level testbench.

.. list-table::
   :header-rows: 1

   * - Variant
     - Run
     - Result
     - Test case
   * - Head moves to the next tag without reading its done state
     - Second size
     - Deadlock after 16 cycles
     - Two packets without payload on one queue, both done while ``cpl_ready`` is low, then
       ``cpl_ready`` high: both completions leave
   * - A queue may be picked in the cycle after its head was picked
     - Second size
     - The only packet of a queue is read twice
     - One packet alone on a queue: exactly one completion
   * - The loop drops a decrement when a segment issue to the same tag comes in the same cycle
     - Second size
     - Counter differs from the writes outstanding after 4 cycles
     - A two-segment packet whose first response is accepted in the cycle of its second
       segment issue: the completion waits for the second response
   * - Release without the completion room count
     - Pipeline model
     - A third read lands with room for two
     - Three packets done on two queues while ``cpl_ready`` is low for a long time: three
       intact completions in queue order
   * - ID encoder does not leave out the ID taken in the same cycle
     - Second size
     - The same ID issued twice
     - Segment issues in consecutive cycles get distinct IDs
   * - A response that makes a packet done releases a queue whose head is another packet
     - Second size
     - Release before done
     - A packet's last response while another queue's head waits for its own response
   * - A context write does not update the head's done state
     - Second size
     - Deadlock
     - A packet without payload alone on an idle block is completed
   * - Write-error bit dropped while a response waits in the B register
     - Second size
     - Completion without the write-error status
     - The last response of a packet is SLVERR, then DECERR, with the port free: the
       completion carries the write error within the latency limit
   * - Context write does not yield to the release read
     - Second size
     - Read and write in one cycle
     - A job end whose context write falls in the cycle of another packet's release read
   * - Job end before the last segment
     - Message model
     - No-buffer status wrong
     - Packets of two segments report both segments' bytes and descriptors
   * - A queue releases its oldest done packet rather than its oldest packet
     - Message model
     - Completion out of admission order
     - A long packet then a short one on the same queue, the short one's writes acknowledged
       first
   * - A stray slot credit frees a slot in use
     - Message model
     - A slot with two owners
     - A stray credit for a free slot is counted and changes nothing
   * - A write error charged to another packet
     - Message model
     - Response to a packet with no write outstanding
     - Write errors on interleaved responses of two packets mark only their own completions

We also decided these points, which the models follow. A queue releases at most every second
cycle, since its head moves at the edge after the pick. The pick counts a packet that a response
has just made done in the same cycle, so a last response on edge n gives ``cpl_valid`` on edge
n + 5, and a context write that makes a packet done reaches the pick a cycle later. The written
flag is set only when the memory takes the write, and the write-error bit is read in the cycle
after the pick, beside the memory read, when every response of the packet has passed the loop. A stray response or credit is one whose ID or slot is not in use
at the handshake.
