Top: a region for the pass-through, and no top net over a partition
=====================================================================

The top on the first floorplan could not be routed: global routing left 900
gcell edges short of tracks at the corridor's edges in the top's region, and
the detailed router stopped with 6,066 markers. These runs changed the
floorplan and the flow until the top routed clean and kept its nets off the
partitions. The partitions' layouts and views are those of the previous
record, unchanged.

Region height
-------------

The pass-through's 1,028 registers, 513 output buffers and 515 input buffers
(547 um2) must stay over the 65.8 um corridor, whose width the M7 tracks
fix. In a region 11.34 um tall that part started at 85%. The floorplan
script now sizes the region so that the group starts at 46% over the
corridor (18.09 um), keeps the partitions' outlines and widens the strips
from 9.07 to 11.52 um for the 1:1.4 outline.

The taller region alone made global routing worse, 5,511 edges short. The
report showed why:

.. code-block:: text

   pt_in_data[255]: pin at x 98.96, input buffer at x 63.02
   pt_in_data[400]: pin at x 117.52, output buffer at x 67.07
   Tightest area (63.8, 251.9) (66.1, 254.2) um: 1175% of what detailed routing can fill

The placer kept the group over the corridor but not each bit under its
pins, so up to 50 um jogs piled up at the corridor's west edge. Each bit now
gets one row of its own cells under its pins, in ten tiles of 52 bits, and
the two ``dsp_clk`` chains are stitched again afterwards. Global routing
then had 10 edges over capacity and the router finished with 0 markers.

Top nets over the partitions
----------------------------

A new check of the routed DEF found 110 top nets other than the
pass-through with wire on M7 over DCK and RCK0. The placer and the repairs
had put repeaters, and even ``u_regs`` logic, in the channels between the
bands, and the router reached them down the corridor. Several fixes were
tried and dropped:

============================================= ======================================================
Attempt                                       Result
============================================= ======================================================
hard blockage over the channels               the partitions' clock pins, in the middle of their
                                              north edges, lost their clock buffers (skew 95 ps)
openings at the clock pins                    repair buffers filled the openings (226 cells),
                                              2,134 edges short
slivers on the corridor's other M7 tracks     global routing counted the tracks beside them as
                                              blocked: 53,547 edges short
fixed clock entry buffers at the pins         the tree builder did not see the partitions' delay
                                              through them: skew 257 ps, hold -295 ps
channel rows cut back to the strips           the openings' rails had no strap (PSM-0069), and
                                              cells in them were 97 um from a tap
============================================= ======================================================

What stands: the channel rows are filled with decap and filler cells between
the strips after the tap cells; the openings at the clock pins are emptied
just before the tree and filled again after it; the partitions' interface
nets keep to M4 to M6 (the scan ports' nets to M4 to M7); M6 is blocked over
the whole of each partition. The routed top then had 0 such nets.

Figures
-------

=========================== ============= ============= =========== ==================== =======
Run                         Setup WNS     Setup TNS     Hold        Global route         Markers
=========================== ============= ============= =========== ==================== =======
first floorplan (sign-off)  +1.1 ps       0             +2.3 ps     900 edges short      6,921
taller region (flow, tree)  -53 ps                      +10.0 ps    5,511 edges short    not run
bit rows (sign-off)         -26.1 ps      -120 ps       +9.9 ps     10 edges             0
channels filled (sign-off)  -43.1 ps      -194 ps       +2.6 ps     1,230 edges (free    0
                                                                    tracks)
=========================== ============= ============= =========== ==================== =======

Sign-off figures come from ``signoff run signoff/lsc.toml --only
slack,electrical,clocks,routing,placement`` on each layout; the hold figure
of the last row is the flow's. The full run on the last layout is recorded
in ``runs/signoff.csv``.

Still open
----------

The 18 setup misses of the last layout are all paths of 200 um and more:
RCK3's outputs up the strip to DCK's ``rng_*`` pins and to the top's
readback and fault registers (worst -43.1 ps), the AXI4-Lite read data,
and five ``pt_out`` outputs. The partitions' budgets count 150 ps for a strip
route, which the strip to RCK3 does not meet, and RCK's scan inputs get no
share of the strip at all, unlike its scan outputs. Both are budget faults
of the specification, to be fixed in the partitions' constraints.

Partition budgets
-----------------

The constraints of both partitions were changed to the measured route.
DCK's ``scan_in`` now counts the top's 60 ps across the region, as its
``scan_out`` did, and its ``rng_*`` inputs, which come from RCK's registers
with nothing between, keep 610 ps outside. DCK was laid out again and gives
SIGNOFF PASS (setup +32.2 ps, hold +11.5 ps).

For RCK the strip route was counted at 250 ps (outputs 380 ps, inputs
400 ps, ``frame_*`` 610 ps, ``scan_in`` 576 ps). Its synthesis then gave
15,738 cells for 15,898, global routing had 2,004 gcell edges over capacity
near the east banks' pin channel and the detailed router ended with 55
markers; the routed repair cycled between seven and nine markers for 18
minutes, with the tree at 65 ps of skew and setup at -59 ps, and was
stopped. RCK keeps its signed-off layout and its old budgets, and the two
budget faults stay open for the next pass.
