Compact derivative's bench: a run may carry a second test (+then=NAME) after the first test's
end-of-run checks. Both resets are applied as at the run's start, the reference model takes its
core reset, and the neighbours, the bench's settings and the random stream start again as in a run
of the second test alone; the watchdog counts from the second test's start. BENCH PASS is printed
only after the second test's own end-of-run checks.

The design description allows twelve runs and the released bench takes all twelve, so the idle run
carries queue_enable (+test=idle +then=queue_enable). Idle is the shortest run (5 us of simulated
time, against 7 to 205 us for the others), it ends with no traffic and no register changed, and
its figures (idle_start_ns, idle_end_ns) are printed before the second test begins. The bench's
total time grows by the queue_enable test alone, whichever run carries it.

--- a/tb/rsb_tb.sv
+++ b/tb/rsb_tb.sv
@@ -196,13 +196,17 @@
            longint'(pushes_done) + longint'(model.segment_count);
   endfunction
 
+  // A second test in the same run counts its time from its own start
+  realtime watchdog_from_ns;
+
   initial begin
     watchdog_ns = 200_000.0;
+    watchdog_from_ns = 0.0;
     #1;
-    while ($realtime < watchdog_ns) begin
+    while ($realtime < watchdog_from_ns + watchdog_ns) begin
       #1000;
     end
-    fail($sformatf("watchdog: run still going after %0.0f ns", watchdog_ns));
+    fail($sformatf("watchdog: test still going after %0.0f ns", watchdog_ns));
   end
 
   always @(posedge clk_core) begin
@@ -1943,16 +1947,80 @@
     queue_random(20, NUM_QUEUES, 1, 2000);
   endtask
 
-  // Run selection
+  // Run selection. A run may carry a second test after the first one's end-of-run checks
+  // (+then=NAME), since the design description allows twelve runs and the released bench takes them.
+  function automatic rsb_random test_random(string test, int seed);
+    rsb_random generator;
+    generator = new(64'(seed) * 64'h1000_0000_01b3 + 64'(test.len()) + 64'(test.getc(0)));
+    return generator;
+  endfunction
+
+  task automatic run_test(string test);
+    case (test)
+      "workload": run_workload();
+      "doorbell": run_doorbell();
+      "idle": run_idle();
+      "quarter": run_quarter();
+      "resets": run_resets();
+      "errors": run_errors();
+      "ring": run_ring();
+      "drain": run_drain();
+      "bist": run_bist();
+      "order": run_order();
+      "write_data_first": run_write_data_first();
+      "stress": run_stress();
+      "queue_enable": run_queue_enable();
+      default: fail($sformatf("no run named %s", test));
+    endcase
+  endtask
+
+  // Both resets and the bench's state as at the start of a run, so that the second test sees the
+  // block, the model and the neighbours as it would in a run of its own, with its own random stream
+  task automatic restart(string test, int seed);
+    @(posedge clk_core);
+    #0.1;
+    rst_core_n = 0;
+    rst_ring_n = 0;
+    core_in_reset = 1;
+    ring_in_reset = 1;
+    ring_queue.delete();
+    void'(ring_first_access(0));
+    model.core_reset();
+    random = test_random(test, seed);
+    defaults();
+    neighbours_reset();
+    auto_queues = '0;
+    first_core_packet = 0;
+    first_core_read = 0;
+    first_core_credit = 0;
+    ports_locked = 0;
+    core_clock_stopped = 0;
+    rsb_memory_fault_pkg::stuck_instance = "";
+    test_mode = 0;
+    $display("then %s, seed %0d, at %0.0f ns", test, seed, $realtime);
+
+    #120;
+    rst_core_n = 1;
+    rst_ring_n = 1;
+    core_in_reset = 0;
+    ring_in_reset = 0;
+    watchdog_from_ns = $realtime;
+    watchdog_ns = 200_000.0;
+    ring_cycles(2);
+  endtask
+
   initial begin
     string test;
+    string then_test;
     int seed;
     test = "workload";
+    then_test = "";
     seed = 1;
     void'($value$plusargs("test=%s", test));
+    void'($value$plusargs("then=%s", then_test));
     void'($value$plusargs("seed=%d", seed));
     trace = $test$plusargs("trace");
-    random = new(64'(seed) * 64'h1000_0000_01b3 + 64'(test.len()) + 64'(test.getc(0)));
+    random = test_random(test, seed);
     model = new();
     clear_counts();
     defaults();
@@ -1979,25 +2047,20 @@
     if (test != "errors") begin
       auto_queues = '1;
     end
-    case (test)
-      "workload": run_workload();
-      "doorbell": run_doorbell();
-      "idle": run_idle();
-      "quarter": run_quarter();
-      "resets": run_resets();
-      "errors": run_errors();
-      "ring": run_ring();
-      "drain": run_drain();
-      "bist": run_bist();
-      "order": run_order();
-      "write_data_first": run_write_data_first();
-      "stress": run_stress();
-      "queue_enable": run_queue_enable();
-      default: fail($sformatf("no run named %s", test));
-    endcase
-
+    run_test(test);
     wait_quiet("end of run");
     check_counters("end of run");
+
+    if (then_test != "") begin
+      restart(then_test, seed);
+      if (then_test != "errors") begin
+        auto_queues = '1;
+      end
+      run_test(then_test);
+      wait_quiet($sformatf("end of %s", then_test));
+      check_counters($sformatf("end of %s", then_test));
+    end
+
     $display("checked %0d packets, %0d bursts, %0d header beats, %0d doorbell and %0d completion latencies",
              packets_sent, bursts_written, header_beats_checked, model.latency_checks_doorbell,
              model.latency_checks_completion);
