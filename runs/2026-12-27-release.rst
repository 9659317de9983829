Release 1.1: revision 2 and its make signoff
============================================

Release 1.1 adds revision 2, whose ``ID`` reads 0x4C53_4300, as a metal-only
change of revision 1's top (``runs/2026-12-27-revision2.rst``). Revisions 0
and 1 stay as released in 1.0 (commit c96d410): their RTL, patches and
stages are unchanged, and so are their sign-off configurations but for RCK's
port entries.

make signoff REVISION=2
-----------------------

``make signoff REVISION=2 SIGNOFF_FLAGS=--release`` ran in a fresh clone of
commit 889a21d with an empty build folder, from 02:53:40, and ended after
1:36:58 with every step passed. It lays out revision 1 first (the base, then
RCK's and the top's revision 1 stages), synthesizes revision 2 and runs the
top's metal stage on revision 1's routed top. Every layout of the run is
byte for byte the working build's (below). The sign-off runs are revision
2's release runs (``runs/signoff/*_r2_release.txt``, and RCK's revision 1
run ``rck_r1_release_1_1.txt``). Power and drop are at SS (0.63 V, 100 C).

============================ ================================================
Step                         Result
============================ ================================================
RCK revision 2 release run   SIGNOFF PASS, 31 checks: setup +16.8 ps, hold
(``rck_r2``)                 +14.0 ps, IR 0.66% and 42.6 mW at SS; 22 cells
                             added and 0 moved against the base
RCK revision 1 release run   SIGNOFF PASS, 31 checks (sdc 29 of 29 items with
(``rck_r1``)                 the derived budgets): setup +16.8 ps, hold
                             +14.0 ps, IR 0.66% and 44.7 mW at TT
DCK revision 2 release run   SIGNOFF PASS, 29 checks: setup +32.2 ps, hold
(``dck_r2``)                 +11.5 ps, IR 0.37% and 20.2 mW at SS
top revision 2 release run   SIGNOFF PASS, 32 checks: setup +2.6 ps, hold
(``lsc_r2``)                 +2.8 ps, IR 1.98% and 195.9 mW with its
                             partitions at SS; 0 cells added, removed,
                             resized or moved; lines and branches 100%
                             (DCK's frame-counter line left out, with its
                             reason); mutants 29 of 30 and 18 of 20; the
                             record within 2% of ``runs/signoff.csv``
four-state check             pass on the patched RTL, 3,875 samples over
                             2,065 core cycles, none unknown
scan shift simulation        pass, 48 simulations, 180 to 572 flops
flat timing                  pass in func, capture and shift at SS and FF:
                             setup +2.4 ps at SS, hold +1.5 ps at FF
                             (``scan_in[29]`` into DCK, a path of the base)
clock arrival report         pass: RCK0 to RCK3 -27.2 to -29.8 ps and DCK
                             -7.3 ps from the top's registers at SS (RCK3
                             -19.7 ps at FF); the top's own skew 9.1 ps at
                             SS; ``cfg_clk`` +5.2 ps from ``core_clk`` at SS
                             and -23.9 ps at FF
layout checks                pass: SLVT 11.8% in all, IR 2.64% across the
                             hierarchy at SS, outline 1:1.4000, strips
                             11.52 um, strip tracks 64.4% and 40.2%, 0 top
                             nets over a partition
pin order                    pass at every level
proof of the top             the routed top equals revision 2's RTL
(``eq-metal``)               (proof exit 0); with the D nets of
                             ``s_axil_rdata`` bits 0 and 1 swapped behind
                             the spare it ends in exit 1, as it must
============================ ================================================

The top's hold at FF is +2.8 ps, against revision 1's +1.5 ps. The record
rows of ``rck-r2`` and ``dck-r2`` come from full ``--record`` runs of the
working build and that of ``lsc-r2`` from a ``--record`` run of the checks
that give its main figures (``bench``, ``size``, ``placement``, ``routing``,
``slack``, ``power``, ``ir``, ``constrained``, ``exceptions``, ``frozen``,
``goals``), on the same layouts.

Layouts
-------

