RCK: routing into the banks' lowest pins
========================================

This was the first route of RCK, from a placement made again with the slow
and the fast corner and the new ``scan_out`` budget. The tree was built with
the banks' clock pins off the clock net, and timing was repaired at both
corners after it. Global routing left no gcell edge short of free tracks, and
one endpoint 41 ps short of setup (``u_fetch.rest[44]``, fed by
``u_energy.pick_set`` across the whole band).

The detailed route closed all but 9 markers, every one of them at the lowest
pins of the two banks that face west (``u_bank_even1`` and ``u_bank_odd1``):

.. code-block:: text

   Short          _03353_ and VSS   (27.264, 0.624) - (27.289, 0.648)  M4
   Metal Spacing  _03228_ and VDD   (159.875, 1.056) - (159.888, 1.056)  M4
   Metal Spacing  _03235_ and VSS   (159.888, 2.088) - (159.913, 2.112)  M4

The kit's register file has its pins on M4 at its edge, 24 nm square, and
some of them (``rdata_out[0]``, ``[3]``, ``[10]`` among them) lie in line with
its own M4 supply stripes, which start 24 nm inside the edge. The router
reached these three from M5, through a via whose M4 patch reached into the
bank and met a stripe. The short stopped the extraction of the final report,
so no SPEF was written. Other pins in line with a stripe, reached along M4
from the pin channel, were clean.

The router had come down to these pins out of the 0.58 um strip between the
banks and the die's south edge, which it used as a way round them. We first
closed that strip to routing. That made things worse: the nets went over the
banks instead, the passage above the odd banks crowded, global-route slack
fell to -51 ps, and the detailed route took 25 minutes and left 27 markers,
the same pins among them. We dropped it.

What worked was an M5 obstruction 0.12 um wide over each bank's pin edge, laid
before global routing, so that every pin is reached along M4. The route then
closed with no marker and the final report extracted the design.

======================== ============== ============ ============== ==============
Route                    Global route   Global route Markers        Detailed
                         WNS / TNS      short edges  left           route time
======================== ============== ============ ============== ==============
first                    -41 / -41 ps   0            9 (1 short)    4 min
strip under banks closed -51 / -109 ps  0            27 (15 short)  25 min
M5 off the pin edges     0 / 0 ps       0            0              8 min
======================== ============== ============ ============== ==============

The strip is also where a partition's wires come nearest the die's edge, which
matters once the top's channels run beside it. The M5 obstruction leaves that
open: no check here looks at wires near a partition's edge.
