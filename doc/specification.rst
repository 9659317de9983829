Specification
=============

The lockstep checker watches the four range-FFT engines and the Doppler engine
of the radar SoC. Each engine runs as a pair, copy B two ``core_clk`` cycles
behind copy A, and we tap both copies. Four range checkers (RCK, instances
``u_rck0`` to ``u_rck3``) and one Doppler checker (DCK, ``u_dck``) compare the
copies and check the data for plausibility. The top level (``lsc``) fetches
stored energy for the Doppler check, aggregates faults, times each frame's
Doppler check and holds the AXI4-Lite registers. It also carries the cube
memory's 512-bit read bus through two register stages. Ports and registers are
in the interface document; this page gives the behaviour, the pipelines and
the sizes.

Numbers and formats
-------------------

``SQ_WIDTH`` (package ``lsc_pkg``, 12 to 16) is the squarer input width. A
squarer takes the upper ``SQ_WIDTH`` bits of a signed 16-bit component
(``v >>> (16 - SQ_WIDTH)``) and squares it, so a complex sample gives
``re_t^2 + im_t^2``. Every energy below is a sum of such terms and is unsigned.
The window shifts reset to ``SQ_WIDTH - 10`` (6 at 16 bits, a window of 1/64).

The CRC is the IEEE 802.3 CRC-32 (reflected, polynomial 0xEDB88320, start
0xFFFF_FFFF, final inversion), taken over the eight bytes of each beat's data,
``data[7:0]`` first. It is the value that ``zlib.crc32`` gives for the frame's
beats laid out little-endian.

Range checker (RCK)
-------------------

Tap capture and compare
~~~~~~~~~~~~~~~~~~~~~~~

Both copies' taps are registered straight from the ports (stage 1). Copy A then
passes two more registers, so that it lines up with copy B. The compare stage
XORs the aligned copies and registers the result (stage 2): the valid of each
side in every cycle, and the markers and 64 data bits of a side only when
either copy's aligned valid of that side is high. ``inj_mismatch`` forces the
result high. The partition's ``flt_mismatch`` output register follows (stage
3). The top adds the sticky status register (stage 4) and the output register
(stage 5), so a mismatch in copy B's sample launched at edge ``t`` is on
``flt_lockstep`` for the safety island's edge ``t+6``. No stage can be added on
this path.

Frames, chirps and the bank sets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Everything after the compare works on copy A's aligned taps, except the CRC
and Parseval sums, which run on each copy. Each copy's Parseval sums and
queue follow that copy's own ``sof`` and ``soc``. A chirp on either side is
512 valid beats from a ``soc``. The output side's frame starts at a beat with
``sof``; at that beat the slice latches ``cfg_chirps`` as the frame's chirp
count ``N``, and a frame ends with the last beat of its ``N``-th chirp. A
``sof`` before that abandons the frame: no swap, no CRC update, and the new
frame starts on the same set. Beats after the end and before the next ``sof``
are ignored by the banks and the CRCs; their chirps still get Parseval
verdicts, numbered ``N``, ``N+1`` and on. After reset a slice waits for a
``sof``.

The top drives ``cfg_chirps`` of all four slices from one count register.
It loads ``CHIRPS`` once per range frame, at the first of the four slices'
copy A input-side ``sof`` (``frame_start``), and takes the input ``sof`` of
every other slice that is sampled within 1,024 core cycles of that first one
as part of the same frame. Every slice therefore latches the same count,
whichever engine starts first and whenever software writes ``CHIRPS``. The
new count reaches the slices 4 edges after the edge that samples the first
input ``sof``, and a slice latches it 3 edges after the edge that samples its
own output ``sof``, so its first cube write must come at least 2 cycles after
that first input ``sof`` (an engine data rule of the Interface document,
section Tap ports). After a core reset the count is 0 until the first input
``sof``, so the first frame takes ``CHIRPS`` as it is at that ``sof``.

Until one range frame after a core reset has shown all four slices' input
``sof`` within its window, a frame that misses one of them is skipped by
every slice. From the end of its window (1,024 cycles after its first input
``sof``) until the next frame's first input ``sof`` the top drives a count of
0. While the count is 0 a slice ignores every beat, ``sof`` included, and
ends an open frame with no swap, no ``frame_done`` and no CRC update. Once a
frame has shown all four input ``sof``, no later frame is skipped. The
Parseval check does not use the count.

Copy A's output energies go to four ``fakeregfile_128x64`` banks (1R1W,
64-bit words): ``even0``, ``odd0``, ``even1`` and ``odd1``. Bin ``2i`` of a
beat goes to the even bank and bin ``2i+1`` to the odd bank of the active set,
both at address ``i``. The bank word is the sum over the frame's chirps and the
four channels of that bin's energy. The first chirp's channel 0 writes without
reading, so no clearing pass is needed. A bin is revisited after 128 beats at
the earliest, longer than the read-modify-write pipeline, so there is no
bypass.

When the last write of the frame's last chirp has retired, the slice swaps
sets: ``frame_done`` pulses for one cycle with ``frame_set`` (the set just
completed) and ``frame_chirps`` (its ``N``), the CRCs of both copies are
latched, and the next frame writes the other set. Set 0 is first after reset.
The completed set is never written until the frame after next, and its read
ports serve the energy fetch.

Parseval check
~~~~~~~~~~~~~~

Eight squarers per copy sum the energy of each chirp on the input side
(``E_in``) and on the output side (``E_out``). Input energies are queued, four
deep, because the output chirp ends after its input chirp. Each entry carries
a flag that marks a frame's first chirp. At an output-side ``sof`` the queue
drops entries until its head is flagged, so that a reset or an abandoned frame
cannot leave the two sides paired off by a chirp. If no flagged entry is
queued, the frame's chirps get no verdict (this is the case after a reset in
mid-frame). After reset, input energies are queued from the first input-side
``sof``. At the end of each output chirp the oldest queued input energy is
taken, and the chirp fails Parseval for that copy if::

    | (E_out << 2) - E_in |  >  E_in >> cfg_win

