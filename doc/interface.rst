Receive scatter buffer interface
================================

The receive scatter buffer (RSB) takes packets from the parser as a 512-bit stream, keeps the
first 128 bytes of each packet in a header slot and rings a doorbell to the core cluster, and
writes the rest of the packet into host buffers that software pushes to it as descriptors. When
every write of a packet has been acknowledged, the block sends a 128-bit completion, in order
within each receive queue. A register ring on its own clock gives access to status, counters,
the drain control and the memory BIST.

This document is the reference for the block's behaviour at its ports and registers. The
testbench and the reference model are written from it. All ports use the AXI valid and ready
rules: a transfer happens on a rising edge of the port's clock where both are high, a source
never withdraws valid or changes its payload before the transfer, and ready may wait for valid.
Every output of the block is driven from a register. Each ready and valid output then passes one
AND gate with its domain's reset port, so that it falls with the port (see Clocks and resets).

Parameters
----------

``NUM_QUEUES`` sets the number of receive queues. It is 8 in this build and may lie between 8
and 32. Port widths do not change with it.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Receive queues
     - ``NUM_QUEUES`` (8)
   * - Descriptor entries per queue, ``E``
     - 2^floor(log2(256 / NUM_QUEUES)) (32)
   * - Header slots
     - 64, of 128 bytes
   * - Scoreboard tags (packets between admission and completion)
     - 128
   * - Host write IDs (writes outstanding)
     - 64
   * - Staging memory
     - 512 beats of 64 bytes
   * - Doorbell queue
     - 8 entries
   * - Scan chains
     - 8

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Description
   * - ``clk_core``
     - 1.0625 GHz. Clocks every port except the ring.
   * - ``clk_ring``
     - 100 MHz, asynchronous to ``clk_core``. Clocks the ``ring_`` ports.
   * - ``rst_core_n``
     - Core reset, active low. Asserted asynchronously, released through a synchronizer.
   * - ``rst_ring_n``
     - Ring reset, active low. Asserted asynchronously, released through a synchronizer.

A reset must stay asserted for at least 100 ns while both clocks run. That covers two
``clk_ring`` cycles for the other domain's synchronizer to see it, the synchronizer and
reset pipeline of its own domain, and the clock gate latches. Every ready and valid output of a
domain is low from the moment its reset port falls, during reset, and for up to eight cycles of
its own clock after the reset port rises, so no port accepts a transfer while the logic behind it
is in reset. The logic behind them is reset synchronously, by the third rising edge of its clock
after the port falls. A fall at or before a rising edge of the clock at the block's clock pin
stops every transfer from the next edge on, and a transfer at the first edge after a later fall
may be taken by the neighbour and lost in the reset (doc/integration.rst, Resets). A source may
present a transfer in the first cycle after the reset port rises, and it is taken no later than
the ninth rising edge of its clock after the port rises.

Core reset alone
   Every core-domain register returns to its reset state: all header slots, tags, write IDs and
   staging beats are free, every descriptor queue is empty and has ``E`` credits at the pusher,
   the sequence number and the counters are zero, the drain bit is clear, every receive queue is
   enabled (from ECO 1 on), and the ports are unlocked. A core reset cuts host write bursts, header read bursts and completions in progress,
   so it is legal only after a drain (see Drain) or together with the reset of the neighbours.
   A ring access that reaches the core while the core is in reset is answered with status
   ``CORE_RESET``. The ring node and its own registers keep their state.

Ring reset alone
   The ring node drops any frame in flight and any access in progress, and returns to idle. The
   core-domain registers keep their state, and a core-side access that was in progress is
   abandoned without effect on a second access. The ring has no ready signal, so the node drops
   every frame that arrives during the ring reset, may drop any frame that arrives in the first
   eight ``clk_ring`` cycles after ``rst_ring_n`` rises, and handles every frame that arrives at
   the ninth rising edge or later.

Both together
   The union of the two.

The register access crossing uses a four-phase handshake. Each domain's synchronized reset is
passed to the other and clears both sides of the handshake, so a reset of either domain never
replays an old access or creates a new one. The core side takes a request only after it has seen
the request low since its own reset.

