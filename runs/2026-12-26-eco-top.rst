Revision 1 at the top: the fourth attempt
=========================================

The third attempt (``runs/2026-12-26-eco.rst``) left the top's revision 1
with three misses: 421 added cells against 200, the top's own ``core_clk``
skew at 259.7 ps, and 45 top nets over the partitions. Reading the stage's
layout showed one cause behind all three. The netlist update places a new
cell beside its nets, its clock net included, and hangs a new flop on the
nearest net of its clock. The 18 new ``core_clk`` flops of ``FIRST_FAIL``
went to the channels between the RCKs at x = 97 um, beside the partitions'
clock pins, on the nets that feed those pins, which the clock reaches
250 ps before the top's registers:

::

  u_regs.g_first_fail.failed[0]      (97.8, 155.5)  clknet_leaf_0_core_clk  (u_rck1 clock pin)
  u_regs.g_first_fail.first_chirp[0] (99.0, 104.5)  clknet_leaf_3_core_clk  (u_rck2 clock pin)

From there the outputs ran north to the register block on the corridor's M7
over DCK and RCK0, since the update's global routes did not get the base's
corridor adjustment. The ``verdict_chirp`` nets came from RCK's east pins
across the partitions' width, and the repair bought 240 buffers for those
long nets and 81 for setup.

The fix
-------

The stage now sources two hooks of the top (``flow/eco/top_routing.tcl``
and ``flow/eco/top_cells.tcl``) that keep the base's own rules:

* the update's global routes get the base's layer ranges and the corridor's
  M7 adjustment;
* the forty ``verdict_chirp`` nets run up the east strip on 79 of the 154
  spare ``BUFx16f`` repeaters that the base placed for them, one every
  70 um, and the segments are held like the base's strip segments;
* each new cell is placed in the top's region at the middle of what it
  connects to, and each new load joins its signal on the nearest net of the
  base's buffer tree for it (the update had hung 16 scan enable pins on a
  net in the west strip, which the repair then rebuffered with ten buffers);
* each new flop moves to the nearest clock leaf of the top's own registers
  of its clock, found through buffers to the same root with no gate on the
  way (``clknet_leaf_31`` to ``_37_core_clk`` in the register block's east
  end, and ``clknet_leaf_2_cfg_clk``);
* only the new cells are legalized, and setup is left to the routed repair
  on extracted wires.

The last point was judged on two runs of the stage. On the placement
estimate the setup repair inserted 72 buffers for the register block's
read and write paths (-245 ps estimated at ``held_value[16]``). Without it
the routed repair met the same paths by resizing 113 cells, and added none.
Estimating from the global routes instead gave 265 buffers on 172 nets, and
holding the long new nets to M4 to M7 gave 302 added cells against 284
without, so both were dropped.

================================ ========= ========= ========= ===========
Stage run                        added     moved     setup     hold
================================ ========= ========= ========= ===========
third attempt                    421       70        +10.6 ps  +10.2 ps
spares, region, leaves           309       80        +11.2 ps  +10.4 ps
and tree joins, held segments    274       75        +10.4 ps  +10.4 ps
and setup by the routed repair   194       76        +11.7 ps  +10.3 ps
================================ ========= ========= ========= ===========

Added and moved cells are counted against the base's routed database, and
slacks are the stage's own on extracted wires at the slow corner. Of the 194,
151 come from the netlist update (19 flops, the capture logic and the read
multiplexer's new word), 42 are buffers of the placement repair on 22 nets
and one is a hold buffer of the routed repair.

On the last layout:

::

  [INFO FLW-9804] 40 new nets up the east strip on 79 spare repeaters
  [INFO FLW-9802] 37 new loads joined their signals behind the base's buffers
  [INFO FLW-9807] 19 new flops on the top's own clock leaves
  [INFO FLW-9808] 151 new cells legalized, 21 of them below the region
  PASS  top nets over partitions 0 nets of the top other than the pass-through have wires over a partition
  core_clk skew among the top's own sinks 11.6 ps, across the hierarchy 47.1 ps

The clock arrival figures here come from the layout's own parasitics at SS.
The sign-off command's frozen check counts 194 added and 76 moved cells, and
its clock tree item passes with the 19 new flops as its named exception.

Sign-off and the project's checks
---------------------------------

The full sign-off run of ``lsc-r1`` with ``--record`` on this layout gave
SIGNOFF PASS with 31 checks (``runs/signoff/lsc_r1.txt``). Its worst hold,
+1.5 ps at FF, runs from ``first_clear`` on ``cfg_clk`` to ``clear_seen`` on
``core_clk``, both now in the register block's east end.

======================= ========================= =========================
Figure                  third attempt             fourth attempt
======================= ========================= =========================
verdict                 SIGNOFF OPEN (goals)      SIGNOFF PASS
cells added, moved      421, 70                   194, 76
setup at SS             +7.6 ps                   +3.3 ps
hold at FF              +8.7 ps                   +1.5 ps
cell area               2,095.9 um2               2,072.4 um2
wire length             330,802 um                330,531 um
flat setup SS, hold FF  +7.5 ps, +3.6 ps          +2.9 ps, +0.8 ps
top core_clk skew, SS   259.7 ps                  9.3 ps
nets over partitions    45                        0
======================= ========================= =========================

The clock arrival report still fails, now on the other bound: RCK3's mean
``core_clk`` arrival is 30.1 ps before the top's registers at SS, against 30
(revision 0: 26.6 ps). The top's tree got later by 3.6 ps on average. The
routes of the change and of the cells that the routed repair resized run
beside the top's clock trunk, and add 0.5 to 1.0 fF to its upper nets
(``clknet_6_0__f``, ``clknet_8_1_0``), whose own wires are the base's,
so every top register sees about 2.4 ps more. The new flops add 1.5 to
3.4 fF to the five leaves that take them, and 2 to 4 ps there. Four more
runs of the stage tried to win the 0.1 ps back, judged by the mean arrival
at the top's ``core_clk`` registers on each layout's own parasitics (the
base reads 596.1 ps, this layout 598.9 ps):

=================================== ============= ==========================
Stage run                           mean arrival  result
=================================== ============= ==========================
two new flops a leaf at most        598.7 ps      setup met, 194 added
one new flop a leaf at most         602.0 ps      setup -238 ps
new cells 8 um up in the region     598.9 ps      setup met, 194 added
long new nets on M6-M7 (over 10 um) 598.4 ps      setup -328 ps
long new nets on M5-M7 (over 20 um) 599.1 ps      setup -325 ps
=================================== ============= ==========================

The upper layers over the region are the pass-through's in the corridor, so
the new nets that cross it there took detours that the routed repair could
not mend. None of the runs was worth its cost, and the miss is a row of
``signoff/pending``. Flat timing, whose port budgets the bound protects,
passes in every mode.

Left as it is
-------------

21 of the 151 new cells were legalized just below the region, in the
channel above DCK, because the region's east end is full; the channel is
kept for repeaters but has room. The ``verdict_chirp`` nets of RCK1 and
RCK2 take their first spare 73 um above their pins.