The shift by 2 is the engine's scale (1/32 on a 256-point FFT keeps a quarter
of the energy). An output chirp that ends with an empty queue fails. A fifth
queued input energy drops the oldest and fails the next verdict of the same
frame, and only that one. An overflow that no verdict of its frame follows
(in a frame that gets no verdicts, or after a frame's last output chirp)
fails nothing, because the next output ``sof`` forgets it. Between that
``sof`` and its flagged entry the queue only drops entries, so no overflow
can happen there.
``inj_parseval_a`` and ``inj_parseval_b`` fail every verdict of their copy
while they are high. Each verdict, passed or failed, increments the 16-bit
checked-chirp counter and pulses ``verdict`` with ``verdict_chirp``, the
chirp's index in its frame, for the top. The end-of-chirp compare is module ``rck_parseval_cmp``,
next to the accumulators; the floor of the first change after the freeze goes
there.

Energy fetch port
~~~~~~~~~~~~~~~~~

``fetch_req`` with ``fetch_bin`` and ``fetch_set`` reads that bin from the
completed set. The 64-bit word comes back on ``fetch_data[15:0]`` over four
consecutive cycles with ``fetch_valid`` high, least significant part first,
starting at most 4 cycles after the request. A new request may follow the last
beat.

Status port
~~~~~~~~~~~

``stat_data`` is registered and follows ``stat_sel`` one cycle later:
0 copy A CRC, 1 copy B CRC, 2 checked chirps, 3 the last completed frame's
``N``. ``chirp_start`` and ``frame_start`` are registered copies of copy A's
input-side ``soc`` and ``sof`` (with ``valid``) for the top's chirp counter
and chirp count.

Doppler checker (DCK)
---------------------

DCK has the same tap capture, alignment and compare as RCK, and a CRC-32 of
each copy's input side (the cube reads) over a Doppler frame.

A Doppler frame starts with a ``sof`` and holds 4096 columns. Each column
starts with a ``soc`` and is ``L`` beats long, where ``L`` is measured on the
frame's first column (the beats before the second ``soc``), and the frame
ends ``L`` beats after the start of column 4095. At the end the CRCs are
latched, and once the last log write of column 4095 has retired the frame
counts as completed for the signature log. A ``sof`` before the end abandons
the frame: nothing is latched, the log keeps the last completed frame, no
``dop_done`` is given, and the new frame is checked if ``set_ready[p]`` is
still high.

Energy check
~~~~~~~~~~~~

DCK keeps a ready flag per slice and bank set. ``rng_done[k]`` with
``rng_set[k]`` sets slice ``k``'s flag of that set, and slice 0's pulse also
latches ``rng_chirps`` as the set's ``N``. ``set_ready[p]`` is high while all
four flags of set ``p`` are set. DCK's expected set ``p`` is 0 after reset. At
a Doppler ``sof`` the frame is checked if ``set_ready[p]`` is high; otherwise
it is only compared, CRC'd and logged.

In a checked frame, four squarers per copy sum the output-side (Doppler bin)
energy of the four columns of one slice and one range bin (``E_dop``). At the
first of the four columns DCK requests the range energy ``E_rng`` of that slice
and bin from set ``p`` through the top's fetch. After the fourth column the
group fails for a copy if::

    | (E_dop << 8) - N * E_rng |  >  (N * E_rng) >> cfg_win

The shift by 8 is the Doppler engine's scale of 1/16 in amplitude.
``inj_energy_a`` and ``inj_energy_b`` fail every verdict of their copy while
they are high. After the last group of the frame ``dop_done`` pulses with
``dop_set = p``, the four flags of set ``p`` are cleared, ``p`` toggles and the
checked-frame counter increments.

DCK registers ``cfg_win`` at every edge, and a group takes both parts of its
window shift from one of these samples. If edge ``t`` samples copy A's first
Doppler output beat of the group, the request leaves DCK at edge ``t+4`` and
the energy comes back at ``t+12``. The product ``N * E_rng`` is ready at
``t+15``, and at ``t+16`` the first shift stage takes both parts from the
window sampled at ``t+15``. A register write reaches ``cfg_win`` 4 core edges
after its handshake, so a ``WINDOW`` write whose handshake comes at edge
``t+10`` or earlier applies to the group, and a later one does not.

Signature log
~~~~~~~~~~~~~

The signature of chirp ``c`` is 16 bits. It starts at 0 with each frame and,
for each column in order, becomes ``rotl1(sig) ^ re ^ im`` of copy A's cube
read of chirp ``c`` in that column. One 64-bit word holds chirps ``4w`` to
``4w+3`` (chirp ``4w`` in bits 15:0), so a frame of up to 256 chirps needs 64
words. Each column reads every word of the frame once and writes it back, one
word every second cycle.

The two ``fakeram_256x64`` (single port) alternate by column: column ``c``
writes ``u_log[c mod 2]`` and reads ``u_log[(c+1) mod 2]``; column 0 writes
without reading. The reads of a column fall in one phase of a cycle pair and
the writes in the other, so each macro is idle at least every second cycle
except where the tail of one column's writes meets the head of the next
column's reads, which a small bypass holds. Address bit 7 is the Doppler frame
parity since reset, so the last completed frame's log (in ``u_log1``, which
column 4095 writes) stays intact while the next builds. ``log_req`` with
``log_addr`` reads that frame's word in the first idle cycle of ``u_log1`` and
answers with a one-cycle ``log_valid`` and ``log_data`` at most 16 cycles
later. ``log_req`` lasts one core cycle, and the top holds the answer until
the register block takes it. The smallest chirp count is 16.

Status port
~~~~~~~~~~~

As in RCK: 0 copy A CRC, 1 copy B CRC, 2 checked frames, 3 the measured column
length ``L`` (``D_COLUMN``).

Top level
---------

Energy fetch
  Passes DCK's request to the named slice, gathers the four 16-bit beats and
  returns the 64-bit energy to DCK with ``fetch_valid``.

Fault aggregation
  ``FAULT_STATUS`` is a sticky register on ``core_clk``. Each partition's fault
  output sets its bit, and a set has priority over a W1C clear in the same
  cycle. A W1C clear acts in exactly one core cycle. ``flt_lockstep`` and
  ``flt_check`` are registered ORs of the unmasked bits.

Frame-deadline timers
  One timer per bank set. Timer ``p`` starts when ``set_ready[p]`` rises and
  stops at ``dop_done`` with ``dop_set = p``. If it reaches ``DEADLINE`` first,
  bit 20 is set and the timer stops. A completion stops only the timer of the
  set it names, so each frame is timed until its own check ends, even at the
  shortest frame period.

Chirp counter
  Ten bits, cleared by slice 0's ``frame_start`` and incremented by each later
  ``chirp_start`` of the frame; after a core reset it counts from 0 until the
  first ``frame_start``.

Register block
  On ``cfg_clk``. The configuration registers drive the core logic directly,
  because the two clocks come from one source and are timed together. Reads of
  core values are registered in the core domain and sampled by the register
  block. A write to ``FAULT_STATUS`` makes a clear that acts in one core
  cycle. ``bvalid`` and ``rvalid`` are forced low by the reset synchronizer's
  asynchronously cleared stage, so they fall as soon as ``cfg_rst_n``
  asserts.

Pass-through
  Two stages each way on ``dsp_clk``, no reset. The two data stages are
  clock-gated by the valid of the word they load.

Resets
------

A ``core_rst_n`` alone clears RCK, DCK and the top's core logic: sticky faults,
timers, ready flags, queues, CRCs and counters. The register block keeps its
values, answers reads of core values with their reset values, and answers log
reads with SLVERR while ``STATUS[4]`` is high. A ``cfg_rst_n`` alone returns the
registers to their reset values and drops any AXI transfer in flight; the core
keeps checking with the reset configuration, and a frame in progress keeps its
latched chirp count. Neither reset touches the pass-through.

