Design review
=============

The plan of the lockstep checker (the specification with its floorplan and
clocking) was reviewed by reading alone, before design work, from the
customer's requirements and the plan. Each review worked concrete cases
through the plan, recomputed its budgets and kept only faults with a failing
case. The first review gave R1 to R11, and the plan was changed for them. A
second review of the changed plan gave R12 onwards. R12 to R17 are handled in
the specification and the Interface document as the table says. R18 to R31
were then settled in the specification as their fix column says, except R26,
which the clock tree plan answers. A third review, of the floorplan and
budgets as they changed after the first full layout, gave F1 to F5, each of
which was then run on the design (see the last table).

A finding is high when it loses a fault, gives a wrong verdict or hangs a port
in ordinary operation, medium when it does so in a legal corner case or fails
sign-off, and low when the documents are unclear or the case is narrow.
A run still to be set up is marked so.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 32 18

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - The energy banks swapped at the next start of frame. Frames are at
       least 2,048 cycles a chirp apart, so DCK started frame f while the
       fetch still read frame f-1's set, and after reset an unwritten one.
     - high
     - A slice swaps when the last write of the frame's last chirp has
       retired and flags the set it completed. DCK checks a frame only when
       all four slices have flagged its set since reset, and the fetch reads
       the set that DCK names.
     - ``test=frames`` with gaps and a new scene every frame, ``test=resets``
       in mid-frame
   * - R2
     - The signature log was written at range chirp strobes, so a word held a
       slice of columns rather than a chirp, and the last word met the macro
       swap and an AXI4-Lite read on the one port.
     - high
     - One signature per chirp index over every column of the frame. The two
       single-port macros alternate by column, a small bypass hands a
       column's tail to the next one, address bit 7 keeps the last completed
       frame, and AXI4-Lite reads use idle cycles.
     - The model's tests on every log word, ``test=cube`` at 16 chirps,
       ``test=axi`` with a log read during traffic
   * - R3
     - DCK multiplied by the chirp-count register as it stood, which software
       may already have set for the next frame (128 against 256 doubles the
       reference).
     - medium
     - The count is latched with the bank set, and DCK uses the latched value
       (see also R13).
     - ``test=chirps``
   * - R4
     - The fault bound was counted with a spare cycle. Copy B's sample at edge
       t reaches the safety island at t+6 through five registers, so a
       two-stage compare misses it.
     - medium
     - Five registers use all six cycles. The compare fits in one cycle and
       no stage may be added on the path.
     - ``test=mismatch``, an assertion on every mismatch
   * - R5
     - The ``chirp_cycles`` figure could not be measured, because a passing
       chirp leaves no trace at the pins and the stimulus spacing alone would
       print 512.
     - low
     - A 16-bit checked-chirp counter per slice, read at the slice's status
       port and as ``R<k>_CHECKED``.
     - ``test=workload``
   * - R6
     - A ``dsp_clk`` reset dropped pass-through words and credits that the
       neighbours had already counted, which leaves the credit loop short for
       good.
     - high
     - The pass-through has no reset. The neighbours hold valid and credit
       low for at least two ``dsp_clk`` cycles while in reset, which flushes
       both stages.
     - ``test=passthru``, ``test=resets`` with credits counted across every
       reset
   * - R7
     - Scan ports were budgeted for shift only, although their limit binds in
       ``func`` and ``capture`` too, where ``scan_out`` is a real path at
       888.9 ps.
     - medium
     - In every mode each scan port is timed against its chain's clock at 40%
       of that clock's period (356 ps on ``core_clk``).
     - ``signoff run --early`` on every level in CI
   * - R8
     - The top's own area was a 16.2 um band between RCK1 and DCK, over the
       12 um channel limit.
     - medium
     - The top's area is a full-width region along the north edge with DCK
       below it. Channels and strips stay within 12 um.
     - ``scripts/check_floorplan.py``
   * - R9
     - The locked setup uncertainty of 0.02667 ns was above 3% of
       888.889 ps.
     - low
     - Locked as 0.026666 ns, and 0.053333 ns on ``cfg_clk``.
     - ``signoff run --early``
   * - R10
     - The locked cell ceilings are twice the planned counts, so the size
       check alone lets a level grow far past its plan.
     - medium
     - No change. The counts are estimates that synthesis settings alone move
       by half. ``SQ_WIDTH`` brings each level nearest its planned count, and
       the floorplan check holds utilization at 46%.
     - Cell counts in the runs table at every synthesis,
       ``scripts/check_floorplan.py``
   * - R11
     - The first stack added up to 280.8 um on a 280 um die.
     - low
     - Recomputed for the present floorplan as 281.8 um on a 283 um die.
     - ``scripts/check_floorplan.py``
   * - R12
     - With one frame-deadline timer, the ready of frame f+1 restarts it while
       frame f is still being checked, and frame f's completion then stops the
       count for f+1. At the shortest frame period no frame can ever be
       reported late.
     - high
     - One timer per bank set. Timer p starts when set p becomes ready and
       stops only at a completion that names set p (``dop_set``).
     - ``test=deadline``
   * - R13
     - The slices read the chirp-count register while a frame runs, so
       programming the next frame's count (128 during a 256-chirp frame) ends
       the range frame early and corrupts its bank set.
     - high
     - Each slice latches ``cfg_chirps`` at the frame's first cube write and
       keeps it with the set (``frame_chirps``). DCK latches slice 0's count
       with the set.
     - ``test=chirps``
   * - R14
     - Comparing tap data while valid is low raises lockstep faults in
       silicon, because engine data registers are not reset and hold
       unrelated values in the two copies between beats.
     - high
     - Data bits of a side are compared only when either copy's aligned valid
       of that side is high. Valid is compared in every cycle (markers as in
       R25).
     - ``test=mismatch`` with different data in the copies while valid is low
   * - R15
     - The asynchronous assertion of a reset reached synchronous logic
       directly, which is an untimed path into thousands of flops at any
       moment.
     - medium
     - Two plain flops follow each synchronizer, so both edges of the reset
       are synchronous. They are counted in the minimum reset lengths (4
       cycles, 5 in a partition).
     - ``test=minreset`` (each reset on each core edge of a register read);
       the crossings check of ``signoff run`` on ``lsc`` (not run yet)
   * - R16
     - With 32-bit signatures the log macros were busy in every cycle of
       Doppler traffic, so at the full frame rate an AXI4-Lite log read could
       never be served.
     - high
     - 16-bit signatures, four chirps a word. Each macro is busy at most every
       second cycle, and reads take the free cycles (one at least every 16
       core cycles).
     - ``test=axi``, log reads meeting Doppler traffic at 16 chirps (256
       chirps is not run)
   * - R17
     - The hold check between ``core_clk`` and ``cfg_clk`` left out the skew
       between their pins. The register block drives core logic at the shared
       edge, so a skew beyond the 8 ps hold uncertainty can fail in silicon.
     - high
     - The maximum pin skew is 30 ps in either direction, stated in the
       Interface document and the integration notes. The constraints add it
       as inter-clock uncertainty for setup and hold, in both directions, at
       every corner.
     - ``signoff run --early``
   * - R18
     - A write to ``FAULT_STATUS`` clears for one ``cfg_clk`` cycle, which is
       two core cycles. A one-cycle Parseval failure in the first core cycle
       wins over the clear, but the second cycle clears the bit again. The
       fault is lost and ``flt_check`` never rises.
     - high
     - The core side takes a clear in exactly one core cycle, so a fault in
       any cycle survives.
     - ``test=axi``, a W1C meeting a new fault one core edge before, on and
       after the edge that it acts in
   * - R19
     - ``log_valid`` lasts one core cycle. When DCK raises it in the core
       cycle that begins at a shared edge, the top's core register has dropped
       it again before the next ``cfg_clk`` edge, so the register block never
       sees the answer and the AXI4-Lite read hangs. In the other direction a
       ``log_req`` held for one ``cfg_clk`` cycle is seen twice by DCK, and
       the second answer can meet the next log read.
     - high
     - ``log_req`` lasts one core cycle, and the top holds the answer with a
       flag until the register block takes it.
     - ``test=axi``, log reads meeting Doppler traffic
   * - R20
     - Each slice latches ``CHIRPS`` at its own output-side ``sof``, and
       nothing makes the four engines start a frame in the same cycle. A write
       from 256 to 128 that lands between engine 0's and engine 1's ``sof``
       leaves slice 0 at 256. Slice 0 then abandons the 128-chirp frame and
       stays on its set while the others swap, and from then on every Doppler
       check mixes two range frames and raises false energy faults until a
       core reset.
     - medium
     - The top loads ``CHIRPS`` once a frame, at slice 0's ``frame_start``,
       and drives that count to all four slices.
     - ``test=chirps``, engines 100 cycles apart with ``CHIRPS`` written
       between their starts
   * - R21
     - The Parseval input queue is not tied to frames. If a core reset ends
       between a frame's input ``sof`` and its output ``sof``, the queue is
       empty at every output chirp and the whole frame fails. If the queue
       instead fills from any ``soc``, a reset in mid-frame leaves the old
       frame's last input chirps queued and every later verdict compares two
       different chirps. An abandoned frame leaves stale entries the same way.
     - medium
     - Queue entries carry a first-chirp flag, and an output ``sof`` drops
       entries until a flagged one is at the head. A frame with no flagged
       entry gets no verdicts.
     - ``test=resets`` (a core reset in mid-chirp, then a frame checked in
       full). An abandoned range frame is not driven by the testbench.
   * - R22
     - DCK pairs the n-th checked Doppler frame with the n-th range frame
       completed since reset. With frame periods of 2,560 cycles a chirp or
       more, the engine rules let Doppler frame f start after range frame f+1
       has completed. After a core reset during range frame f, set 0 holds
       frame f+1 and is ready at Doppler frame f's ``sof``, so DCK checks f
       against f+1 and stays one frame off for as long as the schedule lags.
     - medium
     - Engine rule added: Doppler frame f starts before the last cube write
       of range frame f+1.
     - The engine rule in the Interface document; the testbench's schedules
       keep it and do not drive a lagging Doppler pass
   * - R23
     - A log read that is waiting for DCK when ``core_rst_n`` asserts is
       dropped by DCK and never answered, and SLVERR is specified only for
       reads while ``STATUS[4]`` is high. Separately, ``cfg_rst_n``'s 16
       cycles leave 12 after the synchronizer, fewer than the 24 ``cfg_clk``
       cycles that the Interface document allows a log read, so a stale
       answer can meet a new log read after a short configuration reset.
     - medium
     - A log read still waiting when the core enters reset ends with SLVERR
       and data 0, one that DCK never answers ends with SLVERR after 24
       ``cfg_clk`` cycles, and ``cfg_rst_n``'s minimum is 32 ``cfg_clk``
       cycles.
     - ``test=minreset`` (a log read waiting at a core reset gets SLVERR),
       ``test=resets`` (``cfg_rst_n`` with a read in flight)
   * - R24
     - The register block enters reset only after the two plain flops, so
       ``bvalid`` and ``rvalid`` can stay high until the third ``cfg_clk``
       edge after ``cfg_rst_n`` falls, while AXI requires them low during
       reset. A ``cfg_rst_n`` alone also drops a transfer in flight, which
       hangs a master that is not reset with it.
     - low
     - ``bvalid``, ``rvalid`` and the readies are gated with the
       synchronizer's asynchronously cleared stage. The integration notes
       require the master side to be reset with ``cfg_rst_n``.
     - ``test=resets`` with AXI protocol assertions
   * - R25
     - The compare checks ``sof`` and ``soc`` in every cycle, but the
       Interface document calls markers meaningful only with valid high. An
       engine whose marker flops are not reset shows different markers in the
       two copies after power-up and raises a lockstep fault at once, the
       case that R14 removed for data.
     - medium
     - Markers are compared only when either copy's aligned valid is high,
       like data.
     - ``test=mismatch`` with different markers while valid is low
   * - R26
     - ``core_clk`` port registers sit in the top (the ``flt_`` outputs) and
       in five hardened partitions (the tap registers, behind each
       partition's own tree). Sign-off holds every port register close to
       its clock's mean arrival at both corners, and nothing in the clock plan
       balances the top's registers against registers one partition tree
       deeper.
     - medium
     - Open: every partition's tree is to be built to one insertion-delay
       target, with the top's port registers on a branch of the same delay at
       both corners.
     - ``signoff run`` on ``lsc`` in ``make signoff``
   * - R27
     - The second change after the freeze adds a 10-bit first-failing-chirp
       register in the top. The top sees only engine 0's input-side chirp
       starts and the failure pulses, and a verdict comes one to four chirps
       after its input chirp, more with gaps. The top cannot tell which chirp
       failed, and RCK's pins are frozen by then.
     - medium
     - RCK gives ``verdict`` and ``verdict_chirp`` (the chirp's index in its
       frame) at every Parseval verdict; the top wires them for the
       register.
     - The second change's own tests, when it is made
   * - R28
     - A Doppler frame counts as completed at its last beat, but column
       4095's last writes retire a few cycles later. A log read of the last
       word in those cycles returns a signature without columns 4094 and
       4095.
     - low
     - The Doppler frame completes for the log when column 4095's last write
       has retired.
     - ``test=workload``, every log word read after each frame
   * - R29
     - DCK's status select 3 (the measured column length ``L``) has no
       register, so no one can read it.
     - low
     - Mapped as ``D_COLUMN`` at 0x14C.
     - ``test=workload`` reads ``D_COLUMN``
   * - R30
     - The Interface document has a pass-through word "at edge t" leave
       "after edge t+2" without saying whose edge t is. Read as our capture
       edge, a testbench expects the next word.
     - low
     - The Interface document now says "launched at edge t".
     - ``test=passthru``
   * - R31
     - A Doppler ``sof`` before column 4096 has no stated outcome, although
       the range side defines an abandoned frame.
     - low
     - Abandoned as on the range side: no CRC latch, no log completion and
       no ``dop_done``, with ``p`` and the ready flags unchanged.
     - ``test=frames``

Recomputed and found sound
--------------------------

The second review recomputed these and found no fault:

* Pins per edge. Each engine copy has 134 tap pins (two sides of 64 data bits,
  valid, ``sof`` and ``soc``), so each of the west and east edges carries 670.
  The north edge carries 707 (514 pass-through, 112 AXI4-Lite, 74 scan and
  test, 5 clocks and resets and 2 faults) and the south edge 514, all well
  inside the M4 to M7 track counts of a 202 by 283 um die.
* Energy widths. A bin's frame sum is at most 2\ :sup:`41` (2\ :sup:`31` a
  sample, four channels, 256 chirps), and ``N`` times that is at most
  2\ :sup:`49`, so the 64-bit words and the Doppler compare have room.
