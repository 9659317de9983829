Integration notes
=================

The lockstep checker (``lsc``) is one hard block of the radar SoC, 198.00 by
277.20 um (54,886 um2) in ASAP7, with metal up to M7. It taps both copies of
the four range-FFT engine pairs and the Doppler engine pair, reports faults
to the safety island on two pins, holds its registers behind an AXI4-Lite
slave, and carries the cube memory's 512-bit read bus to the CFAR cluster
through two register stages. Ports, registers and behaviour are in the
Interface document. These notes add what the SoC must provide around the
block and what it gets from us.

Five revisions are built from one checkout. The make variable ``REVISION``
(0 to 4) chooses the revision and sets the package parameter ``REVISION`` in
``lsc_pkg``. Revision 0 is the frozen base, signed off level by level.
Revision 1 adds two functional changes, the Parseval floor in RCK and the
``FIRST_FAIL`` register in the top's register block, as scripted ECO steps
on revision 0's routed layouts. Revision 2 gives ``ID`` a stepping of its own
in metal, revision 3 is a new mask set with revision 2's function, and
revision 4 is revision 3 laid out afresh with four repairs of the frame
alignment and the checks. Every revision keeps the outline, the pins and
their order. Everything below holds for every revision unless it names one,
and the last sections list what differs.

Clocks
------

=============== ============ ================================================================
Clock           Period       Source
=============== ============ ================================================================
``core_clk``    888.889 ps   RCK, DCK and the top's checking logic (1.125 GHz)
``cfg_clk``     1777.778 ps  divided from ``core_clk``'s source by the SoC clock controller,
                             rising edges aligned with every second ``core_clk`` rising edge
                             at our pins
``dsp_clk``     1000 ps      pass-through only, asynchronous to both others
=============== ============ ================================================================

We time every path between ``core_clk`` and ``cfg_clk`` as a synchronous
path, because the register block drives the configuration straight into the
core logic and samples core values without synchronizers. The skew between
the ``core_clk`` and ``cfg_clk`` pins must stay within 30 ps in either
direction at every corner. The constraints add these 30 ps to the capturing
clock's own uncertainty for setup (56.7 ps into ``core_clk`` and 83.3 ps into
``cfg_clk``) and to the 8 ps of hold uncertainty (38 ps both ways), so a
larger skew is not covered by sign-off. For example, if ``cfg_clk`` reaches
our pin 40 ps ahead of ``core_clk``, a path from a configuration register to
a core register at their shared edge loses 40 ps of hold margin, 10 ps more
than we signed off.

Inside the block we align the two clocks again. ``cfg_clk`` reaches only
the register block and its reset synchronizer (181 flops), so its tree is
much shorter than ``core_clk``'s, and a chain of buffers at its root brings
its mean arrival at the top's registers close to ``core_clk``'s. The
project's own checks hold the two mean arrivals within 30 ps of each other at
SS and FF. Revision 0 has ``cfg_clk`` 6.1 ps after ``core_clk`` at SS and
23.7 ps before it at FF. Revision 1 keeps the trees and adds its new flops to
existing leaves, and for its arrivals see the run record of revision 1.

``dsp_clk`` clocks only the pass-through and its two scan chains. No path
joins it to the other clocks, so its pins need no phase or skew relation to
them. The SoC must only deliver it at its period, with the pass-through's
neighbours on the same clock.

Each port budget below counts from the mean arrival of its clock at our
registers, and the timing models carry each clock's insertion delay. To use
the whole budget, the SoC balances its own registers at the far end of a
port against that arrival.

In the ``shift`` mode every clock runs at 10 ns. The ``capture`` mode uses
the functional periods.

Resets
------

Both resets are active low. They assert asynchronously and are released
through a synchronizer followed by two plain flops, so the logic behind a
reset port leaves reset 4 cycles of its clock after the pin rises (5 in RCK
and DCK, which register the reset once more). Until then no port behind it
accepts a transfer. Because the resets act synchronously and their lengths
count in cycles, each reset's clock must run while the reset is low.

=============== ======================== ========== ===================================
Reset           Minimum length           At speed   Logic behind it
=============== ======================== ========== ===================================
``core_rst_n``  32 ``core_clk`` cycles   28.4 ns    RCK, DCK and the top's core logic
``cfg_rst_n``   32 ``cfg_clk`` cycles    56.9 ns    the AXI4-Lite register block
=============== ======================== ========== ===================================

