Revision 2: the ID stepping in metal alone
==========================================

Revision 2 changes ``ID`` from 0x4C53_4301 to a value of its own as a
metal-only stage on revision 1's routed top (``make REVISION=2``,
``flow/eco/metal_*``). The runs below were made in the working build. Setup
and hold at a single endpoint come from a timing session of the router on the
flow's own extraction (SS and FF, ``func``); the clock arrival report and the
top's worst slacks come from the sign-off command's extraction
(``signoff run ... --only parasitics,routing,slack``) with the flat clock
session of ``tools/flat.mk``.

Finding and placing the change
------------------------------

The first plan wrote the change of bits 0 and 1 (stepping 0x02) as a NAND
of two nets found by random simulation, with a set and a clear gate pair in
front of each register. The project's proof of the top (``eq-lsc``) found
``s_axil_rdata[0]`` not equivalent: one of the two nets was
``u_regs._0599_``, an AO221 of the bit-16 read multiplexer
(``deadline[16]``, ``dck_crc_b[16]``), which the weighted words had made look
like part of the decode. The plan now keeps only terms that read no source
that the change itself does not read (27 sources), and the proof passes.

Timing then decided the value. With two gates before each register,
``s_axil_rdata[0]`` missed setup by 104 ps; with one XOR each, placed next to
the register, by 42 ps (bit 0) and 69 ps (bit 1), against +16.8 and
+25.9 ps in revision 1. Every bit of the stepping byte has 12 to 38 ps in
revision 1. The plan was made to search each register's cone for nets that
feed that register alone and take the change, and to estimate each choice
from the start layout's slack and arrival (``metal_slack.tcl``) and the
distance to the spares:

========================= ========================================= ==============
Stepping                  Best XOR position                          Estimated slack
========================= ========================================= ==============
0x02 (bits 0 and 1)       bit 1 at ``net18755``, depth 3             -32.9 ps
0x05 (bit 2)              ``net9168``, depth 5                       -41.0 ps
0x00 (bit 0)              ``u_regs._0326_``, depth 4, 76 ps spare    +15.7 ps
========================= ========================================= ==============

So the stepping is 0x00. Its layout gave +7.1 ps at ``s_axil_rdata[0]``.
The register's D net runs through two hold buffers of revision 1, which the
XOR's delay makes redundant; taking the register's data ahead of them gave
+39.3 ps setup and +27.9 ps hold at FF there (revision 1: +16.8 and
+43.7 ps). The scratch route first stopped on a spare's pin that the held
wires of other nets covered (DRT-0073); nets with wires over a newly
connected pin are now routed again too (8 nets).

Clock arrival
-------------

Revision 1's report gave RCK3 30.1 ps before the top's registers at SS, and
revision 2 as first laid out gave the same. The flow's extraction shows only
19.7 ps: the sign-off command's maximum RC at SS is what puts it over. From
the base to revision 1 the branches of the tree that reach only the top's
registers gained 9.5 fF, 4.3 fF of it coupling (sign-off extraction), spread
thinly over many nets (the largest 0.3 fF).

============================================== ======== ======== ========= ========= ==============
Attempt                                        RCK3 SS  RCK3 FF  top mean  setup     hold
============================================== ======== ======== ========= ========= ==============
revision 2, no move                            -30.1    -19.9    568.1 ps  (not run) (not run)
1: 130 nets within 3 tracks of the top-only    -32.7    -21.4    570.7 ps  -1.5 ps   (not run)
branches, keep-outs along those branches
2: the same nets, keep-outs along the whole    -30.7    -20.1    568.6 ps  +0.1 ps   +2.4 ps
tree
3: 11 nets whose coupling to the top-only      -29.8    -19.7    567.8 ps  +2.6 ps   +2.8 ps
branches rose by over 0.02 fF, keep-outs along
the whole tree
============================================== ======== ======== ========= ========= ==============

Attempt 1 moved the nets beside the shared branch ``clknet_6_0__f_core_clk``
(+2 fF), which delays the top's registers and DCK, and one rerouted path
(``fault_status[6]`` to ``s_axil_rdata[9]``) missed setup. Attempt 2 kept the
moved nets off every wire of the tree, but most of the 130 had little
coupling, and their new routes found as much elsewhere. Attempt 3 moves
only the nets that the extraction names (1.9 fF from the base in the flow's
extraction) and is kept; a threshold of 0.005 fF picked the same 11 nets.
Its router check is clean.

Result
------

The layout of attempt 3 is revision 2's: 3 spare gates carry the change, 29
nets change (10 of the change, 8 over its pins, 11 moved for the clock
tree), components, pins and special nets are byte for byte revision 1's.
``eq-lsc`` proves it equal to revision 2's RTL in 2 s, and with the D nets
of ``s_axil_rdata`` bits 0 and 1 swapped behind the spare it ends in exit 1.
The figures of its sign-off and own checks are in the release record
(``runs/2026-12-27-release.rst``).
