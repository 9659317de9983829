Release 1.2.1: revision 3 held by its hashes, and the trial signed off
======================================================================

Release 1.2.1 changes no layout. Revision 3's GDS, routed netlist and SPEF,
which release 1.2 committed compressed, leave ``views/r3``, and revision 3's
layouts are held instead by the SHA-256 sums of release 1.2's record
("Release 1.2: revision 3 and its make signoff", section Layouts). The
testbench gains an expectation for the trial of revision 3 (``ID``
0x4C53_43FC, selected by the mask set that the trial's RTL declares), and
the trial's full recorded run has SIGNOFF PASS (run record "Trial of
revision 3", section Full run with the trial's expectation).

make signoff REVISION=3
-----------------------

``make signoff REVISION=3 SIGNOFF_FLAGS=--release`` ran in a fresh clone of
commit 13fe274 with an empty build folder, from 16:43:21, and ended at
17:49:13, after 1:05:52 (3,952 s), with exit 0 and every step passed. It
rebuilt revisions 0 to 2 and held them to release 1.1's sums (the release
guard, done by 16:53), laid out revision 3's RCK, DCK and top (done by
16:58), built the views, ran the sign-off command with ``--release`` on RCK
and DCK side by side (ended 17:13) and on the top after both, then compared
revision 3's final DEF and GDS with release 1.2's sums and ran the project's
own checks. The sign-off lock holds the limits only, so each run's lock
check has one item (two in release 1.2, whose lock held the testbench too).

================================ ============================================
Step                             Result
================================ ============================================
release guard                    pass: 18 of 18 final DEF and GDS of
                                 revisions 0 to 2 equal release 1.1's sums,
                                 and revision 3's pin files are revision 2's
RCK release run (``rck_r3``)     SIGNOFF PASS, 31 checks: setup +30.2 ps,
                                 hold +15.5 ps, 22.96 mW at SS; rebuilt 8 of
                                 8; mutants 29 of 30 and 18 of 20; lines and
                                 branches 100.0%
DCK release run (``dck_r3``)     SIGNOFF PASS, 31 checks: setup +31.3 ps,
                                 hold +15.9 ps, 15.91 mW at SS; rebuilt 8 of
                                 8; mutants 29 of 30 and 16 of 20; lines
                                 100.0%, branches 99.1%
top release run (``lsc_r3``)     SIGNOFF PASS, 32 checks: setup +2.0 ps,
                                 hold +13.5 ps, 112.04 mW with its
                                 partitions at SS; rebuilt 8 of 8; mutants
                                 29 of 30 and 18 of 20; lines and branches
                                 100.0%; record 16 of 16
revision 3's hashes              pass: 6 of 6 final DEF and GDS of RCK, DCK
(``make r3-hashes``)             and the top equal release 1.2's sums
changed DEF                      fails as it must: RCK's DEF with one cell
(``make r3-hashes-bad``)         moved by 5 nm reads fd5e0661a729b90f against
                                 7ac86a2c7bc88c57, its GDS still equal
four-state check                 pass, 3,875 samples over 2,065 core cycles,
                                 none unknown
scan shift simulation            pass, 48 simulations (RCK 6, DCK 6, the chip
                                 36), 180 to 572 flops
flat timing                      pass in func, capture and shift at SS and
                                 FF: setup +6.5 ps at SS, hold +1.6 ps at FF
                                 (``scan_in[28]`` into DCK)
clock arrival report             pass: RCK -7.1 to -17.9 ps and DCK -7.4 ps
                                 at SS, RCK -17.4 to -23.6 ps at FF;
                                 ``cfg_clk`` +11.9 ps at SS and -22.9 ps at
                                 FF, against 30
layout checks                    pass: SLVT 11.7%, 6.8% and 1.5% (9.7% in
                                 all), IR 1.04% across the hierarchy at SS,
                                 outline 1:1.4000, strips 11.52 um, strip
                                 tracks 58.6% and 34.5%
pin order, drop-in pins          pass at every level against revision 2
tie nets, ID cells               pass: 16, 8 and 28 tie nets on M1 to M3; 8
                                 of 8 stepping bits from their ID cells in
                                 the synthesized and the routed top
memory clock gates               pass: 8 and 2 memory clock pins, each on a
                                 gate of its own within 10 um
================================ ============================================

Every figure equals release 1.2's, as the equal layouts make it. Excerpts:
``runs/signoff/rck_r3_release_1_2_1.txt``, ``dck_r3_release_1_2_1.txt`` and
``lsc_r3_release_1_2_1.txt``.

Other runs of this release
--------------------------

- The trial's full run with ``--record`` on revision 3's top: SIGNOFF PASS,
  30 checks (bench 17 of 17, gatesim 24 of 24, coverage 100.0%, mutants 29
  of 30 and 18 of 20, goals 4 of 4), at commit 77c7d97.
- ``make bench-id-bad``: the trial's axi run fails when the bench expects
  revision 3's stepping, and revision 3's when it expects the trial's; a CI
  step.
- CI (``.ci/run``) on a clean clone of 13fe274 with an empty ``HOME``: 10
  steps passed in 656 s.

Not run or left open
--------------------

- The margins stay as in release 1.2, met but thin: the top's setup at SS
  +2.0 ps (``scan_in[19]`` into RCK3), flat hold at FF +1.6 ps, RCK's
  arrival -23.6 ps and ``cfg_clk`` -22.9 ps at FF against 30.
- Review finding, open: the flow's constraints count the top's input
  budgets from the register that the tree stage finds nearest the mean
  arrival, and sign-off from the routed design's; on ``scan_in[19]`` into
  RCK3 they differ by at least 18 ps, so the Vt stage kept 20 ps of slack
  where sign-off found +2.0 ps. No layout changed for it in this release.
- The surviving mutants are those of release 1.2 (RCK's Parseval
  accumulator and status resets and the armed flag, DCK's squarer bit and
  frame and log conditions); no test was added for them in this release.