Minimum lengths: ``core_rst_n`` 32 ``core_clk`` cycles (4 synchronizer and
boundary stages, the deepest pipeline and a log read in flight); ``cfg_rst_n``
32 ``cfg_clk`` cycles (4 synchronizer stages and the longest log read of 24
``cfg_clk`` cycles, so that no stale answer reaches a new request). A log read
still waiting when ``core_rst_n`` asserts is answered with SLVERR.

Scan and clock gating
---------------------

Every functional register except the reset synchronizers' first two stages is
a scan flop with a synchronous reset or none. ``test_mode`` makes each
synchronizer's output follow its reset pin. Chains stay in one clock domain:
six in each partition, three in the top on ``core_clk``, one on ``cfg_clk`` and
two on ``dsp_clk``. They are stitched by location after a first global
placement, so each chain walks out along one part of its region and back to
its pins. The longest chains hold 572 flops (RCK), 441 (DCK) and 514 (the
top's ``dsp_clk`` chains), well under the limit of about 1,000.

Clock gates are the kit's ICG cells behind the ``lsc_icg`` wrapper, with their
test enable on ``scan_en``. RCK gates its chirp sums, Parseval queue, bank
read-modify-write stages, fetch and CRC latches (16 gates), and the top gates
each pass-through data stage with the valid of the word it loads. DCK's
registers load in almost every cycle of Doppler traffic, so it has no gates.

Clock trees
-----------

Each level builds its own trees after placement. The tree builder aims at
25 ps of skew over a clock's registers and 50 ps of slew at their clock pins
at SS, which keeps the slew under the kit's 60 ps at TT. Leaf clusters span
at most 20 um, so that no cluster reaches across a memory. The memories'
clock pins are taken off the net while the tree is built and hung one level
above the nearest leaf afterwards, so that they are clocked with the
registers round them. The constraints are read again after the tree, so that
the port budgets count from the tree's mean arrival, and timing is then
repaired.

At the top, ``core_clk`` drives the top's registers and the five partitions'
clock pins, and the tree builder balances the top's leaves against the
insertion delay that the partitions' timing views give (about 290 ps at SS
for RCK). A view gives the arrival at the partition's latest register, so
the partition's registers arrive on average earlier than the top's by about
the distance from their mean to their latest. RCK's routed tree is therefore
repaired for skew as well as slew. ``cfg_clk`` reaches only the register
block and its reset synchronizer (181 flops), so a chain of buffers at its
root brings its mean arrival level with ``core_clk``'s, since every register
access crosses between the two. ``dsp_clk`` clocks only the pass-through and
is left to the tree builder. Top clock nets route on M4 and M5.

Hold is repaired to a margin of 15 ps in RCK and 10 ps in DCK and the top.
Flat timing took 7.8 ps from a hold path inside RCK3 at FF, and about 5 ps
elsewhere.

The project's own checks hold the trees to three limits at SS and FF:

* within each level, the skew of each clock over its registers is at most
  5% of the clock's period (44 ps for ``core_clk``); the memories, which hang
  one level up on purpose, are reported but not counted;
* across the hierarchy, each partition's mean ``core_clk`` arrival at its
  registers is within 30 ps of the mean arrival at the top's own
  ``core_clk`` registers, the same window that the sign-off command allows
  for registers on port paths;
* at the top, the mean arrivals of ``cfg_clk`` and ``core_clk`` at the top's
  registers are within 30 ps of each other, the pin skew that the SDC allows
  between the two clocks at their crossings.

Pipelines and latencies
-----------------------

Latencies are counted in ``core_clk`` edges from the edge that launches the
event into the port to the edge that launches the result, or from the named
event. Rows that end where the result is seen at the pins say so.

================================================= ========================================
Event                                             Latency
================================================= ========================================
copy mismatch, copy B's sample launched at ``t``  seen on ``flt_lockstep`` at the pins at
                                                  ``t+6``, launched at ``t+5`` (tap,
                                                  compare, partition fault, status and
                                                  output registers)
last beat of a range frame to ``frame_done``      8 edges (the edge of the last bank
                                                  write)
last output beat of a chirp to its verdict        10 edges
RCK fetch request to the first answer beat        3 edges (requests at least 4 apart)
DCK ``fetch_req`` to ``fetch_valid`` at DCK       8 edges
last Doppler output beat to ``dop_done``          8 edges
last Doppler output beat of a group to its        as ``dop_done``
energy verdict
DCK ``log_req`` to ``log_valid``                  3 to 7 edges
AXI4-Lite register read, address to data          3 ``cfg_clk`` edges from the one that
                                                  launches ``arvalid`` to the one at which
                                                  the master samples ``rdata`` at the pins
AXI4-Lite register write, handshake to the        2 ``cfg_clk`` edges from the handshake
register                                          edge to the one that loads the register
                                                  (a read accepted in between returns the
                                                  written value)
================================================= ========================================

A group's limits are ready 6 edges after its energy returns, and its verdict
is launched at least ``4 L + 2`` edges after the request (34 at 16 chirps),
so the energy may return up to ``4 L - 5`` edges after the request. The fetch
takes 8, which leaves 19 edges to spare at the smallest chirp count. A group
whose answer is late fails on both copies.

Corner cases
------------

These rules settle the cases that ordinary traffic does not reach.

* Parseval pairing. An input energy counts as queued for an output frame if it
  arrives before the end of the frame's first output chirp, because the first
  input energy arrives after the output ``sof`` when the engine's latency is
  short (200 cycles in the testbench). An output chirp that ends one cycle
  after its input chirp takes that energy, and a later chirp of the frame
  that ends in the same cycle as its input chirp fails as an empty queue. If a
  frame's first output chirp ends in the same cycle as its input chirp, no
  flagged entry is queued and the frame gets no verdicts. A fifth input chirp
  that ends two or more cycles before the output chirp that takes the oldest
  entry overflows the queue; one that ends one cycle before it, or later, does
  not.
* Chirp numbering. ``verdict_chirp`` is copy A's output-side index; it counts
  on past ``N`` until the next ``sof``, and a chirp cut short by an early
  ``soc`` still uses an index, but gets no verdict and does not count toward
  ``N``. The checked-chirp counter counts verdicts, one per chirp.
* Core reset in mid-traffic. The internal reset can end between two range
  engines' input ``sof`` of one frame, so a slice may miss a frame that the
  others take. Every slice skips such frames, as Frames, chirps and the bank
  sets describes, so the slices never fill one set with two different range
  frames, and the Doppler check resumes once all four slices have completed
  the same frame.
* CRC framing. Both copies' CRCs are framed by copy A's tracking (from its
  ``sof``, beats of chirps in the open frame only), each over its own data.
