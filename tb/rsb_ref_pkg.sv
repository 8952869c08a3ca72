// Reference model of the receive scatter buffer at its ports
package rsb_ref_pkg;

  // Sizes of this build
  localparam int NUM_QUEUES = 8;
  localparam int ENTRIES = 32;
  localparam int SLOTS = 64;
  localparam int TAGS = 128;
  localparam int WRITE_IDS = 64;
  localparam int STAGING_BEATS = 512;
  localparam int MAX_LENGTH = 16383;
  localparam int HEADER_BYTES = 128;

  // Latency bounds, in clk_core edges
  localparam int DOORBELL_LATENCY = 5;
  localparam int COMPLETION_LATENCY = 6;
  localparam int ID_REUSE_DELAY = 2;

  // Register map
  localparam bit [15:0] REG_RING_ID = 16'h0000;
  localparam bit [15:0] REG_RING_SCRATCH = 16'h0001;
  localparam bit [15:0] REG_CTRL = 16'h0100;
  localparam bit [15:0] REG_STATUS = 16'h0101;
  localparam bit [15:0] REG_BIST_START = 16'h0102;
  localparam bit [15:0] REG_BIST_RESULT = 16'h0103;
  localparam bit [15:0] REG_CONFIG = 16'h0104;
  localparam bit [15:0] REG_COUNTERS = 16'h0110;

  localparam bit [31:0] RING_ID_VALUE = 32'h5253_4231;
  localparam bit [31:0] CONFIG_VALUE = {8'd64, 8'd64, 2'b00, 6'(ENTRIES), 2'b00, 6'(NUM_QUEUES)};

  // STATUS bits
  localparam int STATUS_DRAINED = 0;
  localparam int STATUS_BIST_BUSY = 1;
  localparam int STATUS_BIST_DONE = 2;
  localparam int STATUS_BIST_PASS = 3;
  localparam int STATUS_LOCKED = 4;

  // Ring response status
  localparam int RING_OK = 0;
  localparam int RING_CORE_RESET = 1;
  localparam int RING_TIMEOUT = 2;
  localparam int RING_BAD_ADDRESS = 3;
  localparam int RING_BUSY = 4;

  // Counters, in register order from REG_COUNTERS
  localparam int CNT_PACKETS = 0;
  localparam int CNT_BAD_QUEUE = 1;
  localparam int CNT_LENGTH_ERROR = 2;
  localparam int CNT_NO_BUFFER = 3;
  localparam int CNT_DESC_FULL = 4;
  localparam int CNT_WRITE_ERROR = 5;
  localparam int CNT_STRAY_B = 6;
  localparam int CNT_STRAY_CREDIT = 7;
  localparam int CNT_COMPLETIONS = 8;
  localparam int COUNTERS = 9;

  localparam longint NEVER = -1_000_000;

  function automatic string counter_name(int index);
    string names[COUNTERS] = '{"CNT_PACKETS", "CNT_BAD_QUEUE", "CNT_LENGTH_ERROR", "CNT_NO_BUFFER",
                               "CNT_DESC_FULL", "CNT_WRITE_ERROR", "CNT_STRAY_B", "CNT_STRAY_CREDIT",
                               "CNT_COMPLETIONS"};
    return names[index];
  endfunction

  // A packet as the parser sent it, and what the block did with it
  class rsb_packet;
    int index;
    bit [4:0] queue;
    int tuser_length;
    logic [511:0] beat_data[];
    logic [63:0] beat_keep[];

    int counted_length;
    bit bad_queue;
    bit length_error;
    int payload_bytes;

    bit admitted;
    int sequence_number;
    int slot;
    int tag;
    longint arrival_edge;
    longint admitted_by;
    bit doorbell_bound;
    bit arrived_closed;
    bit w_done;
    longint header_edge;
    longint last_edge;
    longint doorbell_seen_edge;
    longint doorbell_taken_edge;
    longint completion_seen_edge;
    longint completion_taken_edge;
    longint last_b_edge;
    longint done_edge;

    int bytes_issued;
    int descriptors_used;
    int outstanding;
    int segments;
    bit buffer_valid;
    bit [63:0] buffer_address;
    int buffer_remaining;
    bit dma_finished;
    bit no_buffer;
    bit write_error;

    function new(int index, bit [4:0] queue, int tuser_length, int beats);
      this.index = index;
      this.queue = queue;
      this.tuser_length = tuser_length;
      beat_data = new[beats];
      beat_keep = new[beats];
      foreach (beat_data[i]) begin
        beat_data[i] = '0;
        beat_keep[i] = '1;
      end
      counted_length = 0;
      bad_queue = 0;
      length_error = 0;
      payload_bytes = 0;
      admitted = 0;
      sequence_number = -1;
      slot = -1;
      tag = -1;
      arrival_edge = NEVER;
      admitted_by = NEVER;
      doorbell_bound = 0;
      arrived_closed = 0;
      w_done = 0;
      header_edge = NEVER;
      last_edge = NEVER;
      doorbell_seen_edge = NEVER;
      doorbell_taken_edge = NEVER;
      completion_seen_edge = NEVER;
      completion_taken_edge = NEVER;
      last_b_edge = NEVER;
      done_edge = NEVER;
      bytes_issued = 0;
      descriptors_used = 0;
      outstanding = 0;
      segments = 0;
      buffer_valid = 0;
      buffer_address = '0;
      buffer_remaining = 0;
      dma_finished = 0;
      no_buffer = 0;
      write_error = 0;
    endfunction

    // Derived lengths, once the beats are filled in
    function void finish();
      int ones;
      int kept;
      ones = 0;
      for (int i = 0; i < 64; i++) begin
        ones += int'(beat_keep[beat_data.size() - 1][i]);
      end
      counted_length = 64 * (beat_data.size() - 1) + ones;
      if (counted_length > MAX_LENGTH) begin
        counted_length = MAX_LENGTH;
      end
      bad_queue = queue >= NUM_QUEUES;
      length_error = counted_length != tuser_length;
      kept = counted_length < tuser_length ? counted_length : tuser_length;
      payload_bytes = kept > HEADER_BYTES ? kept - HEADER_BYTES : 0;
    endfunction

    function int beats();
      return beat_data.size();
    endfunction

    // Staging beats reserved by the TUSER length
    function int reserved_beats();
      return tuser_length > HEADER_BYTES ? (tuser_length - HEADER_BYTES + 63) / 64 : 0;
    endfunction

    function bit [7:0] packet_byte(int offset);
      return beat_data[offset / 64][8 * (offset % 64) +: 8];
    endfunction

    function bit [7:0] payload_byte(int offset);
      return packet_byte(HEADER_BYTES + offset);
    endfunction

    function string name();
      return $sformatf("packet %0d (queue %0d, sequence %0d, TUSER length %0d, %0d beats)",
                       index, queue, sequence_number, tuser_length, beat_data.size());
    endfunction
  endclass

  class rsb_descriptor;
    bit [63:0] address;
    int length;
    longint push_edge;

    function new(bit [127:0] data, longint push_edge);
      address = data[63:0];
      length = data[79:64] == 0 ? 65536 : int'(data[79:64]);
      this.push_edge = push_edge;
    endfunction
  endclass

  // One write burst, from its AW to its last W beat
  class rsb_segment;
    rsb_packet packet;
    bit [63:0] address;
    int length;
    int payload_offset;
    int beats;
    int beat_index;
    int id;
    int number;

    // An AW that more than one packet could have issued, and its W beats until they tell which
    longint aw_edge;
    int length_field;
    bit choices_known;
    rsb_packet choices[$];
    logic [511:0] held_data[$];
    logic [63:0] held_strobe[$];
    logic held_last[$];
    longint held_edge[$];
  endclass

  class rsb_model;
    string errors[$];

    // Admission
    int next_sequence;
    rsb_packet doorbell_pending[$];
    rsb_packet last_doorbell;
    rsb_packet unreleased[NUM_QUEUES][$];
    rsb_packet in_flight[$];
    bit drain_requested;
    bit drain_closed;
    bit lock_closed;
    int closed_arrivals;
    rsb_packet held[$];
    int slots_claimed;
    int slot_credits;
    longint slot_credit_edge;
    int slot_credits_at_edge;
    int tags_claimed;
    int tags_freed;
    longint tag_free_edge;
    int tags_freed_at_edge;

    // Tables learnt from the outputs
    rsb_packet slot_packet[SLOTS];
    longint slot_free_edge[SLOTS];
    rsb_packet tag_packet[TAGS];
    longint tag_free_edge_of[TAGS];
    rsb_packet id_packet[WRITE_IDS];
    longint id_free_edge[WRITE_IDS];

    // Descriptors and host writes
    rsb_descriptor descriptors[NUM_QUEUES][$];
    int pushes_accepted[NUM_QUEUES];
    int uses[NUM_QUEUES];
    int discards[NUM_QUEUES];
    int credits_returned[NUM_QUEUES];
    rsb_packet dma_list[$];
    rsb_segment segments[$];
    int segment_count;

    // Completions
    longint port_free_edge;
    longint last_completion_seen_edge;
    int completions_seen;
    int late_doorbells;
    int late_completions;
    int latency_checks_doorbell;
    int latency_checks_completion;

    bit [31:0] counters[COUNTERS];

    function new();
      core_reset();
    endfunction

    function void error(string message);
      errors.push_back(message);
    endfunction

    // Core reset: every table free, every queue empty, counters zero
    function void core_reset();
      next_sequence = 0;
      doorbell_pending.delete();
      last_doorbell = null;
      foreach (unreleased[q]) begin
        unreleased[q].delete();
      end
      in_flight.delete();
      drain_requested = 0;
      drain_closed = 0;
      lock_closed = 0;
      closed_arrivals = 0;
      held.delete();
      slots_claimed = 0;
      slot_credits = 0;
      slot_credit_edge = NEVER;
      slot_credits_at_edge = 0;
      tags_claimed = 0;
      tags_freed = 0;
      tag_free_edge = NEVER;
      tags_freed_at_edge = 0;
      foreach (slot_packet[i]) begin
        slot_packet[i] = null;
        slot_free_edge[i] = NEVER;
      end
      foreach (tag_packet[i]) begin
        tag_packet[i] = null;
        tag_free_edge_of[i] = NEVER;
      end
      foreach (id_packet[i]) begin
        id_packet[i] = null;
        id_free_edge[i] = NEVER;
      end
      for (int q = 0; q < NUM_QUEUES; q++) begin
        descriptors[q].delete();
        pushes_accepted[q] = 0;
        uses[q] = 0;
        discards[q] = 0;
        credits_returned[q] = 0;
      end
      dma_list.delete();
      segments.delete();
      segment_count = 0;
      port_free_edge = NEVER;
      last_completion_seen_edge = NEVER;
      completions_seen = 0;
      foreach (counters[i]) begin
        counters[i] = 0;
      end
    endfunction

    // Ingress beats, as accepted
    function void on_beat(longint cycle, rsb_packet packet, int beat);
      if (lock_closed) begin
        error($sformatf("beat %0d of %s taken while the ports are locked", beat, packet.name()));
      end
      if (beat == 0) begin
        admit(cycle, packet);
      end
      if (packet.bad_queue) begin
        return;
      end
      if (beat == 1) begin
        packet.admitted_by = cycle;
        if (packet.arrived_closed && drain_closed) begin
          error($sformatf("second beat of %s taken on edge %0d, though it arrived with the drain bit set",
                          packet.name(), cycle));
        end
      end
      if (beat == 1 || (beat == 0 && packet.beats() == 1)) begin
        packet.header_edge = cycle;
      end
      if (beat == packet.beats() - 1) begin
        packet.last_edge = cycle;
        if (packet.payload_bytes == 0) begin
          packet.dma_finished = 1;
          packet.w_done = 1;
          packet.done_edge = cycle;
        end
      end
    endfunction

    // Sequence numbers follow arrival, since packets are admitted in arrival order
    function void admit(longint cycle, rsb_packet packet);
      int slots_free_at_edge;
      int tags_free_at_edge;
      int staging_used;
      if (drain_closed) begin
        closed_arrivals++;
        packet.arrived_closed = 1;
        if (closed_arrivals > 1) begin
          error($sformatf("%s taken on edge %0d, the second first beat after the drain bit was set",
                          packet.name(), cycle));
        end
      end
      if (packet.bad_queue) begin
        counters[CNT_BAD_QUEUE]++;
        return;
      end
      packet.admitted = 1;
      packet.arrival_edge = cycle;
      packet.sequence_number = next_sequence;
      next_sequence = (next_sequence + 1) % 65536;
      counters[CNT_PACKETS]++;
      if (packet.length_error) begin
        counters[CNT_LENGTH_ERROR]++;
      end

      // Whether the doorbell bound applies: two slots and two tags free, staging room, drain bit clear
      slots_free_at_edge = slot_credits - (slot_credit_edge == cycle ? slot_credits_at_edge : 0);
      tags_free_at_edge = tags_freed - (tag_free_edge == cycle ? tags_freed_at_edge : 0);
      staging_used = 0;
      foreach (in_flight[i]) begin
        staging_used += staging_held(in_flight[i]);
      end
      packet.doorbell_bound = slots_claimed - slots_free_at_edge <= SLOTS - 2 &&
                              tags_claimed - tags_free_at_edge <= TAGS - 2 &&
                              staging_used + packet.reserved_beats() <= STAGING_BEATS && !drain_requested;
      slots_claimed++;
      tags_claimed++;

      doorbell_pending.push_back(packet);
      unreleased[packet.queue].push_back(packet);
      in_flight.push_back(packet);
      if (packet.payload_bytes > 0) begin
        dma_list.push_back(packet);
      end
    endfunction

    // Staging a packet may still hold: its reservation until its last W beat, or until its completion
    function int staging_held(rsb_packet packet);
      if (packet.completion_seen_edge != NEVER) begin
        return 0;
      end
      if (packet.payload_bytes > 0 && packet.w_done && !packet.no_buffer) begin
        return 0;
      end
      return packet.reserved_beats();
    endfunction

    // A packet was admitted by this edge at the latest
    function longint admission_bound(rsb_packet packet, longint cycle);
      if (packet.admitted_by != NEVER && packet.admitted_by < cycle) begin
        return packet.admitted_by;
      end
      return cycle;
    endfunction

    // Tags come with the doorbell or the completion, whichever is first
    function void claim_tag(longint cycle, rsb_packet packet, int tag, string where);
      if (packet.tag >= 0) begin
        if (packet.tag != tag) begin
          error($sformatf("%s: %s gives tag %0d, the other word gave %0d", packet.name(), where, tag,
                          packet.tag));
        end
        return;
      end
      if (tag_packet[tag] != null) begin
        error($sformatf("%s: %s gives tag %0d, still held by %s", packet.name(), where, tag,
                        tag_packet[tag].name()));
      end
      else if (tag_free_edge_of[tag] >= admission_bound(packet, cycle)) begin
        error($sformatf("%s admitted by edge %0d with tag %0d, freed only on edge %0d", packet.name(),
                        admission_bound(packet, cycle), tag, tag_free_edge_of[tag]));
      end
      packet.tag = tag;
      tag_packet[tag] = packet;
    endfunction

    // Doorbells
    function void on_doorbell_seen(longint cycle, bit [63:0] word);
      rsb_packet packet;
      int slot;
      if (doorbell_pending.size() == 0) begin
        error($sformatf("doorbell %h with no packet waiting for one", word));
        return;
      end
      packet = doorbell_pending.pop_front();
      packet.doorbell_seen_edge = cycle;
      slot = int'(word[5:0]);
      if (word[10:6] != packet.queue || int'(word[24:11]) != packet.tuser_length ||
          int'(word[47:32]) != packet.sequence_number || word[63:48] != 0) begin
        error($sformatf("doorbell %h for %s: queue %0d, length %0d, sequence %0d, upper bits %h",
                        word, packet.name(), word[10:6], word[24:11], word[47:32], word[63:48]));
      end
      if (packet.header_edge == NEVER || cycle <= packet.header_edge) begin
        error($sformatf("doorbell for %s on edge %0d before its header landed", packet.name(), cycle));
      end
      if (slot_packet[slot] != null) begin
        error($sformatf("%s given slot %0d, still held by %s", packet.name(), slot,
                        slot_packet[slot].name()));
      end
      else if (slot_free_edge[slot] >= admission_bound(packet, cycle)) begin
        error($sformatf("%s admitted by edge %0d into slot %0d, returned only on edge %0d",
                        packet.name(), admission_bound(packet, cycle), slot, slot_free_edge[slot]));
      end
      if (packet.arrived_closed && drain_closed) begin
        error($sformatf("doorbell for %s, which arrived with the drain bit set", packet.name()));
      end
      packet.slot = slot;
      slot_packet[slot] = packet;
      claim_tag(cycle, packet, int'(word[31:25]), "doorbell");
      check_doorbell_latency(packet, cycle);
    endfunction

    // The bound holds for a packet that found its resources free, behind an empty doorbell queue
    function void check_doorbell_latency(rsb_packet packet, longint cycle);
      rsb_packet previous;
      previous = last_doorbell;
      last_doorbell = packet;
      if (!packet.doorbell_bound) begin
        return;
      end
      if (previous != null && (previous.doorbell_taken_edge == NEVER ||
                               previous.doorbell_taken_edge >= packet.header_edge)) begin
        return;
      end
      latency_checks_doorbell++;
      if (cycle > packet.header_edge + DOORBELL_LATENCY) begin
        late_doorbells++;
        error($sformatf("doorbell for %s rose on edge %0d, header landed on edge %0d, limit %0d",
                        packet.name(), cycle, packet.header_edge, DOORBELL_LATENCY));
      end
    endfunction

    function rsb_packet on_doorbell_taken(longint cycle, bit [63:0] word);
      rsb_packet packet;
      packet = slot_packet[word[5:0]];
      if (packet == null || packet.doorbell_seen_edge == NEVER || packet.doorbell_taken_edge != NEVER) begin
        error($sformatf("doorbell %h taken on edge %0d does not match the one offered", word, cycle));
        return null;
      end
      packet.doorbell_taken_edge = cycle;
      return packet;
    endfunction

    // Slot credits
    function void on_slot_credit(longint cycle, int slot);
      rsb_packet packet;
      packet = slot_packet[slot];
      if (packet == null) begin
        counters[CNT_STRAY_CREDIT]++;
        return;
      end
      slot_packet[slot] = null;
      slot_free_edge[slot] = cycle;
      if (slot_credit_edge != cycle) begin
        slot_credit_edge = cycle;
        slot_credits_at_edge = 0;
      end
      slot_credits++;
      slot_credits_at_edge++;
    endfunction

    // Header bytes a read should see, or -1 where the slot holds no known header
    function int header_byte(int slot, int offset);
      rsb_packet packet;
      packet = slot_packet[slot];
      if (packet == null || packet.doorbell_taken_edge == NEVER) begin
        return -1;
      end
      if (offset >= 64 && packet.beats() < 2) begin
        return -1;
      end
      return int'(packet.packet_byte(offset));
    endfunction

    // Descriptor pushes and credits
    function void on_push(longint cycle, int queue, bit [127:0] data);
      rsb_descriptor descriptor;
      int taken_unseen;
      if (drain_closed || lock_closed) begin
        error($sformatf("descriptor push to queue %0d taken while %s", queue,
                        lock_closed ? "the ports are locked" : "the drain bit is set"));
      end
      if (queue >= NUM_QUEUES) begin
        counters[CNT_DESC_FULL]++;
        return;
      end
      taken_unseen = credits_returned[queue] - uses[queue] - discards[queue];
      if (taken_unseen < 0) begin
        taken_unseen = 0;
      end
      if (descriptors[queue].size() - taken_unseen >= ENTRIES) begin
        counters[CNT_DESC_FULL]++;
        return;
      end
      descriptor = new(data, cycle);
      descriptors[queue].push_back(descriptor);
      pushes_accepted[queue]++;
    endfunction

    function void on_descriptor_credit(longint cycle, int queue);
      if (queue >= NUM_QUEUES) begin
        error($sformatf("descriptor credit for queue %0d on edge %0d", queue, cycle));
        return;
      end
      credits_returned[queue]++;
      if (credits_returned[queue] > pushes_accepted[queue]) begin
        error($sformatf("queue %0d: %0d descriptor credits returned for %0d pushes", queue,
                        credits_returned[queue], pushes_accepted[queue]));
      end
    endfunction

    // A packet may run out of buffers only where its queue could have been empty
    function bit drop_allowed(rsb_packet packet);
      if (packet.buffer_valid && packet.buffer_remaining > 0) begin
        return 0;
      end
      if (descriptors[packet.queue].size() == 0) begin
        return 1;
      end
      return descriptors[packet.queue][0].push_edge >= packet.arrival_edge;
    endfunction

    function void drop_front(longint cycle, string why);
      drop_packet(cycle, dma_list[0], why);
    endfunction

    function void drop_packet(longint cycle, rsb_packet packet, string why);
      foreach (dma_list[i]) begin
        if (dma_list[i] == packet) begin
          dma_list.delete(i);
          break;
        end
      end
      foreach (segments[i]) begin
        if (segments[i].packet == null) begin
          for (int j = 0; j < segments[i].choices.size(); j++) begin
            if (segments[i].choices[j] == packet) begin
              segments[i].choices.delete(j);
              break;
            end
          end
        end
      end
      if (!drop_allowed(packet)) begin
        error($sformatf("%s: %s, but queue %0d held a descriptor pushed on edge %0d, before admission",
                        packet.name(), why, packet.queue, descriptors[packet.queue][0].push_edge));
      end
      packet.no_buffer = 1;
      packet.dma_finished = 1;
      packet.w_done = !bursts_pending(packet);
      counters[CNT_NO_BUFFER]++;
      if (packet.outstanding == 0) begin
        packet.done_edge = packet.last_b_edge > packet.arrival_edge ? packet.last_b_edge : packet.arrival_edge;
      end
    endfunction

    // Host write addresses. Each AW is bound to its packet in AW order. The packet that takes a new
    // buffer is the first of the writer's list, or a later one where every packet before it may have
    // found its queue empty; a descriptor pushed after that can serve the next packet of the queue
    // instead. Where more than one packet fits the address and length, the AW's W beats decide.
    function rsb_packet on_aw(longint cycle, int id, bit [63:0] address, int length_field, output int segment);
      rsb_segment write;
      segment = -1;
      if (id_packet[id] != null || id_waiting(id)) begin
        error($sformatf("AW on edge %0d reuses write ID %0d, still outstanding", cycle, id));
      end
      else if (id_free_edge[id] + ID_REUSE_DELAY > cycle) begin
        error($sformatf("AW on edge %0d reuses write ID %0d, released on edge %0d", cycle, id,
                        id_free_edge[id]));
      end
      write = new();
      write.packet = null;
      write.address = address;
      write.id = id;
      write.aw_edge = cycle;
      write.length_field = length_field;
      write.beats = length_field + 1;
      write.beat_index = 0;
      write.number = -1;
      write.choices_known = 0;
      segments.push_back(write);
      settle(cycle);
      if (write.packet == null) begin
        return null;
      end
      segment = write.number;
      return write.packet;
    endfunction

    function bit id_waiting(int id);
      foreach (segments[i]) begin
        if (segments[i].packet == null && segments[i].id == id) begin
          return 1;
        end
      end
      return 0;
    endfunction

    // Where a packet's next segment starts and how long it is, from its own buffer or from the
    // descriptor at the head of its queue
    function bit next_segment(rsb_packet packet, output bit [63:0] start, output int length);
      int room;
      int to_boundary;
      start = '0;
      length = 0;
      if (packet.buffer_valid && packet.buffer_remaining > 0) begin
        start = packet.buffer_address;
        room = packet.buffer_remaining;
      end
      else if (descriptors[packet.queue].size() > 0) begin
        start = descriptors[packet.queue][0].address;
        room = descriptors[packet.queue][0].length;
      end
      else begin
        return 0;
      end
      length = packet.payload_bytes - packet.bytes_issued;
      if (room < length) begin
        length = room;
      end
      to_boundary = 4096 - int'(start[11:0]);
      if (to_boundary < length) begin
        length = to_boundary;
      end
      return 1;
    endfunction

    // Packets that could have issued an AW, in list order
    function void find_choices(rsb_segment write);
      bit [63:0] start;
      int length;
      write.choices.delete();
      foreach (dma_list[i]) begin
        if (next_segment(dma_list[i], start, length) && start == write.address &&
            (int'(start[5:0]) + length + 63) / 64 - 1 == write.length_field) begin
          write.choices.push_back(dma_list[i]);
        end
        if (!drop_allowed(dma_list[i])) begin
          break;
        end
      end
      write.choices_known = 1;
    endfunction

    // Whether a W beat is what a packet's next segment would carry
    function bit beat_fits(rsb_packet packet, int beat, logic [511:0] data, logic [63:0] strobe);
      bit [63:0] start;
      bit [63:0] base;
      bit [63:0] byte_address;
      int length;
      bit lane_used;
      void'(next_segment(packet, start, length));
      base = {start[63:6], 6'd0} + 64'(64 * beat);
      for (int lane = 0; lane < 64; lane++) begin
        byte_address = base + 64'(lane);
        lane_used = byte_address >= start && byte_address < start + 64'(length);
        if (strobe[lane] !== lane_used) begin
          return 0;
        end
        if (lane_used && data[8 * lane +: 8] !== packet.payload_byte(packet.bytes_issued + int'(byte_address - start))) begin
          return 0;
        end
      end
      return 1;
    endfunction

    // Bind the waiting AWs in order, as far as their packets are known
    function void settle(longint cycle);
      rsb_segment write;
      rsb_packet fitting[$];
      bit complete;
      int i;
      i = 0;
      while (i < segments.size()) begin
        write = segments[i];
        if (write.packet != null) begin
          i++;
          continue;
        end
        if (!write.choices_known) begin
          find_choices(write);
        end
        if (write.choices.size() == 0) begin
          bind_by_list(write, cycle);
          if (write.packet == null) begin
            segments.delete(i);
            continue;
          end
        end
        else begin
          if (write.choices.size() > 1 && write.held_data.size() > 0) begin
            fitting.delete();
            foreach (write.choices[j]) begin
              bit fits;
              fits = 1;
              foreach (write.held_data[k]) begin
                fits &= beat_fits(write.choices[j], k, write.held_data[k], write.held_strobe[k]);
              end
              if (fits) begin
                fitting.push_back(write.choices[j]);
              end
            end
            if (fitting.size() > 0) begin
              write.choices = fitting;
            end
            else begin
              write.choices = write.choices[0:0];
            end
          end
          complete = write.held_data.size() > 0 &&
                     (write.held_last[write.held_last.size() - 1] === 1'b1 || write.held_data.size() >= write.beats);
          if (write.choices.size() > 1 && !complete) begin
            return;
          end
          bind_segment(write, write.choices[0], cycle);
        end

        // W beats that came before the AW was bound
        if (write.held_data.size() > 0) begin
          foreach (write.held_data[k]) begin
            check_beat(write, write.held_edge[k], write.held_data[k], write.held_strobe[k], write.held_last[k]);
          end
          write.held_data.delete();
          write.held_strobe.delete();
          write.held_last.delete();
          write.held_edge.delete();
        end
        if (i < segments.size() && segments[i] == write) begin
          i++;
        end
      end
    endfunction

    // Where no packet fits: the first packet that can take the address, so that the checks name it
    function void bind_by_list(rsb_segment write, longint cycle);
      rsb_packet packet;
      packet = null;
      while (dma_list.size() > 0 && packet == null) begin
        packet = dma_list[0];
        if (packet.buffer_valid && packet.buffer_remaining > 0) begin
          break;
        end
        if (descriptors[packet.queue].size() > 0 && descriptors[packet.queue][0].address == write.address) begin
          break;
        end
        if (!drop_allowed(packet)) begin
          error($sformatf("AW on edge %0d to %h: %s expects its next buffer at %h", write.aw_edge, write.address,
                          packet.name(), descriptors[packet.queue][0].address));
          return;
        end
        drop_front(cycle, "passed over for want of a buffer");
        packet = null;
      end
      if (packet == null) begin
        error($sformatf("AW on edge %0d to %h with no payload left to write", write.aw_edge, write.address));
        return;
      end
      bind_segment(write, packet, cycle);
    endfunction

    function void bind_segment(rsb_segment write, rsb_packet packet, longint cycle);
      rsb_descriptor descriptor;
      int length;
      int to_boundary;
      int windows;

      // Packets passed over for want of a buffer
      while (dma_list.size() > 0 && dma_list[0] != packet) begin
        drop_front(cycle, "passed over for want of a buffer");
      end

      if (!packet.buffer_valid || packet.buffer_remaining == 0) begin
        descriptor = descriptors[packet.queue].pop_front();
        uses[packet.queue]++;
        packet.descriptors_used++;
        packet.buffer_valid = 1;
        packet.buffer_address = descriptor.address;
        packet.buffer_remaining = descriptor.length;
      end

      length = packet.payload_bytes - packet.bytes_issued;
      if (packet.buffer_remaining < length) begin
        length = packet.buffer_remaining;
      end
      to_boundary = 4096 - int'(packet.buffer_address[11:0]);
      if (to_boundary < length) begin
        length = to_boundary;
      end
      windows = (int'(packet.buffer_address[5:0]) + length + 63) / 64;
      if (write.address != packet.buffer_address || write.length_field != windows - 1) begin
        error($sformatf("AW on edge %0d: address %h, length field %0d; %s expects %h, %0d (%0d bytes)",
                        write.aw_edge, write.address, write.length_field, packet.name(), packet.buffer_address,
                        windows - 1, length));
      end

      write.packet = packet;
      write.address = packet.buffer_address;
      write.length = length;
      write.payload_offset = packet.bytes_issued;
      write.beats = windows;
      write.beat_index = 0;
      write.number = packet.segments;
      write.choices.delete();

      packet.segments++;
      packet.outstanding++;
      packet.bytes_issued += length;
      packet.buffer_address += 64'(length);
      packet.buffer_remaining -= length;
      id_packet[write.id] = packet;
      segment_count++;
      if (packet.bytes_issued == packet.payload_bytes) begin
        packet.dma_finished = 1;
        void'(dma_list.pop_front());
      end
    endfunction

    // Host write data
    function void on_w(longint cycle, logic [511:0] data, logic [63:0] strobe, logic last);
      rsb_segment write;
      if (segments.size() == 0) begin
        error($sformatf("W beat on edge %0d with no AW before it", cycle));
        return;
      end
      write = segments[0];
      if (write.packet == null) begin
        write.held_data.push_back(data);
        write.held_strobe.push_back(strobe);
        write.held_last.push_back(last);
        write.held_edge.push_back(cycle);
        settle(cycle);
        return;
      end
      check_beat(write, cycle, data, strobe, last);
    endfunction

    function void check_beat(rsb_segment write, longint cycle, logic [511:0] data, logic [63:0] strobe, logic last);
      bit [63:0] base;
      bit [63:0] byte_address;
      bit [63:0] expected_strobe;
      int offset;
      bit data_bad;
      int bad_lane;
      base = {write.address[63:6], 6'd0} + 64'(64 * write.beat_index);
      data_bad = 0;
      bad_lane = -1;
      for (int lane = 0; lane < 64; lane++) begin
        byte_address = base + 64'(lane);
        expected_strobe[lane] = byte_address >= write.address && byte_address < write.address + 64'(write.length);
        if (expected_strobe[lane] && strobe[lane] === 1'b1) begin
          offset = write.payload_offset + int'(byte_address - write.address);
          if (data[8 * lane +: 8] !== write.packet.payload_byte(offset)) begin
            if (!data_bad) begin
              bad_lane = lane;
            end
            data_bad = 1;
          end
        end
      end
      if (strobe !== expected_strobe) begin
        error($sformatf("W beat %0d of segment %0d of %s on edge %0d: strobes %h, expected %h",
                        write.beat_index, write.number, write.packet.name(), cycle, strobe, expected_strobe));
      end
      if (data_bad) begin
        offset = write.payload_offset + int'(base + 64'(bad_lane) - write.address);
        error($sformatf("W beat %0d of segment %0d of %s on edge %0d: lane %0d is %h, payload byte %0d is %h",
                        write.beat_index, write.number, write.packet.name(), cycle, bad_lane,
                        data[8 * bad_lane +: 8], offset, write.packet.payload_byte(offset)));
      end
      if (last !== (write.beat_index == write.beats - 1)) begin
        error($sformatf("W beat %0d of %0d of segment %0d of %s on edge %0d: WLAST is %b",
                        write.beat_index, write.beats, write.number, write.packet.name(), cycle, last));
      end
      write.beat_index++;
      if (write.beat_index == write.beats) begin
        void'(segments.pop_front());
        write.packet.w_done = write.packet.dma_finished && !bursts_pending(write.packet);
      end
    endfunction

    function bit bursts_pending(rsb_packet packet);
      foreach (segments[i]) begin
        if (segments[i].packet == packet) begin
          return 1;
        end
      end
      return 0;
    endfunction

    // The AW that a W beat on the bus belongs to has been issued
    function bit w_expected();
      return segments.size() > 0;
    endfunction

    // Write responses
    function void on_b(longint cycle, int id, bit [1:0] response);
      rsb_packet packet;
      packet = id_packet[id];
      if (packet == null) begin
        counters[CNT_STRAY_B]++;
        return;
      end
      foreach (segments[i]) begin
        if (segments[i].id == id) begin
          error($sformatf("B for write ID %0d on edge %0d before its last W beat", id, cycle));
        end
      end
      id_packet[id] = null;
      id_free_edge[id] = cycle;
      packet.outstanding--;
      packet.last_b_edge = cycle;
      if (response[1]) begin
        packet.write_error = 1;
        counters[CNT_WRITE_ERROR]++;
      end
      if (packet.outstanding == 0 && packet.dma_finished) begin
        packet.done_edge = cycle;
      end
    endfunction

    function int outstanding_ids();
      int count;
      count = 0;
      foreach (id_packet[i]) begin
        count += int'(id_packet[i] != null);
      end
      return count;
    endfunction

    // Completions
    function void on_completion_seen(longint cycle, logic [127:0] word);
      rsb_packet packet;
      int queue;
      int written;
      int used;
      queue = int'(word[20:16]);
      if (^word === 1'bx) begin
        error($sformatf("completion on edge %0d has unknown bits: %h", cycle, word));
        return;
      end
      if (queue >= NUM_QUEUES || unreleased[queue].size() == 0) begin
        error($sformatf("completion %h on edge %0d for queue %0d, which has no packet waiting", word, cycle,
                        queue));
        return;
      end
      packet = unreleased[queue][0];
      if (int'(word[15:0]) != packet.sequence_number) begin
        error($sformatf("completion on edge %0d for queue %0d gives sequence %0d; the oldest is %s", cycle,
                        queue, word[15:0], packet.name()));
        return;
      end
      void'(unreleased[queue].pop_front());

      // A packet given up for want of a buffer. The writer cut every segment of the packets before
      // it first, but two addresses can wait for their handshake, so the last of those segments may
      // not have been seen yet; a later AW or their own completion decides those packets.
      if (packet.payload_bytes > 0 && !packet.dma_finished) begin
        if (word[62]) begin
          drop_packet(cycle, packet, "completed with the no-buffer status");
          settle(cycle);
        end
        else begin
          error($sformatf("completion of %s on edge %0d after %0d of %0d payload bytes", packet.name(),
                          cycle, packet.bytes_issued, packet.payload_bytes));
          packet.dma_finished = 1;
        end
      end
      if (packet.outstanding != 0) begin
        error($sformatf("completion of %s on edge %0d with %0d writes unanswered", packet.name(), cycle,
                        packet.outstanding));
      end

      written = packet.bytes_issued;
      used = packet.descriptors_used > 63 ? 63 : packet.descriptors_used;
      if (int'(word[41:28]) != packet.counted_length || int'(word[55:42]) != written ||
          int'(word[61:56]) != used || word[62] != packet.no_buffer || word[63] != packet.length_error ||
          word[64] != packet.write_error || word[127:65] != 0) begin
        error($sformatf("completion of %s on edge %0d: length %0d, written %0d, descriptors %0d, status %b%b%b, upper %h; expected %0d, %0d, %0d, %b%b%b",
                        packet.name(), cycle, word[41:28], word[55:42], word[61:56], word[62], word[63], word[64],
                        word[127:65], packet.counted_length, written, used, packet.no_buffer, packet.length_error,
                        packet.write_error));
      end
      claim_tag(cycle, packet, int'(word[27:21]), "completion");
      packet.completion_seen_edge = cycle;
      check_completion_latency(packet, cycle);
      last_completion_seen_edge = cycle;
      completions_seen++;
    endfunction

    // The limit holds when the port and the other queues left the packet alone
    function void check_completion_latency(rsb_packet packet, longint cycle);
      longint done;
      done = packet.done_edge;
      if (packet.no_buffer || packet.payload_bytes == 0 || done == NEVER) begin
        return;
      end
      if (port_free_edge >= done || last_completion_seen_edge >= done) begin
        return;
      end
      foreach (in_flight[i]) begin
        rsb_packet other;
        other = in_flight[i];
        if (other != packet && other.completion_seen_edge == NEVER && other.queue != packet.queue &&
            other.done_edge != NEVER && other.done_edge <= done && unreleased[other.queue].size() > 0 &&
            unreleased[other.queue][0] == other) begin
          return;
        end
      end
      latency_checks_completion++;
      if (cycle > done + COMPLETION_LATENCY) begin
        late_completions++;
        error($sformatf("completion of %s rose on edge %0d, its last write response was on edge %0d, limit %0d",
                        packet.name(), cycle, done, COMPLETION_LATENCY));
      end
    endfunction

    function void on_completion_taken(longint cycle, logic [127:0] word);
      rsb_packet packet;
      packet = null;
      foreach (in_flight[i]) begin
        if (in_flight[i].sequence_number == int'(word[15:0]) && in_flight[i].completion_seen_edge != NEVER) begin
          packet = in_flight[i];
          in_flight.delete(i);
          break;
        end
      end
      if (packet == null) begin
        error($sformatf("completion %h taken on edge %0d without being offered", word, cycle));
        return;
      end
      packet.completion_taken_edge = cycle;
      port_free_edge = cycle;
      counters[CNT_COMPLETIONS]++;
      if (packet.tag >= 0 && tag_packet[packet.tag] == packet) begin
        tag_packet[packet.tag] = null;
        tag_free_edge_of[packet.tag] = cycle;
      end
      if (tag_free_edge != cycle) begin
        tag_free_edge = cycle;
        tags_freed_at_edge = 0;
      end
      tags_freed++;
      tags_freed_at_edge++;
    endfunction

    // Drained: nothing admitted is outstanding, so a packet still open only waits in the input buffer
    function void on_drained(longint cycle);
      rsb_packet packet;
      while (in_flight.size() > 0) begin
        packet = in_flight.pop_back();
        if (packet.doorbell_seen_edge != NEVER || packet.completion_seen_edge != NEVER || packet.segments > 0 ||
            packet.admitted_by != NEVER || held.size() > 0) begin
          error($sformatf("STATUS.DRAINED on edge %0d with %s outstanding", cycle, packet.name()));
          return;
        end
        held.push_front(packet);
        void'(doorbell_pending.pop_back());
        void'(unreleased[packet.queue].pop_back());
        if (dma_list.size() > 0 && dma_list[dma_list.size() - 1] == packet) begin
          void'(dma_list.pop_back());
        end
        counters[CNT_PACKETS]--;
        if (packet.length_error) begin
          counters[CNT_LENGTH_ERROR]--;
        end
        slots_claimed--;
        tags_claimed--;
      end

      // Every descriptor still held is discarded with a credit
      for (int q = 0; q < NUM_QUEUES; q++) begin
        discards[q] += descriptors[q].size();
        descriptors[q].delete();
      end
    endfunction

    // Resume: a packet that waited is admitted next
    function void release_held();
      foreach (held[i]) begin
        rsb_packet packet;
        packet = held[i];
        packet.arrived_closed = 0;
        packet.doorbell_bound = 0;
        counters[CNT_PACKETS]++;
        if (packet.length_error) begin
          counters[CNT_LENGTH_ERROR]++;
        end
        slots_claimed++;
        tags_claimed++;
        doorbell_pending.push_back(packet);
        unreleased[packet.queue].push_back(packet);
        in_flight.push_back(packet);
        if (packet.payload_bytes > 0) begin
          dma_list.push_back(packet);
        end
      end
      held.delete();
      drain_closed = 0;
      drain_requested = 0;
      closed_arrivals = 0;
    endfunction

    function int packets_in_flight();
      return in_flight.size();
    endfunction

    function int descriptors_held(int queue);
      return descriptors[queue].size();
    endfunction

    // Nothing outstanding: every packet released, every write answered, credits balanced
    function void check_quiet(string where, bit slots_returned);
      if (in_flight.size() != 0) begin
        error($sformatf("%s: %0d packets not completed, first %s", where, in_flight.size(), in_flight[0].name()));
      end
      if (dma_list.size() != 0) begin
        error($sformatf("%s: %s still has payload to write", where, dma_list[0].name()));
      end
      if (segments.size() != 0) begin
        error($sformatf("%s: %0d write bursts without all their W beats", where, segments.size()));
      end
      if (outstanding_ids() != 0) begin
        error($sformatf("%s: %0d write IDs outstanding", where, outstanding_ids()));
      end
      if (doorbell_pending.size() != 0) begin
        error($sformatf("%s: %0d doorbells never rang", where, doorbell_pending.size()));
      end
      if (slots_returned) begin
        foreach (slot_packet[i]) begin
          if (slot_packet[i] != null) begin
            error($sformatf("%s: slot %0d still held by %s", where, i, slot_packet[i].name()));
          end
        end
      end
      for (int q = 0; q < NUM_QUEUES; q++) begin
        if (credits_returned[q] != uses[q] + discards[q]) begin
          error($sformatf("%s: queue %0d returned %0d descriptor credits for %0d used and %0d discarded",
                          where, q, credits_returned[q], uses[q], discards[q]));
        end
      end
    endfunction
  endclass

endpackage
