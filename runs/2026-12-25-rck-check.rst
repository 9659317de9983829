Floorplan check on a bad RCK layout
===================================

The floorplan check was run on a copy of the placed RCK DEF in which bank
``even0`` was turned from MY to R0 and the pin ``tap_a_in_data[0]`` was moved
to the east edge. It failed on exactly those two rules and exited with 1:

.. code-block:: text

   PASS  start utilization      45.9% of the core (2646 um2 of cells, 1124 um2 of macros, 44 to 48% allowed)
   FAIL  pin sides              388 pins; 1 wrong, such as tap_a_in_data[0] on the east edge, not west
   PASS  routing layers         signal up to M5, supply pins on M5, grid on M1,M2,M3,M4,M5
   FAIL  macro orientation      4 macros; u_energy.u_bank_even0.u_macro FIXED N, not MY
   PASS  keep-outs              4 macros with 1.08 x 0.27 um keep-outs
   PASS  scan chains            6 chains of 571 to 572 flops, limit 1000
   PASS  screens and spares     density screens over u_parseval_cmp_a, u_parseval_cmp_b, 80 spare cells
   rck: 2 rules failed

With a DEF that does not exist it fails on its inputs, and without the screen
report the screen rule fails as not checked; neither passes silently.