* RCK bank word. The sum is ``2 SQ_WIDTH + 10`` bits (42 at 16) and the upper
  bits of the 64-bit word are written as zero.
* DCK checks a frame if the expected set is ready at the output-side ``sof``.
  Each side tracks its own columns, and column ``k`` for ``k`` of 1 or more
  ends after ``L`` beats; extra beats before the next ``soc`` are ignored, and
  a ``soc`` inside column 4095 counts as a plain beat. Beats of a column beyond
  128 are not logged.
* DCK's expected set toggles at the frame's last beat, and ``dop_done`` comes
  with the last group's verdict. A ``rng_done`` that meets the clearing of its
  set's flags wins. ``inj_energy_*`` acts only in checked frames.
* Signature log. Each word is written two cycles after the beat that completes
  it. The bypass is a one-word write hold: a write that meets a read on the
  same macro, which happens only after an odd gap between columns, waits one
  cycle. The scheme works down to 12 chirps, so the smallest count of 16 has
  margin. The completed-frame parity resets to 1, so reads before the first
  completed frame return undefined data.
* Register block. Status words of the partitions are copied into the top in
  turn. ``CHIRPS`` is checked on bits 8:0 after byte strobes. A deadline check
  ending exactly ``DEADLINE`` cycles after ``set_ready`` rises passes, one
  cycle later faults; a running timer keeps the ``DEADLINE`` it started with,
  and writing 0 stops running timers without a fault. ``CHIRP_INDEX`` wraps at
  1024.

Timing budgets
--------------

Every port delay counts from the mean clock arrival at the level's port
registers. The top's budgets are the specification's. A partition's budget is
the top's, plus what the top spends outside the partition.

==================== ========================================================= ==========
Partition ports      Spent outside the partition                               Budget
==================== ========================================================= ==========
``tap_*`` inputs     320 ps at the die edge, 40 ps for the top's port buffer   360 ps
                     and the strip of at most 12 um
RCK other inputs     80 ps top register clock-to-output, 250 ps strip route,   400 ps
                     30 ps pin skew, 40 ps spare
RCK other outputs    250 ps strip route, 60 ps top logic (set over clear,      410 ps
                     fetch gather, status copies), 55 ps scan-flop setup,
                     30 ps pin skew, 15 ps spare
RCK ``frame_*``,     of the 862 ps that the period leaves after uncertainty,   610 ps
DCK ``rng_*``        each partition keeps 252 ps, so 610 ps lie outside it:
                     the route of about 300 ps from RCK3 up the strip to
                     DCK's north pins, the other partition's 252 ps and
                     about 58 ps spare
DCK other inputs     80 ps top register, 150 ps route across the top's         300 ps
                     region, 30 ps pin skew, 40 ps spare
DCK other outputs    150 ps route across the top's region, 60 ps top logic,    280 ps
                     55 ps setup, 15 ps spare
``scan_in``,         40% of ``core_clk`` at the top, plus the top's route:     606 ps
``scan_out``         250 ps up the strip to RCK, 60 ps across the region to    (RCK),
                     DCK                                                       416 ps
                                                                               (DCK)
every port, shift    40% of 10 ns                                              4,000 ps
==================== ========================================================= ==========

Every RCK budget counts the same strip figure, the route from RCK3, the
farthest copy, up the strip to the top's region (250 ps at the first routed
top), for the scan ports too. The pin skew term is the window in which a
partition's registers may arrive after the top's (30 ps, see Clock trees).
The scan budgets count the top's route, because 40% outside at the partition
and 40% outside at the top cannot both hold on one chain. The frame flags go
from RCK's registers straight to DCK's, so the two partitions share what the
route leaves. Between ``core_clk`` and ``cfg_clk`` the SDC adds 30 ps of pin
skew to each clock's own uncertainty, for setup and hold in both directions.
Each reset input is bounded by one period of its own clock, with no hold
check.

The top meets these routes with repeaters of its own. Every interface net of
a slice runs up its strip to the bottom of the top's region and then along
it, with a BUFx16f beside the partition's pin and one every 70 um after. Left
to the timing repair, the route from RCK3 to DCK had a BUFx12f every 22 um,
19 stages of 20 ps, and took 405 ps; with the repeaters the placement
estimate gives it 195 ps. The first RCK layout had budgets that counted
150 ps for the strip and none for ``scan_in``, and the top then missed setup
by 122 ps on RCK3's outputs. The record of the closure runs has the figures.

Floorplan
---------

Copy A's taps enter on the west edge and copy B's on the east, so every
partition is a band across the die. From north to south the die holds the
top's own region, DCK, RCK0, RCK1, RCK2 and RCK3. Strips along the west and
east edges carry the range slices' interface nets up to the top's region, and
channels separate the bands. The flow's floorplan script derives all sizes
from the synthesized areas, counting each flop at its scan flop's area.

============== ====================== =================== ===================
Region         Cells and macros       Outline (um)        Starting utilization
============== ====================== =================== ===================
RCK (4 times)  15,898 cells, 4 banks  174.96 x 48.60      45.9%
DCK            12,975 cells, 2 logs   174.96 x 45.90      45.8%
Top region     5,416 cells            193.68 x 18.09      46.0% over the corridor
Die                                   198.00 x 277.20     1:1.40
============== ====================== =================== ===================

The partitions' widths come from a stack in which the top's region holds
the top's own cells at 46% (11.34 um tall). The pass-through, however, must
stay over the corridor, whose width the M7 tracks fix at 65.8 um. Its 1,028
registers, 513 ``BUFx12f`` output buffers and 515 input buffers take
547 um2, which at 46% need a region 18.09 um tall. The region is therefore
made that tall, the partitions keep their outlines, and the strips widen to
11.52 um so that the die stays at 1:1.4. The rest of the region starts at
about 20%, which leaves room for the Doppler taps that run from the die
edges to DCK's north pins. At 11.34 um, with the strips at 9.07 um, the
region started at 85% over the corridor once the port buffers were in, and
global routing was 900 gcell edges short of tracks there.

Strips carry about 55 nets of each slice, so at DCK's level a strip holds
220 nets, which take 6.9 um on M3, M5 and M7 at half use, and the die pins
and core inset add 2.16 um. The other 2.45 um of the 11.52 um strips are
spare. Channels are 3.0 to 3.1 um and the south margin 2.16 um, all under
the 12 um limit.

Inside the region the pass-through is laid out bit by bit. Each bit gets
one row of its own cells (input buffer, first register, second register,
output buffer) under its two pins, and the corridor is cut into ten tiles of
52 bits whose rows are spread over the region's height. The two ``dsp_clk``
chains are stitched again after that placement.

