DCK: placement to GDS
=====================

DCK went from placement to GDS with the partitions' common settings and
nothing of its own, after RCK had settled them. Its placement was made again
for the two corners and the new ``scan_out`` budget (416 ps outside in func
mode, 40% of the period and 60 ps for the top's port buffer and region).

The tree reaches 2,642 registers with 175 to 180 ps of latency at SS, and the
two log memories hang on it beside leaves 10 and 14 um away. Most of the hold
buffers went to the tap compare's short register-to-register paths
(``u_compare.tap_a_out`` and ``al_b_in``), not to the memories, whose pins
face the middle of the band. Global routing left 4 gcell edges over the
adjusted capacity, by one track each, and the detailed route closed without
markers. The routed ECO only raised hold to its 10 ps margin.

======================== ========== ========== ============ =========== ========
DCK run                  Setup SS   Hold FF    Clock slew   Clock skew  Area
                                               at TT                    (um2)
======================== ========== ========== ============ =========== ========
first route              +37.9 ps   +11.5 ps   26.1 ps      10.2 ps     3792
scan_en out of repair    +38.2 ps   +12.0 ps   26.3 ps      8.5 ps      3790
======================== ========== ========== ============ =========== ========

Slacks, slews and skew are sign-off's, and the area is cells and memories.
The signature log's read-modify-write timing and the top's route of the taps
from the north edge were not looked at beyond these checks.