Stopped clocks. ``clk_core`` may stop only while the block is drained (``STATUS.DRAINED`` is 1,
see Drain) or while ``rst_core_n`` is low and has been low for at least the minimum reset length.
While it is stopped, a ring access to a core-domain register is answered with CORE_RESET if
``rst_core_n`` is low and with TIMEOUT otherwise. Whether a write answered with TIMEOUT takes effect
once ``clk_core`` runs again is free. An access in progress when the clock starts again may still
be answered with TIMEOUT, and every later access is answered as usual. ``clk_ring`` may stop while
no register access is in progress (see Register ring), and traffic on the other ports goes on
while it is stopped.

Test mode. With ``test_mode`` at 1 and ``scan_en`` at 0 the block captures as in functional mode,
but each reset port drives its domain's reset directly and the synchronizer is bypassed. The domain
is in reset at every rising edge of its clock at which the port is low, and leaves reset at the
first rising edge after the port rises, three cycles before a synchronized release would. Every
ready and valid output of the domain is low from the fall of the port, as in functional mode. A
ready output rises no
later than the third rising edge after the port rises, if its source presents a transfer from the
first cycle (``hw_bready`` needs none). The ring node drops a frame that arrives at the first
``clk_ring`` edge after ``rst_ring_n`` falls, and handles every frame that arrives from the second
edge after it rises. The minimum reset length and the rules above still apply. ``test_mode`` may
change only while both reset ports are low, because the reset select can pulse the reset as it
switches.

Ports
-----

Ingress stream (west, ``clk_core``)

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``rx_tvalid``
     - in
     - 1
     - Beat valid
   * - ``rx_tready``
     - out
     - 1
     - Beat accepted
   * - ``rx_tdata``
     - in
     - 512
     - Packet bytes, byte 0 in bits 7:0
   * - ``rx_tkeep``
     - in
     - 64
     - Byte valid. All ones on every beat but the last, a run of ones from bit 0 on the last.
   * - ``rx_tlast``
     - in
     - 1
     - Last beat of the packet
   * - ``rx_tuser``
     - in
     - 19
     - {queue[4:0], length[13:0]}, read on the first beat of each packet

Host write master (east, ``clk_core``)

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``hw_awvalid``, ``hw_awready``
     - out, in
     - 1
     - Write address handshake
   * - ``hw_awid``
     - out
     - 6
     - Write ID
   * - ``hw_awaddr``
     - out
     - 64
     - Byte address of the first byte written, not aligned
   * - ``hw_awlen``
     - out
     - 8
     - Beats minus one. Size is always 64 bytes and the burst type INCR.
   * - ``hw_wvalid``, ``hw_wready``
     - out, in
     - 1
     - Write data handshake
   * - ``hw_wdata``
     - out
     - 512
     - Data, lane ``i`` carries the byte at aligned address ``64 * beat + i``
   * - ``hw_wstrb``
     - out
     - 64
     - Byte strobes
   * - ``hw_wlast``
     - out
     - 1
     - Last beat of the burst
   * - ``hw_bvalid``, ``hw_bready``
     - in, out
     - 1
     - Write response handshake. ``hw_bready`` is high whenever the core is out of reset.
   * - ``hw_bid``
     - in
     - 6
     - Response ID
   * - ``hw_bresp``
     - in
     - 2
     - OKAY (0) or EXOKAY (1) is a success, SLVERR (2) and DECERR (3) are errors

Core cluster ports (north, ``clk_core``)

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``db_valid``, ``db_ready``
     - out, in
     - 1
     - Doorbell handshake
   * - ``db_data``
     - out
     - 64
     - Doorbell word, see Doorbell
   * - ``hdr_arvalid``, ``hdr_arready``
     - in, out
     - 1
     - Header read address handshake
   * - ``hdr_araddr``
     - in
     - 13
     - Byte address in the 8 KB header space. Bits 4:0 are ignored.
   * - ``hdr_arlen``
     - in
     - 8
     - Beats minus one, INCR, 32 bytes a beat
   * - ``hdr_rvalid``, ``hdr_rready``
     - out, in
     - 1
     - Header read data handshake
   * - ``hdr_rdata``
     - out
     - 256
     - Read data, byte ``i`` of the beat in bits ``8i+7:8i``
   * - ``hdr_rlast``
     - out
     - 1
     - Last beat of the burst
   * - ``cr_valid``, ``cr_ready``
     - in, out
     - 1
     - Slot credit handshake
   * - ``cr_slot``
     - in
     - 6
     - Slot returned
   * - ``cpl_valid``, ``cpl_ready``
     - out, in
     - 1
     - Completion handshake
   * - ``cpl_data``
     - out
     - 128
     - Completion word, see Completions

