--- a/tb/rsb_tb.sv
+++ b/tb/rsb_tb.sv
@@ -1385,12 +1385,42 @@
     rsb_memory_fault_pkg::stuck_instance = "";
     reset_core(0);
 
-    rsb_memory_fault_pkg::stuck_instance = "u_st5";
+    // The staging store of four 256x256 macros: each answers to the number of the lower 256x128
+    // whose bits it holds (0, 2, 4, 6), both halves of a macro and both stuck values. u_st4 holds
+    // the bytes of the released organization's u_st4 and u_st5.
+    rsb_memory_fault_pkg::stuck_instance = "u_st4";
     rsb_memory_fault_pkg::stuck_address = 230;
-    rsb_memory_fault_pkg::stuck_bit = 99;
+    rsb_memory_fault_pkg::stuck_bit = 227;
     rsb_memory_fault_pkg::stuck_value = 1'b0;
     drain("drain before BIST with a stuck staging bit");
-    bist(0, 5, 230);
+    bist(0, 4, 230);
+    rsb_memory_fault_pkg::stuck_instance = "";
+    reset_core(0);
+
+    rsb_memory_fault_pkg::stuck_instance = "u_st0";
+    rsb_memory_fault_pkg::stuck_address = 17;
+    rsb_memory_fault_pkg::stuck_bit = 100;
+    rsb_memory_fault_pkg::stuck_value = 1'b1;
+    drain("drain before BIST with a stuck bit in u_st0");
+    bist(0, 0, 17);
+    rsb_memory_fault_pkg::stuck_instance = "";
+    reset_core(0);
+
+    rsb_memory_fault_pkg::stuck_instance = "u_st2";
+    rsb_memory_fault_pkg::stuck_address = 201;
+    rsb_memory_fault_pkg::stuck_bit = 130;
+    rsb_memory_fault_pkg::stuck_value = 1'b0;
+    drain("drain before BIST with a stuck bit in u_st2");
+    bist(0, 2, 201);
+    rsb_memory_fault_pkg::stuck_instance = "";
+    reset_core(0);
+
+    rsb_memory_fault_pkg::stuck_instance = "u_st6";
+    rsb_memory_fault_pkg::stuck_address = 99;
+    rsb_memory_fault_pkg::stuck_bit = 250;
+    rsb_memory_fault_pkg::stuck_value = 1'b1;
+    drain("drain before BIST with a stuck bit in u_st6");
+    bist(0, 6, 99);
     rsb_memory_fault_pkg::stuck_instance = "";
     reset_core(0);
     ring_cycles(4);
