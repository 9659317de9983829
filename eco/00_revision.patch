Package parameters of revision 1: REVISION and the Parseval floor

diff -ruN a/rtl/common/lsc_pkg.sv b/rtl/common/lsc_pkg.sv
--- a/rtl/common/lsc_pkg.sv
+++ b/rtl/common/lsc_pkg.sv
@@ -9,6 +9,12 @@
 
   // Chirp energies (1,024 samples) and bin energies (up to 511 chirps of 4 channels)
   parameter int SUM_WIDTH = 2 * SQ_WIDTH + 10;
+
+  // 0 is the frozen base revision, 1 adds the Parseval floor and FIRST_FAIL
+  parameter int REVISION = 0;
+
+  // Chirps whose Parseval difference is below this pass in revision 1
+  parameter logic [23:0] PARSEVAL_FLOOR = 24'h00_1000;
   /* verilator lint_on UNUSEDPARAM */
 
   typedef struct packed {
