--- a/tb/rsb_ref_pkg.sv
+++ b/tb/rsb_ref_pkg.sv
@@ -24,10 +24,12 @@
   localparam bit [15:0] REG_BIST_START = 16'h0102;
   localparam bit [15:0] REG_BIST_RESULT = 16'h0103;
   localparam bit [15:0] REG_CONFIG = 16'h0104;
+  localparam bit [15:0] REG_QUEUE_ENABLE = 16'h0108;
   localparam bit [15:0] REG_COUNTERS = 16'h0110;
 
   localparam bit [31:0] RING_ID_VALUE = 32'h5253_4231;
   localparam bit [31:0] CONFIG_VALUE = {8'd64, 8'd64, 2'b00, 6'(ENTRIES), 2'b00, 6'(NUM_QUEUES)};
+  localparam bit [31:0] QUEUE_ENABLE_MASK = 32'((64'd1 << NUM_QUEUES) - 1);
 
   // STATUS bits
   localparam int STATUS_DRAINED = 0;
@@ -74,6 +76,7 @@
 
     int counted_length;
     bit bad_queue;
+    bit queue_disabled;
     bit length_error;
     int payload_bytes;
 
@@ -118,6 +121,7 @@
       end
       counted_length = 0;
       bad_queue = 0;
+      queue_disabled = 0;
       length_error = 0;
       payload_bytes = 0;
       admitted = 0;
@@ -237,6 +241,15 @@
     longint tag_free_edge;
     int tags_freed_at_edge;
 
+    // Queue enables. While a write to QUEUE_ENABLE is on the ring the core may carry it out at any
+    // edge, so a first beat of a queue whose bit it changes cannot be judged there.
+    bit [31:0] queue_enable;
+    bit enable_write_open;
+    bit [31:0] enable_written;
+    int disabled_discards;
+    int disabled_in_flight;
+    int disabled_mid_packet;
+
     // Tables learnt from the outputs
     rsb_packet slot_packet[SLOTS];
     longint slot_free_edge[SLOTS];
@@ -296,6 +309,9 @@
       tags_freed = 0;
       tag_free_edge = NEVER;
       tags_freed_at_edge = 0;
+      queue_enable = QUEUE_ENABLE_MASK;
+      enable_write_open = 0;
+      enable_written = QUEUE_ENABLE_MASK;
       foreach (slot_packet[i]) begin
         slot_packet[i] = null;
         slot_free_edge[i] = NEVER;
@@ -370,6 +386,17 @@
                           packet.name(), cycle));
         end
       end
+      if (!packet.bad_queue) begin
+        if (enable_write_open && queue_enable[packet.queue] != enable_written[packet.queue]) begin
+          error($sformatf("%s: first beat taken on edge %0d while a write to QUEUE_ENABLE that changes its queue is on the ring",
+                          packet.name(), cycle));
+        end
+        if (!queue_enable[packet.queue]) begin
+          packet.bad_queue = 1;
+          packet.queue_disabled = 1;
+          disabled_discards++;
+        end
+      end
       if (packet.bad_queue) begin
         counters[CNT_BAD_QUEUE]++;
         return;
@@ -977,6 +1004,32 @@
       return descriptors[queue].size();
     endfunction
 
+    // A write to QUEUE_ENABLE from its request to its response
+    function void enable_write_start(bit [31:0] value);
+      enable_write_open = 1;
+      enable_written = value & QUEUE_ENABLE_MASK;
+    endfunction
+
+    function void enable_write_end(bit carried_out);
+      bit [31:0] disabled;
+      if (carried_out) begin
+        disabled = queue_enable & ~enable_written;
+        queue_enable = enable_written;
+
+        // Packets of a queue just disabled that the block must still finish
+        foreach (in_flight[i]) begin
+          if (disabled[in_flight[i].queue] && in_flight[i].completion_seen_edge == NEVER) begin
+            disabled_in_flight++;
+            if (in_flight[i].last_edge == NEVER) begin
+              disabled_mid_packet++;
+            end
+          end
+        end
+      end
+      enable_written = queue_enable;
+      enable_write_open = 0;
+    endfunction
+
     // Nothing outstanding: every packet released, every write answered, credits balanced
     function void check_quiet(string where, bit slots_returned);
       if (in_flight.size() != 0) begin