Descriptor push (south, ``clk_core``)

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``desc_valid``, ``desc_ready``
     - in, out
     - 1
     - Descriptor push handshake
   * - ``desc_data``
     - in
     - 128
     - Descriptor, see Descriptors
   * - ``desc_queue``
     - in
     - 5
     - Receive queue of the descriptor
   * - ``desc_credit_valid``
     - out
     - 1
     - One credit returned in this cycle
   * - ``desc_credit_queue``
     - out
     - 5
     - Queue of that credit

Register ring (south, ``clk_ring``)

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``ring_in_valid``
     - in
     - 1
     - Frame valid in this ring cycle
   * - ``ring_in_data``
     - in
     - 64
     - Frame
   * - ``ring_out_valid``
     - out
     - 1
     - Frame valid in this ring cycle
   * - ``ring_out_data``
     - out
     - 64
     - Frame

Scan (south)

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``scan_en``
     - in
     - 1
     - Shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     - Test mode, 0 in functional mode. Bypasses the reset synchronizers (see Clocks and
       resets).
   * - ``scan_in``
     - in
     - 8
     - Chain inputs. Chains 0 to 6 are clocked by ``clk_core``, chain 7 by ``clk_ring``.
   * - ``scan_out``
     - out
     - 8
     - Chain outputs

Packets and admission
---------------------

A packet is the run of beats up to and including the beat with ``rx_tlast``. The first beat's
``rx_tuser`` gives its receive queue and its length in bytes. The packet's counted length is
``64 * (beats - 1)`` plus the number of ones in the last beat's ``rx_tkeep``, and saturates at
16,383. Packets longer than 16,383 bytes are not allowed, since the TUSER length cannot describe
them. The header is beats 0 and 1, which hold bytes 0 to 127. The payload is everything after
byte 127, and goes to the host.

The block reserves staging for the payload by the TUSER length, ``R = max(0, ceil((length -
128) / 64))`` beats, at the first beat. A packet is admitted at its first beat only when all of
these hold: a header slot is free, the doorbell queue has room, a tag is free, ``R`` staging
beats are free, the DMA writer's job queue has room, and the drain bit and the port lock are
clear. Until then the packet waits. Its first beat may already have been taken into the
block's two-beat input buffer. If the packet has further beats, ``rx_tready`` then stays low
until it is admitted. A waiting packet of one beat leaves the port open, so the buffer's second
entry can take the next packet's first beat. Once admitted, every further beat of the packet is
accepted without waiting on any of these. Admission never depends on the host, the descriptors
or the cluster except through these resources. The sequence number of an admitted packet counts
admitted packets from zero after reset, modulo 65,536.

A packet whose queue is ``NUM_QUEUES`` or more is not admitted. All its beats are accepted and
discarded, it takes no slot, tag, staging or sequence number, rings no doorbell, sends no
completion, and counts in ``CNT_BAD_QUEUE`` and in no other counter, whatever its length. Its
first beat is held at the port, as every packet's is, while the drain bit or the port lock is
set, or while a header slot, room in the doorbell queue, a tag or a DMA writer job is missing. It
never waits for staging and takes none of these. The port learns one cycle late that a slot, a
tag or doorbell room has run out, so one more first beat can be taken after the last one has
been allocated.

*From ECO 1 on:* a receive queue can be disabled in ``QUEUE_ENABLE`` (register ring, 0x0108). The
enable bit of a packet's queue is read in the ``clk_core`` cycle in which the packet's first beat
is accepted on rx (``rx_tvalid`` and ``rx_tready`` both high at the rising edge), and decides the
packet's fate then:

* A packet whose queue is disabled at that edge is discarded as a packet with a bad queue number
  is, and its first beat waits at the port for the same conditions (see above).