Either reset may be asserted alone. Inside the block each pin's route to its
synchronizer is bounded to one period of its own clock, with no hold check.

``core_rst_n`` alone clears the checking state: sticky faults, deadline
timers, ready flags, Parseval queues, CRCs and counters. The fault pins
therefore fall. The registers keep their values, reads of core values return
their reset values, and a log read answers SLVERR with data 0 while
``STATUS[4]`` shows the core in reset. After the release every slice waits
for the next start of frame. Until one range frame has shown the input-side
start of frame of all four range engines within 1,024 ``core_clk`` cycles of
its first, every slice skips a frame that misses one of them, so that no bank
set holds parts of two range frames. The Doppler check resumes once all four
slices have completed the same frame. In revision 1 ``FIRST_FAIL`` is core
logic too. It reads 0 from the first edge of the internal core reset and then
takes the first failure after the release.

``cfg_rst_n`` alone returns every register of the register block to its reset
value and drops an AXI4-Lite transfer in flight. ``bvalid``, ``rvalid`` and
the readies fall as soon as the pin asserts. The core keeps checking with the
reset configuration, and a range frame in progress keeps the chirp count it
latched. Note that ``FAULT_MASK`` returns to 0, so a fault that software had
masked reaches the fault pins again. A dropped transfer is never answered, so
the master side of this AXI4-Lite port must be reset together with
``cfg_rst_n``, or ``cfg_rst_n`` asserted only while no transfer is
outstanding. ``FIRST_FAIL`` of revision 1 sits on ``core_clk`` and keeps its
value through a ``cfg_rst_n`` alone, also taking failures during it.

Neither reset touches the pass-through, and there is no ``dsp_clk`` reset.
``test_mode`` bypasses the reset synchronizers in the ``capture`` and
``shift`` modes (see Scan and test).

Pins and budgets
----------------

From north to south the block holds the top's own region, DCK, RCK0, RCK1,
RCK2 and RCK3. Each engine pair's tap pins sit on the west and east edges
beside its checker, so the Doppler pair connects near the north end and
range engine 3 near the south end. The pass-through enters in the middle of
the north edge, crosses the block on M7 and leaves in the middle of the south
edge.

=================== ======================================== ===== ============ ============ ==========================
Interface           Ports                                    Pins  Edge         Clock        Budget outside
=================== ======================================== ===== ============ ============ ==========================
Copy A taps         ``tap_r0_a_*`` to ``tap_r3_a_*``,        670   west, M4     ``core_clk`` 320 ps in
                    ``tap_d_a_*``
Copy B taps         ``tap_r0_b_*`` to ``tap_r3_b_*``,        670   east, M4     ``core_clk`` 320 ps in
                    ``tap_d_b_*``
Pass-through in     ``pt_in_data``, ``pt_in_valid``,         514   north, M7    ``dsp_clk``  450 ps in and out
                    ``pt_in_credit``
Pass-through out    ``pt_out_data``, ``pt_out_valid``,       514   south, M7    ``dsp_clk``  450 ps in and out
                    ``pt_out_credit``
AXI4-Lite           ``s_axil_*``                             112   north, M5    ``cfg_clk``  890 ps in and out
Faults              ``flt_lockstep``, ``flt_check``          2     north, M5    ``core_clk`` 480 ps out
Scan chains         ``scan_in``, ``scan_out``                72    north, M5    the chain's  40% of its period
                                                                                own
Test controls       ``scan_en``, ``test_mode``               2     north, M5    ``core_clk`` held in every mode
Clocks              ``core_clk``, ``cfg_clk``, ``dsp_clk``   3     north, M5
Resets              ``core_rst_n``, ``cfg_rst_n``            2     north, M5    none         one period inside
=================== ======================================== ===== ============ ============ ==========================

Each budget is the time the outside may use. Every minimum delay is 0, so
hold is checked with nothing spent outside in either direction. The scan
budget comes to 356 ps on a ``core_clk`` chain, 711 ps on the ``cfg_clk``
chain and 400 ps on a ``dsp_clk`` chain in ``func`` and ``capture``. In
``shift`` every port has 40% of 10 ns, which is 4 ns. Every port is modelled
as driven by a ``BUFx4_ASAP7_75t_R`` and loaded with 4 fF. The budgets and
the constraints are the same in both revisions.

