Revision 3, top: the ID register's stepping 0x03 from ID cells

diff -ruN a/rtl/common/lsc_pkg.sv b/rtl/common/lsc_pkg.sv
--- a/rtl/common/lsc_pkg.sv
+++ b/rtl/common/lsc_pkg.sv
@@ -11,7 +11,8 @@
   parameter int SUM_WIDTH = 2 * SQ_WIDTH + 10;
 
   // 0 is the frozen base revision, 1 adds the Parseval floor and FIRST_FAIL,
-  // and 2 gives the ID register a stepping of its own
+  // 2 gives the ID register a stepping of its own, and 3 is a new mask set
+  // whose stepping bits come from ID cells
   parameter int REVISION = 0;
 
   // Chirps whose Parseval difference is below this pass in revision 1
diff -ruN a/rtl/lsc/lsc_regs.sv b/rtl/lsc/lsc_regs.sv
--- a/rtl/lsc/lsc_regs.sv
+++ b/rtl/lsc/lsc_regs.sv
@@ -88,7 +88,30 @@
   localparam logic [1:0]  RESP_SLVERR = 2'b10;
 
   // Block code and stepping. Revisions 0 and 1 both read stepping 0x01.
-  localparam logic [31:0] ID_VALUE = lsc_pkg::REVISION >= 2 ? 32'h4C53_4300 : 32'h4C53_4301;
+  localparam logic [7:0]  ID_CELLS_STEPPING = 8'h03;
+  localparam logic [31:0] ID_VALUE = lsc_pkg::REVISION >= 3 ? {24'h4C_5343, ID_CELLS_STEPPING} :
+                                     lsc_pkg::REVISION >= 2 ? 32'h4C53_4300 : 32'h4C53_4301;
+
+  // Stepping bits
+  // From revision 3 each bit comes from a kit tie cell, with a tie cell of the
+  // other value beside it, so that a later stepping needs only a short stub on
+  // the lowest metals. The timer sees a tie output as a constant: a flipped
+  // value is timed only in the layout that makes it.
+  logic [7:0] id_stepping;
+
+  if (lsc_pkg::REVISION >= 3) begin : g_id
+    for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_bit
+      if (ID_CELLS_STEPPING[bit_index]) begin : g_one
+        (* keep *) TIEHIx1_ASAP7_75t_R u_tie (.H(id_stepping[bit_index]));
+        (* keep *) TIELOx1_ASAP7_75t_R u_other (.L());
+      end else begin : g_zero
+        (* keep *) TIELOx1_ASAP7_75t_R u_tie (.L(id_stepping[bit_index]));
+        (* keep *) TIEHIx1_ASAP7_75t_R u_other (.H());
+      end
+    end
+  end else begin : g_id_constant
+    assign id_stepping = ID_VALUE[7:0];
+  end
 
   localparam logic [9:0]  WORD_ID = 10'h000;
   localparam logic [9:0]  WORD_CHIRPS = 10'h001;
@@ -327,7 +350,7 @@
     read_ok = 1'b1;
     read_value = 32'd0;
     case (read_word)
-      WORD_ID: read_value = ID_VALUE;
+      WORD_ID: read_value = {ID_VALUE[31:8], id_stepping};
       WORD_CHIRPS: read_value = {23'd0, chirps};
       WORD_WINDOW: read_value = window_value;
       WORD_DEADLINE: read_value = {8'd0, deadline};
