Partitions: whole sign-off runs
===============================

These are the whole sign-off runs of the final RCK and DCK layouts, with the
memories hung one level above the register leaves (see the record on the
memory clock). Both pass, and their figures are recorded for the sign-off
command's record check.

====================== ============= =============
Figure                 RCK           DCK
====================== ============= =============
setup slack SS/TT/FF   37/165/193 ps 29/230/316 ps
hold slack SS/TT/FF    28/17/9.5 ps  30/19/12 ps
clock latency SS/FF    246/132 ps    185/98 ps
clock skew             23.3 ps       8.0 ps
port register skew     17.0 ps       4.1 ps
clock pin slew at TT   25.9 ps       34.7 ps
cell area              2,944 um2     2,332 um2
utilization            50.2%         48.8%
wire length            194,600 um    88,300 um
power at TT            44.9 mW       22.2 mW
IR drop                0.46%         0.39%
DRC and router markers 0             0
====================== ============= =============

Slacks are the worst over func, capture and shift mode. The antenna check
does not apply to the kit.

RCK
---

.. code-block:: text

   PASS  slack        54 of 54 items passed, 632 s
   PASS  clocks       15 of 15 items passed, 1310 s
   PASS  routing      6 of 6 items passed, 856 s
   PASS  drc          3 of 3 items passed, 1788 s
           note: the deck ran on 36 of the die's 90 windows; --seed draws others
           note: 10571 markers lie in 10 rules that stock blocks break too, and are not judged
   PASS  lvs          7 of 7 items passed, 156 s
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  rtl          7 of 7 items passed, 1404 s
           note: not a full proof: 646 of 10956 compare points rest on 20000 random cycles (u_crc_a.state[0], ...)
   PASS  mutants      2 of 2 items passed, 1871 s
   figures: bench_chirp_cycles=512 synth_cells=15898 die_area_um2=8503.1 core_area_um2=8211.5 cell_area_um2=2944.1 wire_length_um=1.9463e+05 power_mw=44.925 period_ns=0.88889 setup_slack_ns=0.036527 hold_slack_ns=0.009466
   SIGNOFF PASS rck: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The run before it, on the layout with the memories at the leaves' level,
failed ``gatesim`` and ``mutants``. An assertion on the top's AXI4-Lite
responses fired at time 0 from a random start, on the synthesized netlist as
well as the routed one, and 16 of 30 mutants survived. Both checks passed
here once the testbench had changed, so neither came from the layout.

DCK
---

.. code-block:: text

   PASS  slack        54 of 54 items passed, 721 s
   PASS  clocks       15 of 15 items passed, 1040 s
   PASS  routing      6 of 6 items passed, 361 s
   PASS  drc          3 of 3 items passed, 1270 s
           note: the deck ran on 36 of the die's 90 windows; --seed draws others
           note: 11046 markers lie in 9 rules that stock blocks break too, and are not judged
   PASS  rtl          7 of 7 items passed, 1190 s
           note: not a full proof: 128 of 8221 compare points rest on 20000 random cycles (u_energy.u_square_a0.imag_cross[10], ...)
   PASS  mutants      2 of 2 items passed, 1354 s
   figures: bench_chirp_cycles=512 synth_cells=12984 die_area_um2=8030.7 core_area_um2=7744.9 cell_area_um2=2331.7 wire_length_um=88296 power_mw=22.178 period_ns=0.88889 setup_slack_ns=0.028612 hold_slack_ns=0.011761
   SIGNOFF PASS dck: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Not checked
-----------

The DRC deck ran on 36 of each die's 90 windows. The equivalence with the RTL
rests on random cycles for 646 compare points of RCK (its CRC state) and 128
of DCK. Neither run times a partition together with the top, so hold inside a
partition as the top clocks it, and the budgets of its ports, are judged only
through the views.