The pin order files of the views give the edge and the order along it of
every port, and they are the same in both revisions. Ports on the north and
south edges are counted from west to east, and those on the west and east
edges from south to north. The supply pins have no edge and are left out.
In outline:

* The range taps are level with the partitions' own tap pins, so each wire
  crosses the 11.52 um strip straight on M4. RCK0's taps lie between about
  158 and 204 um from the south edge, and each lower slice 51.7 um further
  south. The Doppler taps enter between 254.8 and 275.9 um, above DCK.
* The pass-through pins are in bit order on M7, 0.128 um apart (two tracks a
  bit), from 66.19 to 131.86 um: the credit at the west end, then data bits
  0 to 511, then the valid. Input and output pins stand at the same x on the
  north and south edges, so the bus runs straight through.
* The clocks enter on M5 within 2 um of the middle of the north edge (99 um),
  under the pass-through's M7 pins. The other north pins are spread along
  the edge by the pin placer.

Pass-through neighbours
-----------------------

Data and valid pass through exactly two ``dsp_clk`` register stages north to
south, and the credit through two stages south to north. The pass-through has
no reset, because a reset would drop words and credits that the cube memory
and the CFAR cluster have already counted. Its stages only hold what entered
in the last two ``dsp_clk`` cycles. The cube memory must hold
``pt_in_valid`` low while it is in reset, and the CFAR cluster must hold
``pt_out_credit`` low while it is in reset, each for at least two
``dsp_clk`` cycles with ``dsp_clk`` running. This flushes our stages. After
power-up, ``pt_out_valid`` and ``pt_in_credit`` are known two ``dsp_clk``
cycles after both neighbours drive known values, while ``pt_out_data`` stays
unknown until the first valid word.

Engine data rules
-----------------

The checker relies on the engine data rules of the Interface document,
section Tap ports. An engine pair that breaks one of them raises false
faults.

* Copy B runs exactly two ``core_clk`` cycles behind copy A.
* Both copies present identical ``valid`` in every cycle, and identical
  ``sof``, ``soc`` and data in every beat. Markers and data are not compared
  in a cycle where both copies have ``valid`` low.
* The range engines scale by 1/32 (``X = DFT256(x) / 32``) and the Doppler
  engine by 1/16 (``Y = DFTN(X) / 16``). The Parseval and Doppler energy
  checks assume exactly these scales.
* A range frame is ``N`` chirps, where ``N`` is the ``CHIRPS`` register (a
  multiple of 4 from 16 to 256). The top loads the count for all four slices
  when the first of the four range engines' copy A starts the frame on its
  input side, so ``CHIRPS`` must be written before that beat.
* The Doppler engine starts frame f no earlier than 64 ``core_clk`` cycles
  after the last cube write of range frame f in every slice, and before the
  last cube write of range frame f+1.
* The four range engines start each frame within one chirp, and within
  1,024 ``core_clk`` cycles, of each other.
* Range frame f+2's first cube write comes no earlier than copy A's last
  Doppler output beat of frame f, because it writes the bank set that DCK
  reads for frame f.

The beat layouts are in the same section of the Interface document. As an
example, at 256 chirps a Doppler frame is 4,096 columns of 128 beats, which
is 524,288 ``core_clk`` cycles or about 466 us, so range frame f+2's first
cube write cannot come sooner than that after Doppler frame f begins.

Scan and test
-------------

The block has 36 scan chains, each within one clock domain, with
``scan_in[k]`` and ``scan_out[k]`` as the ends of chain ``k``. In RTL the
chains are not stitched and ``scan_out`` is driven low, so only the routed
netlist has them.

============== ============== ========================================== =============
Chains         Clock          Flops of                                   Longest
============== ============== ========================================== =============
0 to 23        ``core_clk``   RCK0 to RCK3, six chains each              572
24 to 29       ``core_clk``   DCK                                        441
30 to 32       ``core_clk``   the top's core logic
33             ``cfg_clk``    the register block
34 and 35      ``dsp_clk``    the pass-through                           514
============== ============== ========================================== =============

A load of the longest chain takes 572 shift cycles, 5.72 us at 10 ns.
Revision 1 adds its new flops to existing chains, and for its chain lengths
see the run record of revision 1.

