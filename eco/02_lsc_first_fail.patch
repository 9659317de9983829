Revision 1, top: FIRST_FAIL register in the register block

diff -ruN a/rtl/lsc/lsc.sv b/rtl/lsc/lsc.sv
--- a/rtl/lsc/lsc.sv
+++ b/rtl/lsc/lsc.sv
@@ -221,10 +221,10 @@
 
   assign unused_slice_outputs = ^{rck_frame_chirps[3:1], rck_chirp_start[3:1], rck_frame_start[3:1]};
 
-  // Parseval verdicts have no reader in the top
+  // The verdict strobes have no reader, because the fault pulses mark the failing chirps
   logic unused_verdicts;
 
-  assign unused_verdicts = ^{rck_verdict, rck_verdict_chirp};
+  assign unused_verdicts = ^rck_verdict;
 
   rck u_rck0 (
     .core_clk        (core_clk),
@@ -565,6 +565,11 @@
     .clk              (cfg_clk),
     .rst_n            (cfg_reset_n),
     .rst_early_n      (cfg_reset_early_n),
+    .core_clk         (core_clk),
+    .core_rst_n       (core_reset_n),
+    .parseval_fail_a  (rck_flt_parseval_a),
+    .parseval_fail_b  (rck_flt_parseval_b),
+    .verdict_chirp    (rck_verdict_chirp),
     .s_axil_awaddr    (s_axil_awaddr),
     .s_axil_awprot    (s_axil_awprot),
     .s_axil_awvalid   (s_axil_awvalid),
diff -ruN a/rtl/lsc/lsc_regs.sv b/rtl/lsc/lsc_regs.sv
--- a/rtl/lsc/lsc_regs.sv
+++ b/rtl/lsc/lsc_regs.sv
@@ -19,6 +19,15 @@
   input  logic                  rst_n,
   input  logic                  rst_early_n,
 
+  // Slices' Parseval failures for FIRST_FAIL, on core_clk (revision 1)
+  /* verilator lint_off UNUSEDSIGNAL */
+  input  logic                  core_clk,
+  input  logic                  core_rst_n,
+  input  logic [3:0]            parseval_fail_a,
+  input  logic [3:0]            parseval_fail_b,
+  input  logic [3:0][9:0]       verdict_chirp,
+  /* verilator lint_on UNUSEDSIGNAL */
+
   // AXI4-Lite slave
   input  logic [11:0]           s_axil_awaddr,
   input  logic [2:0]            s_axil_awprot,
@@ -93,6 +102,13 @@
   localparam logic [9:0]  WORD_D_CRC_B = 10'h051;
   localparam logic [9:0]  WORD_D_CHECKED = 10'h052;
   localparam logic [9:0]  WORD_D_COLUMN = 10'h053;
+  localparam logic [9:0]  WORD_FIRST_FAIL = 10'h009;
+
+  localparam logic        FIRST_FAIL_ON = lsc_pkg::REVISION != 0;
+
+  logic [31:0] first_fail_value;
+  logic [23:0] first_fail_write;
+  logic        held_first_fail;
 
   localparam logic [4:0]  WIN_RESET = 5'(lsc_pkg::WIN_RESET);
 
@@ -163,6 +179,7 @@
       WORD_FAULT_STATUS: write_ok = 1'b1;
       WORD_FAULT_MASK: write_ok = 1'b1;
       WORD_FAULT_INJECT: write_ok = 1'b1;
+      WORD_FIRST_FAIL: write_ok = FIRST_FAIL_ON;
       default: write_ok = 1'b0;
     endcase
   end
@@ -177,6 +194,7 @@
       WORD_FAULT_STATUS: write_value = unpack_faults(fault_write_bits);
       WORD_FAULT_MASK: write_value = unpack_faults(mask_merged);
       WORD_FAULT_INJECT: write_value = unpack_faults({1'b0, inject_merged});
+      WORD_FIRST_FAIL: write_value = first_fail_write;
       default: write_value = 24'd0;
     endcase
   end
@@ -317,6 +335,10 @@
       WORD_FAULT_INJECT: read_value = {8'd0, unpack_faults(fault_inject)};
       WORD_CHIRP_INDEX: read_value = {22'd0, chirp_index};
       WORD_STATUS: read_value = {27'd0, core_in_reset, timer_running, set_ready};
+      WORD_FIRST_FAIL: begin
+        read_ok = FIRST_FAIL_ON;
+        read_value = first_fail_value;
+      end
       WORD_D_CRC_A: read_value = dck_crc_a;
       WORD_D_CRC_B: read_value = dck_crc_b;
       WORD_D_CHECKED: read_value = {16'd0, dck_checked};
@@ -338,7 +360,7 @@
 
   // A read accepted after a write's handshake but before the write is applied
   // returns the written value, as if the register had taken it at once
-  assign read_held = (write_held | write_due) & (held_word == read_word) & (held_word != WORD_FAULT_STATUS);
+  assign read_held = (write_held | write_due) & (held_word == read_word) & (held_word != WORD_FAULT_STATUS) & !held_first_fail;
 
   // Read channel
   logic       read_ready;
@@ -397,4 +419,65 @@
   assign s_axil_rvalid = read_response & rst_early_n;
   assign s_axil_rresp = read_error ? RESP_SLVERR : RESP_OKAY;
 
+  // First failing chirp (revision 1)
+  // The register sits on core_clk, because a failure pulse lasts one core
+  // cycle, and is read like the other core values. The W1C pulse lasts one
+  // cfg_clk cycle and acts only in its first core cycle, as in lsc_faults.
+  if (FIRST_FAIL_ON) begin : g_first_fail
+    logic       first_clear;
+    logic       clear_seen;
+    logic       clear_now;
+    logic [3:0] failed;
+    logic [1:0] failed_slice;
+    logic       first_valid;
+    logic [1:0] first_slice;
+    logic [9:0] first_chirp;
+
+    // W1C of bit 16
+    assign first_fail_write = {7'd0, write_bits[16], 16'd0};
+    assign held_first_fail = held_word == WORD_FIRST_FAIL;
+
+    always_ff @(posedge clk) begin
+      if (!rst_n) begin
+        first_clear <= 1'b0;
+      end else begin
+        first_clear <= write_due && held_first_fail && held_value[16];
+      end
+    end
+
+    // The pulses are registered first, off the strip, and the index is taken
+    // a cycle later from verdict_chirp, which holds until the slice's next
+    // verdict. The lowest failing slice wins.
+    assign clear_now = first_clear & ~clear_seen;
+    assign failed_slice = failed[0] ? 2'd0 : failed[1] ? 2'd1 : failed[2] ? 2'd2 : 2'd3;
+
+    always_ff @(posedge core_clk) begin
+      if (!core_rst_n) begin
+        clear_seen <= 1'b0;
+        failed <= 4'd0;
+        first_valid <= 1'b0;
+      end else begin
+        clear_seen <= first_clear;
+        failed <= parseval_fail_a | parseval_fail_b;
+        if (clear_now || !first_valid) begin
+          first_valid <= |failed;
+        end
+      end
+    end
+
+    always_ff @(posedge core_clk) begin
+      if ((clear_now || !first_valid) && |failed) begin
+        first_slice <= failed_slice;
+        first_chirp <= verdict_chirp[failed_slice];
+      end
+    end
+
+    assign first_fail_value = {15'd0, first_valid, 2'd0, first_slice & {2{first_valid}},
+                               2'd0, first_chirp & {10{first_valid}}};
+  end else begin : g_no_first_fail
+    assign first_fail_write = 24'd0;
+    assign held_first_fail = 1'b0;
+    assign first_fail_value = 32'd0;
+  end
+
 endmodule
