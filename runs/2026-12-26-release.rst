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
scan shift simulation        pass, 48 chains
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

Revision 1's layouts were made in the working build by the same stages and
again by ``make signoff REVISION=1 SIGNOFF_FLAGS=--record`` from a clean
checkout of 993efb1, and the DEFs of both (RCK and the top) are byte for
byte equal. ``--record`` writes revision 1's figures to ``runs/signoff.csv``
for the first time; the sign-off command refuses it beside ``--release``,
so a first attempt with both ended at once. A second attempt failed DCK's
``[[rebuilt]]`` check, because a revision 1 make did not build revision 0's
DCK views (fixed in 250a8bf), and a third was stopped when the top's
``port_buffers`` item failed in the working build's run (fixed in 312d83c).
The fourth, from 14:49, had laid out every level and passed DCK (28 checks)
and RCK's revision 1 (30 checks) when this record was written, and was still
running the top's sign-off; it ends when the session does, before its own
checks.

The sign-off runs of revision 1 in the working build, on the same layouts:

============================ ================================================
Run or check                 Result
============================ ================================================
RCK, full run, ``--record``  SIGNOFF PASS, 30 checks: setup +16.8 ps, hold
                             +14.0 ps, IR 0.66%, 44.7 mW; 22 cells added, 0
                             moved
RCK, release run             SIGNOFF PASS, 31 checks
top, full run, ``--record``  SIGNOFF OPEN, 30 checks pass: setup +7.6 ps,
                             hold +8.7 ps, IR 1.68%, 206.3 mW; open:
                             cells_added 421 against 200
top, release run             not made: a release allows no open row
four-state check             pass on the patched RTL
scan shift simulation        pass, 48 chains (the top's 32 and 33 longer by
                             18 and 1 flops)
flat timing                  pass in every mode at SS and FF: setup +7.5 ps,
                             hold +3.6 ps
clock arrival report         fail: the top's core_clk skew is 259.7 ps at SS
                             (155.1 ps at FF) against 44.4 ps, because the 18
                             new core_clk flops hang on the net that feeds
                             the partitions' clock pins (311.8 ps against the
                             top's mean of 561.1 ps); partitions -14.9 to
                             -22.9 ps, cfg_clk +10.2 ps from core_clk
layout checks                fail: 45 top nets have wire over a partition; SLVT
                             11.9% in all, IR 2.35% across the hierarchy,
                             strips and tracks pass
pin order, memory placement  pass at every level; 4 register files and 5
                             partitions unchanged
proof of RCK against RTL     EQUIVALENT in 12 s
============================ ================================================

The two failures of the project's checks and the added cells are rows of
``signoff/pending``. Both failures come from the revision 1 stage: the
netlist update joins new flops to a net of the right clock, not to a leaf
of the top's own registers, and the incremental route does not keep the
top's nets out of the partitions. Each needs a step in the stage (move the
new flops' clock pins to the nearest leaf of the top's registers; route the
changed nets with the partitions blocked), which was not made in this pass.