``test_mode`` is 1 in ``capture`` and ``shift`` and makes every reset
synchronizer's output follow its pin, so the tester drives both resets
straight into the logic and must hold them steady while the clocks run.
``scan_en`` is 1 in ``shift`` only, where it selects the scan path and opens
every clock gate. Both must be tied low in functional operation. Because the
constraints hold them by case analysis in every mode, no check gives the
delay of their own nets, so the tester should switch them only while the
clocks are stopped.

Power
-----

The block has one supply, VDD at the kit's 0.7 V nominal (0.63 V at the slow
corner), with VSS as ground, and no power domains. Its supply pins are M7 straps over the full height of the
block, 12 of VDD and 12 of VSS, 0.544 um wide at a pitch of 10.8 um. They
stand six pairs on each side of the pass-through corridor and none over it
(between 59.1 and 133.5 um). The SoC's grid must reach them from M8.

Inside, the partitions have M1 and M2 rails and M5 straps at 5.4 um, which
are their supply pins. The top adds M6 and M7 straps at 10.8 um, and over the
partitions M6 straps of 0.576 um every 2.7 um, which alone feed the
partitions' middles under the corridor.

The static IR drop from our M7 pins to any cell may be 3% of VDD per rail.
The top's grid takes 2% of it, down to the partitions' M5 straps, and each
partition's own grid 1%. The drop of the SoC grid to our pins comes on top
of this. The sign-off command measures at the typical corner (TT, 0.70 V)
unless told otherwise, while the targets stand at the slow corner (SS,
0.63 V, 100 C), where the block draws less power but the top's grid drops a
larger share. Revisions 0 and 1 were signed off at TT and measured at SS
too; revision 2 is signed off at SS. Revision 0 draws 206.8 mW on the
workload at TT (about 0.3 A) and 196.4 mW at SS.

========================= ========== ================== ================== ==================
Level                     Share      Revision 0, TT     Revision 0, SS     Revision 2, SS
========================= ========== ================== ================== ==================
RCK (each)                1%         0.66%              0.66%              0.66%
DCK                       1%         0.38%              0.37%              0.37%
top grid                  2%         1.69%              1.99%              1.98%
across the hierarchy      3%         2.35% at RCK       2.65% at RCK       2.64% at RCK
                                     (VDD)              (VDD)              (VDD)
========================= ========== ================== ================== ==================

The shares are of the corner's own supply. The TT figures are those of
release 1.0's runs and the SS figures of revisions 0 and 1 those of the
measurement runs, in the release records under ``runs/``.

Registers
---------

The register map is in the Interface document, section Registers, with the
fault bits under Fault bits. Revision 1 adds one register, described there
under First failing chirp.

============ ================ ====== ====== ==============================================
Offset       Name             Access Reset  Fields
============ ================ ====== ====== ==============================================
0x024        ``FIRST_FAIL``   RO/W1C 0      ``[9:0]`` the chirp's index in its frame,
                                            ``[13:12]`` the slice, ``[16]`` a failure is
                                            held (W1C)
============ ================ ====== ====== ==============================================

``FIRST_FAIL`` holds the first chirp that failed Parseval on either copy in
any slice since the last clear or core reset, so that software can tell which
chirp set a ``FAULT_STATUS`` bit of 8 to 15. ``FAULT_MASK`` does not hide a
failure from it. A write with ``wstrb[2]`` set and bit 16 at 1 clears it,
and the clear acts 5 core edges after the write's handshake, like a
``FAULT_STATUS`` clear. In revision 0, 0x024 is a free address and answers
SLVERR. ``ID`` reads 0x4C53_4301 in revisions 0 and 1, so software can tell
revision 1 from revision 0 only by a read of 0x024 that answers OKAY.
Revision 2 reads 0x4C53_4300 and has revision 1's registers otherwise.

Hand-off views
--------------

``make views REVISION=N`` builds the views of revision ``N`` for each level
(``lsc``, ``rck`` and ``dck``) from its routed database.

==================== ============================================================ ===========
View                 Contents                                                     Kept as
==================== ============================================================ ===========
GDS                  the layout; the top's includes RCK and DCK, and the          built
                     memories' cells are empty, since the kit's memories have
                     no layout
