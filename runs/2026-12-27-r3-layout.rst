Revision 3: first full layout of every level
=============================================

Revision 3 was laid out afresh at every level from ``flow/r3`` (``make
layout-r3-lsc REVISION=3``, 8 threads), with revision 2's pins, spare
clusters placed after the main placement, ID cells and the tie nets of both
held to M2 and M3. The kept layouts are those of commit c773baa's
settings: RCK and DCK from their second build, the top from its eighth.

Attempts
--------

The first full build placed RCK's and DCK's pins away from revision 2's,
although the floorplan had read them correctly (``FLW-9174 388 pins placed
as in revision 2``). The placement's pin step (``3_2_place_iop``) runs
``place_pins`` whenever its own stage has no footprint setting, which the
flow clears at that stage, and it placed every pin whose status was only
placed. In RCK ``stat_data[0]`` moved from M4 on the west edge to M5 on
the north edge. The top then found far fewer partition pins on the strips'
edges and set repeaters on 47 interface nets instead of 293, and its
global route ended 7,604 tracks over, mostly pass-through and interface
nets along the channels. The pins are now fixed when they are read, and
the pin step leaves them (``PPL-0002 Number of I/O 0``).

Grid
----

The top's drop at SS was 1.98% in revision 2, against 1.8% aimed at and
the 2% share. The sign-off drop check reads each partition as one sink at
its middle, and the worst point was the middle of every RCK, under the
corridor, where no M7 strap runs and M6 alone carries the current across
33 um to the straps at the corridor's edges. The M7 straps are the supply
pins and stay, so grids below M7 were tried:

=============================================== =============================
M6 over the partitions                          Result
=============================================== =============================
0.576 um straps every 2.7 um (revision 2)       1.98% at SS (revision 2's
                                                release run)
0.576 um straps every 1.35 um                   the last pair crossed DCK's
                                                north edge, where the taps
                                                come in: 57 route markers
                                                (37 shorts, 11 spacing) and
                                                1,168 uncounted shorts among
                                                supplies on M6; extraction
                                                stopped (``RCX-0577``)
0.864 um straps every 2.7 um, offset 0.3        1.8005% at SS (0.618657 V at
                                                the RCKs' middles; a full run
                                                stopped after its drop check)
1.0 um straps every 2.7 um, offset 0.3          1.63% at SS (VDD; VSS 1.32%),
                                                0 route markers, but the
                                                deck's M6.W.2 (M6 at most
                                                0.64 um wide) failed at 144
                                                places
two straps a net every 2.7 um, 0.544 and        VDD 1.23%, VSS 1.82% at SS
0.416 um wide (VSS's wide one left out)         (VSS has one strap); kept
=============================================== =============================

The grid tool takes only the widths of M6's table for a strap of one net
(0.032 to 0.544 um), and the deck allows at most 0.64 um, so the kept grid
gives each net two straps beside each other, 0.96 um in all, and the last
one ends 0.24 um below DCK's north edge. The drops come from the top's full
sign-off runs (``build/signoff/lsc_r3``), at revision 3's own workload
power. The 1.8% aimed at leaves a tenth of the top's 2% share as margin.

The kept grid misses 1.8% on VSS by 0.02%, with VDD at 1.23%. The worst
VSS point is the middle of every RCK again (11.5 mV), while VDD's worst
moved to the top's own region. The grid tool takes each strap's offset as
its centre line, not its lower edge, so VSS's 0.544 um strap (centre 1.402
um) came 0.032 um from VDD's 0.416 um strap, and the tool left it out. VSS
has the 0.416 um strap alone in each pitch, less than revision 2's 0.576,
and still drops less than there; VDD has both. A fifth grid with the
offsets as centre lines (0.522, 1.098, 1.674 and 2.25 um) left out both
0.416 um straps instead, which came 0.096 um from a strap of their own net,
so it was not signed off. The item stays open with 1.82% as the best figure
of a signed-off grid (1.63% with 1.0 um straps broke M6.W.2).

