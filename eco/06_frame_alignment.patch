Revision 4: one chirp count per range frame for all four slices, a frame that not every slice saw after a core reset skipped by all, the Doppler window taken once per group, and an overflow forgotten at the realignment

diff -ruN a/rtl/dck/dck_energy.sv b/rtl/dck/dck_energy.sv
--- a/rtl/dck/dck_energy.sv	2026-12-28 00:25:43.661774742 +0000
+++ b/rtl/dck/dck_energy.sv	2026-12-28 00:25:52.549332227 +0000
@@ -99,7 +99,9 @@
   // N * E_rng and the two limits
   // The answer comes many cycles before the group's verdict, so the limits
   // take five short stages. The shift is split by the window's upper and lower
-  // bits to keep the select fan-out off the longest path.
+  // bits to keep the select fan-out off the longest path. Both parts are taken
+  // from the window in the same cycle, because a write between the two stages
+  // would otherwise judge the group with a mix of the old and the new value.
   logic [4:0]               limit_step;
   logic [63:0]              range_energy;
   logic [PART_WIDTH-1:0]    part0;
@@ -108,6 +110,7 @@
   logic [PRODUCT_WIDTH-1:0] product;
   logic [PRODUCT_WIDTH-1:0] coarse;
   logic [PRODUCT_WIDTH-1:0] bound;
+  logic [2:0]               fine_shift;
   logic [LIMIT_WIDTH-1:0]   upper;
   logic [PRODUCT_WIDTH-1:0] lower;
   logic                     limits_valid;
