Revision 1 on the base's routed layouts
=======================================

Revision 1 (the Parseval floor in RCK and ``FIRST_FAIL`` in the top) is laid
out as a stage on each level's routed base, with the router's netlist update: the
reference netlist is revision 1's synthesis with the base's scan flops and
chain order (``flow/eco/reference.tcl``), the update keeps every cell and wire
that still serves, and the new cells are placed beside their nets. A detailed
route of the touched nets and the routed repair follow, then the finish and
GDS stages in the ``eco1`` folder (``make layout-eco-rck layout-eco-lsc``, or
``make signoff REVISION=1``). Outline, pins, memories, partitions and the
clock tree's cells are locked.

RCK
---

The update adds 22 cells (the two floor compares) and removes none. 21,659
cells keep their places and 69 nets are rerouted; the router ends with 0
markers after one pass. The sign-off command's frozen check passes (outline,
pins, pin order, clock tree), and its figures are:

============== ======= =====
Figure         RCK     Bound
============== ======= =====
cells_added    22      200
cells_moved    0       400
cells_removed  0
cells_resized  2
nets_rerouted  96
============== ======= =====

The full sign-off run of ``rck-r1`` passed 29 checks and failed only the
record, since ``runs/signoff.csv`` had no row for it yet: setup, hold,
equivalence with the ECO synthesis, the rtl proof against the patched RTL,
bench, gate simulation, coverage, mutants, DRC and LVS among them. The
project's own proof (``make -f tools/equiv.mk eq-rck EQ_REVISION=1``) found
the routed netlist equal to the patched RTL in 14 s, and both planted faults
not equal.

Top
---

The update of ``u_regs`` for ``FIRST_FAIL`` is far larger than RCK's. It adds
151 cells (19 flops, the capture logic, the new word of the read
multiplexer, and the inverters and ties with which it rewires gates of the
old multiplexer), and its inputs come from far away: the forty
``verdict_chirp`` nets run 100 to 250 um from the four RCKs' pins up the
strips to ``u_regs``, and the read multiplexer spans the region. Three ways
of repairing the change were tried, each as a full stage:

================================== ============ ============ ================
Repair after the update            cells added  setup (flow) pins over slew
================================== ============ ============ ================
update's own repair, whole design  680          +11.4 ps     0
none at placement, routed only     191          -1041 ps     627
changed nets and cells only        419          +10.9 ps     0
the same, port loads behind the    421          +10.6 ps     0
port buffers
================================== ============ ============ ================

The update's own repair buffered 227 nets by the placement estimate, most of
them the base's, which meet their limits on extracted wires (412 buffers).
With no repair before the route, the routed repair could not mend the
unbuffered new nets. The stage now holds every net whose pins did not change
and every cell on such nets alone, and repairs slew, load and setup on the
rest: 240 buffers on 62 nets, chiefly the ``verdict_chirp`` nets and the
read multiplexer, which is spread along the top's region. That is over the
200 added cells that the top may take, and it stays a row of
``signoff/pending``. The 154 spare repeaters that the base left in the east
strip for these nets are not used by the update, which places new cells of
its own, and only about 70 of the 270 new buffers of the third attempt
stand within 30 um of one, so they would not bring the count under 200.

The update took nine ``s_axil_awaddr`` bits for the new address decode from
the ports' own nets, beside their input buffers, and the sign-off command's
``port_buffers`` item failed on four of them. The stage now moves each new
load of an input port behind the port's buffer, which carries the same
signal (the fourth row).

The clock tree's cells are locked through the stage. A first run, before
they were, moved one leaf buffer of ``core_clk`` by 0.27 um, which the frozen
check reported. The 19 new flops join existing leaves of ``core_clk`` (18)
and ``cfg_clk`` (1) and the chains 32 and 33 ahead of their scan outputs,
and are the frozen check's one named exception. The update also refused to
change a net of the strip repeaters, which are dont_touch (ECO-0017); those
nets are freed for the update and held again through the repair.

============== ===== =====
Figure         Top   Bound
============== ===== =====
cells_added    421   200
cells_moved    70    400
cells_removed  6
cells_resized  150
nets_rerouted  849
============== ===== =====

These were the first three attempts at the top. The fourth
(``runs/2026-12-26-eco-top.rst``) found their common cause in where the
update puts new cells and flops, and takes 194 added and 76 moved cells.

Memories and partitions stay where the base put them (``make
frozen-macros``: 4 register files in RCK and 5 partitions at the top), and a
register file moved by 10 nm in a copy fails that check.

Base top: flat timing
---------------------

Flat timing missed by 4.0 ps at SS, from RCK1's chain end to
``scan_out[8]``, which the top's own run met by 20.8 ps. Flat timing takes
the top's port budgets from the mean ``core_clk`` arrival over all
registers, and the partitions' registers arrive 24 to 27 ps before the
top's, so every ``core_clk`` output of the top loses that much flat. After
the routed repair the top now tightens the fault and ``core_clk`` scan
outputs by 30 ps and swaps each cell on a path that then misses to its SLVT
flavour, which has the same footprint: 23 buffers on three paths. Running
the whole routed repair against the tighter budgets instead broke two AXI
read paths by 16.2 ps and left four ``cfg_rst_n`` bypass pins at 412 ps of
slew, and was dropped.

In capture and shift the partitions' reset registers, reached only from
``core_rst_n`` through the test bypass, are timed by the one-period max delay
(+265.7 ps at ``u_rck0``), which ``check_setup`` does not count. The flat
check now reports them as bounded with their slack, and fails on a negative
one (a bound of 200 ps gives -474.9 ps).

=================== =========== ===========
Flat timing         Before      After
=================== =========== ===========
func SS setup       -4.0 ps     +15.4 ps
func FF hold        +1.3 ps     +1.3 ps
capture, shift      5 open      pass
=================== =========== ===========
