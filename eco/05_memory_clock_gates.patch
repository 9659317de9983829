Revision 3: a clock gate on every memory clock pin, enabled by its port's enable

diff -ruN a/rtl/common/lsc_ram256x64.sv b/rtl/common/lsc_ram256x64.sv
--- a/rtl/common/lsc_ram256x64.sv
+++ b/rtl/common/lsc_ram256x64.sv
@@ -1,6 +1,11 @@
-// 256x64 single-port SRAM
+// 256x64 single-port SRAM.
+// Its clock pin has a clock gate enabled by the chip select: the macro
+// ignores an edge with the chip select low and its read data holds, so the
+// gate changes no function and stops the pin's clock power while the RAM is
+// idle. The test enable opens the gate in scan shift.
 module lsc_ram256x64 (
   input  logic        clk,
+  input  logic        test_en,
   input  logic        en,
   input  logic        we,
   input  logic [7:0]  addr,
@@ -8,8 +13,17 @@
   output logic [63:0] rdata
 );
 
-  fakeram_256x64 u_macro (
+  logic gclk;
+
+  lsc_icg u_gate (
     .clk     (clk),
+    .en      (en),
+    .test_en (test_en),
+    .gclk    (gclk)
+  );
+
+  fakeram_256x64 u_macro (
+    .clk     (gclk),
     .ce_in   (en),
     .we_in   (we),
     .addr_in (addr),
diff -ruN a/rtl/common/lsc_rf128x64.sv b/rtl/common/lsc_rf128x64.sv
--- a/rtl/common/lsc_rf128x64.sv
+++ b/rtl/common/lsc_rf128x64.sv
@@ -1,6 +1,11 @@
-// 128x64 register file, one read and one write port on one clock
+// 128x64 register file, one read and one write port on one clock.
+// Each clock pin has its own clock gate, enabled by its port's enable: the
+// macro ignores an edge with that enable low and its read data holds, so the
+// gates change no function and stop the pins' clock power while a port is
+// idle. The test enable opens both gates in scan shift.
 module lsc_rf128x64 (
   input  logic        clk,
+  input  logic        test_en,
   input  logic        ren,
   input  logic [6:0]  raddr,
   output logic [63:0] rdata,
@@ -9,9 +14,26 @@
   input  logic [63:0] wdata
 );
 
+  logic rclk;
+  logic wclk;
+
+  lsc_icg u_gate_read (
+    .clk     (clk),
+    .en      (ren),
+    .test_en (test_en),
+    .gclk    (rclk)
+  );
+
+  lsc_icg u_gate_write (
+    .clk     (clk),
+    .en      (wen),
+    .test_en (test_en),
+    .gclk    (wclk)
+  );
+
   fakeregfile_128x64 u_macro (
-    .rclk      (clk),
-    .wclk      (clk),
+    .rclk      (rclk),
+    .wclk      (wclk),
     .raddr_in  (raddr),
     .ren_in    (ren),
     .rdata_out (rdata),
diff -ruN a/rtl/dck/dck.sv b/rtl/dck/dck.sv
--- a/rtl/dck/dck.sv
+++ b/rtl/dck/dck.sv
@@ -232,6 +232,7 @@
   dck_log u_signature (
     .clk         (core_clk),
     .rst_n       (rst_q_n),
+    .scan_en     (scan_en),
     .data        (aligned_a_in.data),
     .beat        (in_beat),
     .frame_last  (in_frame_last),
diff -ruN a/rtl/dck/dck_log.sv b/rtl/dck/dck_log.sv
--- a/rtl/dck/dck_log.sv
+++ b/rtl/dck/dck_log.sv
@@ -6,6 +6,7 @@
 module dck_log (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        scan_en,
 
   // Cube reads, copy A
   input  logic [63:0] data,
@@ -192,21 +193,23 @@
 
   // Macros
   lsc_ram256x64 u_log0 (
-    .clk   (clk),
-    .en    (reading[0] | writing[0]),
-    .we    (writing[0]),
-    .addr  (writing[0] ? write_addr : read_addr),
-    .wdata (write_data),
-    .rdata (read_data[0])
+    .clk     (clk),
+    .test_en (scan_en),
+    .en      (reading[0] | writing[0]),
+    .we      (writing[0]),
+    .addr    (writing[0] ? write_addr : read_addr),
+    .wdata   (write_data),
+    .rdata   (read_data[0])
   );
 
   lsc_ram256x64 u_log1 (
-    .clk   (clk),
-    .en    (reading[1] | writing[1] | log_read),
-    .we    (writing[1]),
-    .addr  (writing[1] ? write_addr : (reading[1] ? read_addr : {done_parity, 1'b0, log_word})),
-    .wdata (write_data),
-    .rdata (read_data[1])
+    .clk     (clk),
+    .test_en (scan_en),
+    .en      (reading[1] | writing[1] | log_read),
+    .we      (writing[1]),
+    .addr    (writing[1] ? write_addr : (reading[1] ? read_addr : {done_parity, 1'b0, log_word})),
+    .wdata   (write_data),
+    .rdata   (read_data[1])
   );
 
 endmodule
diff -ruN a/rtl/rck/rck_energy.sv b/rtl/rck/rck_energy.sv
--- a/rtl/rck/rck_energy.sv
+++ b/rtl/rck/rck_energy.sv
@@ -79,43 +79,47 @@
 
   // Banks
   lsc_rf128x64 u_bank_even0 (
-    .clk   (clk),
-    .ren   (bank_read[0]),
-    .raddr (bank_read_address[0]),
-    .rdata (data_even[0]),
-    .wen   (write_valid & ~write_set),
-    .waddr (write_address),
-    .wdata (64'(write_even))
+    .clk     (clk),
+    .test_en (scan_en),
+    .ren     (bank_read[0]),
+    .raddr   (bank_read_address[0]),
+    .rdata   (data_even[0]),
+    .wen     (write_valid & ~write_set),
+    .waddr   (write_address),
+    .wdata   (64'(write_even))
   );
 
   lsc_rf128x64 u_bank_odd0 (
-    .clk   (clk),
-    .ren   (bank_read[0]),
-    .raddr (bank_read_address[0]),
-    .rdata (data_odd[0]),
-    .wen   (write_valid & ~write_set),
-    .waddr (write_address),
-    .wdata (64'(write_odd))
+    .clk     (clk),
+    .test_en (scan_en),
+    .ren     (bank_read[0]),
+    .raddr   (bank_read_address[0]),
+    .rdata   (data_odd[0]),
+    .wen     (write_valid & ~write_set),
+    .waddr   (write_address),
+    .wdata   (64'(write_odd))
   );
 
   lsc_rf128x64 u_bank_even1 (
-    .clk   (clk),
-    .ren   (bank_read[1]),
-    .raddr (bank_read_address[1]),
-    .rdata (data_even[1]),
-    .wen   (write_valid & write_set),
-    .waddr (write_address),
-    .wdata (64'(write_even))
+    .clk     (clk),
+    .test_en (scan_en),
+    .ren     (bank_read[1]),
+    .raddr   (bank_read_address[1]),
+    .rdata   (data_even[1]),
+    .wen     (write_valid & write_set),
+    .waddr   (write_address),
+    .wdata   (64'(write_even))
   );
 
   lsc_rf128x64 u_bank_odd1 (
-    .clk   (clk),
-    .ren   (bank_read[1]),
-    .raddr (bank_read_address[1]),
-    .rdata (data_odd[1]),
-    .wen   (write_valid & write_set),
-    .waddr (write_address),
-    .wdata (64'(write_odd))
+    .clk     (clk),
+    .test_en (scan_en),
+    .ren     (bank_read[1]),
+    .raddr   (bank_read_address[1]),
+    .rdata   (data_odd[1]),
+    .wen     (write_valid & write_set),
+    .waddr   (write_address),
+    .wdata   (64'(write_odd))
   );
 
   // Pipeline control
