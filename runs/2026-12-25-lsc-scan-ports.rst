Top: scan outputs of the far partitions, and the SLVT share
===========================================================

The first placement of the top with the placed partitions' views missed
``core_clk`` on two scan outputs, both from ``u_rck3`` at the south end of
the stack:

.. code-block:: text

   core_clk        888.9      -12.1     -1.4        -15.3         2       31.5
      314.2  314.2 v u_rck3/scan_out[5] (rck)
      ...seven repeaters up the east strip...
      518.8        v scan_out[23] (out)    required 506.7

The partition's view gave 314 ps from its clock to ``scan_out[5]``, because
the chain ended wherever a nearest-flop walk left it, and the top then needs
about 210 ps to bring the net up 250 um of strip to the north edge. The
partition's own constraints allow 40% of the period outside, as the top's do,
so neither side saw the other's share. We changed the stitch so that each
chain runs out along one half of its slice and back along the other, ending
near its pins, and put RCK's chains 3 to 5 on the east end. That brought the
top to +32.2 ps on ``core_clk``.

The same run had 25.6% SLVT cells, over the specification's 25%. Most were
port buffers and small repeaters in the strips, and the timing repair after
placement had no list of cells kept out at all. The port buffers are now
BUFx2 in RVT, SLVT buffers up to x4, hold buffers and inverters are kept out
of the top's repair, and the list is set again before the last repair. A
first try that kept every SLVT buffer out left 1.0% SLVT but missed the
same scan output by 8.7 ps.

===================================== =========== =========== ========== ======
Run                                   core_clk    cfg_clk     dsp_clk    SLVT
===================================== =========== =========== ========== ======
first views, nearest-flop chains      -12.1 ps    +200.4 ps   +60.7 ps   25.6%
chains end at their pins              +32.2 ps    +209.7 ps   +89.7 ps   25.6%
no SLVT buffers                       -8.7 ps     +191.9 ps   +7.9 ps    1.0%
no small SLVT buffers                 +32.6 ps    +211.8 ps   +32.1 ps   10.5%
pass-through fenced, 3 tracks a bit   +31.6 ps    -190.4 ps   +45.1 ps   23.9%
===================================== =========== =========== ========== ======

The trial global route of the top puts its crowding in the top's region, where
the 514 pass-through bits fan out sideways from the corridor to their flops,
and in the channel above RCK2. We tried a fence that kept the pass-through
stages under a corridor widened to three M7 tracks a bit: the rest of the
top's logic was squeezed into the ends of the region, ``cfg_clk`` missed by
190 ps over 31 endpoints and 4006 gcell edges were short of tracks, against
25 to 41 without it. The fence was dropped and the corridor stays at two
tracks a bit.

Slacks are the worst setup slack of each clock at SS with 5% OCV, the clock
uncertainty and ideal clocks. The scan output budgets of the partitions still
count 40% of the period outside, while RCK3's real outside share is about 576
ps (356 ps beyond the die and the strip); the placed views leave 210 ps of
slack inside RCK, which covers it now, but the constraints should say so. The
detailed route and the tree were not tried.
