Revision 1, RCK: Parseval differences below the floor pass

diff -ruN a/rtl/rck/rck_parseval_cmp.sv b/rtl/rck/rck_parseval_cmp.sv
--- a/rtl/rck/rck_parseval_cmp.sv
+++ b/rtl/rck/rck_parseval_cmp.sv
@@ -1,6 +1,9 @@
-// End-of-chirp Parseval compare, fail = |(E_out << 2) - E_in| > (E_in >> window)
+// End-of-chirp Parseval compare, fail = |(E_out << 2) - E_in| > (E_in >> window),
+// and in revision 1 only if the difference also reaches PARSEVAL_FLOOR
 module rck_parseval_cmp
   import lsc_pkg::SUM_WIDTH;
+  import lsc_pkg::REVISION;
+  import lsc_pkg::PARSEVAL_FLOOR;
 (
   input  logic                 clk,
   input  logic [SUM_WIDTH-1:0] energy_in,
@@ -17,6 +20,7 @@
   logic [WIDTH-1:0] drop;
   logic [WIDTH-1:0] tolerance;
   logic [WIDTH-1:0] difference;
+  logic             above_floor;
 
   // Both signs of the difference, so that no stage holds a subtract and a negate
   assign scaled = {1'b0, energy_out, 2'b00};
@@ -28,11 +32,12 @@
     tolerance <= WIDTH'(energy_in >> window);
   end
 
-  // Magnitude against the window
+  // Magnitude against the window and the floor
   assign difference = rise[WIDTH-1] ? drop : rise;
+  assign above_floor = REVISION == 0 || difference >= WIDTH'(PARSEVAL_FLOOR);
 
   always_ff @(posedge clk) begin
-    fail <= difference > tolerance;
+    fail <= difference > tolerance && above_floor;
   end
 
 endmodule
