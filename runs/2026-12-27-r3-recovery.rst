Revision 3: power recovery, grid and margins
============================================

The second job of revision 3 recovers power on the locked workload, keeps
every strap of the top's M6 grid and takes up the three thin timing margins
of the first layout. Every level was laid out again with commit a56f1ae's
settings (``make layout-r3-lsc REVISION=3``, 8 threads; RCK and DCK are
unchanged since commit 8026bbc). The figures come from the sign-off runs
recorded on those layouts (RCK and DCK in full, the top with the checks
that give its figures, ``--record``; excerpts in
``runs/signoff/*_r3_final.txt``), from ``make power REVISION=3`` on those
runs, and from the project's own checks on them. The figures before are
the first layout's (commit 97b473b, run record "Revision 3: first full
layout of every level"). The release runs of these layouts are in the
release record of 1.2.

Power
-----

Every memory clock pin has a clock gate of its own, enabled by its port's
enable (Specification, section Memory clock gates), and a stage after the
routed repair moves the top's SLVT cells with slack to spare to RVT or LVT.
No register gained a clock gate. Power at SS on the workload, as each
sign-off run gives it:

=================== ============ ============ ============ ==============
Level               Before       After        Goal         After, without
                                                           the allowance
=================== ============ ============ ============ ==============
RCK                 42.11 mW     22.96 mW     33 mW        14.96 mW
DCK                 20.25 mW     15.91 mW     17.5 mW      9.91 mW
top, with its       193.97 mW    112.05 mW    158 mW       74.05 mW
partitions
=================== ============ ============ ============ ==============

The allowance is the fixed 2 mW a register file and 3 mW a RAM that the
sign-off figure adds to each memory's Liberty power (8 mW in RCK, 6 mW in
DCK, 38 mW in the top's figure). By group (``make power``, whose totals
equal the sign-off runs' within 0.01%):

================ ================ ================ ================
Group, mW        RCK              DCK              top's own cells
                 before / after   before / after   before / after
================ ================ ================ ================
clock network    1.40 / 1.58      1.18 / 1.18      0.54 / 0.64
registers        3.92 / 3.96      4.10 / 4.08      0.98 / 0.99
combinational    4.02 / 4.11      2.62 / 2.63      3.74 / 2.68
memories         24.77 / 5.32     6.36 / 2.03
leakage, of it   0.68 / 0.70      0.37 / 0.37      0.84 / 0.17
================ ================ ================ ================

The accumulating pair of banks stays busy on back-to-back chirps, and the
other pair now clocks only for the energy fetch's reads, so RCK's banks
fell from 24.77 to 5.32 mW. DCK's log RAMs fell from 6.36 to 2.03 mW: they
alternate by column, clock at most every other cycle of Doppler traffic
and not at all outside it, and the workload has idle time between frames.
The clock network gained the gates and their buffers (RCK +0.18 mW).

The Vt stage (``5_5_vt_swap.rpt``) found 1,332 of the top's 1,497 SLVT
cells with 20 ps of setup slack to spare, outside the clock network, the
ID cells and the spares (the clusters and the strip spare repeaters, 154
SLVT cells), and swapped 1,291 of them, 1,266 to RVT and 25 to LVT; 206
remain. Most were strip repeaters, which are dont_touch only to keep the
repairs off them. The top's leakage at SS fell from 0.84 to 0.17 mW, and
the top's SLVT share from 11.5% to 1.5% of its cells (0.4% before the strip
spares were kept). A first version kept only cells named ``spare*`` and
swapped the strip spares; it was corrected before the release.

Memory gates in the layout
--------------------------

Five layouts of RCK decided how the gates sit in the tree (the router's
SPEF and the clock arrival report at SS, before sign-off):

========================================== ===============================
RCK layout                                 Result
========================================== ===============================
ICGx1 gates set in front of the pins       each gate took 146 to 170 ps to
                                           drive a 25 fF memory pin; the
                                           view's latest clock path rose
                                           from 238 to 370 ps, and the top
                                           missed setup by 19.9 ps
ICGx5, in front of the pins, one copy      registers' skew 50.9 ps against
buffer a gate                              44.4 (four copies on one trunk
                                           net slowed the registers below)
one copy buffer a bank                     skew 46.4 ps
gates left to the placer                   skew 38.7 ps, gates 1.3 to 7.9
                                           um from their pins, memories
                                           44 ps after the registers' mean
the bank's buffer fed one level up (kept)  skew 38.4 ps, memories 7 ps
                                           after the registers' mean at SS
                                           and level with it at FF
========================================== ===============================

Building RCK's tree without skew on purpose (``-useful_skew 0``) gave the
same tree, and judging the routed tree repair by skew undid its only round
for three pins over the slew limit; neither was kept. DCK's placer left one
gate 11.9 um from its RAM, so DCK's gates are set in front of the pins
(2.1 and 3.6 um away), as in the first gated layout.

Grid
----

The top's M6 straps over the partitions stand 0.16 um apart, and the grid
tool keeps all four in every 2.7 um. The drop at SS, from the sign-off runs
and ``make layout-ir-lsc``:

=================== ============= ============= ========
Rail                First layout  Final layout  Target
=================== ============= ============= ========
top, VDD            1.23%         1.03%         1.8%
top, VSS            1.82%         1.04%         1.8%
RCK                 0.82%         0.41%         1%
DCK                 0.27%         0.22%         1%
across the          2.51%         1.04%         3%
hierarchy
=================== ============= ============= ========

The lower power takes part of the gain; the first layout's grid with every
strap kept gave 1.24% and 1.28% at the first layout's power (scratch run
``r3g``).

Margins
-------

Flat hold at FF was +0.7 ps, at ``scan_in[31]`` into the top's first
chain. Flat timing counts the input budgets from the register nearest the
mean ``core_clk`` arrival over every register, and 96% of them are in the
partitions, which came 13 to 20 ps before the top's registers at FF. The
top alone counts from its own registers' mean, so it saw that path 16 ps
better than flat timing did. The flow now repairs the top's own scan inputs
(``scan_in[30]`` to ``[32]``) against a minimum delay 16 ps lower than the
budget, and their flat hold is no longer the worst. The same shift still
takes about 10 ps from the inputs into the partitions, whose arrival at FF
stays 12 to 24 ps early: the worst flat hold is now +1.6 ps at
``scan_in[28]`` into DCK. Extending the margin to every ``core_clk`` input
(taps included) would put hold cells on hundreds of strip nets, and
delaying the partitions' clocks further would push RCK past the bound at
SS, so neither was done in this job.

``cfg_clk`` came 27.7 ps before ``core_clk`` at FF (22.4 ps at SS). Its
chain of delay cells is counted on the placement's estimate at SS, and the
routed repair then lengthened ``core_clk``'s trunk by resizing its buffers.
Cells also speed up more than wires at FF, so a chain that matches at SS
leaves ``cfg_clk`` early at FF. With the routed tree kept as built
(``KEEP_ROUTED_CLOCK_TREE``) the first job's lead of 40 ps gives +11.9 ps
at SS and -22.9 ps at FF; a lead of 10 ps gave one cell more and
``cfg_clk`` 51.3 ps late at SS. A cell step is about 33 ps at SS and 17 ps
at FF, so the two corners cannot both come closer than about 18 ps.

RCK's mean arrival moved by up to 20 ps between top layouts, with the same
delay cell in front of every RCK's pin. The delay cell and the partitions'
views moved nothing: the routed repair's clock rounds resized 42 of the
top's 64 ``core_clk`` cells after the tree was built, judged by slack
alone. Held to zero useful skew, the rounds balanced the delay cells away
(RCK 49 to 54 ps early at SS). With the tree kept, the arrival follows the
tree stage: over the last three top layouts RCK stood within -18.2 to
+3.2 ps at SS on the router's SPEF.

============================================= ============ ============
Margin                                        First layout Final layout
============================================= ============ ============
the top's setup at SS (sign-off)              +26.9 ps     +2.0 ps
the top's hold at FF (sign-off)               +13.4 ps     +13.5 ps
flat setup at SS                              +11.8 ps     +6.5 ps
flat hold at FF                               +0.7 ps      +1.6 ps
RCK mean arrival against the top's, SS        -9.7 to      -7.1 to
                                              -23.2 ps     -17.9 ps
the same at FF                                             -17.4 to
                                                           -23.6 ps
``cfg_clk`` against ``core_clk``, SS and FF   -22.4 and    +11.9 and
                                              -27.7 ps     -22.9 ps
RCK's skew at SS (limit 44.4 ps)              35.8 ps      38.8 ps
RCK's global route                            29 tracks    25 tracks
                                              on 27 edges  on 25 edges
the top's global route                        0            1 track on
                                                           1 edge
============================================= ============ ============

The top's setup at SS fell to +2.0 ps on ``scan_in[19]`` into RCK3's chain
in the functional mode, through three strip repeaters that the Vt stage
moved to RVT. In the stage's own timing that path kept 20 ps or more. The
flow's constraints count the input budget from the register that the tree
stage found nearest the mean arrival (``u_readback.log_word[51]``), and
sign-off from the routed design's (``u_readback.rck_crc_b[100]``), so on
this path the two timings differ by at least 18 ps. The margin holds every
sign-off limit but is the thinnest figure of the release. Both global routes end with a few
tracks over, and the detailed routes are clean.

Not run or left open
--------------------

- The trial's full sign-off run cannot pass with the locked testbench: its
  ``axi`` and ``minreset`` runs hold revision 3 to ID 0x4C53_4303 and the
  trial reads 0x4C53_43FC (run record of the trial).
- The thin margins above are met and recorded; they are not fixed further.
- The top's global route ends with 1 track over on 1 gcell edge (the first
  layout had none); the detailed route is clean.
