RCK: where the energy banks stand
=================================

The four ``fakeregfile_128x64`` banks are 33.6 um tall in a band whose core is
47.5 um tall, and they block M1 to M4. The first placement put them in one row
on the south edge, from 41 to 104 um, with each even and each odd pair facing
its own pin channel. Placement met timing, but the trial global route found
the 13 um above the row far over capacity: 5% of the die asked for more than
detailed routing can fill, up to 158% at (74.1, 37.6) um, with 217 gcell
edges short of free tracks.

.. code-block:: text

   clock       period ps     WNS ps    WNS %       TNS ps   failing    hold ps
   core_clk        888.9        0.0      0.0          0.0         0       28.9

Counting the nets whose pins lie on both sides of a vertical line gave 747 at
75 um, in the middle of the row, and about 400 near the ends of the band.
Since nothing crosses a bank from west to east, the banks moved to the ends
of the band: the even pair at the west end and the odd pair at the east end,
each 5.4 um from the core edge, so that only the pins of that end pass over
them. That left 2 gcell edges short of tracks, at the corners of the groups.
A 30% density screen over the passage above each group then left every edge
with free tracks.

The scan ports were split at the same time: chains 0 to 2 at the west end and
3 to 5 at the east end, each chain walking out along one half of its slice and
back along the other.

========================== ============ ============== ================================
Banks                      Setup slack  Hold slack     Trial global route
========================== ============ ============== ================================
middle row, 41 to 104 um   +21.9 ps     +28.9 ps       2750 tracks over 115%, 217 short
pairs at the ends          0 failing                   913 tracks over 115%, 2 short
ends, screened passage     +18.6 ps     +28.5 ps       1297 edges over the adjusted
                                                       capacity by 1905 tracks, none short
========================== ============ ============== ================================

Timing is at SS with 5% OCV and the clock uncertainty, parasitics estimated
from placement and ideal clocks. The middle-row run used the netlist of 15,748
cells, the others the one of 16,021 cells with the verdict ports. Neither the
detailed route nor the clock tree was tried, and the slack of the second run
was not recorded beyond its zero failing endpoints.