LEF abstract         outline, pins, and every layer used (M1 to M7 at the top,    committed
                     M1 to M5 in a partition) blocked over the whole outline
Liberty              a timing model at each of SS, TT and FF                      committed
routed netlist       Verilog with the scan chains stitched                        built
SPEF                 one file per extraction corner                               built
SDC                  the constraints of ``func``, ``capture`` and ``shift``       committed
pin order            the edge and the order along it of every port                committed
==================== ============================================================ ===========

Each timing model is written in a session with only its own corner loaded,
because with two corners loaded every arc would take the slow corner's
clock-to-output. Its constraints are read without ``set_driving_cell``,
because a driving cell on a clock port would be counted into every arc of the
model. The SoC's timing then counts its own drivers.

The committed views stand under ``views/r0/LEVEL/`` to ``views/r4/LEVEL/``.
The sign-off runs of each revision check that they equal the views just
built (Liberty values to within 1% or 0.5 ps), so a layout change that moves
a view fails sign-off until the view is committed again. The GDS, netlists
and SPEF of every revision are built, not committed: the repository holds
no layout, netlist or parasitics. The top's netlist holds ``rck`` four times and
``dck`` once as cells, so a flat analysis reads the partitions' netlists and
SPEF with it.

Building the GDS, netlist and SPEF of a revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From a clean checkout, with the tools that the README lists:

* ``make layout-views REVISION=N`` lays out every level of revision ``N``
  (0 to 4), then runs ``make views REVISION=N``, which writes each level's
  ``LEVEL.gds``, ``LEVEL.v`` and ``LEVEL_SS.spef`` (with ``_TT`` and ``_FF``)
  into ``build/views/rN/LEVEL/``, beside the committed views of that
  revision built again. ``make views REVISION=N`` alone serves where the
  layouts are already built.
* The layouts repeat byte for byte. ``make layout-hashes REVISION=N`` writes
  the SHA-256 of each level's final DEF and GDS (the GDS with its stream
  dates zeroed) into ``build/hashes/rN.txt``.
* Revisions 0 to 2 are held to the Layouts table of the record "Release
  1.1: revision 2 and its make signoff", and revision 3 to the Layouts table
  of "Release 1.2: revision 3 and its make signoff". ``make signoff
  REVISION=3`` compares every one of them (the release guard for revisions 0
  to 2, then revision 3's own step), and fails on any difference. ``make
  signoff REVISION=4`` lays out revision 3 and compares it the same way
  before it lays out revision 4.

Differences between the revisions
---------------------------------

============================== ======================== ======================== ========================
Item                           Revision 0               Revision 1               Revision 2
============================== ======================== ======================== ========================
``ID``                         0x4C53_4301              0x4C53_4301, as          0x4C53_4300
                                                        revision 0
RCK's Parseval compare         window only              window and a 24-bit      as revision 1
                                                        floor: a chirp fails
                                                        only if its difference
                                                        is also at least 4,096
                                                        (Specification,
                                                        section Parseval floor)
top's register block           0x024 free, answers      ``FIRST_FAIL`` at        as revision 1
                               SLVERR                   0x024, on ``core_clk``
cells added, synthesis         none, the base           14 in each RCK's two     none; three of the top's
                                                        compares, 103 in         spare gates carry the
                                                        ``u_regs`` (19 flops)    change
cells added and moved, layout  none, the base           RCK 22 and 0, top 194    0 and 0
                                                        and 76
changed masks                  all                      all, at RCK and the top  the top's M1 to M7 and
                                                                                 vias (29 nets); every
                                                                                 mask below M1 held; RCK
                                                                                 and DCK unchanged
outline, pins and pin order    198.00 x 277.20 um, as   the same                 the same
                               under Pins and budgets
port budgets and constraints   as under Pins and        the same                 the same
                               budgets
memory placement, clock trees  revision 0's routed      kept                     revision 1's, kept
                               layouts
views                          ``views/r0/``            ``views/r1/``, where     ``views/r2/``: ``rck``
                                                        ``rck`` and ``lsc``      and ``dck`` equal
                                                        change and ``dck``       revision 1's; ``lsc``
                                                        equals revision 0's      has revision 1's pins
                                                                                 and timing arcs, with
                                                                                 new values
============================== ======================== ======================== ========================

The top's new register takes RCK's ``verdict_chirp`` outputs, which revision
0 leaves unread, up the east strip on spare repeaters that revision 0 already
places. RCK's pins are the same in every revision. Since the outline, the
pins and the budgets do not change, a SoC floorplan made for revision 0 takes
revisions 1 and 2 as they are, with the new timing models, netlists, SPEF and
GDS of ``rck`` and ``lsc`` (revision 1) or of ``lsc`` alone (revision 2).
Revision 2's LEF of the top lists the same pins and shapes as revision 1's,
with the supply pins first.

Revision 3
----------

Revision 3 (release 1.2) is a new mask set with revision 2's function and
``ID`` 0x4C53_4303. It drops in for revision 2: the outline (198.00 x
277.20 um), every signal pin and its order, and the supply pins (the twelve
VDD and twelve VSS straps on M7) are revision 2's, read from revision 2's
final layout and held there, and so are the port budgets and the
constraints of every mode. A SoC floorplan made for revision 2 takes it
with the new views of every level in ``views/r3/`` (LEF, Liberty at SS, TT
and FF, the SDC of each mode and the pin order). Its GDS, routed netlist and
SPEF are built as above; release 1.2 committed them compressed, and release
1.2.1 took them out of the repository, which holds the layouts by their
SHA-256 in release 1.2's record instead.

Power at SS on the workload, as the sign-off runs give it (each memory's
Liberty power plus the fixed allowance of 2 mW a register file and 3 mW a
RAM; the top counts each partition at its own run):

============= ==================== ==================== ====================
Level         Revision 2           Revision 3           Without the
                                                        allowance
============= ==================== ==================== ====================
RCK (each)    42.6 mW              22.96 mW             14.96 mW
DCK           20.2 mW              15.91 mW             9.91 mW
top, in all   195.9 mW             112.05 mW            74.05 mW
============= ==================== ==================== ====================

Most of the saving is in the memories' clock pins, which are now gated by
their port enables (Specification, section Memory clock gates). The
memories behave as before in every mode, and in scan shift their clock
pins see every edge. The static drop at SS is 0.41% in RCK,
0.22% in DCK and 1.04% in the top's grid (1.04% across the
hierarchy), against 1%, 1%, 2% and 3%.

