Bench against a slice's chirp start kept through a core reset
=============================================================

The fault
---------

``tests/faults/rck_status_chirp_start_reset.patch`` removes the reset of a
slice's chirp-start register (``rck_status``, ``chirp_start``). The register
holds slice 0's input ``soc`` for one cycle; kept through a core reset, that
start reaches the top after the reset and counts into ``CHIRP_INDEX``, a
value at the ports of ``lsc``. The RTL is unchanged; the bench's minreset
run now ends with 22 core resets at minimum length around slice 0's input
``soc`` of a chirp without ``sof`` (``tb/README.rst``, minreset):

* in 17, the pin falls just after each edge from 8 before to 8 after the
  edge that launches the ``soc``; ``CHIRP_INDEX`` and ``FAULT_STATUS`` must
  read 0;
* in 5, the pin rises so that the ``soc`` is sampled on edges 0 to 4 after
  the release; ``CHIRP_INDEX`` must read 0, 0, 0, 1, 1 (the Interface
  document counts copy A's markers from edge 3) and ``FAULT_STATUS`` 0.

``make bench-faults`` applies each patch of ``tests/faults/`` to copies of
revision 0's and revision 4's RTL, plays the runs that the patch names and
passes only if each ends in ``BENCH FAIL`` with its first error on the
named check. CI runs it after ``make bench-r4-on-r3``.

Runs
----

``make bench-faults`` on commit bde5c56 (8.5 s from an empty build
folder), first error of each run with the fault:

.. code-block:: text

   rck_status_chirp_start_reset, revision 0, minreset: ERROR: tb/lsc_tb.sv:328:
     core reset asserted 1 edges from slice 0's input soc of chirp 1,
     CHIRP_INDEX: 0x01c read 0x00000002, expected 0x00000000 under mask 0x000003ff
   rck_status_chirp_start_reset, revision 4, minreset: (the same line)

With the fault, only the reset at offset +1 fails; without it, minreset
passes on revisions 0 to 4 and the other runs of ``design.json`` and the
partition run pass on revisions 0 and 4. The target was seen to fail on two
bad inputs: with the bench before this change (minreset passed on revision
0 with the fault), and with a patch that changes only a comment.

=================================== =========================================
Run                                 Result
=================================== =========================================
CI (``.ci/run``) on a clean clone   ``ci: 12 passed, 0 failed``, 1,279 s
of bde5c56
sign-off bench, gate-level sims of  bench 17 of 17, gate-level simulations 24
revision 3 (``lsc_r3``, ``--only    of 24, on release 1.2's layouts rebuilt
bench,gatesim``)
``make signoff REVISION=4`` of      exit 0, every step passed, 1 h 18 min
bde5c56, clean clone                (below)
=================================== =========================================

``make signoff REVISION=4`` ran in a clone of bde5c56 with an empty build
folder at 8 threads, from 14:17:51 to 15:36:30. It laid out revision 3 and
found its six final DEF and GDS equal to release 1.2's sums, laid out
revision 4, built its views and ran the sign-off command and the project's
own checks. The 24 view files that ``views/r4`` holds came out byte for
byte as committed, and each figure below equals that of the clean run of
676cf42 (``runs/2026-12-28-r4-layout.rst``). Excerpts:
``runs/signoff/*_r4_chirp_start.txt``.

=================== =========================================================
Run                 Result
=================== =========================================================
``rck_r4``          SIGNOFF PASS, 31 checks: setup +29.8 ps, hold +16.0 ps,
                    21.78 mW at SS; mutants 29 of 30 and 18 of 20
``dck_r4``          SIGNOFF PASS, 31 checks: setup +27.2 ps, hold +16.0 ps,
                    16.36 mW at SS; mutants 30 of 30 and 16 of 20
``lsc_r4``          SIGNOFF PASS, 32 checks: bench 17 of 17 with the new
                    minreset, gate-level simulations 24 of 24, setup +2.2
                    ps, hold +13.6 ps, 107.83 mW with its partitions at SS;
                    mutants 29 of 30 and 18 of 20 (96.7% and 85.0% by the
                    design's own bench alone, as before)
own checks          pass: flat setup +3.5 ps at SS (``scan_in[19]`` into
                    RCK3), hold +3.2 ps at FF; partition arrivals -3.0 to
                    +2.0 ps (RCK) and -17.5 ps (DCK) at SS; ``cfg_clk``
                    +18.8 ps at SS and -20.7 ps at FF; four-state check
                    3,875 samples; 48 scan simulations; static drop 1.06%
                    in the top and 1.10% across the hierarchy, SLVT 9.1%;
                    pins, pin order, tie nets, ID cells and memory gates
=================== =========================================================

Not run: the gate-level simulations of revisions 0 to 2 with the new
minreset (their sign-off runs predate it). Revisions 1 and 2 played the new
minreset at RTL only, once, in the runs above; CI plays it on revisions 0
and 4.

Not checked: the partition run, which the partitions' sign-off simulates,
leaves minreset out, so RCK's own sign-off does not see this fault; only
the top's bench does.
