--- a/rtl/rsb.sv
+++ b/rtl/rsb.sv
@@ -279,6 +279,9 @@
   logic event_stray_credit;
   logic event_completion;
 
+  // Receive queue enables (ECO 1)
+  logic [NUM_QUEUES-1:0] queue_enable;
+
   // Memory BIST
   bist_cmd_t bist_cmd_256;
   bist_cmd_t bist_cmd_128;
@@ -303,6 +306,7 @@
     .rx_tlast(rx_tlast),
     .rx_tuser(rx_tuser),
     .stop(drain | lock),
+    .queue_enable(queue_enable),
     .idle(splitter_idle),
     .slot_avail(slot_avail),
     .slot_next(slot_next),
@@ -489,6 +493,7 @@
   logic access_request;
   logic access_write;
   logic [15:0] access_addr;
+  logic access_queue_enable;
   logic [31:0] access_wdata;
   logic access_ack;
   logic [31:0] access_rdata;
@@ -505,6 +510,7 @@
     .access_request(access_request),
     .access_write(access_write),
     .access_addr(access_addr),
+    .access_queue_enable(access_queue_enable),
     .access_wdata(access_wdata),
     .access_ack(access_ack),
     .access_rdata(access_rdata),
@@ -522,6 +528,7 @@
     .access_request(access_request),
     .access_write(access_write),
     .access_addr(access_addr),
+    .access_queue_enable(access_queue_enable),
     .access_wdata(access_wdata),
     .access_ack(access_ack),
     .access_rdata(access_rdata),
@@ -529,6 +536,7 @@
     .drain(drain),
     .lock(lock),
     .flush(flush),
+    .queue_enable(queue_enable),
     .splitter_idle(splitter_idle),
     .header_idle(header_idle),
     .chain_empty(chain_empty),
--- a/rtl/rsb_core_regs.sv
+++ b/rtl/rsb_core_regs.sv
@@ -1,7 +1,8 @@
 // Core-side register block. It answers the ring node's four-phase handshake: in the first cycle in
 // which the synchronized request is high, the access is carried out on the ring side's held fields
 // and acknowledged, with the read data and error held until the next access. The acknowledge falls
