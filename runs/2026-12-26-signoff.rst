Full sign-off runs of every level, and the project's own checks
===============================================================

These runs closed the first full pass. Each level had a full run of the
sign-off command in its own folder: RCK on the layout of commit c9e94a3 and
the top on its layout of f1f227b, both run at f1f227b, and DCK on the layout
laid out again with its new budgets (c3e1af9), run at 075bb3a. Excerpts are in
``runs/signoff/``, the main figures in ``runs/signoff.csv``.

====== =============== ======================= ============================================
Level  Verdict         Setup / hold            Failing checks
====== =============== ======================= ============================================
RCK    SIGNOFF PASS    +36.5 ps / +9.5 ps      none
DCK    SIGNOFF PASS    +32.2 ps / +11.5 ps     none (a first run failed only the record
                                               check, before ``runs/signoff.csv`` held
                                               the new layout's figures)
top    not signed off  -122.1 ps / see below   crossings, electrical, slack, ir
====== =============== ======================= ============================================

The top's run passes placement, grid, routing (0 markers), DRC, LVS,
equivalence, the bench (17 runs), coverage, mutants, gate-level simulation,
clocks, constraints and power; its hold slack is +5.0 ps. Its structure,
levels and record checks failed for causes mended since: unused AXI4-Lite
bits not yet listed, the partitions' own runs still going when it began,
and no row of its figures yet. A run of structure and levels alone then
passed. What else fails:

.. code-block:: text

   fail reset/core_rst_n: cfg_rst_n to u_regs.chirps[0]: stage 1 of 2 (u_regs.chirps[0]) must feed one
        flip-flop of its own clock and nothing else ... and 695 more
   fail slew/func/SS: 2 pins over; worst rebuffer3044/A 0.3502 ns (at most 0.32), u_rck0/frame_chirps[7]
   fail setup/func/SS: -0.12213 ns (at least 0), u_rck3/frame_done to u_dck/rng_done[3]; 54 of 5347 endpoints
   fail output_setup/func/SS: -0.053665 ns (at least 0), u_passthru.out_data[332]$_DFF_P_/QN to pt_out_data[332]
   fail drop/VDD: 2.177 % (at most 2), 15.2 mV at u_dck (99.697, 231.861)

* Crossings. The register block gates its AXI4-Lite handshakes with the
  early reset, which in func mode is the synchronizer's second stage and is
  cleared asynchronously, so the reset's assertion reaches the registers
  through their write enables. It is an RTL fault, found after the freeze:
  the handshakes need a synchronous stage, while ``bvalid`` and ``rvalid``
  keep falling at once, as the interface promises.
* Setup. RCK3's outputs and scan inputs cross 250 um of strip, for which
  RCK's budgets allow 150 ps and none. DCK's side was corrected (its scan
  inputs and frame-flag inputs); RCK's correction did not route (the record
  of the floorplan runs has the figures), so RCK keeps its old budgets and
  the top misses. Flat timing shows the same paths at -108.1 ps.
* Slew. Two pins on RCK0's ``frame_chirps`` route up the strip reach 350 ps,
  which the same loose output budget lets RCK drive with a small buffer.
* IR drop. The top's grid has no M7 straps over the corridor, so the middle
  of DCK is fed through M6 alone: 2.18% and 2.26% against the top's 2%.
  Across the hierarchy the sum is 2.56% and 2.62%, within 3%.

Own checks (``make signoff``'s scripts) on the same layouts:

=========================== ======== ===================================================
Check                       Result   Figures
=========================== ======== ===================================================
four-state control outputs  pass     run in CI on every landing
scan shift simulation       pass     rck 6, dck 6, lsc 36 chains through the partitions
flat timing                 fail     SS setup -108.1 ps (82 endpoints, RCK to DCK);
                                     hold +17.5 ps at SS, +1.7 ps at FF; shift passes
clock arrivals              pass     skew RCK 21.6, DCK 10.2, top 37.3 ps at SS; the
                                     partitions +7.1 to +23.2 ps from the top's registers
SLVT share                  pass     RCK 10.5%, DCK 6.5%, top 10.0%, whole design 9.9%
IR across the hierarchy     pass     worst 2.62% at DCK (VSS)
outline, channels, layers   pass     1:1.4000, strips 11.52 um, 0 top nets over a
                                     partition
=========================== ======== ===================================================

Not checked or weak:

* The top's DRC ran on the windows the sign-off command draws, not the whole
  die, as at the partitions (36 of 90 windows at RCK).
* The top's IR file gives one point per partition, which reads 0.00 mV at
  the four RCKs; whether that point is the partition's worst was not found,
  so the hierarchy sum at RCK may be low.
* ``cfg_clk``'s registers arrive 59 ps after the top's ``core_clk``
  registers by the flat report at SS, where the flow's estimate had them
  level. No check of the project's holds the two clocks together; the paths
  between them are timed by the sign-off command's slack check.