* A packet whose queue is enabled at that edge is handled as before. If it then waits for
  admission (its first beat held in the input buffer), it waits and is admitted and delivered in
  whole even if its queue is disabled while it waits; a later enable does not rescue a packet
  that was accepted while its queue was disabled.
* A write to ``QUEUE_ENABLE`` takes effect at the end of the ``clk_core`` cycle in which the core
  carries out the access (the cycle that raises its acknowledge). A first beat accepted at that
  rising edge or an earlier one is governed by the old value, and one accepted at any later edge
  by the new value. Every first beat accepted after an OK response to the write has left the ring
  node is therefore governed by the new value until the next core reset, and a first beat
  accepted while the write is on the ring by either. A core reset sets every bit again, so
  software writes the register after each core reset.
* Descriptor pushes to a disabled queue are taken as before, and its descriptors stay held until
  a packet of the queue uses them or the drain reclaims them. Disabling a queue changes nothing
  for packets already admitted, for the doorbell, header, host-write and completion sides, or
  for the drain, which reclaims a disabled queue's descriptors like any other's.

Beats 0 and 1 go to the header slot as they arrive (bytes 0 to 63, then 64 to 127), whatever
their ``rx_tkeep``. Beat ``k`` for ``k`` of 2 or more goes to staging if ``k - 2 < R`` and is
dropped otherwise.

A packet whose counted length differs from its TUSER length has a length error. It is delivered
as far as it goes: ``min(counted, TUSER) - 128`` payload bytes, if positive, are written to the
host. Its completion carries the length-error status and the counted length, and it counts in
``CNT_LENGTH_ERROR``.

Doorbell
--------

The doorbell for a packet is queued as soon as its header has landed, that is after beat 1, or
after the last beat if the packet has only one. The doorbell queue holds eight words and
leaves in admission order on ``db_valid`` and ``db_data``. A header read that is issued after
the doorbell handshake always returns the new header. A packet's doorbell and its completion
leave independently, so the completion can come first, and its tag can be given to a new packet
before that doorbell is taken. Two waiting doorbells can therefore carry the same tag, and the
sequence number is what pairs a doorbell with its completion.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 5:0
     - Header slot
   * - 10:6
     - Receive queue
   * - 24:11
     - TUSER length
   * - 31:25
     - Tag (the same tag appears in the completion)
   * - 47:32
     - Sequence number
   * - 63:48
     - Zero

Latency. If the header's last beat is accepted on edge ``n``, the doorbell queue is empty, and
the packet did not wait for admission, ``db_valid`` rises no later than edge ``n + 5``. A packet
waits for admission only when a resource is missing at its first beat, and only then can its
first beat sit in the input buffer. The testbench asserts the bound in every run for every
packet that arrived while at least two header slots and two tags were free, the staging held
room for it and the drain bit was clear.

Header slots and reads
----------------------

The header space is 64 slots of 128 bytes at byte addresses ``128 * slot``. The block chooses
the slot of each packet from the free slots, in an order that is free, and the doorbell gives
it. A slot is in use from its packet's admission, before its doorbell is taken, until the
cluster returns it on ``cr_slot``. A credit for a slot in use frees it even before its doorbell,
so the cluster must return only slots that its doorbells gave it. A credit for a slot that is
not in use is counted in ``CNT_STRAY_CREDIT`` and otherwise ignored. A slot returned by a credit
on edge ``n`` can be given to a packet that is admitted on edge ``n + 1`` or later.

A read burst returns ``hdr_arlen + 1`` beats of 32 bytes from address ``hdr_araddr`` with bits
4:0 cleared, incrementing by 32 and wrapping at 8 KB. Bursts are served in order and their
beats are never interleaved. Any slot may be read at any time, and a slot that has not been
written since reset returns data that is undefined. ``hdr_rresp`` is not provided, since every
read succeeds.

Ingress header writes and cluster reads share the four 64x256 memories, which are grouped in
two pairs (bytes 0 to 63 of every slot, and bytes 64 to 127). A header write takes one pair for
one cycle and always wins. A read takes a pair for one cycle and returns up to two beats from
it. A write and a read to the same bytes of one slot in the same cycle is impossible, since a
read can only address a slot after its doorbell.

Descriptors
-----------