Apart from the pass-through and the power grid, the top's nets stay in its
region, the channels and the strips. The channels take no cells but the
clock buffers at each partition's clock pin, in the middle of the band's
north edge: their rows are filled with decap cells, and a 6 um opening at
each clock pin is left to the clock tree. The partitions' interface nets
route on M4 to M6, M6 is blocked over every partition, and M7 over a
partition is open only in the corridor.

The memories are 33.6 um (RCK) and 42 um (DCK) tall and block M1 to M4, so no
wire can cross them from west to east. They stand at the ends of the bands:
RCK's even banks at the west end and its odd banks at the east end, each pair
facing a 12 um pin channel, and one DCK log at each end with its pins facing
the middle. With RCK's banks in the middle of the band, 747 nets crossed them
and the trial global route was 217 gcell edges short. DCK takes its taps on
its north edge, because its logs leave only about 3 um of passage at the band's
ends.

The pass-through enters in the middle of the north edge, meets its two stages
in the top's region next to the energy fetch, runs straight south on M7 in a
corridor 65.8 um wide (two tracks a bit) and leaves in the middle of the south
edge. Partitions route on M1 to M5 and the top on M1 to M7. Partitions have M1
and M2 rails and M5 straps at a 5.4 um pitch, which are their supply pins; the
top adds M6 and M7 straps at 10.8 um and leaves the M7 straps out over the
corridor.

Sizes and margins
-----------------

``SQ_WIDTH`` moves the partitions' sizes most. The first full synthesis gave:

========== ============ ============ ============ ===========
SQ_WIDTH   RCK cells    DCK cells    Top cells    Plan
========== ============ ============ ============ ===========
12         12,464       11,558       5,416
14         14,000       12,305       5,416
16         15,898       12,984       5,416        22,000 / 21,000 / 10,000
========== ============ ============ ============ ===========

16 is nearest the plan at every level, so ``SQ_WIDTH`` is 16 and the window
shifts reset to 6 (a window of 1/64). Even at 16 the levels stay below their
estimates, RCK by about 6,100 cells, DCK by 8,000 and the top by 4,600; the
function is neither padded nor cut to close the gap.

The windows follow from the truncation. A squarer drops ``16 - SQ_WIDTH``
bits of each component, which moves a chirp's energy by about
``2^(16-SQ_WIDTH)`` over the signal's amplitude, and the engines' rounding
adds less than that. With the testbench's scenes (amplitudes of 2^10 to 2^12
on the range input), a clean frame uses at most about 60% of its window at
``SQ_WIDTH`` 12 (window 1/4, on the Doppler check) and much less at 16, while
every corruption of the test cases lies far outside.

RTL freeze and die outline
--------------------------

The RTL is frozen from this revision on. The base revision's netlists are
those synthesized from it with ``SQ_WIDTH`` 16, and every later RTL change
needs a reason from a report, a review or a failing test. Line and branch
coverage (100% and 99.1% at the freeze) is part of the continuous checks
from here on.

At 46% starting utilization in each partition and in the top's own region,
the frozen netlists give this outline:

============== ================== ============ =====================================
Part           Outline (um)       Area (um2)   From
============== ================== ============ =====================================
RCK            174.96 x 48.60     8,503        2,644 um2 of cells, 1,124 of banks
DCK            174.96 x 45.90     8,031        2,142 um2 of cells, 1,405 of logs
Top region     193.68 x 18.09     3,504        547 um2 of pass-through over the
                                               65.8 um corridor
Die            198.00 x 277.20    54,886       1:1.40, strips 11.52 um, channels
                                               3.0 to 3.1 um
============== ================== ============ =====================================

The top region's height is set by the pass-through over the corridor, as
the floorplan section explains. Sized by the top's cells alone, as in the
first floorplan, the die would be 193.10 x 270.43 um (52,221 um2), on which
the top could not be routed.

Two RTL changes followed the freeze, both for the top's crossings check on
its routed layout, which found a path from a reset pin to logic past its
synchronizer in functional mode:

* The register block gated its AXI4-Lite handshakes, and through them its
  write enables, with the early reset, which the synchronizer clears
  asynchronously. The handshakes inside now use the ready registers, and the
  early reset gates the five handshake pins alone. A write is applied two
  ``cfg_clk`` cycles after its handshake, so that a write cut off at the pin
  by an asserting ``cfg_rst_n`` is overtaken by the synchronized reset. A
  read in those two cycles returns the written value, so the pins behave as
  before.
* The synchronizer's ``test_mode`` bypass was a choice, which synthesis built
  with a redundant term of the pin and the synchronized reset. It is now a
  kit AO22 cell, which keeps the pin behind ``test_mode``.

