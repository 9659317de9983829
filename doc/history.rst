History of the revisions
========================

Bayeux-LSC has five revisions, and all of them build from one checkout.
Revision 0 is the frozen base. Revision 1 adds the customer's two changes
after the freeze: RCK's Parseval compare also passes a difference below a
floor of 4096, and the register block gains the sticky first-failing-chirp
register ``FIRST_FAIL`` at 0x024. Revision 2 gives the ID register a value
of its own (0x4C53_4300; revisions 0 and 1 both read 0x4C53_4301), as a
metal-only change of revision 1's top. Revision 3 is a new mask set with
revision 2's function, and revision 4 is revision 3 laid out afresh with four
repairs of its checks; their status and figures stand apart in the sections
Revision 3 and Revision 4.

The make variable ``REVISION`` (0 by default, 1 to 4) picks the revision,
and the RTL package parameter ``REVISION`` in ``lsc_pkg`` (0 in ``rtl/``, 1
to 4 in the copies that ``eco/*.patch`` makes in ``build/eco/rtl`` and
``build/eco2/rtl`` to ``build/eco4/rtl``) selects the changes in the RTL. Revision 1's RCK and top
are laid out as stages on the base's routed databases, which keep the
outline, the pins and their order, the memories and partitions in place and
the clock tree. Revision 2's top is a stage on revision 1's routed top that
changes only wires and vias; it keeps revision 1's RCK, and DCK is the
base's in revisions 0 to 2.

The specification gives each revision's changes (sections Later changes,
Revision 1 and Revision 2) and the integration notes what differs for the
SoC (section Differences between the revisions). This page gives what each
revision was signed off with, what is still open in it, and the releases.

Revision 0
----------

Revision 0 is signed off. ``make signoff REVISION=0 SIGNOFF_FLAGS=--release``
ran from a clean checkout of commit ae4a281 with an empty build folder and
ended after 2 hours 25 minutes with every step passed. Its release runs of
the sign-off command gave SIGNOFF PASS on RCK (30 checks), DCK (29) and the
top (31), and the project's own checks all passed: the four-state check,
the scan shift simulation of every chain, flat timing in every mode at SS
and FF, the clock arrival report, the layout checks and the pin order
check. RCK's release run was made again with its derived port budgets
(SIGNOFF PASS, 30 checks, ``runs/2026-12-27-release.rst``).

.. image:: img/lsc_routed.png
   :width: 280

The routed top level: its own region along the north edge, then DCK and
RCK0 to RCK3, with the pass-through corridor down the middle on M7.

.. image:: img/rck_routed.png
   :width: 400

The routed RCK, with the even banks at the west end and the odd banks at the
east end of its band.

Revision 1
----------

Revision 1 is signed off at both levels, with one of the project's own
checks missed by 0.1 ps. ``make signoff REVISION=1 SIGNOFF_FLAGS=--release``
ran from a clean checkout of commit bec339a and ended after 2 hours 11
minutes with every step passed but the clock arrival report. Its release
runs gave SIGNOFF PASS on RCK's revision 1 (31 checks), DCK (29) and the
top's revision 1 (32). RCK takes 22 added cells and moves none, and the top
takes 194 and moves 76, against 200 and 400 (``runs/2026-12-26-eco-top.rst``).
In the clock arrival report RCK3's mean ``core_clk`` arrival is 30.1 ps
before the top's registers at SS, against 30; it stays a row of
``signoff/pending``, and revision 2 wins it back. For revision 1 ``make
signoff`` lays out the base first and then the stages of RCK and the top on
it, and adds to the project's own checks the placement of the memories and
partitions against the base and the project's proof of RCK against its
patched RTL.

Revision 2
----------

Revision 2 is signed off. ``make signoff REVISION=2 SIGNOFF_FLAGS=--release``
ran from a clean checkout of commit 889a21d with an empty build folder and
ended after 1 hour 37 minutes with every step passed. Its release runs gave
SIGNOFF PASS on RCK's revision 2 (31 checks), RCK's revision 1 with the
derived port budgets (31), DCK's revision 2 (29) and the top's revision 2
(32), with no cell added, moved or resized at the top. The project's own
checks all passed, the clock arrival report among them (RCK3 29.8 ps before
the top's registers at SS), and its proof finds the routed top equal to
revision 2's RTL and fails on a planted miswired spare
(``runs/2026-12-27-release.rst``). Revision 2's sign-off runs judge power
and drop at the slow corner, where the hierarchy's drop is larger. For
revision 2 ``make signoff`` lays out revision 1 first and then the metal
stage of the top on it, and adds that proof of the top against its patched
RTL, with the planted miswired spare that it must find.

Still open in revision 2:

* the top's global route ends with about 1,077 tracks over on M7 at the
  corridor's edges (the detailed route is clean);
* hold has little margin (the top +2.8 ps and flat timing +1.5 ps at FF in
  revision 2);
* ``cfg_clk`` arrives 23.9 ps before ``core_clk`` at FF in revision 2
  against a 30 ps bound;
* the top's drop at SS is 1.98% against 2%;
* revision 2's stepping is 0x00, because only bit 0 could change within the
  read path's timing;
* revision 2 changes every metal and via mask of the top, since the spares'
  tie net spans M1 to M7;
* the benches of revisions 0 and 1 leave one line of DCK's frame counter
  uncovered (99.7% of branches), which the Interface document rules out and
  revision 2's coverage leaves out with that reason.

Releases
--------

Release 1.0 is commit c96d410, with the views of revisions 0 and 1 in
``views/``; revision 0's figures come from the clean ``make signoff`` of
ae4a281 and revision 1's from that of bec339a.

Release 1.1 is commit 889a21d, which adds revision 2 and its views and from
which revision 2's ``make signoff`` ran. The commits after it up to
e496b4c change documents and records only; the later ones add revision 3
(section Revision 3). A build of c96d410 on this machine gave revisions 0
and 1 the same final DEF and GDS at every level as the clean ``make
signoff`` of release 1.1, whose SHA-256 sums stand in
``runs/2026-12-27-release.rst``.

Release 1.2 is commit e9b52b9 (section Revision 3), and release 1.2.1 is
commit 13fe274 (section Release 1.2.1), which changes no layout. Revision 4
(section Revision 4) is in no release.

Figures name their runs in ``runs/``: ``runs/2026-12-27-release.rst`` for
release 1.1, ``runs/2026-12-26-release.rst`` for release 1.0,
``runs/2026-12-27-revision2.rst``, ``runs/2026-12-26-eco.rst`` and
``runs/2026-12-26-eco-top.rst`` for the later revisions' layouts, and
``runs/signoff.csv`` and ``runs/signoff/`` for the sign-off runs.

Targets and results
-------------------

Figures of revisions 0 to 2 come from the release runs and checks of their
clean ``make signoff`` (ae4a281, bec339a and 889a21d). Power and drop are
at TT (0.70 V) in revisions 0 and 1 and at SS (0.63 V, 100 C) in revision
2; the slow-corner figures of revisions 0 and 1 are in the integration
notes, section Power. The last column is revision 3's first layout
(commit 97b473b, not released); the figures of release 1.2 are under
section Revision 3 and in the README.

========================================== ====================== ====================== ====================== ====================== ======================
Target                                     Specification          Revision 0             Revision 1             Revision 2             Revision 3, first
========================================== ====================== ====================== ====================== ====================== ======================
``core_clk`` setup at SS, 5% OCV           888.9 ps, slack >= 0   RCK +17.2, DCK +32.2,  RCK +16.8, top +3.3    RCK +16.8, DCK +32.2,  RCK +27.9, DCK +27.8,
                                                                  top +15.7 ps; flat     ps; flat +2.9 ps       top +2.6 ps; flat      top +26.9 ps; flat
                                                                  +15.4 ps                                      +2.4 ps                +11.8 ps
hold at FF                                 >= 0                   RCK +14.0, DCK +11.5,  RCK +14.0, top +1.5    RCK +14.0, DCK +11.5,  RCK +16.2, DCK +12.1,
                                                                  top +7.6 ps; flat      ps; flat +0.8 ps       top +2.8 ps; flat      top +13.4 ps; flat
                                                                  +1.3 ps                                       +1.5 ps                +0.7 ps
clock skew within a level at SS            <= 44.4 ps (5%)        RCK 35.3, DCK 10.2,    RCK 35.3, top 9.3 ps   RCK 35.3, DCK 10.2,    RCK 35.8, DCK 6.6,
                                                                  top 10.5 ps                                   top 9.1 ps             top 7.6 ps
partition arrival against the top's        within 30 ps           RCK -24.0 to -26.6     RCK -27.5 to -30.1     RCK -27.2 to -29.8     RCK -9.7 to -23.2 ps,
                                                                  ps, DCK -5.6 ps (SS)   ps (fail, listed),     ps, DCK -7.3 ps (SS)   DCK -21.1 ps (SS)
                                                                                         DCK -7.6 ps
``cfg_clk`` against ``core_clk``           within 30 ps           +6.1 ps SS, -23.7 ps   +3.5 ps SS, -25.0 ps   +5.2 ps SS, -23.9 ps   -22.4 ps SS, -27.7 ps
                                                                  FF                     FF                     FF                     FF
router markers, DRC, LVS                   0                      0 at every level       0 at every level       0 at every level       0 at every level
static IR drop                             1% a partition, 2%     TT: RCK 0.66%, DCK     TT: RCK 0.66%, top     SS: RCK 0.66%, DCK     SS: RCK 0.82%, DCK
                                           top, 3% in all         0.38%, top 1.69%;      1.68%; 2.35% in all    0.37%, top 1.98%;      0.27%, top 1.82%;
                                                                  2.35% in all                                  2.64% in all           2.51% in all
power (workload)                                                  TT: RCK 44.8, DCK      TT: RCK 44.7 mW; top   SS: RCK 42.6, DCK      SS: RCK 42.1, DCK
                                                                  22.1 mW; top 206.8     206.3 mW               20.2 mW; top 195.9 mW  20.3 mW; top 194.0 mW
                                                                  mW with its
                                                                  partitions
added and moved cells                      revision 1: <= 200     (frozen base)          RCK 22 and 0; top 194  0 and 0 (metal only)   laid out afresh; the
                                           and <= 400 a level;                           and 76                                        trial adds and moves
                                           revision 2: 0 and 0                                                                         none
cells (synthesis)                          22,000 / 21,000 /      RCK 15,702, DCK        RCK 15,766, top 5,634  top 5,616; the layout  RCK 15,766, DCK
                                           10,000                 12,975, top 5,518                             keeps revision 1's     12,975, top 5,636
                                                                                                                cells
SLVT share                                 <= 25%                 RCK 12.8%, DCK 6.5%,   RCK 12.7%, top         as revision 1          RCK 10.5%, DCK 6.6%,
                                                                  top 12.3%; 11.8% in    12.3%; 11.8% in all                           top 11.5%; 10.1% in
                                                                  all                                                                  all
outline (die area goal 54,886 um2)         1:1.4                  198.00 x 277.20 um     the same, frozen       the same, frozen       the same, frozen
channels and strips                        <= 12 um; strip tracks 11.52 um; west 64.4%,  the same; east 40.2%   the same               the same; west 55.9%,
                                           <= 80%                 east 29.1%                                                           east 30.9%
top nets over a partition                  pass-through only      0 others               0 others               0 others               0 others
scan chains                                <= about 1,000 flops   36 in the chip, 179    the same 36, 180 to    as revision 1; 48      36 in the chip, 180
                                                                  to 572 flops; 48       572 (the top's 32 and  simulations pass       to 572 flops; 48
                                                                  simulations with the   33 longer by 18 and                           simulations pass
                                                                  partitions alone pass  1); 48 simulations
                                                                                         pass
``ID`` register                            a value per revision   0x4C53_4301            0x4C53_4301 (as        0x4C53_4300            0x4C53_4303
                                                                                         revision 0)
fault latency, copy B sample to pin        <= 6 core cycles       6 (testbench)          6 (testbench)          6 (testbench)          6 (testbench)
pass-through                               exactly 2 ``dsp_clk``  2 (testbench           2                      2                      2
                                                                  assertion)
``chirp_cycles`` (sustained rate)          <= 512                 512 (workload run)     512                    512                    512
mutants caught (design's bench)            26 of 30, 14 of 20     lsc 29 and 18          lsc 29 and 18, RCK 29  lsc 29 and 18, RCK 29  lsc 29 and 18, RCK 29
                                                                                         and 18                 and 18                                        and 18
========================================== ====================== ====================== ====================== ====================== ======================

Revision 3
----------

Revision 3 (release 1.2) is a new mask set with revision 2's function and
``ID`` 0x4C53_4303, laid out afresh at every level from ``flow/r3`` as a
drop-in for revision 2: every pin is revision 2's, each stepping bit comes
from an ID cell that a later stepping can flip in M1 to M3, and spare
clusters with their own tie cells stand where the modules of a later change
ended (``REVISION=3``, RTL in ``build/eco3/rtl``). Its second job gated
every memory clock pin, moved the top's SLVT cells with slack to spare to
RVT or LVT after routing, kept every strap of the top's M6 grid and took up
three thin timing margins. The specification gives its changes (section
Revision 3).

Revision 3 is signed off in release 1.2. ``make signoff REVISION=3
SIGNOFF_FLAGS=--release`` ran from a clean checkout of commit e9b52b9 with
an empty build folder and ended after 1 hour 30 minutes with every step
passed. It first rebuilt revisions 0 to 2, whose 18 final DEF and GDS
equalled release 1.1's sums, then gave SIGNOFF PASS on RCK (31 checks), DCK
(31) and the top (32) in its release runs, and the project's own checks all
passed: the four-state check, the scan shift of all 48 chain simulations,
flat timing in every mode at SS and FF (setup +6.5 ps, hold +1.6 ps), the
clock arrival report, the layout checks, the pin order and drop-in pin
checks, the tie nets, the ID cells and the memory clock gates. Its views
stand in ``views/r3`` and its layout sums in
``runs/2026-12-27-release-1.2.rst``. Release 1.2 also committed each
level's GDS, routed netlist and SPEF there, compressed (``LEVEL.gds.gz``,
``LEVEL.v.gz``, ``LEVEL.spef.gz``); release 1.2.1 removed those nine files
(section Release 1.2.1).

Its memory clock pins are gated by their port enables, the top's SLVT cells
with slack to spare are RVT or LVT after routing, and the top's M6 straps
stand 0.16 um apart, so that the grid tool keeps all four. At SS on the
workload RCK draws 22.96 mW (goal 33 mW), DCK 15.91 mW (17.5) and the top
with its partitions 112.05 mW (158), against 42.1, 20.3 and 194.0 mW in
the first layout; the top drops 1.03% on VDD and 1.04% on VSS at SS
(1.23% and 1.82% in the first layout), and 1.04% across the hierarchy. The
routed repair keeps the top's clock tree as built, so RCK's arrival no
longer moves with the repair's clock rounds (run record of the power
recovery).

Open in revision 3 at release 1.2: the trial that flips the stepping has its full
sign-off run recorded but no SIGNOFF PASS, since the locked testbench
holds revision 3 to ``ID`` 0x4C53_4303 in its ``axi`` and ``minreset``
runs and the trial reads 0x4C53_43FC (bench, coverage, gatesim and
mutants of ``lsc-r3-trial`` stand in ``signoff/pending``); the margins are
met but thin, with the top's setup at SS +2.0 ps (``scan_in[19]`` into
RCK3 in the functional mode, through strip repeaters that the Vt stage
moved to RVT), flat hold +1.6 ps at FF (``scan_in[28]`` into DCK), RCK's
arrival at FF -23.6 ps and ``cfg_clk`` -22.9 ps at FF against their 30 ps
bounds; the top's global route ends with 1 track over on 1 gcell edge and
RCK's with 25 tracks over, the detailed routes clean.

Revision 3's first layout (commit 97b473b, not released) had SIGNOFF PASS
on RCK (29 checks), DCK (28) and the top (30), drew 42.1, 20.3 and
194.0 mW at SS, and dropped 1.82% on the top's VSS; the column "Revision
3, first" of the table under Targets and results holds its figures, from
``runs/2026-12-27-r3-layout.rst``, ``runs/2026-12-27-r3-trial.rst`` and
``runs/2026-12-27-r3-power.rst``. The second job's runs are in
``runs/2026-12-27-r3-recovery.rst`` and the release in
``runs/2026-12-27-release-1.2.rst``.

Release 1.2.1
-------------

Release 1.2.1 is commit 13fe274. It changes neither revision 3's layout nor
any other revision's: every final DEF and GDS of revision 3 stays byte for
byte as in release 1.2's record.

* Views: the nine compressed views that release 1.2 committed (the GDS,
  routed netlist and SPEF of RCK, DCK and the top) left ``views/r3``, which
  now holds what ``views/r0`` to ``r2`` hold. ``make views REVISION=3``
  still builds them into ``build/views/r3``, and ``make layout-views``
  lays a revision out first. In their place ``make signoff REVISION=3``
  compares revision 3's rebuilt final DEF and GDS with release 1.2's
  SHA-256 sums (``make r3-hashes``); ``make r3-hashes-bad`` moves one cell
  of RCK by 5 nm in a copy of its DEF and fails on the DEF alone.
* Trial: the testbench expects the trial's ``ID`` 0x4C53_43FC, selected by
  ``MASK_SET = 1``, which the trial's RTL declares in ``lsc_pkg`` (testbench
  README, section Trial mask set); every other expectation is unchanged.
  ``make bench-id-bad`` shows the trial failing when the bench expects
  revision 3's stepping and revision 3 failing when it expects the trial's.
  The trial's full recorded run on revision 3's top then ended SIGNOFF PASS
  with 30 checks (``runs/2026-12-27-r3-trial.rst``), and its four rows left
  ``signoff/pending``.
* Release run: ``make signoff REVISION=3 SIGNOFF_FLAGS=--release`` ran
  from a clean checkout of commit 13fe274 with an empty build folder and
  ended after 1 hour 6 minutes with every step passed: the release guard
  found revisions 0 to 2 byte for byte as in release 1.1, revision 3's six
  final DEF and GDS equalled release 1.2's sums, the release runs gave
  SIGNOFF PASS on RCK (31 checks), DCK (31) and the top (32) with the
  figures of release 1.2 (mutants 29 of 30 and 18 of 20 at RCK and the top,
  29 of 30 and 16 of 20 at DCK), and the project's own checks all passed
  (``runs/2026-12-27-release-1.2.1.rst``).

Open in release 1.2.1: the thin margins named above, all met, and a review
finding on the top's input budgets: the flow's constraints count them from
the register that the tree stage finds nearest the mean arrival, while
sign-off counts from the routed design's. On ``scan_in[19]`` into RCK3 the
two differ by at least 18 ps, so the Vt stage kept 20 ps of slack where
sign-off found +2.0 ps. No layout changed for it in this release; it waits
for the next change of revision 3's timing or of a later revision's.

Revision 4
----------

Revision 4 is revision 3's RTL with four repairs of the checks
(Specification, Revision 4), laid out afresh at every level on revision 3's
settings as a drop-in for revision 3, with ``ID`` 0x4C53_4304. It is signed
off and not released. Every released revision keeps the four faults:
revisions 0 and 1 (release 1.0), revision 2 (release 1.1) and revision 3
(releases 1.2 and 1.2.1).

============================================ ============================================
Fault in revisions 0 to 3                    Effect on good traffic
============================================ ============================================
a slice whose first cube write comes before  the slice takes the previous frame's count
slice 0's input ``sof``                      (256 for the first frame after a core
                                             reset), abandons or cuts its frame, and the
                                             Doppler check of the set fails
a core reset released between two engines'   the slices fill one set with two range
frame starts                                 frames for good, so every later Doppler
                                             check fails on both copies
a ``WINDOW`` write between the Doppler       a group is judged with the old value's bits
limit's two shift stages                     4:3 and the new value's bits 2:0
a queue overflow while a frame has no        a later, correctly paired frame fails its
verdicts                                     chirp 0 on both copies
============================================ ============================================

``make signoff REVISION=4`` ran from a clean checkout of commit 676cf42
(1 hour 34 minutes, every step passed). It laid out revision 3 and found its six final
DEF and GDS equal to release 1.2's sums, laid out revision 4, and gave
SIGNOFF PASS on RCK (31 checks), DCK (31) and the top (32), with the
project's own checks (``runs/2026-12-28-r4-layout.rst``):

================================== ======================== ========================
Figure                             Release 1.2 (revision 3) Revision 4
================================== ======================== ========================
top sign-off setup, hold           +2.0 ps, +13.5 ps        +2.2 ps, +13.6 ps
flat setup at SS, hold at FF       +6.5 ps, +1.6 ps         +3.5 ps, +3.2 ps
partition arrival at SS (farthest) -17.9 ps (RCK)           -17.5 ps (DCK)
``cfg_clk`` at FF                  -22.9 ps                 -20.7 ps
static drop at SS                  top 1.04%, 1.04% in all  top 1.06%, 1.10% in all
power at SS                        RCK 22.96, DCK 15.91,    RCK 21.78, DCK 16.36,
                                   all 112.05 mW            all 107.83 mW
SLVT share in all                  9.7%                     9.1%
mutants (top; RCK; DCK)            29/30 18/20; 29/30       29/30 18/20; 29/30
                                   18/20; 29/30 16/20       18/20; 30/30 16/20
================================== ======================== ========================

The top's first layout missed the slew limit on 51 pins of its core reset,
which the strip stage had hung on a repeater in the west strip; from
revision 4 on a strip chain from the top's region carries only the
partitions' pins (flow notes, Revision 4).

Open in revision 4, all met: the thin margins in the table, and the review
finding on the input budgets under release 1.2.1, which this change did not
take up.

From bde5c56 the bench's minreset run ends with 22 core resets around slice
0's input ``soc`` of a chirp without ``sof``, and CI plays the bench against
each one-line RTL fault of ``tests/faults/`` on revisions 0 and 4 (``make
bench-faults``). The clean ``make signoff REVISION=4`` of bde5c56 (1 hour
19 minutes, every step passed) gave SIGNOFF PASS on RCK, DCK and the top
with that bench, the figures of the table and ``views/r4`` byte for byte
(``runs/2026-12-28-chirp-start-reset.rst``). The gate-level simulations of
revisions 0 to 2 have not run the longer minreset.