* Ready margin. The swap, the top's wiring and DCK's flags take about 20
  cycles (estimated) of the 64 that the engine rules leave before a Doppler
  frame starts.
* Fetch at 16 chirps. A group of four columns lasts 32 beats, and the slice
  answers within 4 cycles plus 4 beats, so the request at the group's first
  column returns in time.
* Log readout. A whole 256-chirp log is 128 reads of at most 24 ``cfg_clk``
  cycles, about 6,100 core cycles against a Doppler frame of 524,288.
* Scan. The pass-through's 1,028 flops fill two ``dsp_clk`` chains of 514,
  below the chain length limit.

Review of the changed floorplan and budgets
-------------------------------------------

The floorplan and the budgets changed after the plan's review: the top's
region grew taller for the pass-through, the strips widened to 11.52 um and
RCK's port budgets were corrected. The third review read that change and
gave the cases below, with figures it marked as estimates. Each was then run
on the design.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 32 18

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - F1
     - The top's IR run counted the four RCKs as drawing nothing, since it
       began before RCK's own run had judged its GDS, and read 0.00 mV at
       every RCK. With RCK's 64 mA each under the corridor, where no M7 strap
       runs, the drop at mid-RCK may be near 4% (estimate).
     - high
     - Held: counted, the drop was 5.30% (VDD) and 4.63% (VSS), 37.1 mV at
       u_rck0's middle. Over the partitions, where M6 carries no signal, the
       top adds M6 straps of 0.576 um every 2.7 um, which took it to 1.69%
       and 1.32% with RCK's current. The partitions' own runs now end before
       the top's begins, and the check across the hierarchy takes the top's
       worst reading over each outline and fails on a zero reading at a block
       that draws current.
     - The top's ``ir`` check after RCK's and DCK's runs on the same GDS; the
       hierarchy check and its spoilt inputs (u_rck2 at nominal VDD, u_rck1
       with no point)
   * - F2
     - RCK's corrected output budget (380 ps) had no term for the partitions'
       registers arriving up to 30 ps after the top's, and with ``cfg_clk``
       59 ps behind ``core_clk``, ``inj_*`` from the register block to RCK3
       would need about 412 ps against 400 ps (estimate).
     - medium
     - Held. The outputs count 30 ps of pin skew (410 ps). ``cfg_clk``'s
       delay chain aims 40 ps before ``core_clk``, the error of its
       placement estimate, and the clock arrival check holds the two within
       30 ps at SS and FF.
     - The top's ``slack`` check; the clock arrival check (cfg_clk against
       core_clk, with a spoilt late core_clk root)
   * - F3
     - RCK's scan budgets counted 220 ps of strip where the others counted
       250 ps.
     - medium
     - Held. Every RCK budget counts the same 250 ps, scan included (606 ps).
     - The top's ``slack`` check in func and capture
   * - F4
     - The strips were sized for M3, M5 and M7 at half use while interface
       nets were held to M4 to M6, so the east strip held about 173 nets on
       224 M5 tracks (estimate), and the top's global route was accepted
       with 1,230 to 1,384 edges over.
     - medium
     - Partly held. The strip repeaters' segments may use M7, and RCK's
       status port moved to the west end. The layout check now counts the
       M5 and M7 tracks left in each strip: on the final top the worst is
       58.0% (west strip beside DCK, 220 nets on 379 tracks), under its 80%
       limit. The top's global route still ends
       with 798 to 1,613 edges over on M7 at the corridor's edges, where the
       partitions' M7 blockage ends inside a gcell. This stays open; the
       detailed route is clean.
     - The layout check's strip track count and its spoilt input (a 2 um
       strap down the east strip)
   * - F5
     - The second later change needs ``verdict_chirp`` of all four slices at
       the register block, nets that have no route in the base, and their
       repeaters (about 190, estimate) with the register's logic would
       exceed 200 added cells.
     - high
     - Held. The change takes the existing ``flt_parseval`` pulses, so 40
       new nets; its count is in the specification (103 cells and about 110
       repeaters). The top keeps 154 spare ``BUFx16f`` repeaters up the east
       strip for them, ``verdict_chirp`` is in RCK's 410 ps output budget,
       and ten ``core_clk`` leaves stand in the register block's end of the
       region. The netlist update places cells of its own, and the first
       three layouts of the change took 421 to 680 added cells, or 191 with
       setup missed by 1,041 ps. The stage
       now runs the 40 nets up the strip on 79 of the spares, puts the new
       cells in the region and the new flops on the top's own leaves, and
       leaves setup to the routed repair: 194 added and 76 moved, and the
       sign-off run of the top's revision 1 passes. Its clock arrival report
       misses by 0.1 ps (RCK3 30.1 ps before the top's registers), a row of
       the pending list.
     - Revision 1's layout stage and the frozen figures of its sign-off run
       (the run records of revision 1 and of the top's fourth attempt)

Revision 1
----------

The two later changes were read the same way before their RTL was written,
for cases in which a plausible design would go wrong. Each case is settled
in the specification or the Interface document and played by a test of
both revisions. The parseval run of the design's bench plays ``test=ecofloor``
and ``test=firstfail`` after its own frames, so they count at a release too.

.. list-table::
   :header-rows: 1
   :widths: 5 45 32 18

   * - #
     - Failing case
     - Rule
     - Covered by
   * - E1
     - The floor compared with ``>`` where the rule is strict, so a chirp at
       exactly 4,096 passes.
     - ``D`` = 4,095 passes, 4,096 fails unless the window passes it.
     - ``test=ecofloor``, rows at D of 4,095, 4,096 and 4,097
   * - E2
     - The floor compared after the window's shift, which moves it by
       ``cfg_win``.
     - The floor is compared with ``D`` itself; the shift sets only the
       window.
     - ``test=ecofloor`` at a window of 13
   * - E3
     - A near-silent chirp and a real corruption told apart only by the
       window, so the floor hides a stuck output.
     - Every corruption of the tests lies above 9 x 2^18.
     - ``test=ecofloor`` (dead output, doubled amplitude), ``test=parseval``
   * - E4
     - A clear in the same cycle as a new failure wipes the failure.
     - The new failure wins.
     - ``test=firstfail``, clears on the edges around a failure
   * - E5
     - Two slices failing on one edge give a mixed index.
     - The lowest slice wins, with its own index.
     - ``test=firstfail``, slices 1 and 3 on one edge
   * - E6
     - A ``cfg_rst_n`` alone clears the register, whose value belongs to the
       core side.
     - A core reset clears it; a register-block reset alone keeps it.
     - ``test=firstfail``, each reset alone, with a read in the first cycle
       after

Revision 2
----------

Revision 2 (release 1.1) settles the items below. Each names the case that
failed or could fail, the fix, and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 35 25

   * - #
     - Failing case
     - Fix
     - Covered by
   * - S1
     - Revisions 0 and 1 both read 0x4C53_4301 in ``ID``, so software cannot
       tell whether ``FIRST_FAIL`` and the Parseval floor are there.
     - ``eco/03`` sets ``ID`` by ``REVISION``; revision 2 reads
       0x4C53_4300, which no earlier revision reads. The Interface document
       gives every revision's value and says that revision 1 cannot be told
       from revision 0 by it.
     - the model's tests of each revision's ``ID``; every bench run of each
       revision reads ``ID``
   * - S2
     - An ``ID`` read right after a reset ends answers a stale or reset
       value, or is not taken.
     - None needed; the register block answers the constant once the read
       is accepted.
     - the minreset run: a read in the first ``cfg_clk`` cycle after the
       core reset alone, the register block reset alone and both, each
       judged on value, response and latency
   * - S3
     - A metal-only change that moves or adds a cell, or touches a net
       other than the changed ones.
     - The stage connects spares only, and a scratch session holds every
       other net as special wiring; only the changed nets' wires are
       spliced back.
     - the sign-off command's frozen check (base layers, outline, pins, pin
       order, clock tree; 0 cells added and 0 moved) in the release run of
       revision 2
   * - S4
     - Random simulation matches a data net of the read multiplexer as part
       of the ID decode; the first layout of the change was not equivalent
       (``s_axil_rdata[0]``).
     - A term may read only the sources that the change reads.
     - the project's proof of the top's revision 2 netlist against its RTL
       (``make eq-metal``), and the sign-off command's equiv and rtl checks
   * - S5
     - A spare wired to the wrong ID bit goes unseen.
     - A planted fault swaps the D nets of ``s_axil_rdata`` bits 0 and 1
       behind the spare.
     - ``make eq-metal``: the proof ends in exit 1 on that copy
   * - S6
     - The spare's delay breaks setup on the read path: with bit 1 set the
       first layout missed by 69 ps.
     - Stepping 0x00, the only bit that fits; the XOR sits four gates back
       where 76 ps were spare, and the register takes its data ahead of two
       hold buffers.
     - the release run's slack check, flat timing at SS and FF
   * - S7
     - Revision 1's clock arrival report: RCK3 30.1 ps before the top's
       registers at SS, against 30.
     - 11 of revision 1's nets routed again away from the top's own
       ``core_clk`` branches (three attempts, the run record of revision 2).
     - the clock arrival report of revision 2's ``make signoff``
   * - S8
     - RCK's sign-off port budgets (0.30 ns in, 0.28 ns out) lie below the
       derived 400, 410 and 610 ps, so a constraint edit down to them would
       pass.
     - The sign-off entries carry the derived budgets, with ``frame_*`` in
       an entry of its own.
     - RCK's release runs of revisions 0 and 1 (sdc check)
   * - S9
     - Power and drop figures stated at the typical corner, while the
       targets stand at SS, 0.63 V, 100 C.
     - Every level measured at the slow corner too; the drop across the
       hierarchy is larger there (2.65% against 2.35%), so revision 2's
       runs take the slow corner, and every figure names its corner.
     - the measurement runs of revisions 0 and 1 and the release runs of
       revision 2 (release record)
   * - S10
     - The top's bench never reaches the else branch of DCK's frame counter
       (99.7% of branches).
     - It needs a column 0 of 256 beats or more, which the Interface
       document rules out (at most 128); revision 2's coverage leaves the
       line out with that reason.
     - a bench check at the Doppler taps that fails any column 0 past 128
       beats


Revision 3
----------

Revision 3 is a new mask set with revision 2's function. Its first job
(function, testbench, flow and a first full layout of every level, not
released) settles the items below.

.. list-table::
   :header-rows: 1
   :widths: 5 35 35 25

   * - #
     - Failing case
     - Fix
     - Covered by
   * - G1
     - Revision 3's flow changes land in files that revisions 0 to 2 build
       from (a level's configuration, the generated floorplan include, the
       shared hooks), so revision 0 is laid out anew from its floorplan,
       revisions 1 and 2 follow, their sums leave the release record, and
       the drop-in start (revision 2's top) is no longer the released one.
     - Everything new sits in ``flow/r3``, ``flow/r3/pins`` and settings
       that ``tools/`` takes only for ``VARIANT=r3``. ``make signoff
       REVISION=3`` first rebuilds revisions 0 to 2 and compares every
       level's final DEF and GDS with release 1.1's record
       (``make release-guard``), and runs nothing of revision 3 if one
       differs.
     - ``make release-guard`` in a clean clone of 51006a2 (15 minutes, 18
       of 18 sums equal, the pin files equal revision 2's layouts); seen
       failing in a scratch copy with DCK's ``MACRO_PASSAGE_DENSITY`` at 32
       (12 of 18 sums equal, DCK's six differ)
   * - G2
     - The full flow places the top's pins again and its supply pins are
       the grid's M7 straps, so a partition outline or grid change moves
       pins that the SoC lands on, and only ``[frozen]`` at the end of a
       long run would say so.
     - Every pin of every level, signal and supply, is read from revision
       2's final layouts into ``flow/r3/pins`` and fixed; the placement's
       pin step, which places every pin that is only placed, then leaves
       them. The grid stage compares the supply pins with the same file
       and stops the floorplan on a difference. The grid target is reached
       below M7.
     - ``make pins-r3`` in CI (every placed pin's box, and the top's order
       against ``views/r2/lsc/lsc.pins``), seen failing on a pin moved
       20 um; ``[frozen]`` outline, pins and pin order of all three
       levels against revision 2
   * - G3
     - The metal stage reroutes whole nets and their neighbours on M2 to
       M7, the tie repair replaces an ID tie cell that is not dont_touch,
       an unloaded partner tie is swept or lands anywhere, and a spare
       cluster's tie net spans the level.
     - The ID cells are dont_touch before the tie repair and placed by
       script beside their loads. The tie nets of the ID cells and of
       every spare group (a tie cell for each 10 spares) are held to M2
       and M3. The trial routes only the changed nets, on M2 and M3, with
       every other net held, and stops otherwise. Its own sign-off
       configuration keeps the base layers and every layer from V3 up.
     - ``make tie-nets-check`` on every level (16, 8 and 28 tie nets,
       none above M3), seen failing on a lifted wire; ``make
       id-cells-check``; the trial's run record (masks M1, V1, M2, V2 and
       M3 only, frozen and slack checks passing), its proof on the
       flipped RTL and on a planted miswiring
   * - G4
     - A release of revision 3 followed by a power recovery "on the same
       stepping" would leave released views and sums that do not describe
       the masks, and a trial on a layout that is not taped out.
     - Two jobs and one release. This job takes revision 3 to SIGNOFF
       PASS unreleased, with no ``views/r3`` and no release run; the
       testbench is then frozen, and the power recovery becomes a stage
       of revision 3's flow ahead of the release runs.
     - release 1.2's clean ``make signoff REVISION=3`` of commit e9b52b9,
       which runs the Vt stage and then the release runs
   * - G5
     - CI placed and proved revision 0's RCK and ran revision 0's early
       checks, so a landing that broke revision 3's floorplan or placement
       would pass CI.
     - CI runs revision 3's bench (every test of revisions 1 and 2 too),
       places all three levels of revision 3, holds them to the placement,
       floorplan and pin checks, proves the placed RCK and runs the early
       check on each level. Revision 0's bench keeps its mutants and
       coverage, and G1's comparison guards revisions 0 to 2.
     - CI on the first landing of revision 3's flow

Revision 3's power recovery
---------------------------

The second job of revision 3 recovers power ahead of release 1.2, with the
testbench locked, so the workload that sets the power figures is the one
the first job measured. Each item below names the run or check that covers
it on the final layout.

.. list-table::
   :header-rows: 1
   :widths: 5 35 35 25

   * - #
     - Failing case
     - Fix
     - Covered by
   * - H1
     - A plan that took DCK's log RAMs as busy once per chirp would set its
       target on the wrong activity: they alternate by column, one read and
       one write every two beats, and run in every cycle of Doppler
       traffic, so chip-select gating saves about half their clock power.
     - The specification states the RAMs' real activity (Revision 3,
       Memory clock gates), and DCK's target is 17.5 mW. RCK's target
       rests on the idle bank pair alone, since the accumulating pair stays
       busy on back-to-back chirps.
     - The breakdown after the recovery, by group and memory, from dck-r3's
       recorded sign-off run (run record of the power recovery)
   * - H2
     - The sign-off figure adds a fixed allowance to each memory's Liberty
       power (38 mW in all), so a target set on one basis and measured on
       another means nothing, and the top's figure counts its partitions.
     - The targets are the sign-off runs' own power figures at SS on the
       workload, the partitions counted at their own runs at the top, and
       the breakdown shows each level with and without the allowance.
     - The breakdown's totals against each sign-off run's power figure
       (``make power``, within 0.01%)
   * - H3
     - Gating registers ranked by the power list would put a new enable on
       the taps, copy A's delay and the compares, which load every cycle, and
       a held value there hides a mismatch of copy B.
     - No register gains a clock gate in revision 3: the memory gates alone
       reach the targets. The taps, copy A's delay, the compares and the
       fault path keep loading every cycle.
     - The sign-off equivalence of revision 3's netlists with their RTL
       (rck-r3, dck-r3, lsc-r3), and the locked testbench's mismatch runs
   * - H4
     - A mutant that ties a memory gate's enable high changes no output, and
       the locked testbench cannot gain a test for it.
     - The sign-off command sets aside mutants that change only a kit RAM's
       pins while idle. A survivor left in the new gates would stay listed
       with its reason.
     - rck-r3's and dck-r3's mutant checks. No mutant in the memory
       wrappers or their gates survives: RCK's draw caught a gate's clock
       stuck at 0 and a bank's write address bit inverted; DCK's caught a
       RAM's gated clock stuck at 0 and set aside a gate's test enable
       inverted and a gate enable stuck at 1 (idle RAM pins only)
   * - H5
     - A slack filter for the Vt swap would pick clock buffers, which lie
       on no data path, and a slower buffer on ``cfg_clk``'s branch or a
       partition's branch shifts it at every corner against the thin hold
       margin.
     - The swap (``flow/r3/vt_swap.tcl``) never touches a cell that a
       clock reaches, the ID cells or the spares, and keeps 20 ps of setup
       slack at SS on every path through a swapped cell.
     - Flat timing at FF and the clock arrival report on the final layout,
       run after the swap in ``make signoff REVISION=3``

Revision 4
----------

Revision 4 repairs four faults that raised check faults on good traffic or
lost frames of checking (Specification, Revision 4). The repairs were read
the same way before the layout, and each item names what covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 35 25

   * - #
     - Failing case
     - Fix
     - Covered by
   * - J1
     - A count that reaches each slice only at its own first cube write,
       from a register loaded at slice 0's input ``sof``, is stale for a
       slice whose engine starts first; a count per slice would differ
       between slices when software writes between two engines' starts.
     - One register for all four slices, loaded at the first input ``sof``
       of any slice and held for the 1,024-cycle window that takes the
       other slices' ``sof`` as the same frame. Every slice latches it at
       its first cube write, which must come at least 2 cycles after that
       first ``sof``.
     - The skew run (slice 1 started 450 cycles early, ``CHIRPS`` changed
       every frame), failing on revision 3; the chirps run, where slice 0
       starts first
   * - J2
     - After a core reset the top cannot know, at a slice's first cube
       write, whether another slice missed the frame's start, so a skip
       decided at the start would come too late for a slice with a short
       latency.
     - The window decides: until one frame has shown all four ``sof`` in
       its window, a frame that misses one gets a count of 0 from the
       window's end, and a slice that reads 0 ignores every beat and ends
       its open frame without a swap. A frame is at least 16 chirps, so
       the 0 reaches every slice long before its frame could end. Once one
       frame has shown all four, nothing is skipped, so a later breach of
       the engine rules shows as check faults and not as silence.
     - The rejoin run, failing on revision 3; the partition run plays it
       at RCK0
   * - J3
     - Engines that start more than 1,024 cycles apart would have every
       frame after a core reset skipped, and the Doppler check would not
       resume.
     - The Interface document's engine rules bound the start skew to
       1,024 cycles as well as to one chirp.
     - Not played by the bench, which keeps the engines within 450 cycles
   * - J4
     - Clearing a queue overflow when the realignment finds its flagged
       entry still failed a frame's first chirp when that entry arrived in
       the cycle the chirp ended, since the verdict took the overflow flag
       of the same edge.
     - The output ``sof`` clears the flag. Between the ``sof`` and the
       flagged entry the queue only drops entries, so no overflow can come
       there.
     - The stale run, failing on revision 3. The same-cycle arrival is not
       played.
   * - J5
     - Other configuration inputs read over more than one cycle could mix
       two values as the Doppler window did.
     - Read once: RCK's Parseval window (registered, then used in the
       compare's first stage alone), both injections of each partition (at
       the verdict), ``CHIRPS`` (through the count register), and DCK's
       window after the repair. ``DEADLINE`` is loaded when a timer starts,
       and a write of 0 stops running timers by design; ``FAULT_MASK``
       acts on the held status in every cycle by definition.
     - The window run, failing on revision 3; reading of the RTL for the
       rest
   * - J6
     - The partitions are signed off in place on the partition run, at
       RCK0, so new runs on other slices would leave RCK's repairs outside
       its mutant and coverage checks.
     - From revision 4 on the partition run plays the four new runs after
       its own, and the stale run uses slice 0.
     - rck-r4's and dck-r4's mutant and coverage checks
