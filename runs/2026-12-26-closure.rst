Closure of the strips, the pass-through outputs and the reset crossing
=====================================================================

The first full sign-off of the top (layout of f1f227b) missed setup at SS by
122.1 ps on 54 endpoints, output setup by 53.7 ps on six ``pt_out`` ports,
slew on two pins, the IR share and the reset crossing. Flat timing missed by
108.1 ps. These runs took each class to its cause.

Setup across the strips
-----------------------

Flat timing at SS broke the worst paths down as follows (times from the
clock edge, ps):

================================ ============ ============ ============ ======
Path                             RCK, clock   Strip route  DCK, pin to  Slack
                                 to pin                    D
================================ ============ ============ ============ ======
RCK3 ``frame_done`` to DCK       349.0        405.8        157.4        -108.1
RCK0 ``frame_chirps[3]`` to DCK  348.3        421.5        132.8        -106.6
================================ ============ ============ ============ ======

.. code-block:: text

   u_rck3/u_status.frame_done$_SDFF_PP0_/QN    85.1   621.2
   u_rck3/load_slew3853/Y (BUFx2, 21.3 fF)     82.0   703.1
   u_rck3/_16427_/Y (INVx1)                   121.0   824.1
   u_rck3/output335/Y (BUFx2)                  60.8   885.0
   rebuffer3337 ... rebuffer16375 (19 stages)         1290.8
   u_dck/hold1968/Y                            40.0  1330.8

Two causes. RCK's output budget counted 150 ps of strip, so RCK drove its
frame flags from a register 100 um from the pin through a BUFx2 and an
INVx1 (350 ps). And the top's repairs strung a BUFx12f every 22 um up the
strip, 19 stages of 20 ps, where a repeater every 70 um takes about 40 ps a
stage.

RCK's budgets now count 250 ps of strip for every port and the 30 ps by
which a partition's registers may arrive after the top's: inputs 400 ps,
outputs 410 ps, frame flags 610 ps, scan 606 ps. With them RCK's global
route had 1,973 gcell edges over, in the passage over the odd banks, where
the earlier attempt had stalled the router at 7 to 9 markers. Moving the
status port (34 nets) to the west end and widening the passage's partial
blockage by 12 um towards the band's middle brought it to 1,350 (the
signed-off layout had 1,297), and the route closed. Fencing the Parseval
compares under their screens took it back to 2,252 and the router stalled at
8 markers again, so the fences were dropped.

The top places a BUFx16f beside each partition pin and every 70 um along
the net's path, and keeps the segments from the repairs. On the old views
the placement estimate of RCK3's route to DCK fell from 378 to 182 ps.

================================= ================ ================= ===============
Run                               RCK global route Top setup, SS     Top output setup
================================= ================ ================= ===============
signed-off first pass (f1f227b)   1,297 over       -122.1 ps         -53.7 ps
RCK budgets, pins as before       1,973 over       not laid out      not laid out
status port west                  1,436 over
and passage entrance 12 um        1,350 over,      +37.7 ps after    +136 ps at
                                  0 markers        the tree          placement
final (6958b24 RCK, 95f51c4 top)  1,376 over,      +14.1 ps on the   met, see the
                                  0 markers        routed repair's   sign-off record
                                                   extraction
================================= ================ ================= ===============

The pass-through's output miss had a cause of its own. Six bits' output
inverters were CKINVDC cells, which the placement hook's match on ``INV``
missed, so they stayed where the placer had left them, in the east strip,
and the repairs strung 15 buffers 500 um round to reach them
(``pt_out_data[332]``: 411 ps before its port buffer).

The reset crossing
------------------

Fixing the register block's handshakes (the internal enables now come from
the ready registers, and the early reset gates only the pins) left the
crossings check failing on a second cause that its first message hid:
``core_rst_n reaches u_dck.rst_n, which is no flip-flop ... and 572 more``.
Synthesis built the synchronizer's ``test_mode ? pin : stage`` as an OA222
with a redundant third term of the pin and the synchronized reset. Written
as AND-OR the RTL gave the same gate. The bypass is now a kit AO22 cell, and
the crossings check passes on the synthesized top.

RCK's routed tree
-----------------

The first routed RCK with the new budgets spread its registers' clock over
45.8 ps at SS (limit 44.4), the fetch registers behind their gate last.
Because the top balances a partition's clock pin by the view's latest
register, RCK's mean arrival then came 46 ps before the top's registers.
The routed repair of RCK's tree is now judged by skew as well: 37.2 ps, the
latest register 15 ps after the mean.

The grid over the corridor
--------------------------

The top's IR run had counted the RCKs as drawing nothing, because it began
before RCK's own run had judged its GDS. Run again after it, on the old
grid:

.. code-block:: text

   fail drop/VDD: 5.2969 % (at most 2), 37.1 mV at u_rck0 (97.092, 181.548)
   fail drop/VSS: 4.6274 % (at most 2), 32.4 mV at u_rck0 (99.514, 181.345)

Under the corridor, where no M7 strap runs, the partitions' middles were
fed by M6 straps of 0.288 um every 10.8 um from 33 um away. Over the
partitions M6 carries no signal, so a macro grid there adds M6 straps of
0.576 um every 2.7 um. A run with every partition's own power then gave:

============ ========== ========== ============== ===========================
Grid         Top VDD    Top VSS    Top at RCK     Across the hierarchy (own
                                                  check)
============ ========== ========== ============== ===========================
old          5.30%      4.63%      37.1 mV        not run with the current
dense M6     1.69%      1.32%      11.8 mV        2.35% (RCK, VDD), limit 3%
============ ========== ========== ============== ===========================

Clocks between the levels
-------------------------

The clock arrival check at SS and FF, on the working build's top and on the
top that ``make signoff`` laid out from a clean checkout (the same flow; the
two top netlists differ in a few register-block gates, because the top's
constraints file was reordered between their syntheses):

=============================== ================== ================== ===========
Figure                          working build      clean checkout     Limit
                                SS / FF            SS / FF
=============================== ================== ================== ===========
cfg_clk against core_clk        -28.2 / -36.1 ps   +6.1 / -23.7 ps    30 ps
RCK's mean against the top's    -24.9 to -32.6 /   -24.0 to -26.6 /   30 ps
registers                       -10.8 to -17.1 ps  -15.0 to -18.0 ps
DCK's mean against the top's    -5.2 / -3.6 ps     -5.6 / -6.2 ps     30 ps
=============================== ================== ================== ===========

With the chain aimed level, an earlier routed top had had cfg_clk 49.6 ps
late at SS and 13.3 ps late at FF. The chain's buffers move the two corners
by different amounts, and the same aim gave 34 ps apart between two tops of
nearly the same netlist, so the check passes on the clean checkout's top
with 6 ps to spare at FF and fails on the working build's. RCK's registers
come early because the top's tree builder balances a partition's clock pin
by the view's latest register.

What was not run or is open
---------------------------

* Flat timing on the clean checkout's top misses setup at SS by 4.0 ps on
  one endpoint (RCK1's chain end to ``scan_out[8]``), and in capture and
  shift counts the partitions' five reset registers as open (the pending
  list has the cause).

* The top's global route still has 798 to 1,613 gcell edges over on M7 at
  the corridor's edges (1,621 in all on the final top), where the
  partitions' M7 blockage ends inside a gcell; the detailed route is clean.
* The fences that would hold the Parseval compares under their screens did
  not route (above); the modules end beside their screens.
