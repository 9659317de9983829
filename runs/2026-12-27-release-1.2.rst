Release 1.2: revision 3 and its make signoff
============================================

Release 1.2 adds revision 3, a new mask set with revision 2's function and
``ID`` 0x4C53_4303, laid out afresh at every level as a drop-in for
revision 2, with its memory clocks gated and the top's leakage recovered
(run records "Revision 3: first full layout of every level" and "Revision
3: power recovery, grid and margins"). Revisions 0 to 2 stay as released in
1.1 (commit 889a21d).

make signoff REVISION=3
-----------------------

``make signoff REVISION=3 SIGNOFF_FLAGS=--release`` ran in a fresh clone of
commit e9b52b9 with an empty build folder, from 13:45:25, and ended after
1:30:09 with every step passed. It first rebuilds revisions 0 to 2 (revision 2's make,
which lays out all three) and compares their final DEF and GDS with release
1.1's sums, then lays out revision 3's RCK and DCK, synthesizes the top on
their views and lays it out, builds the views, runs the sign-off command
with ``--release`` on RCK and DCK side by side and on the top after both,
and then the project's own checks. Every view that the run built equals the
committed one (the ``rebuilt`` check of each release run), so the run's
layouts are those of the working build on which the figures were recorded.
Power and drop are at SS (0.63 V, 100 C). A first start of the run stopped
at once on a comma in the message of its first step (fixed in 87cd380), and
a second was stopped by hand when the Vt stage was found to swap the strip
spare repeaters (fixed in a56f1ae).

================================ ============================================
Step                             Result
================================ ============================================
release guard                    pass: 18 of 18 final DEF and GDS of
                                 revisions 0 to 2 equal release 1.1's sums,
                                 and revision 3's pin files are revision
                                 2's (16 minutes)
RCK release run (``rck_r3``)     SIGNOFF PASS, 31 checks: setup +30.2 ps,
                                 hold +15.5 ps, IR 0.41% and 22.96 mW at SS
                                 (goal 33 mW), mutants 29 of 30 and 18 of 20
DCK release run (``dck_r3``)     SIGNOFF PASS, 31 checks: setup +31.3 ps,
                                 hold +15.9 ps, IR 0.22% and 15.91 mW at SS
                                 (goal 17.5 mW), mutants 29 of 30 and 16 of
                                 20
top release run (``lsc_r3``)     SIGNOFF PASS, 32 checks: setup +2.0 ps,
                                 hold +13.5 ps, IR 1.04% and 112.04 mW with
                                 its partitions at SS (goal 158 mW); frozen
                                 outline, pins and pin order against
                                 revision 2; mutants 29 of 30 and 18 of 20;
                                 the record within 2% of ``runs/signoff.csv``
four-state check                 pass on the patched RTL, 3,875 samples over
                                 2,065 core cycles, none unknown
scan shift simulation            pass, 48 simulations (36 chains in the chip
                                 and the partitions' 12 alone), 180 to 572
                                 flops
flat timing                      pass in func, capture and shift at SS and
                                 FF: setup +6.5 ps at SS, hold +1.6 ps at FF
                                 (``scan_in[28]`` into DCK)
clock arrival report             pass: RCK0 to RCK3 -7.1 to -17.9 ps and DCK
                                 -7.4 ps from the top's registers at SS
                                 (RCK -17.4 to -23.6 ps and DCK -12.1 ps at
                                 FF); RCK's own skew 38.8 ps at SS;
                                 ``cfg_clk`` +11.9 ps from ``core_clk`` at SS
                                 and -22.9 ps at FF
layout checks                    pass: SLVT 11.7%, 6.8% and 1.5% (9.7% in
                                 all), IR 1.04% across the hierarchy at SS,
                                 outline 1:1.4000, strips 11.52 um, strip
                                 tracks 58.6% and 34.5%, 0 top nets over a
                                 partition
pin order                        pass at every level against revision 2's
                                 committed order
drop-in pins                     pass: every pin of every final DEF as
                                 revision 2's layout has it
tie nets and ID cells            pass: 16, 8 and 28 tie nets on M1 to M3;
                                 8 of 8 stepping bits from their ID cells in
                                 the synthesized and the routed top
memory clock gates               pass: 8 and 2 memory clock pins, each on a
                                 gate of its own within 10 um
================================ ============================================

Layouts
-------

SHA-256 of each level's final DEF and GDS (``make layout-hashes``; the GDS
with its dates zeroed), for every revision, from this run's build. The
rows of revisions 0 to 2 are release 1.1's, which the release guard found
again, and revision 3's equal those of the working build on which its
figures were recorded.

======== ===== ================================================================
Revision Level SHA-256 of 6_final.def, then of 6_final.gds (dates zeroed)
======== ===== ================================================================
0        RCK   05ed19928273a72c5af2a90a7dc401c2c33ac20035c7b4dc073fe137339dda13
               e50215c14b19845485ddf01b2aabcb31ecfbb9b9f540c4b21951cd9fd6e982ef
0        DCK   69bebb6a4a031aee079e73a35db048eaa7596df55a218fd2fea01d3c19919ba3
               7f82f535f7347dd80de57e58c12198262fe1ce9c759021ed297805a6835ae95f
0        top   5cdb67653c375f85598beec68c74ddab5d686bae98813340bb15904a06d0297f
               7f8fa0c7c1e74c43a7b89245a08e7dae86deabdcb4e6aa97a62879a027d2a5be
1        RCK   73d25dea9303dabbd6d3bee28d2f521fe58bfc4d1efbd96a3b8d1331468d1e8b
               e5aa4c4d946e558a9ea321f2b1a08103de8cae9cc14a63988aa3b902fd03946d
1        DCK   as revision 0
1        top   2fa6f02b01d6dbad3a61f45fff64b191fd3e948dd34091f4b37e09cd4530c362
               042e53c829ec4308dc9f84c98de91591fe9d10a7e6724394da9bd784fa11298b
2        RCK   as revision 1
2        DCK   as revision 0
2        top   301273a5232aa9deb6039deafcbcce3f5986b42aa9f3287bf53e57bffad5aa16
               58d9af07094dccda414cb6c87076efcc93dfec1b59781cea02c863a311997122
3        RCK   7ac86a2c7bc88c57b0e5a0da1ef4ffd9f0fdc1404247f227a7dfcb36ea8aaf1c
               f9bab08c23ebfe112f1f088f16446d6ecda5acce40943a054bd9f4843b770f58
3        DCK   c0d64ba2fdc422c8606600b86df4a664fcf3d7cf3dc27f1f8baf2c3138dddb56
               d7e949a0cab83a502160f1f153e66c56801c1ae16a76e808be740339d311b4ae
3        top   d37d3833a83d7f0fa14f7e2ac3a813c9ca15eab4b78533d67a56b4aef3cac73b
               5b8549bfcb6b9601ded12c91dc0634b0324fba93edcd9362789fcd40a461edb9
======== ===== ================================================================

Views
-----

``views/r3/`` holds, for RCK, DCK and the top, the LEF, the Liberty at SS,
TT and FF, the SDC of each mode, the pin order, and the compressed GDS,
routed netlist and SPEF. The release runs compare each with the one just
built.

Not run or left open
--------------------

- The trial that flips every stepping bit in metal (not released) has its
  full sign-off run recorded on this layout, SIGNOFF OPEN: 26 checks pass,
  and bench, coverage, gatesim and mutants stand in ``signoff/pending``,
  because the locked testbench holds revision 3 to ``ID`` 0x4C53_4303 and
  the trial reads 0x4C53_43FC (run record of the trial).
- The margins are met but thin: the top's setup at SS is +2.0 ps
  (``scan_in[19]`` into RCK3 in the functional mode), flat hold at FF
  +1.6 ps, RCK's arrival -23.6 ps at FF and ``cfg_clk`` -22.9 ps at FF
  against 30 (run record of the power recovery).
- The top's global route ends with 1 track over on 1 gcell edge and RCK's
  with 25 tracks over on 25 edges; both detailed routes are clean.
- The record rows of ``lsc-r3`` come from a ``--record`` run of the checks
  that give its figures in the working build; this run's ``record`` check
  found every figure within 2% of them.