The next step was tried once, outside the kept flow: the same four straps
with every gap 0.16 um (centre lines 0.422, 1.062, 1.702 and 2.342 um,
0.15 um from DCK's north edge), in a scratch variant ``r3g`` laid out at 6
threads with ``PDN_PARTITION_M6_STRAPS`` on the command line. The tool kept
all four straps, global routing ended with no edge over, detailed routing
with 0 markers, and a sign-off run of the power and drop checks alone
(``build/signoff/r3g_ir``, a scratch configuration) gave VDD 1.24% and VSS
1.28% at SS (194.11 mW). Nothing else of that layout was checked (no DRC,
timing or own checks), so it is not revision 3's layout yet.

Corridor cut
------------

The corridor's M7 capacity cut of revisions 0 to 2, one region over each
partition, left the row of gcells above each region's top edge 2 to 3
tracks short for the pass-through. Global routing alone was run on
revision 0's and revision 3's clock-tree databases with the cut changed:

=============================================== ============ ==========================
Corridor cut on M7                              Revision 0   Revision 3
=============================================== ============ ==========================
over each partition (revisions 0 to 2)          1,077
the same, y ends on gcell boundaries            955 to 1,845
the same, corridor edges on gcell boundaries    2,818 to
                                                3,258
one region down the corridor, to the die's top  2 and 8      348 (column at x = 132)
edge                                                         and 0 and 3 (kept)
the same, corridor edges on gcell boundaries                 611 and 1,077 (the edge
                                                             column)
the whole die                                                299
none                                            3            0, but a strip net ran
                                                             46 um over DCK on M7
=============================================== ============ ==========================

Tracks over capacity on all layers at the end of global routing, on
revision 0's and revision 3's clock-tree databases (global routing alone),
and in revision 3's full layouts. Ended on gcell boundaries (0.57 um from
the die's origin), the cut's edges only moved the short row or column.
Without any cut nothing was over, but the detailed route then ran
``strip_net14040`` 46 um down the corridor over DCK on M7, which the layout
check of top nets over a partition fails. Revision 3 keeps one cut from
the die's bottom edge to its top. With the 1.0 um straps its global route
ended 3 tracks over on 3 gcell edges (one on M7 in the corridor in the row
of RCK0's top edge, two horizontal in the channel above RCK0); the kept
layout, with the final grid, ends with none. The detailed route is clean.

Hold across the hierarchy
-------------------------

The top with the kept grid passed every check of its sign-off run that
had ended (slack, drop, power and the rest), but flat timing at FF, which
times the partitions' netlists in place, found two endpoints 2.1 ps short:
``scan_in[30]`` into ``u_fetch.slice_req[2]``, the first flop of the top's
chain 30. The input budget counts from the mean ``core_clk`` arrival over
every register, and the partitions' registers are clocked up to 30 ps
before the top's own, so the path had 12 ps less than on the top's views
(10.1 ps in the routed repair). The top now keeps a hold margin of 15 ps,
as RCK does since the closure.

Clock arrival
-------------

The project's clock arrival report then failed at SS: RCK0's and RCK3's
registers came 35.4 and 38.0 ps before the top's (bound 30; RCK1 20.3,
RCK2 26.2, DCK 10.4 ps; FF within 20 ps). The top's tree reaches each
partition's clock pin by its view's latest register, and RCK's registers
spread over 35.8 ps, so their mean is early by construction, and the top's
own branches to the four pins differ by up to 16 ps. A BUFx4 was put in
front of the clock pins of RCK0 and RCK3 after the tree and before the
repairs (``PARTITION_CLOCK_DELAY``): they came to 22.2 and 17.1 ps, but
RCK2 moved to 33.3 ps, as the relaid top's branches moved. Every RCK now
has one cell:

=================== ======= ======= ======= ======= ======= ==============
Delay cells         RCK0    RCK1    RCK2    RCK3    DCK     Result at SS
=================== ======= ======= ======= ======= ======= ==============
none                -35.4   -20.3   -26.2   -38.0   -10.4   FAIL
RCK0 and RCK3       -22.2   -23.8   -33.3   -17.1   -5.5    FAIL
every RCK, no       -27.0   -21.3   -29.3   -27.7   -19.6   PASS
corridor cut
every RCK, 1.0 um   -29.9   -17.2   -23.7   -27.9   -22.4   PASS
M6 straps
every RCK (kept)    -9.7    -19.4   -23.2   -14.0   -21.1   PASS
=================== ======= ======= ======= ======= ======= ==============

Mean ``core_clk`` arrival of each partition's registers against the top's,
in ps at SS (``make clock-tree-report``, flat, on each layout's sign-off
extraction). At FF the kept layout has 12.9 to 20.1 ps. The routed
repair evens the top's tree against the later pins, so the top's registers
come later too, and the partitions' arrivals move by up to 20 ps from one
layout of the top to the next (RCK0 -9.7 and -29.9 ps on the last two), so
the bound is met, not held with a margin. ``cfg_clk`` comes 22.4 ps before
``core_clk`` at SS and 27.7 ps at FF, against 30.

Global route overflow
---------------------

================ =========================== ==============================
Level            Revision 2's layout         Revision 3
================ =========================== ==============================
RCK              1,291 tracks on 894 edges   29 tracks on 27 edges
                 (the base layout, which
                 revisions 1 and 2 keep)
DCK              0                           0
top              1,077 tracks on 574 edges   0
================ =========================== ==============================

RCK's overflow, 1,300 tracks over the adjusted capacity over the odd banks
in revisions 0 to 2, is listed with its cause in the closure record and
was not a target here. It fell to 29 tracks in revision 3 without a change
aimed at it. Revision 3's RCK has no placement screens, which in revisions
0 to 2 held the Parseval compares' cells to a 30% density over a box next
to the passage over the odd banks. Detailed routing ends with 0 markers at
every level.

Flow figures
------------

Setup slack at SS from the flow's own final report: RCK +22.5 ps, DCK
+25.9 ps, top +21.8 ps (the routed repair's last round kept: setup
+23.0 ps, hold +15.1 ps). The sign-off runs' figures are in ``runs/signoff.csv``.

Spares: RCK 120 gates (two clusters of 40 at the Parseval compares'
medians, 65.4 / 39.5 um and 123.9 / 10.1 um, and 8 groups of 5), DCK 40
(8 groups of 5), top 80 (a cluster of 40 at ``u_regs``' median, 51.5 / 267.5
um, and 8 groups of 5), each 10 with a tie cell of their own, 154 spare
repeaters up the east strip as before. Revision 0 had 80, 0 and 40 spare
gates. ``make tie-nets-check``: 16, 8 and 28 tie nets, none above M3.
