Revision 3: trial flip of the stepping in metal
================================================

The trial flips every stepping bit of revision 3 at once, from 0x03 to 0xFC
(``ID`` 0x4C53_43FC, which no revision reads), as a metal-only stage on
revision 3's routed top (``make trial-id-flip``, folder ``r3trial``). It is
not a release. It shows that a later stepping touches only the lowest
metals: each flipped bit's loads move from the bit's ``u_tie`` to the
``u_other`` beside it, and only those nets are routed.

The first run was made on revision 3's first layout (commit 97b473b's
settings). The recorded run on the final layout, after the power recovery,
is under the last heading.

Stage
-----

``trial_flip.tcl`` moves the loads of each bit (bits 0, 1, 5, 6 and 7 enter
an AO332 on B2 and B3, bits 2 to 4 on C2) onto the output net of its
``u_other``, which had no load. No cell is added, moved or resized.
``trial_route.tcl`` reads the patched layout from DEF in a scratch session,
holds all 16,146 other nets as special wiring, and routes the 16 changed
nets (8 gaining their loads, 8 losing them) on M2 and M3 only. It stops if
any marker remains on a changed net, a pin is not reached or a shape lies
off M2 and M3:

::

    trial flip: 16146 nets held, 16 to route
    trial flip: 0 markers on the changed nets, 0 pins unreached, 0 shapes off M2 and M3
    trial flip: 8 of 8 stepping bits flipped

With M2 and M3 shut over the first moved pin (``make trial-id-flip-bad``)
the stage stops, as it must: on this layout at its global route
(``GRT-0116``), on an earlier layout of the top on its own count (3
markers on ``u_regs._1089_``).

Masks
-----

``make trial-masks`` compares the trial's final DEF and GDS with revision
3's, layer by layer:

========= ============================ =============================
Layer     DEF shapes removed / added   GDS shapes removed / added
========= ============================ =============================
M1        none                         9 / 9
V1        21 / 21                      9 / 9
M2        15 / 23                      28 / 50
V2        4 / 18                       4 / 18
M3        2 / 9                        6 / 27
========= ============================ =============================

Components, pins, special nets, rows and tracks are unchanged, and no shape
changes on V3 or above. The masks that the flip changes are M1 (the
enclosures of the moved V1 vias), V1, M2, V2 and M3.

Sign-off and proof
------------------

``signoff run signoff/lsc_r3_trial.toml --only slack,frozen,goals``
(``build/signoff/trial_r3``, excerpt in ``runs/signoff/lsc_r3_trial_first.txt``):

================================ ========================================
Check                            Result
================================ ========================================
frozen                           PASS, 18 of 18: base layers, outline,
                                 pins, pin order, clock tree, and V3, M4
                                 and every layer above unchanged
slack                            PASS: setup +26.9 ps (SS), hold +13.3 ps
                                 (FF), every mode
cells added, moved, resized      0, 0, 0 (16 nets rerouted)
goals                            ERROR, 2 of 4 items passed: the
                                 trial's own goals (cells_added and
                                 cells_moved at most 0) are met; the
                                 limits' goals ask for figures that
                                 only a full run measures
                                 (bench_chirp_cycles, die area)
================================ ========================================

The whole sign-off of the trial was not run: it belongs to the recorded
run on the final layout.

The project's proof (``make trial-eq``, ``EQ_REVISION=3t``) finds the
trial's routed netlist equal to the flipped RTL (``eco/trial_id_flip.patch``,
exit 0 in 33 s). The planted miswiring puts bit 0's loads back on its old
tie cell and ends in exit 1 (NOT-EQUIVALENT, 7 s). Its first version moved
only pin B2 of the AO332, which reads the bit on B2 and B3 as well; that
copy is functionally unchanged and the proof rightly found it equal, so the
fault now moves every pin that reads the bit.

Recorded run on the final layout
--------------------------------

The stage ran again on revision 3's final top (commit e9b52b9's settings):
8 of 8 bits flipped, 16,265 nets held and 16 routed on M2 and M3, no marker
on a changed net, no pin unreached and no shape off M2 and M3. With M2 and
M3 shut over the first moved pin the stage stops, as it must. ``make
trial-masks`` finds the changed masks to be M1 (the enclosures of the moved
V1 vias), V1, M2, V2 and M3 again:

========= ============================ =============================
Layer     DEF shapes removed / added   GDS shapes removed / added
========= ============================ =============================
M1        none                         9 / 9
V1        18 / 18                      9 / 9
M2        12 / 22                      26 / 53
V2        5 / 22                       5 / 22
M3        3 / 11                       8 / 33
========= ============================ =============================

The project's proof finds the trial's routed netlist equal to the flipped
RTL (the equivalence check ends in exit 0 after 33 s), and the planted miswiring, which puts bit
0's loads back on its old tie cell, ends in exit 1 (NOT-EQUIVALENT).

``signoff run signoff/lsc_r3_trial.toml --record`` ran whole (excerpt in
``runs/signoff/lsc_r3_trial_final.txt``) and ended SIGNOFF OPEN: 26 checks
passed and four stand open in ``signoff/pending``. Its synthesized netlist
is now the trial RTL's own (``make trial-syn``), so the equivalence check
compares like with like; against revision 3's synthesis it had failed on
the eight read registers of the ``ID``, as it must.

================================ ========================================
Check                            Result
================================ ========================================
frozen                           PASS, 18 of 18: base layers, outline,
                                 pins, pin order, clock tree, and V3, M4
                                 and every layer above unchanged
goals                            PASS, 4 of 4: 0 cells added, 0 moved,
                                 ``chirp_cycles`` 512, die area 54,886 um2
slack                            PASS: setup +2.0 ps (SS), hold +13.5 ps
                                 (FF), every mode, as revision 3's top
equiv, rtl, lvs, drc, power, ir  PASS (112.04 mW with the partitions at
                                 SS)
bench, coverage, gatesim,        OPEN: the locked testbench holds
mutants                          revision 3 to ``ID`` 0x4C53_4303 in its
                                 ``axi`` and ``minreset`` runs, and the
                                 trial reads 0x4C53_43FC by design
================================ ========================================

The trial cannot reach SIGNOFF PASS without a testbench that expects its
stepping, and the testbench may not change in this job. Every other check
of the trial passes, and its function is settled by the proof above.

Full run with the trial's expectation
-------------------------------------

Release 1.2.1 gives the testbench an expectation for the trial: the trial's
RTL declares ``MASK_SET = 1`` in ``lsc_pkg``, and the bench then expects
``ID`` 0x4C53_43FC, a value that it states itself (testbench README,
section Trial mask set). ``make bench-id-bad`` shows that the trial's axi
run fails when the bench expects revision 3's stepping (read 0x4c5343fc,
expected 0x4c534303), and revision 3's when it expects the trial's (read
0x4c534303, expected 0x4c5343fc). The project's proof (``make trial-eq``)
finds the trial's routed netlist equal to the new trial RTL (exit 0 after
28 s), and the planted miswiring not equal (exit 1).

``signoff run signoff/lsc_r3_trial.toml --record`` then ran whole at commit
77c7d97 on revision 3's final top as release 1.2 holds it (its DEF and GDS
equal release 1.2's sums, ``make r3-hashes``), from 16:06 to 16:42, and
ended SIGNOFF PASS with 30 checks (excerpt in
``runs/signoff/lsc_r3_trial_pass.txt``); antenna, rebuilt, faults and
record are not applicable. The four rows of the trial in
``signoff/pending`` are gone.

================================ ========================================
Check                            Result
================================ ========================================
bench                            PASS, 17 of 17 (axi and minreset expect
                                 0x4C53_43FC)
coverage                         PASS: lines and branches 100.0% by the
                                 design's own bench (2 of 486 points left
                                 out in ``dck_frame``, as in revision 3)
gatesim                          PASS, 24 of 24
mutants                          PASS: 96.7% (29 of 30) and control 90.0%
                                 (18 of 20), the survivors revision 3's
                                 own (RCK Parseval accumulator reset)
goals                            PASS, 4 of 4: 0 cells added, 0 moved,
                                 ``chirp_cycles`` 512, die area 54,886 um2
frozen                           PASS, 18 of 18
slack                            PASS: setup +2.0 ps (SS), hold +13.5 ps
                                 (FF), every mode
equiv, rtl, lvs, drc, power, ir  PASS (112.04 mW with the partitions at
                                 SS); DRC 2,032 s
================================ ========================================