--- a/tb/rsb_tb.sv
+++ b/tb/rsb_tb.sv
@@ -1564,6 +1564,385 @@
     send_mixed(count - count / 2, 3, 5);
   endtask
 
+  // QUEUE_ENABLE writes. The model cannot see the edge at which the core carries a write out, so it
+  // leaves out the time from the request to the response: while a write is on the ring, the parser
+  // holds back every packet of a queue whose bit the write changes, unless the caller knows that
+  // the block takes no first beat then.
+  function automatic bit first_beat_due(bit [31:0] queues);
+    if (parser_packet == null || parser_beat != 0) begin
+      return 0;
+    end
+    return queues[parser_packet.queue];
+  endfunction
+
+  function automatic string packet_name(rsb_packet packet);
+    if (packet == null) begin
+      return "no packet";
+    end
+    return packet.name();
+  endfunction
+
+  task automatic queue_enable_access(bit [31:0] value, output int status, input bit hold_traffic = 1);
+    bit [31:0] changed;
+    bit [31:0] unused;
+    changed = (model.queue_enable ^ value) & QUEUE_ENABLE_MASK;
+    if (hold_traffic) begin
+      ingress_held_queues = changed;
+      @(posedge clk_core);
+      while (first_beat_due(changed)) begin
+        @(posedge clk_core);
+      end
+    end
+    model.enable_write_start(value);
+    ring_access(1, REG_QUEUE_ENABLE, value, status, unused);
+    model.enable_write_end(status == RING_OK);
+    ingress_held_queues = '0;
+  endtask
+
+  task automatic write_queue_enable(bit [31:0] value, bit hold_traffic = 1);
+    int status;
+    queue_enable_access(value, status, hold_traffic);
+    if (status != RING_OK) begin
+      fail($sformatf("write of %h to QUEUE_ENABLE answered with status %0d", value, status));
+    end
+  endtask
+
+  task automatic read_counter(int index, output int value);
+    bit [31:0] word;
+    read_register(REG_COUNTERS + 16'(index), word);
+    value = int'(word);
+  endtask
+
+  // Counts read from the block against the packets that a case sent, apart from the model
+  task automatic expect_counts(string where, int packets_before, int bad_before, int admitted, int discarded);
+    int packets;
+    int bad;
+    read_counter(CNT_PACKETS, packets);
+    read_counter(CNT_BAD_QUEUE, bad);
+    if (packets - packets_before != admitted || bad - bad_before != discarded) begin
+      fail($sformatf("%s: CNT_PACKETS rose by %0d and CNT_BAD_QUEUE by %0d, expected %0d and %0d", where,
+                     packets - packets_before, bad - bad_before, admitted, discarded));
+    end
+    check_counters(where);
+  endtask
+
+  task automatic expect_fate(string where, rsb_packet packet, bit delivered);
+    if (delivered && (!packet.admitted || packet.completion_taken_edge == NEVER || packet.no_buffer ||
+                      packet.bytes_issued != packet.payload_bytes)) begin
+      fail($sformatf("%s: %s not delivered in whole", where, packet.name()));
+    end
+    if (!delivered && !packet.queue_disabled) begin
+      fail($sformatf("%s: %s admitted, though its queue was disabled at its first beat", where, packet.name()));
+    end
+  endtask
+
+  // Wait until the block takes no beat for a while, with packets still to send
+  task automatic stall_admission(string where);
+    longint beats;
+    int still;
+    still = 0;
+    while (still < 200) begin
+      beats = beats_accepted;
+      core_cycles(1);
+      still = beats_accepted == beats ? still + 1 : 0;
+    end
+    if (!parser_busy) begin
+      fail($sformatf("%s: the block took every packet", where));
+    end
+  endtask
+
+  // QUEUE_ENABLE: register, packets around a change of their queue's bit, the counts, a write right
+  // after a core reset, packets waiting for admission, and descriptors of a disabled queue
+  task automatic run_queue_enable();
+    bit [31:0] patterns[6] = '{32'h0000_0000, 32'h0000_00a5, 32'h0000_005a, 32'hffff_ff00, 32'h8000_0180,
+                               32'hffff_ffff};
+    rsb_packet packet;
+    rsb_packet waiting;
+    rsb_packet behind;
+    rsb_packet later[$];
+    int packets_before;
+    int bad_before;
+    int status;
+    int answers_in_reset;
+    bit [31:0] value;
+    bit writer_done;
+    int writes;
+    int fillers;
+    watchdog_ns = 300_000.0;
+    core_cycles(100);
+
+    // Reset value and read-back
+    expect_register(REG_QUEUE_ENABLE, QUEUE_ENABLE_MASK);
+    foreach (patterns[i]) begin
+      write_queue_enable(patterns[i]);
+      expect_register(REG_QUEUE_ENABLE, patterns[i] & QUEUE_ENABLE_MASK);
+    end
+    expect_register(REG_CTRL, 32'd0);
+    expect_register(REG_STATUS, 32'd0);
+
+    // Writes elsewhere leave it alone, and the holes around it stay unmapped
+    write_queue_enable(32'h0000_003c);
+    expect_status(0, 16'h0105, RING_BAD_ADDRESS);
+    expect_status(1, 16'h0105, RING_BAD_ADDRESS);
+    expect_status(0, 16'h0107, RING_BAD_ADDRESS);
+    expect_status(1, 16'h0109, RING_BAD_ADDRESS);
+    expect_status(0, 16'h010f, RING_BAD_ADDRESS);
+    expect_status(1, 16'h010f, RING_BAD_ADDRESS);
+    expect_status(0, 16'h0119, RING_BAD_ADDRESS);
+    expect_status(1, 16'h0119, RING_BAD_ADDRESS);
+    expect_status(1, 16'h0008, RING_BAD_ADDRESS);
+    expect_status(1, 16'h0128, RING_BAD_ADDRESS);
+    expect_status(1, 16'h0208, RING_BAD_ADDRESS);
+    write_register(REG_CONFIG, 32'h0);
+    write_register(REG_COUNTERS + 16'(CNT_COMPLETIONS), 32'h0);
+    write_register(REG_CTRL, 32'h0);
+    expect_register(REG_QUEUE_ENABLE, 32'h0000_003c);
+    write_queue_enable(32'hffff_ffff);
+    expect_register(REG_QUEUE_ENABLE, QUEUE_ENABLE_MASK);
+
+    // Queue 3 disabled while its longest packet comes in: the packet is delivered, the next one is not
+    read_counter(CNT_PACKETS, packets_before);
+    read_counter(CNT_BAD_QUEUE, bad_before);
+    ingress_gap_percent = 50;
+    packet = make_packet(3, MAX_LENGTH, MAX_LENGTH);
+    ingress.push_back(packet);
+    while (packet.arrival_edge == NEVER) begin
+      @(posedge clk_core);
+    end
+    write_queue_enable(QUEUE_ENABLE_MASK & ~32'h08);
+    if (packet.last_edge != NEVER) begin
+      fail("queue 3 disabled only after the last beat of its packet");
+    end
+    later.delete();
+    later.push_back(make_packet(3, 300, 300));
+    later.push_back(make_packet(2, 300, 300));
+    later.push_back(make_packet(4, 1500, 1500));
+    later.push_back(make_packet(3, 64, 64));
+    foreach (later[i]) begin
+      ingress.push_back(later[i]);
+    end
+    wait_quiet("queue 3 disabled in mid-packet");
+    expect_fate("queue 3 disabled in mid-packet", packet, 1);
+    expect_fate("queue 3 disabled", later[0], 0);
+    expect_fate("queue 3 disabled", later[1], 1);
+    expect_fate("queue 3 disabled", later[2], 1);
+    expect_fate("queue 3 disabled", later[3], 0);
+    expect_counts("queue 3 disabled", packets_before, bad_before, 3, 2);
+
+    // Queue 3 enabled while a packet that it discards comes in: the rest of that packet is dropped too
+    read_counter(CNT_PACKETS, packets_before);
+    read_counter(CNT_BAD_QUEUE, bad_before);
+    packet = make_packet(3, MAX_LENGTH, MAX_LENGTH);
+    ingress.push_back(packet);
+    while (parser_packet != packet || parser_beat == 0) begin
+      @(posedge clk_core);
+    end
+    write_queue_enable(QUEUE_ENABLE_MASK);
+    if (packet.last_edge != NEVER || parser_packet != packet) begin
+      fail("queue 3 enabled only after the last beat of its discarded packet");
+    end
+    behind = make_packet(3, 300, 300);
+    ingress.push_back(behind);
+    wait_quiet("queue 3 enabled in mid-packet");
+    ingress_gap_percent = 0;
+    expect_fate("queue 3 enabled in mid-packet", packet, 0);
+    expect_fate("queue 3 enabled", behind, 1);
+    expect_counts("queue 3 enabled in mid-packet", packets_before, bad_before, 1, 1);
+
+    // Random traffic on every queue while the enables change at random
+    writer_done = 0;
+    writes = 0;
+    fork
+      begin
+        send_mixed(600, 3, 5);
+        writer_done = 1;
+      end
+      while (!writer_done) begin
+        ring_cycles(random.range(0, 40));
+        value = random.next();
+        write_queue_enable(random.chance(30) ? QUEUE_ENABLE_MASK : value | random.next());
+        writes++;
+      end
+    join
+    wait_quiet("random enables");
+    check_counters("random enables");
+    write_queue_enable(QUEUE_ENABLE_MASK);
+    $display("random enables: %0d writes, %0d packets discarded for a disabled queue, %0d disabled in flight (%0d in mid-packet)",
+             writes, model.disabled_discards, model.disabled_in_flight, model.disabled_mid_packet);
+
+    // A write in the first access that the ring passes to the core after a core reset. The first
+    // request goes out 40 ns before the release and is repeated while it is answered CORE_RESET.
+    auto_queues = '0;
+    drain("drain before the core reset");
+    answers_in_reset = 0;
+    fork
+      reset_core(0);
+      begin
+        #60.0;
+        status = RING_CORE_RESET;
+        while (status == RING_CORE_RESET && answers_in_reset < 20) begin
+          queue_enable_access(32'h0000_009f, status, 0);
+          answers_in_reset += int'(status == RING_CORE_RESET);
+        end
+      end
+    join
+    if (status != RING_OK) begin
+      fail($sformatf("write to QUEUE_ENABLE around the core reset: status %0d after %0d CORE_RESET answers", status,
+                     answers_in_reset));
+    end
+    $display("write to QUEUE_ENABLE around the core reset: %0d CORE_RESET answers before it was carried out",
+             answers_in_reset);
+    auto_queues = '1;
+    core_cycles(100);
+    read_counter(CNT_PACKETS, packets_before);
+    read_counter(CNT_BAD_QUEUE, bad_before);
+    expect_register(REG_QUEUE_ENABLE, 32'h0000_009f);
+    later.delete();
+    later.push_back(make_packet(5, 300, 300));
+    later.push_back(make_packet(6, 64, 64));
+    later.push_back(make_packet(1, 1500, 1500));
+    later.push_back(make_packet(6, 2000, 2000));
+    foreach (later[i]) begin
+      ingress.push_back(later[i]);
+    end
+    wait_quiet("write right after a core reset");
+    expect_fate("write right after a core reset", later[0], 0);
+    expect_fate("write right after a core reset", later[1], 0);
+    expect_fate("write right after a core reset", later[2], 1);
+    expect_fate("write right after a core reset", later[3], 0);
+    expect_counts("write right after a core reset", packets_before, bad_before, 1, 3);
+    write_queue_enable(QUEUE_ENABLE_MASK);
+
+    // Queue 4 disabled while one of its packets waits for staging with its first beat taken: the
+    // packet keeps its place, and the one behind it, taken once the queue is off, is dropped. Two
+    // packets of the largest size take 508 of the 512 staging beats while no write address is taken.
+    read_counter(CNT_PACKETS, packets_before);
+    read_counter(CNT_BAD_QUEUE, bad_before);
+    aw_ready_percent = 0;
+    later.delete();
+    for (int i = 0; i < 3; i++) begin
+      later.push_back(make_packet(4, MAX_LENGTH, MAX_LENGTH));
+    end
+    later.push_back(make_packet(4, 300, 300));
+    foreach (later[i]) begin
+      ingress.push_back(later[i]);
+    end
+    stall_admission("queue 4 waiting");
+    waiting = parser_packet;
+    if (waiting != later[2] || parser_beat != 1) begin
+      fail($sformatf("queue 4 case: admission stalled at beat %0d of %s", parser_beat, packet_name(waiting)));
+    end
+    write_queue_enable(QUEUE_ENABLE_MASK & ~32'h10, 0);
+    core_cycles(20);
+    if (parser_packet != waiting || parser_beat != 1) begin
+      fail("queue 4 case: the waiting packet moved while the write addresses were held");
+    end
+    aw_ready_percent = 100;
+    wait_quiet("queue 4 disabled while a packet waits");
+    expect_fate("queue 4 disabled while a packet waits", later[0], 1);
+    expect_fate("queue 4 disabled while a packet waits", later[1], 1);
+    expect_fate("queue 4 disabled while a packet waits", later[2], 1);
+    expect_fate("queue 4 disabled while a packet waits", later[3], 0);
+    expect_counts("queue 4 disabled while a packet waits", packets_before, bad_before, 3, 1);
+
+    // A packet on the port, not yet taken, while its queue's bit changes: the bit at the edge that
+    // takes its first beat decides. The first round counts the one-beat packets that the block takes
+    // with no doorbell taken, the second stops one short of that and puts a packet of queue 4 on the
+    // port behind them, disabled and then enabled.
+    fillers = 0;
+    db_ready_percent = 0;
+    while (parser_packet == null) begin
+      send(1, 64);
+      fillers++;
+      core_cycles(100);
+      if (fillers > 40) begin
+        fail("one-beat packets taken with no doorbell taken, more than 40");
+      end
+    end
+    db_ready_percent = 100;
+    wait_quiet("one-beat packets up to the stall");
+    for (int round = 0; round < 2; round++) begin
+      read_counter(CNT_PACKETS, packets_before);
+      read_counter(CNT_BAD_QUEUE, bad_before);
+      write_queue_enable(round == 0 ? QUEUE_ENABLE_MASK : QUEUE_ENABLE_MASK & ~32'h10);
+      expect_register(REG_QUEUE_ENABLE, model.queue_enable);
+      db_ready_percent = 0;
+      for (int i = 0; i < fillers - 1; i++) begin
+        send(1, 64);
+        core_cycles(100);
+      end
+      behind = make_packet(4, 64 - round, 64 - round);
+      ingress.push_back(behind);
+      stall_admission("packet on the port");
+      if (parser_packet != behind || parser_beat != 0) begin
+        fail($sformatf("packet on the port, round %0d: the parser holds beat %0d of %s", round, parser_beat,
+                       packet_name(parser_packet)));
+      end
+      write_queue_enable(round == 0 ? QUEUE_ENABLE_MASK & ~32'h10 : QUEUE_ENABLE_MASK, 0);
+      db_ready_percent = 100;
+      wait_quiet($sformatf("packet on the port, round %0d", round));
+      expect_fate("packet on the port", behind, round == 1);
+      expect_counts($sformatf("packet on the port, round %0d", round), packets_before, bad_before,
+                    fillers - 1 + round, 1 - round);
+    end
+
+    // Descriptors pushed to disabled queues are taken and held, used once the queue is enabled, and
+    // reclaimed by a drain
+    auto_queues = '0;
+    drain("drain before the descriptor case");
+    resume();
+    write_queue_enable(QUEUE_ENABLE_MASK & ~32'h60);
+    push_descriptor(5, 64'h0000_0005_0000_1001, 4096);
+    push_descriptor(5, 64'h0000_0005_0000_3003, 4096);
+    push_descriptor(6, 64'h0000_0006_0000_2005, 4096);
+    packet = make_packet(5, 1500, 1500);
+    ingress.push_back(packet);
+    wait_quiet("pushes to disabled queues");
+    if (pusher_credits[5] != ENTRIES - 2 || pusher_credits[6] != ENTRIES - 1 || model.descriptors_held(5) != 2) begin
+      fail($sformatf("pushes to disabled queues: credits %0d and %0d, %0d descriptors held in queue 5",
+                     pusher_credits[5], pusher_credits[6], model.descriptors_held(5)));
+    end
+    expect_fate("pushes to disabled queues", packet, 0);
+    write_queue_enable(QUEUE_ENABLE_MASK & ~32'h40);
+    packet = make_packet(5, 1500, 1500);
+    ingress.push_back(packet);
+    wait_quiet("queue 5 enabled");
+    expect_fate("queue 5 enabled", packet, 1);
+    if (packet.descriptors_used != 1 || pusher_credits[5] != ENTRIES - 1) begin
+      fail($sformatf("queue 5 enabled: %0d descriptors used, %0d credits", packet.descriptors_used, pusher_credits[5]));
+    end
+    drain("drain with queue 6 disabled");
+    resume();
+    write_queue_enable(QUEUE_ENABLE_MASK);
+    check_counters("descriptors of disabled queues");
+    auto_queues = '1;
+
+    // Packets of a disabled queue wait for the drain bit at their first beat like any other
+    auto_queues = '0;
+    write_queue_enable(QUEUE_ENABLE_MASK & ~32'h04);
+    read_counter(CNT_PACKETS, packets_before);
+    read_counter(CNT_BAD_QUEUE, bad_before);
+    drain_start();
+    send(2, 300);
+    send(2, 64);
+    send(3, 64);
+    send(2, 1500);
+    core_cycles(300);
+    drain_wait("drain with packets of a disabled queue at the port");
+    resume();
+    auto_queues = '1;
+    wait_quiet("drain with packets of a disabled queue at the port");
+    expect_counts("drain with packets of a disabled queue at the port", packets_before, bad_before, 1, 3);
+    write_queue_enable(QUEUE_ENABLE_MASK);
+
+    // The cases above must each have been reached
+    if (model.disabled_mid_packet == 0 || model.disabled_in_flight == 0 || model.disabled_discards < 10) begin
+      fail($sformatf("queue enables: %0d discards, %0d packets disabled in flight, %0d in mid-packet",
+                     model.disabled_discards, model.disabled_in_flight, model.disabled_mid_packet));
+    end
+    queue_random(20, NUM_QUEUES, 1, 2000);
+  endtask
+
   // Run selection
   initial begin
     string test;
@@ -1613,6 +1992,7 @@
       "order": run_order();
       "write_data_first": run_write_data_first();
       "stress": run_stress();
+      "queue_enable": run_queue_enable();
       default: fail($sformatf("no run named %s", test));
     endcase
 
--- a/tb/rsb_tb_parser.sv
+++ b/tb/rsb_tb_parser.sv
@@ -39,6 +39,8 @@
       ready_seen = 0;
       tvalid <= 0;
       parser_busy = 0;
+      parser_packet = null;
+      parser_beat = 0;
     end
     else begin
       // Once its second beat is in, a packet is admitted and takes a beat every cycle
@@ -70,8 +72,10 @@
       end
       else begin
         if (packet == null && ingress.size() > 0) begin
-          packet = ingress.pop_front();
-          beat = 0;
+          if (!ingress_held_queues[ingress[0].queue]) begin
+            packet = ingress.pop_front();
+            beat = 0;
+          end
         end
         if (packet == null || random.chance(ingress_gap_percent)) begin
           tvalid <= 0;
@@ -85,6 +89,8 @@
         end
       end
       parser_busy = packet != null || ingress.size() > 0;
+      parser_packet = packet;
+      parser_beat = beat;
       ready_seen = tready;
     end
   end
--- a/tb/rsb_tb_pkg.sv
+++ b/tb/rsb_tb_pkg.sv
@@ -57,6 +57,9 @@
   longint first_beat_cycle;
   longint last_beat_cycle;
   bit parser_busy;
+  bit [31:0] ingress_held_queues;
+  rsb_packet parser_packet;
+  int parser_beat;
 
   // Host memory
   int aw_ready_percent;
@@ -115,6 +118,8 @@
     first_beat_cycle = -1;
     last_beat_cycle = -1;
     parser_busy = 0;
+    parser_packet = null;
+    parser_beat = 0;
     stray_b_pending = 0;
     responses_pending = 0;
     bursts_written = 0;
@@ -130,6 +135,7 @@
   function automatic void defaults();
     ingress_gap_percent = 0;
     ingress_packet_gap = 0;
+    ingress_held_queues = '0;
     aw_ready_percent = 100;
     w_ready_percent = 100;
     latency_min = 20;