The register block grew by 141 cells (5,540 in the top's synthesis).

Later changes
-------------

Two functional changes follow the freeze: a fixed 24-bit floor in RCK's
end-of-chirp Parseval compare (``u_parseval_cmp_a`` and ``u_parseval_cmp_b``,
in all four placements) and a sticky 10-bit first-failing-chirp register on
AXI4-Lite in the top's register block (``u_regs``). Each must fit in at most
200 added and 400 moved cells per partition, with outlines, pins, memory
placement and the clock tree unchanged, and new flops on existing clock
leaves and scan chains.

The layouts keep room for them. After the first global placement a density
screen of 30% covers the placed cells of each of those modules, and a tie
cell and 40 spare gates (8 NAND2, 8 NOR2, 8 INV, 4 AOI22, 4 OAI22, 4 XOR2 and
4 BUF, all ``x1`` or ``x2`` RVT, inputs tied low) are placed over the
module's cells after the main placement. Spare flops are left out, because a
fixed flop stops the clock tree builder; new flops of a change take free
sites near the module and join the nearest leaf. The top also keeps 22 spare
``BUFx16f`` repeaters at every 35 um up the east strip (154 and 7 ties), for
the nets that the second change brings up from RCK's east pins.

The screens hold the first placement's density, but the main placement
moves the modules beside them, so the spares and the modules end at the
density of their surroundings. Fencing the compares under their screens
kept them there but left RCK's route 8 markers short, so the fences were
dropped. The routed layouts of this revision (RCK of 6958b24, top of
95f51c4) give:

============================ ======================== ============ =========================
Module                       Screen (um, first        Spares       Routed cell density where
                             placement) and density                the spares stand (level)
============================ ======================== ============ =========================
RCK ``u_parseval_cmp_a``     53.7 25.0 to 76.7 48.1,  40 and a tie 47.3% over 68.6 24.6 to
                             19.5%                                 87.0 40.5 (36.3% of the
                                                                   core)
RCK ``u_parseval_cmp_b``     114.0 2.0 to 137.0 25.1, 40 and a tie 47.0% over 102.3 5.4 to
                             20.3%                                 120.7 22.4
Top ``u_regs``               33.8 257.9 to 75.3       40 and a tie 48.4% over 141.5 259.2 to
                             275.9, 32.2%                          176.9 271.9 (48.2% of the
                                                                   region)
============================ ======================== ============ =========================

Densities count every cell but fill, decap and tap cells, with each cell
counted where its middle stands. DCK is not touched by either change.

Revision 1
~~~~~~~~~~

The two changes make up revision 1. The frozen RTL is left as it is, and
each change is a patch that is applied to a copy of it. The patched copy
has the package parameter ``REVISION`` in ``lsc_pkg``: at 0 it behaves as
the base revision, and at 1 it has both changes (revision 2 below adds one
more patch).

Parseval floor
~~~~~~~~~~~~~~

In revision 1 a chirp fails Parseval for a copy only if its difference is
outside the window and also reaches the floor::

    D = | (E_out << 2) - E_in |
    fail if  D > (E_in >> cfg_win)  and  D >= 4096

``D`` is the same difference that the window takes: the absolute value, with
the output energy scaled by 4 and without the shift by ``cfg_win``, which
applies to the tolerance alone. The floor is ``PARSEVAL_FLOOR`` in
``lsc_pkg``, a fixed 24-bit constant of 0x00_1000, not a register. The
bound is strict: a chirp passes when ``D`` is below the floor, so
``D`` = 4,095 passes and ``D`` = 4,096 fails unless the window passes it. An
empty queue, an overflow and ``inj_parseval_a`` and ``inj_parseval_b`` fail
their verdicts as before. The floor is compared in the compare's second
stage beside the window, so the verdict keeps its latency of 10 edges.

The value follows from the range engine's rounding. At ``SQ_WIDTH`` 16 the
squarers keep every bit, so the only quantisation is the engine's rounding
of each output component to an integer. An error spread evenly over half an
LSB either way adds 1/12 on average to each of a chirp's 2,048 squared
components, so ``4 E_out`` exceeds ``E_in`` by about 683. The error's product
with the signal spreads this with a standard deviation of about
``1.15 sqrt(E_in)``. The window ``E_in >> 6`` covers that only from about
``E_in`` = 2^17, and below it a chirp can fail on rounding alone. The
reference model gives these figures over 4,000 near-silent chirps of each
kind:

============================= ============= ============= ================ ============
Range input of the chirp      ``E_in``      ``E_in >> 6`` ``D``            Base revision
============================= ============= ============= ================ ============
silent but one LSB            1             0             1                fails
-1, 0 or +1 in each component about 1,365   about 21      about 450, at    every chirp
                                                          most 623         fails
normal noise, sigma 4 LSB     about 32,900  about 514     at most 1,613    78% fail
normal noise, sigma 8 LSB     about 131,100 about 2,048   at most 1,942    none fail
============================= ============= ============= ================ ============

The floor and the window meet at ``E_in`` = 64 x 4,096 = 2^18, where rounding
gives a mean ``D`` of 683 with a standard deviation of 590, so the floor
stands 5.8 deviations above the mean. A floor of 2,048 would meet the
window at 2^17 only 3.3 deviations above it, where about one chirp in 2,000
would still fail. Above 2^18 the window grows faster than the spread.

Every corruption of the test cases stays far above the floor: the parseval
case's stuck output bit gives ``D`` of at least 1.6 x 10^11, the testbench's
wrongly paired plain chirps at least 9 x 2^18, and a doubled engine scale
``3 E_in``. The scenes have ``E_in`` of about 2^35 and a tolerance of about
2^29, so at the reset window the floor never acts on them. It does act at
large window shifts, up to ``E_in`` = 4,096 << ``cfg_win``. At a ``WINDOW``
of 13, for example, a chirp of ``E_in`` = 2^20 has a tolerance of 128 and
now passes with ``D`` up to 4,095.

First failing chirp
~~~~~~~~~~~~~~~~~~~

Revision 1 adds the register ``FIRST_FAIL``, which the interface document
describes under First failing chirp. It is part of the register block but
is clocked by ``core_clk``, because a slice's failure lasts one core cycle.
It takes each slice's ``flt_parseval_a`` and ``flt_parseval_b``, which mark
the failing verdicts, and ``verdict_chirp`` from RCK's east pins. The
``verdict`` strobes stay unused. The register block reads the register as it
reads the other core values, because the two clocks are timed together, and
its clear acts in one core cycle like the clear of ``FAULT_STATUS``.

The pulses are registered once in the top before the register takes them,
which leaves one OR gate after their route up the strip. The index is taken
from ``verdict_chirp`` a cycle after the pulse, through a four-way select.
That is safe because a slice's index holds until its next verdict.

Sizes
~~~~~

One synthesis of each level at ``REVISION`` 1, against the same synthesis
of the frozen RTL, gave:

================== ================================== ==================================
Change             Cells added                        Notes
================== ================================== ==================================
floor, each RCK    14 in the two compares (16 in      the floor alone maps to 13 gates a
                   ``u_parseval_cmp_a``, -2 in        compare; the rest of RCK, whose
                   ``u_parseval_cmp_b``)              RTL is unchanged, mapped to 50
                                                      more cells
``FIRST_FAIL``     103 in ``u_regs`` (1,118 to        about 110 repeaters on the 40
                   1,221), 19 of them flops           ``verdict_chirp`` nets
================== ================================== ==================================

Synthesis rebuilds a changed module whole, so a compare's count moves by a
few cells either way around the 13 gates of the floor. The repeaters are
counted as the top places them, a ``BUFx16f`` beside each pin and one every
70 um, from each slice's east pins up the east strip to the register block:
4 a net from RCK3, 3 from RCK2 and 2 from RCK1 and RCK0. They are to be
taken from the top's spare repeaters in the east strip. ``flt_parseval_a``
and ``flt_parseval_b`` already reach the fault register at the east end of
the top's region.

Revision 2
~~~~~~~~~~

Revisions 0 and 1 both read 0x4C53_4301 in ``ID``, so the safety island's
software cannot tell whether the stepping in front of it has ``FIRST_FAIL``
and the Parseval floor. Revision 2 gives ``ID`` a stepping of its own and
changes nothing else. We made it a metal-only change of revision 1's routed
top: the cells, their places and the masks below the first metal stay, only
wires and vias change, and RCK (revision 1's) and DCK (the base's) are not
touched. A new base layer would have cost a full set of masks for one
constant.

The third patch, ``eco/03_lsc_id_stepping.patch``, sets ``ID`` by
``REVISION``, and revision 2's RTL is revision 1's with it applied. In the
netlist the ID's bits are not separate cells. Each is folded into the read
multiplexer in front of its ``s_axil_rdata`` register, so a changed bit means
changed logic in that register's cone, and the change has to come from the
spare gates beside ``u_regs``.

The stage on revision 1's routed top (``flow/eco/metal_*``) compares the
syntheses of revisions 1 and 2. It simulates both, and the routed netlist,
on weighted random words, finds the registers whose next state differs, and
writes each difference as a term of existing nets that is high exactly where
the old and the new next state differ. A candidate term may read only the
sources that the change itself reads, so a data net of the multiplexer
cannot pass for part of the ID decode. The change is then ``D xor term`` at
any net of the register's cone that feeds that register alone and carries
the change, and the stage picks the net and the spares by the setup slack
of revision 1's layout and the distance to the spares.

Only one bit could be changed in time. Every bit of the stepping byte has
12 to 38 ps of setup slack in revision 1 (SS, the flow's extraction), and an
x1 spare XOR with its wire costs about 45 ps. Bit 0 has a branch four gates
back with 76 ps to spare next to the spares; bit 1, which a stepping of 0x02
needs, has none within reach, and its best estimate was -33 ps (a layout
with bit 1 set missed by 69 ps). Bit 2 was estimated at -41 ps. So revision
2's stepping is 0x00 and its ``ID`` 0x4C53_4300, which no earlier revision
reads.

======================== ================================================
Part of the change       Cells and nets
======================== ================================================
term: the read of ``ID`` ``spare1_4`` (NAND2) and ``spare1_18`` (INV) on
                         ``net8847`` and ``u_regs._0254_``
bit 0 of the read data   ``spare1_33`` (XOR2) at ``u_regs._0326_``, the
                         output of an inverter four gates before
                         ``s_axil_rdata[0]``
hold buffers             ``s_axil_rdata[0]`` takes its data ahead of the two
                         hold buffers of revision 1 (``hold18639`` and
                         ``hold18640``), which stay in place with no load,
                         since the XOR adds about their delay to every path
                         there
ties                     the three spares' inputs leave the tie nets
                         ``spare1_low`` and ``net18387``; 37 spare gates and
                         the tie cell stay free
======================== ================================================

The stage connects the spares on revision 1's database and removes the
wires of every net that gained or lost a pin. A scratch session reads that
layout from DEF, makes every other net special with its wires as special
wires, and routes only the changed nets, with the nets whose wires shut a
new pin in. Their wiring alone is spliced back into the DEF, so every other
net's wires are revision 1's, and the final stages report, extract and
stream the result. 29 nets change: the 10 of the change, 8 over its pins
and 11 moved for the clock tree (below). Their old and new wires use every
routing layer, M1 to M7 with the vias between, because the spares' tie net
spans the spare field on M4 to M7; so every metal and via mask changes and
every mask below M1 is held.

Revision 1 missed the clock arrival bound by 0.1 ps (RCK3's mean
``core_clk`` arrival 30.1 ps before the top's registers at SS). Its stage
had routed nets beside the branches of the top's tree that reach only the
top's registers, which delayed them. Revision 2 routes the nets whose
coupling to those branches rose by more than 0.02 fF from the base (11
nets, 1.9 fF in the flow's extraction) again, with keep-outs three tracks
wide along every wire of the tree on M4 to M7 for the scratch session. That
gives 29.8 ps at SS and 19.7 ps at FF. Two earlier attempts, which moved the
130 nets that ran within three tracks of those branches, gave 32.7 and
30.7 ps, because the moved nets ran beside branches that the partitions
share (``runs/2026-12-27-revision2.rst``).

Revision 3
~~~~~~~~~~

Revision 3 has revision 2's function and ``ID`` 0x4C53_4303, a stepping
that no earlier revision reads. It is a new mask set, laid out afresh at
every level as a drop-in for revision 2, because revision 2 showed that the
base was not ready for the next change in metal. Its stepping bits were
constants folded into the read multiplexer, so only bit 0 could change, the
spares' inputs hung on one tie net that ran on M1 to M7, so three gates
changed every metal and via mask, and the register block's spares stood
where its placement screen had been, away from where ``u_regs`` ended. A
metal-only revision 3 would have inherited all three.

The fifth patch, ``eco/04_lsc_id_cells.patch``, drives each bit of the
stepping from a kit tie cell instantiated in the RTL
(``u_regs.g_id.g_bit[i].g_one.u_tie`` for a 1, ``g_zero.u_tie`` for a 0),
with a tie cell of the other value (``u_other``) beside it. Both carry the
RTL's keep, so synthesis keeps all 16, and every bit enters the read
multiplexer as a net of its own. The layout sets dont_touch on both ahead
of the flow's tie repair and its dead-logic sweep, places each pair next to
the first cell that reads the bit, and holds the bit's net to M2 and M3.
The timer sees a tie output as a constant, so the ID's read path is timed
with today's values only. A flipped value is timed only in a layout that
makes it, such as the trial below.

What changed in the layout, against revisions 0 to 2:

======================== =================================================
Item                     Revision 3
======================== =================================================
pins                     every pin of every level, signal and supply, read
                         from revision 2's final layouts
                         (``flow/r3/pins``) and fixed; the top's M7
                         straps, which are its supply pins, are revision
                         2's
spares                   clusters of 40 with a tie cell for each 10, at
                         the median of the Parseval compares' and
                         ``u_regs``' cells after the main placement, and
                         small groups of 5 spread over the rest of each
                         level; every tie net stays on M2 and M3
ID cells                 8 pairs beside their loads, nets on M2 and M3
top's grid               M6 over the partitions in every 2.7 um: two
                         straps a net, 0.544 and 0.416 um, 0.16 um apart,
                         in place of one of 0.576 um a net, since over the
                         corridor M6 alone carries the current to the M7
                         straps at its edges
clock                    a delay cell in front of every RCK's clock pin,
                         so that RCK's registers stay within 30 ps of the
                         top's; a hold margin of 15 ps at the top
corridor's M7            one capacity cut for global routing from the
                         die's bottom edge to its top, in place of one over
                         each partition, whose top edges left a row of
                         gcells short of tracks for the pass-through
======================== =================================================

A later stepping is meant to touch M1 to M3 and the vias V1 and V2 only:
it moves each flipped bit's loads from ``u_tie`` to ``u_other`` with a
short stub, and a change on spares connects them to nets next to their
cluster, whose tie net is local. Every mask from M4 up, and every base
layer, stays. A trial stage that flips every bit at once shows it (the run
record of the trial).

Memory clock gates
^^^^^^^^^^^^^^^^^^

Every memory clock pin runs every cycle in revisions 0 to 2, and each edge
costs the macro's clock pin 1.345 pJ whatever its enables, so the memories'
clock pins drew most of the power of RCK and DCK. Revision 3 gates each pin
in the memory wrapper (``eco/05_memory_clock_gates.patch``), through
``lsc_icg``:

==================== ============ ===================================
Memory               Clock pin    Gated by
==================== ============ ===================================
128x64 register file ``rclk``     the read enable, ``ren``
128x64 register file ``wclk``     the write enable, ``wen``
256x64 RAM           ``clk``      the chip select, ``en``
==================== ============ ===================================

The macro ignores an edge while the matching enable is low and its read
data holds, so the gates change no function. The workload runs
back-to-back chirps, so the pair of banks that accumulates stays busy, and
the saving comes from the other pair, which clocks only for the energy
fetch's reads. DCK's log RAMs alternate by column, one read and one write
every two beats, so each clocks at most every other cycle of Doppler
traffic and not at all outside it.

The gates' test enable is ``scan_en``, as for every other gate in the
design. In shift the gates then pass every edge, so the memories see the
clock that revisions 0 to 2 gave them and shift is timed as before. In
capture the gates follow their enables, so a capture pulse makes exactly
the access that the function would make. The memories are in no chain:

============ =========== ============================ ==========================================
Mode         ``scan_en`` Memory clock pins            The memories
============ =========== ============================ ==========================================
``func``     0           gated by their port enables  read and write as addressed, read data
                                                      holds while the port is idle
``capture``  0           gated by their port enables  at most one access per capture pulse,
                                                      where the loaded chains enable one; read
                                                      data holds otherwise
``shift``    1           every edge passes            act on whatever enables the shifting
                                                      chains present, so their contents and
                                                      read data are undefined after a load;
                                                      nothing reads them until capture
============ =========== ============================ ==========================================

Each gate stands beside the pin it drives, within 10 um (``make
memory-gates-check``): in RCK where the placer puts it (1.3 to 7.9 um
away), in DCK in front of the pin. The tree builder leaves the gates off
the clock net, and they are hung on the register tree after it. In RCK the
two gates of a bank share one buffer, fed from the net one level above the
leaf buffers, so the memories are clocked 7 ps after the registers' mean
at SS and with it at FF. The gates are ICGx5, because an ICGx1 took 150 ps
at SS to drive the 25 fF of a memory clock pin.

No register gains a clock gate in revision 3. Registers that hold on a low
load enable could be gated through it, but the memory gates alone reach
the power targets, and the taps, copy A's delay, the compares and the
fault path load every cycle and never get one, since a held value there
would hide a mismatch.

Leakage and grid
^^^^^^^^^^^^^^^^

After the routed repair, a stage of the top's flow (``flow/r3/vt_swap.tcl``)
changes each SLVT cell to RVT, or LVT, where every path through it keeps
20 ps of setup slack at SS and its hold slack does not fall. The target has
the same size and pin shapes, so placement and wires stay. The stage never
touches the clock network (every cell that a clock reaches, registers
included), the ID cells or the spares (the clusters and the strip spare
repeaters). It moved 1,291 of the top's 1,497 SLVT cells, and the top's
leakage at SS fell from 0.84 to 0.17 mW.

The top's M6 straps over the partitions stand 0.16 um apart, so that the
grid tool keeps every one of them (VDD 0.544 and 0.416 um, VSS 0.544 and
0.416 um in every 2.7 um).

Revision 4
~~~~~~~~~~

Revision 4 is revision 3 with four repairs in its RTL. It follows revision
3's layout rules and is laid out afresh at every level. Its ``ID`` is
0x4C53_4304 (stepping 0x04, from the ID cells as in revision 3), and its RTL
is revision 3's with ``eco/06_frame_alignment.patch`` applied and
``REVISION`` at 4.

=========================== ======================== ================================
Repair                      Module                   Rule
=========================== ======================== ================================
one chirp count per range   ``lsc_chirp_count``      Frames, chirps and the bank sets
frame for all four slices,
loaded at the first slice's
input ``sof``
a frame that not every      ``lsc_chirp_count``,     Frames, chirps and the bank
slice saw after a core      ``rck_frame``            sets, and Corner cases
reset skipped by all
both parts of a group's     ``dck_energy``           Energy check
Doppler window shift taken
from one sample
an overflow that no verdict ``rck_parseval_acc``     Parseval check
of its frame follows
forgotten at the
realignment
=========================== ======================== ================================

Partition ports
---------------

Both partitions have ``core_clk``, ``rst_n`` (the top's synchronized core
reset, registered once more inside), ``scan_en``, ``scan_in[5:0]``,
``scan_out[5:0]`` and the tap ports ``tap_<c>_<s>_<field>`` of one engine pair.
Every output is driven by a register.

RCK:

===================== ===== ===== =============================================
Port                  Dir   Width Meaning
===================== ===== ===== =============================================
``cfg_chirps``        in    9     chirp count, latched at each frame's ``sof``;
                                  at 0 every beat is ignored and an open
                                  frame ends without a swap
``cfg_win``           in    5     Parseval window shift
``inj_mismatch``      in    1     force a compare mismatch
``inj_parseval_a``    in    1     fail copy A's verdicts
``inj_parseval_b``    in    1     fail copy B's verdicts
``flt_mismatch``      out   1     compare mismatch, stage 3
``flt_parseval_a``    out   1     pulse: copy A failed a chirp
``flt_parseval_b``    out   1     pulse: copy B failed a chirp
``verdict``           out   1     pulse: a chirp's Parseval verdict was made
``verdict_chirp``     out   10    that chirp's index in its frame
``frame_done``        out   1     pulse at the set swap
``frame_set``         out   1     the set just completed
``frame_chirps``      out   9     its chirp count
``chirp_start``       out   1     copy A input ``soc``, registered
``frame_start``       out   1     copy A input ``sof``, registered
``fetch_req``         in    1     energy read request
``fetch_set``         in    1     set to read
``fetch_bin``         in    8     range bin
``fetch_valid``       out   1     a beat of the answer
``fetch_data``        out   16    answer, four beats, low part first
``stat_sel``          in    2     status select
``stat_data``         out   32    status word
===================== ===== ===== =============================================

DCK:

===================== ===== ===== =============================================
Port                  Dir   Width Meaning
===================== ===== ===== =============================================
``cfg_win``           in    5     Doppler window shift
``inj_mismatch``      in    1     force a compare mismatch
``inj_energy_a``      in    1     fail copy A's verdicts
``inj_energy_b``      in    1     fail copy B's verdicts
``rng_done``          in    4     each slice's ``frame_done``
``rng_set``           in    4     each slice's ``frame_set``
``rng_chirps``        in    9     slice 0's ``frame_chirps``
``set_ready``         out   2     all four slices flagged the set
``dop_done``          out   1     pulse: a set's check ended
``dop_set``           out   1     that set
``flt_mismatch``      out   1     compare mismatch, stage 3
``flt_energy_a``      out   1     pulse: copy A failed a group
``flt_energy_b``      out   1     pulse: copy B failed a group
``fetch_req``         out   1     energy request
``fetch_slice``       out   2     slice
``fetch_bin``         out   8     range bin
``fetch_set``         out   1     set
``fetch_valid``       in    1     answer present
``fetch_energy``      in    64    answer
``log_req``           in    1     log read request
``log_addr``          in    6     word of the completed frame
``log_valid``         out   1     answer present, one cycle
``log_data``          out   64    answer
``stat_sel``          in    2     status select
``stat_data``         out   32    status word
===================== ===== ===== =============================================