Each queue owns ``E`` descriptor entries. A descriptor is pushed to its queue with
``desc_queue``; the queue number must be below ``NUM_QUEUES``.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:0
     - Host byte address of the buffer, any alignment
   * - 79:64
     - Buffer length in bytes, 0 meaning 65,536
   * - 127:80
     - Ignored

The pusher holds a credit counter per queue, which starts at ``E`` after reset (the register
``CONFIG`` gives ``E``). It spends one credit per push and gets one back on
``desc_credit_valid`` and ``desc_credit_queue`` for each descriptor that the block uses or
discards. At most one credit returns per cycle. ``desc_ready`` never depends on a queue's fill
level. It is low during reset, while the drain bit is set and while the ports are locked.
A push to a full queue, or to a queue number of ``NUM_QUEUES`` or more, is a protocol error. It
is discarded without a credit and counted in ``CNT_DESC_FULL``.

A queue's descriptors are used in push order. A push and a use in the same queue in the same
cycle are both carried out. The DMA writer may take a packet's first buffer some cycles before
its first write, so a descriptor pushed while the packet before it is still being written may or
may not serve it. A descriptor pushed while the DMA writer is idle serves the next packet.

Host writes
-----------

Every packet with payload starts in a new buffer, taken from its queue when the DMA writer
starts the packet. Packets are processed in admission order. The payload is written from the
start of the buffer, and each further buffer is taken when the current one is full. A segment
is one AXI write burst. It ends at the end of the payload, at the end of the buffer, or at a
4 KB boundary of the host address, whichever comes first. A segment's ``hw_awaddr`` is the
host address of its first byte, ``hw_awlen`` covers every 64-byte aligned window that it
touches, and ``hw_wstrb`` marks exactly its bytes. Segments go out in payload order. W beats
follow the AW order with no interleaving, and the block never waits for ``hw_awready`` before it
presents that burst's ``hw_wvalid``, so a burst's data may lead its address. Two addresses can
wait for their handshake, so the data of a burst waits for an earlier burst's address handshake
while the addresses of the two bursts before it are both still waiting. A slave that has taken an
earlier burst's data must therefore accept that burst's address without waiting for more data. Each segment takes
a free write ID. Any unused buffer space at the end of the last buffer stays unused.

Unused buffer length is never reported: the completion gives the number of payload bytes
written and the number of descriptors used.

No buffer. If the queue has no descriptor when a buffer is needed, the rest of the packet is
dropped. Its remaining staged beats are skipped, writes already issued complete normally, and
the completion waits for them. It carries the no-buffer status, the number of payload bytes
written and the number of descriptors used, and the packet counts in ``CNT_NO_BUFFER``. A
packet that needs no buffer never takes one.

Write responses. A response releases its write ID. A response with SLVERR or DECERR marks its
packet with the write-error status and counts in ``CNT_WRITE_ERROR``. A response whose ID is not
outstanding at its handshake is counted in ``CNT_STRAY_B`` and otherwise ignored. A write ID released by a
response on edge ``n`` can be used by an AW from edge ``n + 2`` on. A response and a new
segment of one packet in the same cycle are both counted.

Completions
-----------

A packet is done when its last segment has been issued and every one of its writes has been
acknowledged, or at once when it has no payload. A queue's oldest packet is released only once
it is done, so completions leave in admission order within each queue. Queues that have a
releasable packet are served round-robin, at most one completion per cycle. The order between
queues is free. One queue releases at most one completion every second cycle. A completion
holds its tag until it is accepted on ``cpl_ready``.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - Sequence number
   * - 20:16
     - Receive queue
   * - 27:21
     - Tag
   * - 41:28
     - Counted length in bytes
   * - 55:42
     - Payload bytes written to the host
   * - 61:56
     - Descriptors used, saturating at 63
   * - 62
     - No-buffer status
   * - 63
     - Length-error status
   * - 64
     - Write-error status
   * - 127:65
     - Zero

A completion with none of the three status bits is a good packet. A packet with no payload has
written bytes and descriptors used of zero.

Latency. If a packet's last write response is accepted on edge ``n``, the packet is the oldest
of its queue, the completion port is free and no other queue is releasable, ``cpl_valid`` rises
no later than edge ``n + 6``. The testbench asserts this in every run.

Register ring
-------------

