Trial of revision 3, top: every stepping bit flipped in metal, stepping 0xFC.
lsc_pkg names the trial's mask set, which selects the flip.

diff -ruN a/rtl/common/lsc_pkg.sv b/rtl/common/lsc_pkg.sv
--- a/rtl/common/lsc_pkg.sv
+++ b/rtl/common/lsc_pkg.sv
@@ -15,6 +15,11 @@
   // whose stepping bits come from ID cells
   parameter int REVISION = 3;
 
+  // Mask set of revision 3: the trial, whose metal reads every stepping bit
+  // from the tie cell of the other value (lsc_regs). Revision 3's own RTL
+  // declares no mask set.
+  parameter int MASK_SET = 1;
+
   // Chirps whose Parseval difference is below this pass in revision 1
   parameter logic [23:0] PARSEVAL_FLOOR = 24'h00_1000;
   /* verilator lint_on UNUSEDPARAM */
diff -ruN a/rtl/lsc/lsc_regs.sv b/rtl/lsc/lsc_regs.sv
--- a/rtl/lsc/lsc_regs.sv
+++ b/rtl/lsc/lsc_regs.sv
@@ -89,7 +89,10 @@
 
   // Block code and stepping. Revisions 0 and 1 both read stepping 0x01.
   localparam logic [7:0]  ID_CELLS_STEPPING = 8'h03;
-  localparam logic [31:0] ID_VALUE = lsc_pkg::REVISION >= 3 ? {24'h4C_5343, ID_CELLS_STEPPING} :
+  // Trial mask set: each bit set here reads the tie cell of the other value
+  localparam logic [7:0]  ID_CELLS_FLIP = lsc_pkg::MASK_SET == 1 ? 8'hFF : 8'h00;
+  localparam logic [31:0] ID_VALUE = lsc_pkg::REVISION >= 3 ?
+                                     {24'h4C_5343, ID_CELLS_STEPPING ^ ID_CELLS_FLIP} :
                                      lsc_pkg::REVISION >= 2 ? 32'h4C53_4300 : 32'h4C53_4301;
 
   // Stepping bits
@@ -101,13 +104,16 @@
 
   if (lsc_pkg::REVISION >= 3) begin : g_id
     for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_bit
+      logic tie_value;
+      logic other_value;
       if (ID_CELLS_STEPPING[bit_index]) begin : g_one
-        (* keep *) TIEHIx1_ASAP7_75t_R u_tie (.H(id_stepping[bit_index]));
-        (* keep *) TIELOx1_ASAP7_75t_R u_other (.L());
+        (* keep *) TIEHIx1_ASAP7_75t_R u_tie (.H(tie_value));
+        (* keep *) TIELOx1_ASAP7_75t_R u_other (.L(other_value));
       end else begin : g_zero
-        (* keep *) TIELOx1_ASAP7_75t_R u_tie (.L(id_stepping[bit_index]));
-        (* keep *) TIEHIx1_ASAP7_75t_R u_other (.H());
+        (* keep *) TIELOx1_ASAP7_75t_R u_tie (.L(tie_value));
+        (* keep *) TIEHIx1_ASAP7_75t_R u_other (.H(other_value));
       end
+      assign id_stepping[bit_index] = ID_CELLS_FLIP[bit_index] ? other_value : tie_value;
     end
   end else begin : g_id_constant
     assign id_stepping = ID_VALUE[7:0];