@@ -139,9 +142,10 @@
     end
     if (limit_step[2]) begin
       coarse <= product >> {window[4:3], 3'd0};
+      fine_shift <= window[2:0];
     end
     if (limit_step[3]) begin
-      bound <= coarse >> window[2:0];
+      bound <= coarse >> fine_shift;
     end
     if (limit_step[4]) begin
       upper <= {1'b0, product} + {1'b0, bound};
diff -ruN a/rtl/lsc/lsc.sv b/rtl/lsc/lsc.sv
--- a/rtl/lsc/lsc.sv	2026-12-28 00:25:43.662438525 +0000
+++ b/rtl/lsc/lsc.sv	2026-12-28 00:25:58.158332872 +0000
@@ -216,10 +216,10 @@
   logic [63:0]      log_data;
   logic [31:0]      dck_stat_data;
 
-  // Slices 1 to 3 drive neither the chirp counter nor DCK's chirp count
+  // Slices 1 to 3 drive neither the chirp index nor DCK's chirp count
   logic unused_slice_outputs;
 
-  assign unused_slice_outputs = ^{rck_frame_chirps[3:1], rck_chirp_start[3:1], rck_frame_start[3:1]};
+  assign unused_slice_outputs = ^{rck_frame_chirps[3:1], rck_chirp_start[3:1]};
 
   // The verdict strobes have no reader, because the fault pulses mark the failing chirps
   logic unused_verdicts;
@@ -516,7 +516,7 @@
   lsc_chirp_count u_chirp_count (
     .clk         (core_clk),
     .rst_n       (core_reset_n),
-    .frame_start (rck_frame_start[0]),
+    .frame_start (rck_frame_start),
     .chirp_start (rck_chirp_start[0]),
     .chirps      (chirps),
     .chirp_index (chirp_index),
diff -ruN a/rtl/lsc/lsc_chirp_count.sv b/rtl/lsc/lsc_chirp_count.sv
--- a/rtl/lsc/lsc_chirp_count.sv	2026-12-28 00:25:43.662065747 +0000
+++ b/rtl/lsc/lsc_chirp_count.sv	2026-12-28 00:25:58.166445685 +0000
@@ -1,8 +1,14 @@
-// Chirp index and the slices' chirp count, both from slice 0's copy A input side
+// Chirp index from slice 0's copy A input side, and the chirp count of all four
+// slices. The four input sofs of one range frame come within a chirp of each
+// other, so the first of them opens a window of 1,024 cycles that takes the
+// others as the same frame, and the count loads CHIRPS once, at that first sof.
+// Until a frame has shown all four sofs in its window after a reset, a frame
+// that misses one gets a count of 0, which ends it in every slice that took it:
+// a slice that was still in reset at its own sof would fill the other set.
 module lsc_chirp_count (
   input  logic       clk,
   input  logic       rst_n,
-  input  logic       frame_start,
+  input  logic [3:0] frame_start,
   input  logic       chirp_start,
   input  logic [8:0] chirps,
   output logic [9:0] chirp_index,
@@ -12,18 +18,45 @@
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       chirp_index <= 10'd0;
-    end else if (frame_start) begin
+    end else if (frame_start[0]) begin
       chirp_index <= 10'd0;
     end else if (chirp_start) begin
       chirp_index <= chirp_index + 10'd1;
     end
   end
 
-  // The count also follows CHIRPS during reset, so that a slice whose first
-  // cube write comes before slice 0's first frame start gets the current value
+  // Frame window
+  logic       open;
+  logic       aligned;
+  logic [3:0] seen;
+  logic [9:0] elapsed;
+
   always_ff @(posedge clk) begin
-    if (!rst_n || frame_start) begin
-      chirp_count <= chirps;
+    if (!rst_n) begin
+      open <= 1'b0;
+      aligned <= 1'b0;
+      seen <= 4'd0;
+      elapsed <= 10'd0;
+      chirp_count <= 9'd0;
+    end else if (!open) begin
+      if (|frame_start) begin
+        open <= 1'b1;
+        seen <= frame_start;
+        elapsed <= 10'd0;
+        chirp_count <= chirps;
+      end
+    end else begin
+      seen <= seen | frame_start;
+      elapsed <= elapsed + 10'd1;
+      if (&(seen | frame_start)) begin
+        open <= 1'b0;
+        aligned <= 1'b1;
+      end else if (&elapsed) begin
+        open <= 1'b0;
+        if (!aligned) begin
+          chirp_count <= 9'd0;
+        end
+      end
     end
   end
 
diff -ruN a/rtl/lsc/lsc_regs.sv b/rtl/lsc/lsc_regs.sv
--- a/rtl/lsc/lsc_regs.sv	2026-12-28 00:25:43.662372141 +0000
+++ b/rtl/lsc/lsc_regs.sv	2026-12-28 00:25:52.553080847 +0000
@@ -88,7 +88,7 @@
   localparam logic [1:0]  RESP_SLVERR = 2'b10;
 
   // Block code and stepping. Revisions 0 and 1 both read stepping 0x01.
-  localparam logic [7:0]  ID_CELLS_STEPPING = 8'h03;
+  localparam logic [7:0]  ID_CELLS_STEPPING = lsc_pkg::REVISION >= 4 ? 8'h04 : 8'h03;
   localparam logic [31:0] ID_VALUE = lsc_pkg::REVISION >= 3 ? {24'h4C_5343, ID_CELLS_STEPPING} :
                                      lsc_pkg::REVISION >= 2 ? 32'h4C53_4300 : 32'h4C53_4301;
 
diff -ruN a/rtl/rck/rck_frame.sv b/rtl/rck/rck_frame.sv
--- a/rtl/rck/rck_frame.sv	2026-12-28 00:25:43.663075809 +0000
+++ b/rtl/rck/rck_frame.sv	2026-12-28 00:37:42.070556458 +0000
@@ -3,6 +3,8 @@
 // closes with the last beat of that many chirps of 512 beats. Each accepted
 // beat becomes a bank command one cycle later, and the set flips at the
 // frame's last beat so that a frame that follows at once writes the other set.
+// While cfg_chirps is 0 every beat is ignored and an open frame ends without
+// a swap: the top sends 0 for a frame that not every slice saw from its start.
 module rck_frame (
   input  logic       clk,
   input  logic       rst_n,
@@ -35,13 +37,17 @@
   logic       chirp_start;
   logic       chirp_end;
   logic       frame_end;
+  logic       skip;
+  logic       running;
   logic [8:0] chirp;
   logic [8:0] index;
 
   // Beat decode
-  assign frame_first = beat_valid & beat_sof;
-  assign chirp_start = beat_valid & (beat_sof | (beat_soc & active));
-  assign accept = chirp_start | (beat_valid & active & in_chirp);
+  assign skip = cfg_chirps == 9'd0;
+  assign running = active & ~skip;
+  assign frame_first = beat_valid & beat_sof & ~skip;
+  assign chirp_start = frame_first | (beat_valid & beat_soc & running);
+  assign accept = chirp_start | (beat_valid & running & in_chirp);
   assign index = chirp_start ? 9'd0 : beat_count;
   assign chirp = frame_first ? 9'd0 : chirp_count;
   assign chirp_end = accept & (index == 9'd511);
@@ -61,7 +67,7 @@
       if (frame_first) begin
         active <= 1'b1;
         chirps <= cfg_chirps;
-      end else if (frame_end) begin
+      end else if (frame_end | skip) begin
         active <= 1'b0;
       end
       if (chirp_start) begin
diff -ruN a/rtl/rck/rck_parseval_acc.sv b/rtl/rck/rck_parseval_acc.sv
--- a/rtl/rck/rck_parseval_acc.sv	2026-12-28 00:25:43.663184553 +0000
+++ b/rtl/rck/rck_parseval_acc.sv	2026-12-28 00:37:42.069334760 +0000
@@ -152,6 +152,8 @@
 
   // Fill level
   // A push into a full queue shifts the oldest entry out, and the level stays.
+  // The loss fails the frame's next verdict. An output sof forgets it, since
+  // the realignment that follows restores the pairing.
   assign grow = push & ~remove;
   assign shrink = remove & ~push;
 
@@ -165,7 +167,9 @@
       end else if (shrink) begin
         level <= level >> 1;
       end
-      if (grow & level[DEPTH-1]) begin
+      if (restart) begin
+        dropped <= 1'b0;
+      end else if (grow & level[DEPTH-1]) begin
         dropped <= 1'b1;
       end else if (take) begin
         dropped <= 1'b0;
