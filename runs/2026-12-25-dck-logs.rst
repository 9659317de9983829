DCK: signature logs at the ends, taps from the north
====================================================

The two ``fakeram_256x64`` logs are 42 um tall and DCK's core is 44.8 um tall,
so a log anywhere inboard leaves about 2.5 um of rows above it, some 120
horizontal tracks, against the 134 bits of either copy's taps that must reach
the compare. After the RCK banks (see that record) we did not try the logs in
the middle. Each log stands at one end of the band instead, 5.4 um from the
core edge, with its pins facing the middle, and the read-modify-write logic
lies between them.

At the ends the logs also block DCK's west and east edges, so DCK takes its
taps on its north edge: copy A between 25 and 65 um, copy B between 109 and
149 um, inboard of the logs. The top routes them from the die edges through
its own region, which the top's pins allow for between DCK and the north edge.

.. code-block:: text

   clock       period ps   slack ps     WNS ps    WNS %       TNS ps   failing    hold ps
   core_clk        888.9       23.4        0.0      0.0          0.0         0       26.2
   cells 14151, of them SLVT 998 (7.1%)

The trial global route had 2 gcell edges over the adjusted capacity, by one
track each, and free tracks everywhere.

=============== ============ ========== ======================== ==============
Run             Setup slack  Hold slack Trial global route       Utilization
=============== ============ ========== ======================== ==============
logs at ends    +23.4 ps     +26.2 ps   2 edges over adjusted    45.8% at start
=============== ============ ========== ======================== ==============

The specification places DCK's taps nowhere in particular, but the
architecture had them enter at the band's west and east edges; this moves them
to the north edge. The route of the taps through the top's region was not
tried beyond the top's trial global route.