The ring carries one 64-bit frame per ``clk_ring`` cycle. The node forwards every frame that is
not for it to ``ring_out`` one cycle later, unchanged except for the hop count of a request.

.. list-table::
   :header-rows: 1

   * - Bits
     - Request
     - Response
   * - 63:62
     - 0 read, 1 write
     - 2 read response, 3 write response
   * - 61:56
     - Hop count. The node takes a request whose count is 0 and forwards others with the count
       decreased by one.
     - Status: 0 OK, 1 CORE_RESET, 2 TIMEOUT, 3 BAD_ADDRESS, 4 BUSY
   * - 55:48
     - Transaction tag
     - The request's tag
   * - 47:32
     - Register address
     - The request's address
   * - 31:0
     - Write data, or zero
     - Read data, or zero for a write and for any status but OK

The node serves one request at a time. An access is in progress from the cycle in which its
request arrives until its response has left the node, and a request that arrives while another
is in progress is answered at once with BUSY. A response leaves in the first cycle in which the
node forwards no other frame. A ring-domain register answers within 4 ring cycles. A
core-domain register is reached through the handshake and answers within 16 ring cycles. While
the core is in reset the answer is CORE_RESET, and after 64 ring cycles without an answer from
the core it is TIMEOUT. A write to a read-only register is ignored and answered OK. An address
not in the map is answered with BAD_ADDRESS.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Domain
     - Access
     - Description
   * - 0x0000
     - ``RING_ID``
     - ring
     - RO
     - 0x52534231
   * - 0x0001
     - ``RING_SCRATCH``
     - ring
     - RW
     - 32 bits, zero after ring reset
   * - 0x0100
     - ``CTRL``
     - core
     - RW
     - Bit 0 ``DRAIN``
   * - 0x0101
     - ``STATUS``
     - core
     - RO
     - Bit 0 ``DRAINED``, bit 1 ``BIST_BUSY``, bit 2 ``BIST_DONE``, bit 3 ``BIST_PASS``,
       bit 4 ``LOCKED``
   * - 0x0102
     - ``BIST_START``
     - core
     - WO
     - Writing bit 0 as 1 starts the memory BIST if ``DRAINED`` is 1 and the BIST is not busy,
       and is ignored otherwise. Reads return zero.
   * - 0x0103
     - ``BIST_RESULT``
     - core
     - RO
     - Bits 3:0 first failing memory, bit 4 a failure was seen, bits 15:8 its address
   * - 0x0104
     - ``CONFIG``
     - core
     - RO
     - Bits 5:0 ``NUM_QUEUES``, bits 13:8 ``E``, bits 23:16 header slots (64), bits 31:24
       write IDs (64)
   * - 0x0108
     - ``QUEUE_ENABLE``
     - core
     - RW
     - From ECO 1 on. Bit ``q`` enables receive queue ``q`` for ``q`` below ``NUM_QUEUES``
       (bits 7:0 in this build); the other bits read zero and ignore writes. All ones after the
       core reset. See Packets and admission for when a write takes effect.
   * - 0x0110
     - ``CNT_PACKETS``
     - core
     - RO
     - Packets admitted
   * - 0x0111
     - ``CNT_BAD_QUEUE``
     - core
     - RO
     - Packets discarded for their queue number, or, from ECO 1 on, for a disabled queue
   * - 0x0112
     - ``CNT_LENGTH_ERROR``
     - core
     - RO
     - Packets with a length error
   * - 0x0113
     - ``CNT_NO_BUFFER``
     - core
     - RO
     - Packets cut short for want of a descriptor
   * - 0x0114
     - ``CNT_DESC_FULL``
     - core
     - RO
     - Descriptor pushes discarded
   * - 0x0115
     - ``CNT_WRITE_ERROR``
     - core
     - RO
     - Write responses with SLVERR or DECERR
   * - 0x0116
     - ``CNT_STRAY_B``
     - core
     - RO
     - Write responses for an ID that was not outstanding
   * - 0x0117
     - ``CNT_STRAY_CREDIT``
     - core
     - RO
     - Slot credits for a slot that was not in use
   * - 0x0118
     - ``CNT_COMPLETIONS``
     - core
     - RO
     - Completions accepted

The counters are 32 bits wide, wrap, and are cleared by the core reset only.

Drain
-----

