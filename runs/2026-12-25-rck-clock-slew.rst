RCK: clock slew in the pin channels, and the routed ECO
=======================================================

The first clean route of RCK (see the record on the banks' lowest pins)
passed sign-off's slack and routing checks but failed on slew:

.. code-block:: text

   FAIL  electrical   16 of 19 items passed
         fail slew/func/SS: 2 pins over; worst output352/A 0.4153 ns (at most 0.32), _16385_/Y 0.3985 ns (at most 0.32)
   FAIL  clocks       12 of 15 items passed
         fail slew/func/TT: 72.942 ps (at most 60), u_status.stat_data[18]$_DFF_P_/CLK; 10 of 3432 pins over

Both have the same cause. The pin channels between the banks of a pair are
cut off from the rest of the band below M5, so a net between a channel and the
middle of the band goes up over a bank and down again. The tree builder had
put registers in the east channel (``u_status.stat_data[18]`` at 150, 5 um)
and registers above the odd banks (about 40 um up) on one leaf, whose wire
then ran over bank ``odd0`` on M5. Its estimate at the tree was 38 ps of slew
at SS, and the routed wire gave 73 ps at TT. Likewise the inverter
``_16385_`` at (137, 1) drove the port buffer of ``stat_data[17]``, which the
placer had put in the same channel, by a wire over the banks.

We bounded the span of a leaf cluster to 20 um, which keeps every leaf on one
side of a bank, and added an ECO after the route that repairs setup, hold and
slew on extracted parasitics. On this run the route came out 3 ps short of
setup, with two pins over their slew limit, on the router's extraction, and
the ECO mended both. Its round of evening out the tree made slew and slack
worse and was undone.

A last run left ``scan_en`` out of the flow's hold repair, because it is held
in every mode that sign-off times, while the scan paths stay in. Its route
came out 29 ps short of setup on the router's extraction, on the fetch paths
from the bank select (``u_energy.pick_odd`` to ``u_fetch.rest``) that cross
the whole band. The ECO brought that back to its 10 ps margin, and sign-off
then found 21 ps.

======================== ========== ========== ============ =========== ===========
RCK run                  Setup SS   Hold FF    Clock slew   Data slew   Clock skew
                                               at TT        pins over
======================== ========== ========== ============ =========== ===========
first clean route        +33.5 ps   +7.9 ps    72.9 ps      2           not kept
cluster span, ECO        +25.6 ps   +9.9 ps    26.5 ps      0           26.8 ps
scan_en out of repair    +20.9 ps   +9.4 ps    32.6 ps      0           28.1 ps
======================== ========== ========== ============ =========== ===========

Slacks, slews and skew are sign-off's, on its own extraction; the last row is
from the whole sign-off run. The first route's skew was not kept, because
that partial run was overwritten. Between the last two runs the setup slack
moved by the spread of a new route. The hold repair after the tree added 793
buffers with ``scan_en`` out and 783 with it in.
