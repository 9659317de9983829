Revision 4: four repairs of the checks, laid out and signed off
===============================================================

Revision 4 is revision 3's RTL with ``eco/06_frame_alignment.patch``
(Specification, Revision 4), laid out afresh at every level on revision 3's
settings as a drop-in for revision 3, with ``ID`` 0x4C53_4304. The four
repaired faults raised check faults on good traffic or lost frames of
checking. Every released revision keeps them: revisions 0 and 1 (release
1.0), revision 2 (release 1.1) and revision 3 (releases 1.2 and 1.2.1).

The faults and the tests
------------------------

Each repair has a run of the testbench that fails on revision 3's RTL and
passes on revision 4's (``make bench-r4-on-r3`` shows the failures, and CI
runs it). The first error of each run on revision 3:

========= ================================= ===============================================
Run       Fault of revision 3               First error on revision 3
========= ================================= ===============================================
skew      a slice whose first cube write    ``slice 1 chirps of range frame 0: 0x11c read
          came before slice 0's input       0x00000000, expected 0x00000010``
          ``sof`` took the count loaded
          for the frame before
rejoin    a core reset released between     ``slice 0 copy A CRC after the skipped frame:
          two engines' frame starts left    0x100 read 0xec11133c, expected 0xffffffff``
          slice 0 one frame off the others
          for good
window    a ``WINDOW`` write between the    ``flt_check is 1 at edge 43046 with no check
          Doppler limit's two shift stages  fault expected``
          mixed the old and new window
stale     an overflow while a frame had no  ``flt_check is 1 at edge 20219 with no check
          verdicts failed a later frame's   fault expected``
          chirp 0
========= ================================= ===============================================

The mend of the first two is one register in the top. It loads ``CHIRPS``
at the first of the four slices' input ``sof`` and takes the other slices'
``sof`` within 1,024 cycles as the same frame. Until one frame after a core
reset has shown all four, a frame that misses one gets a count of 0 at the
window's end, and a slice ignores every beat while its count is 0, which
ends a frame that it had taken without a swap. DCK now takes both parts of
its window shift in one cycle, and an output ``sof`` clears the queue's
overflow flag. The first patch cleared the flag when the realignment found
its flagged entry. Reading the RTL for the documents showed that a flagged
entry arriving in the cycle the first chirp ended would still fail that
chirp, since the verdict took the old flag, so the flag is now cleared at
the ``sof`` (159b697). That case is not played by the bench.

The partition run plays the four runs from revision 4 on, so that RCK0 and
DCK, which the partitions' sign-off simulates in place, are judged on them.
Every earlier run passes unchanged on revisions 0, 3 and 4.

Layouts
-------

``make layout-r4-lsc REVISION=4`` (8 threads) laid out RCK, DCK and the top
in about 6 minutes. The partitions routed clean on the first build,
although RCK's global route ended 305 tracks over on 248 gcell edges,
against 25 in revision 3, with none of its edges short after the router's
adjustment. DCK's ended 3 over and the top's 1. The partitions' pins, LEF
and pin order equal revision 3's.

The top's first recorded sign-off run failed one check:

::

    FAIL  electrical   10 of 19 items passed, 103 s
            fail slew/func/SS: 51 pins over; worst _07145_/B 0.4084 ns (at most 0.32), _07167_/B 0.4083 ns (at most 0.32)
            fail slew/func/FF: 51 pins over; worst _07145_/B 0.4337 ns (at most 0.32), _07167_/B 0.4337 ns (at most 0.32)

All 51 pins were on ``strip_net13661``, the output of
``strip_repeater13668``, a BUFx16f in the west strip at (9.7, 249.5) um.
The net held RCK0's ``rst_n`` and 51 inputs of the top's own registers
around x = 156 um. The new count register put more of the top's registers
on the synchronized core reset, and once the strip stage took the placement
buffers off RCK0's reset net, those loads joined the chain and hung on its
first repeater. The segment is dont_touch, so the routed repair reported it
(RSZ-9430, RCX-0952) and left it. From revision 4 on a chain from the top's
region carries only the partitions' pins (``STRIP_CHAIN_PARTITION_PINS``,
1308e4e), and the top's own loads stay on the driver's net, which the
repairs buffer. Revision 3's top had three such nets with one or two top
loads, within the limit, so it keeps the old rule and its sums.

============================== ========================== ==========================
Top of revision 4              First layout               After the strip fix
============================== ========================== ==========================
pins past the slew limit       51, worst 0.408 ns at SS   0
strip nets with an RCK input   5 (one with 51 loads)      0
and top loads
sign-off setup, hold           not judged                 +2.2 ps, +13.6 ps
============================== ========================== ==========================

Sign-off in the working build
-----------------------------

