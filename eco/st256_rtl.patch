--- /dev/null
+++ b/rtl/rsb_sram_256x256.sv
@@ -0,0 +1,94 @@
+// Single-port 256x256 SRAM with its clock gate, read register and BIST port.
+// The BIST command is registered here first, then muxed onto the macro pins when its mode bit is set.
+// A BIST read issued in cycle c is compared by the check and expect_bit issued in cycle c + 2, and
+// bist_error gives the result in cycle c + 4.
+module rsb_sram_256x256
+  import rsb_pkg::*;
+(
+  input  logic clk,
+  input  logic test_enable,
+
+  input  logic ce,
+  input  logic we,
+  input  logic [7:0] addr,
+  input  logic [255:0] wdata,
+  output logic [255:0] rdata,
+
+  input  bist_cmd_t bist_cmd,
+  output logic bist_error
+);
+
+  logic bist_mode;
+  logic bist_ce;
+  logic bist_we;
+  logic [7:0] bist_addr;
+  logic bist_write_bit;
+  logic bist_check;
+  logic bist_expect;
+  logic macro_ce;
+  logic macro_we;
+  logic [7:0] macro_addr;
+  logic [255:0] macro_wdata;
+  logic [255:0] macro_rdata;
+  logic macro_clk;
+  logic read_taken;
+  logic mismatch;
+
+  // BIST command register
+  always_ff @(posedge clk) begin
+    bist_mode <= bist_cmd.mode;
+  end
+
+  always_ff @(posedge clk) begin
+    if (bist_cmd.mode) begin
+      bist_ce <= bist_cmd.ce;
+      bist_we <= bist_cmd.we;
+      bist_addr <= bist_cmd.addr;
+      bist_write_bit <= bist_cmd.write_bit;
+      bist_check <= bist_cmd.check;
+      bist_expect <= bist_cmd.expect_bit;
+    end
+  end
+
+  // Macro pins
+  assign macro_ce = bist_mode ? bist_ce : ce;
+  assign macro_we = bist_mode ? bist_we : we;
+  assign macro_addr = bist_mode ? bist_addr : addr;
+  assign macro_wdata = bist_mode ? {256{bist_write_bit}} : wdata;
+
+  rsb_clock_gate u_macro_gate (
+    .clk(clk),
+    .enable(macro_ce),
+    .test_enable(test_enable),
+    .gated_clk(macro_clk)
+  );
+
+  fakeram7_256x256 u_macro (
+    .clk(macro_clk),
+    .ce_in(macro_ce),
+    .we_in(macro_we),
+    .addr_in(macro_addr),
+    .wd_in(macro_wdata),
+    .rd_out(macro_rdata)
+  );
+
+  // Read register
+  always_ff @(posedge clk) begin
+    read_taken <= macro_ce & ~macro_we;
+  end
+
+  always_ff @(posedge clk) begin
+    if (read_taken) begin
+      rdata <= macro_rdata;
+    end
+  end
+
+  // BIST compare
+  // The expected bit picks between the two reductions, so it drives no wide fanout
+  assign mismatch = bist_expect ? ~(&rdata) : (|rdata);
+
+  always_ff @(posedge clk) begin
+    bist_error <= bist_mode & bist_check & mismatch;
+  end
+
+endmodule
--- a/rtl/rsb_staging.sv
+++ b/rtl/rsb_staging.sv
@@ -1,8 +1,10 @@
-// Payload staging memory. Even beat addresses live in bank 0 (u_st0 to u_st3) and odd ones in bank 1
-// (u_st4 to u_st7), each macro holding 16 bytes of the beat at row addr[8:1]. The splitter's write
-// always goes to its bank in its cycle, and a read to the other bank is granted beside it. Read
-// data is taken from the wrapper registers two cycles after the access, muxed by bank and
-// registered once more.
+// Payload staging memory. Even beat addresses live in bank 0 (u_st0 and u_st2) and odd ones in bank 1
+// (u_st4 and u_st6), each 256x256 macro holding 32 bytes of the beat at row addr[8:1]: u_st0 and u_st4
+// bytes 0 to 31, u_st2 and u_st6 bytes 32 to 63. Each macro takes the name and BIST number of the
+// lower of the two 256x128 macros whose bits it holds, so BIST numbers 1, 3, 5 and 7 are never
+// reported. The splitter's write always goes to its bank in its cycle, and a read to the other bank
+// is granted beside it. Read data is taken from the wrapper registers two cycles after the access,
+// muxed by bank and registered once more.
 module rsb_staging
   import rsb_pkg::*;
 (
@@ -53,103 +55,61 @@
   end
 
   // Staging memories
-  logic [127:0] memory_data [8];
+  logic [255:0] memory_data [4];
 
-  rsb_sram_256x128 u_st0 (
+  rsb_sram_256x256 u_st0 (
     .clk(clk),
     .test_enable(test_enable),
     .ce(bank_enable[0]),
     .we(write_bank[0]),
     .addr(bank_row[0]),
-    .wdata(write_data[127:0]),
+    .wdata(write_data[255:0]),
     .rdata(memory_data[0]),
     .bist_cmd(bist_cmd),
     .bist_error(bist_error[0])
   );
 
-  rsb_sram_256x128 u_st1 (
+  rsb_sram_256x256 u_st2 (
     .clk(clk),
     .test_enable(test_enable),
     .ce(bank_enable[0]),
     .we(write_bank[0]),
     .addr(bank_row[0]),
-    .wdata(write_data[255:128]),
+    .wdata(write_data[511:256]),
     .rdata(memory_data[1]),
     .bist_cmd(bist_cmd),
-    .bist_error(bist_error[1])
-  );
-
-  rsb_sram_256x128 u_st2 (
-    .clk(clk),
-    .test_enable(test_enable),
-    .ce(bank_enable[0]),
-    .we(write_bank[0]),
-    .addr(bank_row[0]),
-    .wdata(write_data[383:256]),
-    .rdata(memory_data[2]),
-    .bist_cmd(bist_cmd),
     .bist_error(bist_error[2])
   );
 
-  rsb_sram_256x128 u_st3 (
-    .clk(clk),
-    .test_enable(test_enable),
-    .ce(bank_enable[0]),
-    .we(write_bank[0]),
-    .addr(bank_row[0]),
-    .wdata(write_data[511:384]),
-    .rdata(memory_data[3]),
-    .bist_cmd(bist_cmd),
-    .bist_error(bist_error[3])
-  );
-
-  rsb_sram_256x128 u_st4 (
+  rsb_sram_256x256 u_st4 (
     .clk(clk),
     .test_enable(test_enable),
     .ce(bank_enable[1]),
     .we(write_bank[1]),
     .addr(bank_row[1]),
-    .wdata(write_data[127:0]),
-    .rdata(memory_data[4]),
+    .wdata(write_data[255:0]),
+    .rdata(memory_data[2]),
     .bist_cmd(bist_cmd),
     .bist_error(bist_error[4])
   );
 
-  rsb_sram_256x128 u_st5 (
-    .clk(clk),
-    .test_enable(test_enable),
-    .ce(bank_enable[1]),
-    .we(write_bank[1]),
-    .addr(bank_row[1]),
-    .wdata(write_data[255:128]),
-    .rdata(memory_data[5]),
-    .bist_cmd(bist_cmd),
-    .bist_error(bist_error[5])
-  );
-
-  rsb_sram_256x128 u_st6 (
+  rsb_sram_256x256 u_st6 (
     .clk(clk),
     .test_enable(test_enable),
     .ce(bank_enable[1]),
     .we(write_bank[1]),
     .addr(bank_row[1]),
-    .wdata(write_data[383:256]),
-    .rdata(memory_data[6]),
+    .wdata(write_data[511:256]),
+    .rdata(memory_data[3]),
     .bist_cmd(bist_cmd),
     .bist_error(bist_error[6])
   );
 
-  rsb_sram_256x128 u_st7 (
-    .clk(clk),
-    .test_enable(test_enable),
-    .ce(bank_enable[1]),
-    .we(write_bank[1]),
-    .addr(bank_row[1]),
-    .wdata(write_data[511:384]),
-    .rdata(memory_data[7]),
-    .bist_cmd(bist_cmd),
-    .bist_error(bist_error[7])
-  );
+  // No macro answers to the numbers of the upper 256x128 macros of the released organization
+  assign bist_error[1] = 1'b0;
+  assign bist_error[3] = 1'b0;
+  assign bist_error[5] = 1'b0;
+  assign bist_error[7] = 1'b0;
 
   // Read pipeline
   logic read_valid_1;
@@ -158,8 +118,8 @@
   logic read_bank_2;
   logic [511:0] bank_data [2];
 
-  assign bank_data[0] = {memory_data[3], memory_data[2], memory_data[1], memory_data[0]};
-  assign bank_data[1] = {memory_data[7], memory_data[6], memory_data[5], memory_data[4]};
+  assign bank_data[0] = {memory_data[1], memory_data[0]};
+  assign bank_data[1] = {memory_data[3], memory_data[2]};
 
   always_ff @(posedge clk) begin
     if (read_accept) begin
