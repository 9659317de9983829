Release 1.0: make signoff of both revisions
===========================================

Revision 0
----------

``make signoff REVISION=0 SIGNOFF_FLAGS=--release`` ran in a fresh clone of
commit ae4a281 with an empty build folder, from 13:14:40, and ended after
2:25:26 with every step passed. Every layout of the run (RCK, DCK and the
top) is byte for byte the working build's. The sign-off runs are the release
runs of revision 0 (``runs/signoff/rck_base.txt``, ``dck_base.txt``,
``lsc_base.txt``).

============================ ================================================
Step                         Result
============================ ================================================
RCK release run              SIGNOFF PASS, 30 checks: setup +17.2 ps, hold
                             +14.0 ps, IR 0.66%, 44.8 mW
DCK release run              SIGNOFF PASS, 29 checks: setup +32.2 ps, hold
                             +11.5 ps, IR 0.38%, 22.1 mW
top release run              SIGNOFF PASS, 31 checks: setup +15.7 ps, hold
                             +7.6 ps, IR 1.69%, 206.8 mW with its partitions
four-state check             pass, 3,875 samples, none unknown
scan shift simulation        pass, 48 simulations: the chip's 36
                             chains (six in each partition; three
                             ``core_clk``, one ``cfg_clk`` and two
                             ``dsp_clk`` chains in the top) and RCK's and
                             DCK's six alone, 179 to 572 flops
flat timing                  pass in func, capture and shift at SS and FF:
                             setup +15.4 ps at SS, hold +1.3 ps at FF
clock arrival report         pass: skew RCK 35.3, DCK 10.2, top 10.5 ps;
                             partitions -24.0 to -26.6 ps (RCK) and -5.6 ps
                             (DCK) from the top's registers; cfg_clk +6.1 ps
                             from core_clk at SS
layout checks                pass: SLVT 11.8% in all, IR 2.35% across the
                             hierarchy, outline 1:1.4000, strips 11.52 um,
                             strip tracks 64.4% and 29.1%, 0 top nets over a
                             partition
pin order                    pass at every level
============================ ================================================

Revision 1
----------

``make signoff REVISION=1 SIGNOFF_FLAGS=--release`` ran in a fresh clone of
commit bec339a with an empty build folder, from 18:47:54, and ended after
2:10:57 with every step passed but the clock arrival report. It lays out
the base first, then RCK's and the top's revision 1 as stages on it; every
layout of the run (RCK and the top of both revisions, and DCK) is byte for
byte the working build's, on which the top's ``--record`` run was made
(``runs/signoff/lsc_r1.txt``). The sign-off runs are the release runs of
revision 1 (``runs/signoff/rck_r1_release.txt``, ``dck_r1_make_signoff.txt``
and ``lsc_r1_release.txt``). The run includes the testbench's reads behind a
write (6f9ff3b), which revision 0's run predates.

============================ ================================================
Step                         Result
============================ ================================================
RCK revision 1 release run   SIGNOFF PASS, 31 checks: setup +16.8 ps, hold
                             +14.0 ps, IR 0.66%, 44.7 mW; 22 cells added, 0
                             moved; mutants 29 of 30 and 18 of 20
DCK release run              SIGNOFF PASS, 29 checks: setup +32.2 ps, hold
                             +11.5 ps, IR 0.38%, 22.1 mW
top revision 1 release run   SIGNOFF PASS, 32 checks: setup +3.3 ps, hold
                             +1.5 ps, IR 1.68%, 206.3 mW; 194 cells added,
                             76 moved; branches 99.7%, mutants 29 of 30 and
                             18 of 20; the record within 2% of
                             ``runs/signoff.csv``
four-state check             pass on the patched RTL, 3,875 samples, none
                             unknown
scan shift simulation        pass, 48 simulations of the same chains, 180
                             to 572 flops (the top's chains 32 and 33 longer
                             by 18 and 1 flops)
flat timing                  pass in func, capture and shift at SS and FF:
                             setup +2.9 ps at SS, hold +0.8 ps at FF
clock arrival report         fail: RCK3's mean core_clk arrival 30.1 ps before
                             the top's registers at SS, against 30 (RCK0 to
                             RCK2 27.5 to 29.2 ps, DCK 7.6 ps); the top's own
                             skew 9.3 ps at SS; cfg_clk +3.5 ps from core_clk
                             at SS and -25.0 ps at FF
layout checks                pass: SLVT 11.8% in all, IR 2.35% across the
                             hierarchy, outline 1:1.4000, strips 11.52 um,
                             strip tracks 64.4% and 40.2%, 0 top nets over a
                             partition
pin order                    pass at every level
memory and partition         pass: 4 register files in RCK and 5 partitions
placement                    where the base has them
proof of RCK against RTL     EQUIVALENT in 13 s
============================ ================================================

The clock arrival miss is the one row of ``signoff/pending``; its cause and
the four runs of the stage that tried to win it back are in
``runs/2026-12-26-eco-top.rst``. Earlier clean runs of revision 1, on the
third attempt's top, ended with the session or were stopped: a first with
both ``--release`` and ``--record``, which the sign-off command refuses, a
second on DCK's ``[[rebuilt]]`` check (fixed in 250a8bf), a third on the
top's ``port_buffers`` item (fixed in 312d83c), and a fourth (993efb1)
still in the top's sign-off when that session ended.

The scan rows above were corrected on 2026-12-27: they had counted 48
chains, where the chip has 36 and the 48 count each partition's six alone
too. The chain lengths were read again from ``make scan-shift`` of revisions
0 and 1 on layouts byte for byte those of these runs (``runs/2026-12-27-release.rst``).

Every power and IR figure above is at the typical corner (TT, 0.70 V), the
sign-off command's default; the same layouts' figures at the slow corner
(SS, 0.63 V, 100 C) are in ``runs/2026-12-27-release.rst``.