The first full sign-off runs of the partitions failed only the record
check, since ``runs/signoff.csv`` had no rows for the new runs, and were
run again with ``--record`` (commit 676cf42 holds the rows):

=========================== =========== =========== =========== ===========
Run                         Setup       Hold        Power at SS Mutants
=========================== =========== =========== =========== ===========
``rck_r4`` (30 checks)      +29.8 ps    +16.0 ps    21.78 mW    29 of 30,
                                                                18 of 20
``dck_r4`` (30 checks)      +27.2 ps    +16.0 ps    16.36 mW    30 of 30,
                                                                16 of 20
``lsc_r4`` (31 checks)      +2.2 ps     +13.6 ps    107.83 mW   see below
=========================== =========== =========== =========== ===========

Coverage is 100% of lines and branches in RCK and 100% of lines and 99.1%
of branches in DCK (the excluded count stop of ``dck_frame``), as in
revision 3. The mutants that survive are revision 3's: in RCK the input
chirp counter's reset bit 8, the frame start register's reset and the
output sum's armed flag; in DCK the frame tracker's active flag, its
column-length measure and count stop, and the log's old-word select. No
better test was written for them in this change.

The project's own checks passed on these layouts: flat timing setup +3.5
ps at SS (``scan_in[19]`` into RCK3) and hold +3.2 ps at FF (inside RCK3);
the partitions' mean ``core_clk`` arrival -3.0 to +2.0 ps (RCK) and -17.5
ps (DCK) from the top's registers at SS, -11.3 to -17.0 and -15.1 ps at FF,
``cfg_clk`` +18.8 ps at SS and -20.7 ps at FF; static drop 1.06% in the
top's grid and 1.10% across the hierarchy at SS; SLVT 9.1% in all; 48
scan simulations; the four-state check; pins, pin order, tie nets, ID cells
and memory gates.

make signoff REVISION=4
-----------------------

``make signoff REVISION=4`` ran in a fresh clone of commit 676cf42 with an
empty build folder, from 02:58:52 to 04:32:37 (1:33:45), with exit 0 and
every step passed. It laid out revision 3 and compared its final DEF and
GDS with release 1.2's sums (6 of 6 equal), laid out revision 4, built its
views, ran the sign-off command on RCK and DCK side by side and on the top
after both, and ran the project's own checks. Its final DEF and GDS of
revision 4 equal the working build's at every level (``make layout-hashes
REVISION=4``, GDS with their stream dates zeroed), so its figures are those
above. Excerpts: ``runs/signoff/*_r4_clean.txt``.

================================ ============================================
Step                             Result
================================ ============================================
revision 3 guard                 pass: 6 of 6 final DEF and GDS equal release
                                 1.2's sums
RCK (``rck_r4``)                 SIGNOFF PASS, 31 checks: setup +29.8 ps,
                                 hold +16.0 ps, 21.78 mW and 0.54% drop at
                                 SS; frozen against revision 3; rebuilt 8 of
                                 8; mutants 29 of 30 and 18 of 20; record
DCK (``dck_r4``)                 SIGNOFF PASS, 31 checks: setup +27.2 ps,
                                 hold +16.0 ps, 16.36 mW and 0.27% drop at
                                 SS; mutants 30 of 30 and 16 of 20
top (``lsc_r4``)                 SIGNOFF PASS, 32 checks: setup +2.2 ps,
                                 hold +13.6 ps, 107.83 mW with its
                                 partitions and 1.06% drop at SS; frozen
                                 outline, pins and pin order against
                                 revision 3; mutants 29 of 30 and 18 of 20;
                                 lines and branches 100%; record 16 of 16
four-state check                 pass, 3,875 samples over 2,065 core cycles
scan shift simulation            pass, 48 simulations, 180 to 572 flops
flat timing                      pass: setup +3.5 ps at SS (``scan_in[19]``
                                 into RCK3), hold +3.2 ps at FF (inside RCK3)
clock arrival report             pass: RCK -3.0 to +2.0 ps and DCK -17.5 ps
                                 at SS, RCK -11.3 to -17.0 ps and DCK -15.1
                                 ps at FF; ``cfg_clk`` +18.8 ps at SS and
                                 -20.7 ps at FF
layout checks                    pass: SLVT 9.1% in all, drop 1.10% across
                                 the hierarchy, outline, channels and strips
pins, pin order, tie nets, ID    pass
cells, memory gates
================================ ============================================

Not checked: the bench plays neither a flagged Parseval entry that arrives
in the cycle its frame's first chirp ends nor a ``CHIRPS`` write between a
core reset's release and the first frame, and no engines further apart than
450 cycles. The sign-off bench check plays the design's run list only; the
four new runs count there for coverage and mutants, and ``make bench-r4``
plays them in CI.