Software drains the block before a core reset alone and before the memory BIST.

1. Write ``CTRL.DRAIN`` as 1. ``rx_tready`` falls at the next packet boundary, a packet in
   progress is taken in whole, and ``desc_ready`` falls at once.
2. Packets already admitted complete as usual. Completions wait for ``cpl_ready`` as usual.
3. Once every admitted packet has been released and accepted, the block discards every
   descriptor that it holds and returns a credit for each. Their buffers are not written and
   must be pushed again.
4. ``STATUS.DRAINED`` rises when the drain bit is set and nothing is outstanding: no admitted
   packet, tag in use, write ID outstanding, header slot in use, doorbell waiting, read burst
   in progress or descriptor held. The cluster must therefore take every doorbell and return
   every slot.
5. Either reset the core, start the BIST, or write ``CTRL.DRAIN`` as 0 to resume.

Memory BIST
-----------

The BIST runs a March C- test with solid backgrounds over all 14 memories. It starts only from
the drained state. Starting it sets ``STATUS.LOCKED``, which holds ``rx_tready``,
``desc_ready``, ``hdr_arready`` and ``cr_ready`` low until the next core reset, since the test
overwrites descriptors and headers. ``BIST_BUSY`` is high while it runs, and ``BIST_DONE`` and
``BIST_PASS`` give the result. It takes about 5,000 ``clk_core`` cycles. The memories are
numbered 0 to 7 for staging, 8 for the descriptor memory, 9 to 12 for the header memories and
13 for the packet context memory.

Staging in four 256x256 memories (configuration ``rsb_st256``). The BIST covers the 10 memories of
that configuration: four 256x256 staging memories, the descriptor, header and context memories as
above. It is started and read exactly as above, through ``BIST_START``, ``STATUS`` and
``BIST_RESULT``, with the same March C- sequence, since every staging memory still has 256 rows,
and it takes the same number of cycles. ``BIST_RESULT`` bits 3:0 keep the numbering above, so that
a number names the same memory function, bank and first byte in both organizations:

.. list-table::
   :header-rows: 1

   * - Number
     - Memory in ``rsb_st256``
     - Bits held
   * - 0
     - staging ``u_st0``
     - bank 0 (even beats), bytes 0 to 31
   * - 2
     - staging ``u_st2``
     - bank 0, bytes 32 to 63
   * - 4
     - staging ``u_st4``
     - bank 1 (odd beats), bytes 0 to 31
   * - 6
     - staging ``u_st6``
     - bank 1, bytes 32 to 63
   * - 1, 3, 5, 7
     - none
     - never reported
   * - 8; 9 to 12; 13
     - descriptor; header; context
     - as above

The BIST has no per-memory selection in either organization: ``BIST_START`` always runs every
memory, so a memory number appears only in ``BIST_RESULT``. Each 256x256 memory answers to the
number of the lower of the two 256x128 memories whose bits it holds: a failing bit in bytes 16 to 31 of an even beat, which memory 1 reported in the released
organization, is reported as memory 0, and so on. The numbers 1, 3, 5 and 7 name no memory: they
are never reported, and a result always has bit 4 clear or one of the numbers 0, 2, 4, 6 and 8 to
13 in bits 3:0. Where several memories fail on the same read, the lowest number is reported, as
above.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Header write and header read on one memory pair
     - The write takes the pair and the read waits a cycle.
   * - Descriptor push and use on one queue
     - Both are done in the same cycle. A push to a queue that a use has just left with room is
       accepted.
   * - Descriptor push and use of the descriptor memory
     - The use wins and the push waits in the push register, with ``desc_ready`` low if it is
       full.
   * - Staging write and read on one bank
     - The write wins and the read waits one cycle.
   * - Context write and read
     - The read wins. A packet is not releasable before its context has been written.
   * - Credit and allocation of one slot in one cycle
     - The slot is still in use in that cycle and is free from the next.
   * - A write ID released and a new segment in one cycle
     - The ID is free from the next edge, and is given out again from the one after.
   * - A write response and a new segment of one packet in one cycle
     - Both are counted, and the packet is not done.
   * - Two queues releasable in one cycle
     - Round-robin, order free.
   * - Drain bit set during a packet
     - The packet is taken whole, the next is held.
