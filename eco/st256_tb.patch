--- a/tb/rsb_tb.sv
+++ b/tb/rsb_tb.sv
@@ -1385,12 +1385,14 @@
     rsb_memory_fault_pkg::stuck_instance = "";
     reset_core(0);
 
-    rsb_memory_fault_pkg::stuck_instance = "u_st5";
+    // The staging store of four 256x256 macros: bank 1's u_st4 holds the bytes of the released
+    // organization's u_st4 and u_st5, and answers as memory 4
+    rsb_memory_fault_pkg::stuck_instance = "u_st4";
     rsb_memory_fault_pkg::stuck_address = 230;
-    rsb_memory_fault_pkg::stuck_bit = 99;
+    rsb_memory_fault_pkg::stuck_bit = 227;
     rsb_memory_fault_pkg::stuck_value = 1'b0;
     drain("drain before BIST with a stuck staging bit");
-    bist(0, 5, 230);
+    bist(0, 4, 230);
     rsb_memory_fault_pkg::stuck_instance = "";
     reset_core(0);
     ring_cycles(4);