A later stepping that changes the ``ID`` touches the masks M1 (via
enclosures), V1, M2, V2 and M3 of the top only. Each stepping bit comes
from a tie cell with a tie cell of the other value beside it, and the
trial that flips all eight bits moves only their loads, on M2 and M3. Every
base layer and every mask from V3 up stays, and RCK and DCK are untouched.

A later change in logic takes spare gates from clusters of 40 with their
own tie cells, placed where the modules that such a change would touch
ended in the placement, and from groups of five spread over each level:

========= ===================================================== ==============
Level     Clusters of 40 (centre, um from the level's origin)   Spread
========= ===================================================== ==============
RCK       beside ``u_parseval_cmp_a`` (66.4, 38.0) and          8 groups of 5
          ``u_parseval_cmp_b`` (122.8, 11.1)
DCK       none                                                  8 groups of 5
top       beside ``u_regs`` (49.5, 268.1)                       8 groups of 5
========= ===================================================== ==============

The tie nets of every spare group stay on M2 and M3, so connecting a spare
touches no mask above V2 beyond the wires of the changed nets.

Revision 4
----------

Revision 4 is revision 3 laid out afresh with four repairs of its checks
and ``ID`` 0x4C53_4304. It drops in for revision 3 as revision 3 does for
revision 2: the outline, every pin and its order, the supply pins, the port
budgets and the constraints of every mode are the same, and so are the LEF
views. A SoC floorplan made for revision 3 takes it with the new views of
every level in ``views/r4/``.

What the SoC sees changes only in the software rules of the Interface
document: ``CHIRPS`` for a frame must be written before the first of the
four range engines starts the frame on its input side, and the range
engines must start each frame within 1,024 ``core_clk`` cycles of each
other as well as within one chirp. After a core reset released in
mid-traffic, a frame that not every engine started after the release is
skipped by all four slices, and the Doppler check resumes on the next one
(Resets, above).

Power at SS on the workload is 21.78 mW a RCK, 16.36 mW in DCK and
107.83 mW in all, and the static drop at SS is 0.54% in RCK, 0.27% in DCK
and 1.06% in the top's grid (1.10% across the hierarchy).