SHA-256 of each level's final DEF and GDS (``make layout-hashes``). A GDS
holds the time at which it was written, in its BGNLIB and BGNSTR records,
so its sum is taken with those dates zeroed; two builds of one commit differ
there and nowhere else. A build of the release 1.0 commit c96d410 on this
machine gave revisions 0 and 1 exactly these sums, and so did the clean
``make signoff REVISION=2`` of 889a21d, which builds all three revisions'
layouts; the working build on which revision 2 was recorded gave revision
2's.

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
======== ===== ================================================================

RCK's port budgets
------------------

RCK's sign-off entries had set 0.30 ns in and 0.28 ns out, below the 400,
410 and 610 ps that the specification derives (Timing budgets) and
``constraints/rck_common.sdc`` sets, so a constraint edit down to them
would have passed the sdc check. The entries now carry the derived budgets,
``frame_*`` in an entry of its own (1e8d05a), with no layout change. RCK's
release runs with them:

========================= ============================================================
Run                       Verdict
========================= ============================================================
revision 0 (``rck``),     SIGNOFF PASS, 30 checks, sdc 29 of 29 items; setup +17.2 ps,
working build              hold +14.0 ps, IR 0.665% and 44.8 mW at TT
                           (``runs/signoff/rck_base_release_1_1.txt``)
revision 1 (``rck_r1``),  SIGNOFF PASS, 31 checks, sdc 29 of 29 items; setup +16.8 ps,
                           hold +14.0 ps, IR 0.66% and 44.7 mW at TT
                           (``runs/signoff/rck_r1_release_1_1.txt``)
clean make signoff of
889a21d
========================= ============================================================

Power and static drop at the slow corner
----------------------------------------

The sign-off command judges power and drop at the typical corner unless the
configuration names another, and the hierarchy's own check read each run's
supply, 0.70 V at TT. The specification states its targets at SS, 0.63 V,
100 C. Every level of revisions 0 and 1 was measured at SS with the power
and ir groups alone (``signoff/slow/``, each in its own folder); the top
counts each partition at its slow run's power. The shares are of each
corner's own supply.

========================= =================== =================== =================== ===================
Level                     Revision 0, TT      Revision 0, SS      Revision 1, TT      Revision 1, SS
========================= =================== =================== =================== ===================
RCK                       0.66%, 44.8 mW      0.66%, 42.8 mW      0.66%, 44.7 mW      0.66%, 42.6 mW
DCK                       0.38%, 22.1 mW      0.37%, 20.2 mW      as revision 0       as revision 0
top, with its partitions  1.69%, 206.8 mW     1.99%, 196.4 mW     1.68%, 206.3 mW     1.98%, 195.9 mW
across the hierarchy      2.35% at RCK0 VDD   2.65% at RCK0 VDD   2.35%               2.64% at RCK0 VDD
========================= =================== =================== =================== ===================

TT figures are release 1.0's (``runs/2026-12-26-release.rst``). At SS the
partitions drop the same share or slightly less, but the top drops more
(1.99% against 1.69%, with 312 mA at 0.63 V against 295 mA at 0.70 V), and so
does the hierarchy. Revision 2's sign-off runs at all three levels
(``rck_r2``, ``dck_r2``, ``lsc_r2``) therefore judge power and drop at SS.
The top at SS stands 0.01 to 0.02% under its 2% limit.

Scan chains
-----------

The chip has 36 chains: six in each partition, and three ``core_clk``, one
``cfg_clk`` and two ``dsp_clk`` chains in the top. The scan shift simulation
shifts each of them, and RCK's and DCK's six alone, 48 simulations in all.
Revision 0's chains hold 179 to 572 flops, revisions 1 and 2's 180 to 572
(the top's chains 32 and 33 longer by 18 and 1). Release 1.0's record
counted 48 chains and is corrected.

Not run or left open
--------------------

* Revision 0's and 1's clean ``make signoff`` were not repeated; their
  layouts were rebuilt and compared (above), and RCK's revision 0 release
  run repeated in the working build.
* The slow-corner figures of revisions 0 and 1 come from runs of the power
  and ir groups alone, not from release runs.
* Revision 1's clock arrival miss stays a row of ``signoff/pending``.
