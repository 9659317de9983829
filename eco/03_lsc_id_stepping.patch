Revision 2, top: the ID register reads stepping 0x00

diff -ruN a/rtl/common/lsc_pkg.sv b/rtl/common/lsc_pkg.sv
--- a/rtl/common/lsc_pkg.sv
+++ b/rtl/common/lsc_pkg.sv
@@ -10,7 +10,8 @@
   // Chirp energies (1,024 samples) and bin energies (up to 511 chirps of 4 channels)
   parameter int SUM_WIDTH = 2 * SQ_WIDTH + 10;
 
-  // 0 is the frozen base revision, 1 adds the Parseval floor and FIRST_FAIL
+  // 0 is the frozen base revision, 1 adds the Parseval floor and FIRST_FAIL,
+  // and 2 gives the ID register a stepping of its own
   parameter int REVISION = 0;
 
   // Chirps whose Parseval difference is below this pass in revision 1
diff -ruN a/rtl/lsc/lsc_regs.sv b/rtl/lsc/lsc_regs.sv
--- a/rtl/lsc/lsc_regs.sv
+++ b/rtl/lsc/lsc_regs.sv
@@ -87,7 +87,8 @@
   localparam logic [1:0]  RESP_OKAY = 2'b00;
   localparam logic [1:0]  RESP_SLVERR = 2'b10;
 
-  localparam logic [31:0] ID_VALUE = 32'h4C53_4301;
+  // Block code and stepping. Revisions 0 and 1 both read stepping 0x01.
+  localparam logic [31:0] ID_VALUE = lsc_pkg::REVISION >= 2 ? 32'h4C53_4300 : 32'h4C53_4301;
 
   localparam logic [9:0]  WORD_ID = 10'h000;
   localparam logic [9:0]  WORD_CHIRPS = 10'h001;