-// with the request. It also holds the drain and lock controls, the BIST start and the counters.
+// with the request. It also holds the drain and lock controls, the BIST start, the receive queue
+// enables (from ECO 1 on) and the counters.
 module rsb_core_regs #(
   parameter int NUM_QUEUES = 8
 ) (
@@ -15,6 +16,7 @@
   input  logic access_request,
   input  logic access_write,
   input  logic [15:0] access_addr,
+  input  logic access_queue_enable,  // the held address is QUEUE_ENABLE's (ECO 1)
   input  logic [31:0] access_wdata,
   output logic access_ack,
   output logic [31:0] access_rdata,
@@ -24,6 +26,7 @@
   output logic drain,
   output logic lock,
   output logic flush,
+  output logic [NUM_QUEUES-1:0] queue_enable,
   input  logic splitter_idle,
   input  logic header_idle,
   input  logic chain_empty,
@@ -168,16 +171,20 @@
   // Register read
   // The address comes straight from the ring side, so the data select uses only its low five bits
   // and the map check runs beside it. Data read at an unmapped address is dropped with the error.
+  // QUEUE_ENABLE (ECO 1) is selected by the ring node's match of its whole address, which its
+  // write uses too, and its value is ORed onto the select's, which is zero at its low five bits.
   localparam int REGISTERS = 5;
 
   logic [31:0] read_value;
   logic register_hit;
   logic counter_hit;
+  logic queue_enable_hit;
   logic address_hit;
 
   assign register_hit = (access_addr[15:4] == ADDRESS_CTRL[15:4]) & (access_addr[3:0] < 4'(REGISTERS));
   assign counter_hit = (access_addr[15:4] == ADDRESS_COUNTERS[15:4]) & (access_addr[3:0] < 4'(COUNTERS));
-  assign address_hit = register_hit | counter_hit;
+  assign queue_enable_hit = access_queue_enable;
+  assign address_hit = register_hit | counter_hit | queue_enable_hit;
 
   always_comb begin
     read_value = '0;
@@ -196,6 +203,9 @@
         end
       end
     endcase
+    if (queue_enable_hit) begin
+      read_value = read_value | 32'(queue_enable);
+    end
   end
 
   always_ff @(posedge clk) begin
@@ -229,6 +239,20 @@
     end
   end
 
+  // Receive queue enables (ECO 1): all ones after the core reset, and written whole. A write
+  // takes effect at the end of the cycle in which the access is taken.
+  logic write_queue_enable;
+
+  assign write_queue_enable = take & access_write & queue_enable_hit;
+
+  always_ff @(posedge clk) begin
+    if (reset_q) begin
+      queue_enable <= '1;
+    end else if (write_queue_enable) begin
+      queue_enable <= access_wdata[NUM_QUEUES-1:0];
+    end
+  end
+
   // Gate enable
   logic handshake_pending;
 
--- a/rtl/rsb_ring_node.sv
+++ b/rtl/rsb_ring_node.sv
@@ -19,6 +19,7 @@
   output logic access_request,
   output logic access_write,
   output logic [15:0] access_addr,
+  output logic access_queue_enable,
   output logic [31:0] access_wdata,
   input  logic access_ack,
   input  logic [31:0] access_rdata,
@@ -28,6 +29,7 @@
   localparam logic [31:0] RING_ID = 32'h5253_4231;
   localparam logic [15:0] ADDRESS_RING_ID = 16'h0000;
   localparam logic [15:0] ADDRESS_SCRATCH = 16'h0001;
+  localparam logic [15:0] ADDRESS_QUEUE_ENABLE = 16'h0108;
   localparam logic [7:0] CORE_PAGE = 8'h01;
 
   localparam logic [5:0] STATUS_OK = 6'd0;
@@ -235,11 +237,14 @@
     end
   end
 
-  // The request fields stay unchanged until the core's acknowledge has fallen
+  // The request fields stay unchanged until the core's acknowledge has fallen. The match of
+  // QUEUE_ENABLE's address (ECO 1) is made here in the ring's long cycle and crosses as one held
+  // bit like the address, since the address's high bits lie far from the register block.
   always_ff @(posedge clk) begin
     if (start_core) begin
       access_write <= held_write;
       access_addr <= held_addr;
+      access_queue_enable <= held_addr == ADDRESS_QUEUE_ENABLE;
       access_wdata <= held_data;
     end
   end
--- a/rtl/rsb_splitter.sv
+++ b/rtl/rsb_splitter.sv
@@ -2,6 +2,8 @@
 // packet waits at its head until the packet has a header slot, a tag, a job credit and its staging
 // reservation. Beats 0 and 1 then go to the header buffer and later beats to staging, up to the
 // reservation. At the last beat a three-stage pipeline counts the length and hands the job on.
+// From ECO 1 on, a packet whose receive queue is disabled when its first beat is accepted is
+// marked there and discarded as one with a bad queue number.
 module rsb_splitter
   import rsb_pkg::*;
 #(
@@ -21,6 +23,7 @@
 
   // Control
   input  logic stop,
+  input  logic [NUM_QUEUES-1:0] queue_enable,
   output logic idle,
 
   // Header slots
@@ -105,9 +108,43 @@
   assign port_beat.data = rx_tdata;
   assign port_beat.keep = rx_tkeep;
   assign port_beat.last = rx_tlast;
-  assign port_beat.receive_queue = rx_tuser[18:14];
   assign port_beat.length = rx_tuser[13:0];
 
+  // Queue enable at acceptance (ECO 1). The enable bit is looked up with the port's queue number
+  // as the beat is taken, and travels with the beat. With at most 16 queues a disabled packet
+  // carries queue number 16 or more, which the admission already discards as a bad queue, so the
+  // change is one gate ahead of the skid buffer. With more queues the beat carries a flag.
+  // Only the first beat's mark is used.
+  localparam int QUEUE_BITS = $clog2(NUM_QUEUES);
+
+  logic [2 ** QUEUE_BITS - 1:0] queue_enable_wide;
+  logic port_queue_enabled;
+  logic head_queue_enabled;
+
+  assign queue_enable_wide = (2 ** QUEUE_BITS)'(queue_enable);
+  assign port_queue_enabled = queue_enable_wide[rx_tuser[14 +: QUEUE_BITS]];
+
+  if (NUM_QUEUES <= 16) begin : g_queue_mark
+    assign port_beat.receive_queue = {rx_tuser[18] | ~port_queue_enabled, rx_tuser[17:14]};
+    assign head_queue_enabled = 1'b1;
+  end else begin : g_queue_flag
+    logic spare_queue_enabled;
+    logic head_queue_enabled_q;
+
+    assign port_beat.receive_queue = rx_tuser[18:14];
+
+    always_ff @(posedge clk) begin
+      if (head_load) begin
+        head_queue_enabled_q <= spare_valid ? spare_queue_enabled : port_queue_enabled;
+      end
+      if (spare_load) begin
+        spare_queue_enabled <= port_queue_enabled;
+      end
+    end
+
+    assign head_queue_enabled = head_queue_enabled_q;
+  end
+
   assign push = rx_tvalid & rx_tready;
   assign head_load = (~head_valid | pop) & (spare_valid | push);
   assign spare_load = push & head_valid & ~pop;
@@ -203,7 +240,7 @@
   assign in_packet_next = pop ? ~head_beat.last : in_packet;
 
   // Admission
-  assign queue_ok = {1'b0, head_beat.receive_queue} < 6'(NUM_QUEUES);
+  assign queue_ok = ({1'b0, head_beat.receive_queue} < 6'(NUM_QUEUES)) & head_queue_enabled;
   assign no_payload = head_beat.length <= 14'(HEADER_BYTES);
   assign length_blocks = head_beat.length[13:6];
   assign length_aligned = head_beat.length[5:0] == 6'd0;
