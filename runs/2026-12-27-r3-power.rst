Revision 3: power breakdown at SS
==================================

The power of every level of revision 3's first layout, on the workload at
SS (0.63 V, 100 C), split by group, kind and threshold voltage. It is the
starting point for the power recovery of revision 3's second job, whose
breakdown on the final layout stands beside these figures in the run
record "Revision 3: power recovery, grid and margins". The
figures come from ``make power REVISION=3`` (``tools/power.mk``), a timing
session on each sign-off run's netlist, SPEF and workload activity:
``build/signoff/rck_r3``, ``dck_r3`` and ``lsc_r3`` (``signoff run ...
--record``, all three SIGNOFF PASS, on the layouts of commit 97b473b's
settings). Each total equals the sign-off run's own power figure within
0.01%. The memories' power is only what their Liberty states, plus the
allowance of ``[power] macro_mw`` (2 mW a register file, 3 mW a RAM), so
RCK's and DCK's memory figures are estimates. The top counts each
partition at its own run's power, and 0.085 mW of switching on the top's
nets that the partitions drive is in neither.

Summary
-------

===== ======= ======= ========= ============= =========== ======= ====== =========
Level Total   Clock   Registers Combinational Memories or Leakage SLVT   SLVT share
      (mW)    network                         partitions          cells  of power
===== ======= ======= ========= ============= =========== ======= ====== =========
RCK   42.11   1.40    3.92      4.02          32.77       0.68    2,068  3.4%
DCK   20.25   1.18    4.10      2.62          12.36       0.37    1,002  3.1%
top   193.97  0.54    0.98      3.74          188.70      0.84    1,610  1.1%
===== ======= ======= ========= ============= =========== ======= ====== =========

All figures are in mW but the last two columns. The memories are RCK's
four register files and DCK's two RAMs with their allowance, and at the
top the partitions are counted at their own runs' power (4 x 42.11 +
20.25 mW). Leakage is that of the level's own cells and memories. At the top the SLVT cells draw 0.80 of its 0.84 mW of
leakage with 11.5% of its cells.

RCK
---

rck: build/signoff/rck_r3, corner SS, mode func

::

    | Group                       | Cells | Internal mW | Switching mW | Leakage mW | Total mW |  Share |
    |-----------------------------|-------|-------------|--------------|------------|----------|--------|
    | Clock network               |   275 |       0.453 |        0.943 |      0.001 |    1.397 |   3.3% |
    | Registers                   |  3432 |       3.417 |        0.459 |      0.048 |    3.923 |   9.3% |
    | Combinational               | 15957 |       1.581 |        2.321 |      0.117 |    4.019 |   9.5% |
    | Memories                    |     4 |      24.234 |        0.022 |      0.516 |   24.773 |  58.8% |
    | Memory allowance (4 x 2 mW) |       |             |              |            |    8.000 |  19.0% |
    | Total                       | 19668 |      29.686 |        3.745 |      0.682 |   42.112 | 100.0% |
    | Kind share of the cells     |       |       87.0% |        11.0% |       2.0% |          |        |

    | Class | Cells | Internal mW | Switching mW | Leakage mW | Total mW | Share |
    |-------|-------|-------------|--------------|------------|----------|-------|
    | RVT   | 13960 |       3.957 |        2.401 |      0.024 |    6.382 | 15.2% |
    | LVT   |  3636 |       0.840 |        0.664 |      0.029 |    1.533 |  3.6% |
    | SLVT  |  2068 |       0.655 |        0.658 |      0.113 |    1.425 |  3.4% |
    | macro |     4 |             |              |            |   32.773 | 77.8% |
    The macro class holds the memories' Liberty power and their allowance.

DCK
---

dck: build/signoff/dck_r3, corner SS, mode func

::

    | Group                       | Cells | Internal mW | Switching mW | Leakage mW | Total mW |  Share |
    |-----------------------------|-------|-------------|--------------|------------|----------|--------|
    | Clock network               |   109 |       0.363 |        0.812 |      0.000 |    1.175 |   5.8% |
    | Registers                   |  2642 |       3.560 |        0.508 |      0.033 |    4.101 |  20.2% |
    | Combinational               | 12442 |       1.140 |        1.402 |      0.074 |    2.616 |  12.9% |
    | Memories                    |     2 |       6.077 |        0.027 |      0.258 |    6.362 |  31.4% |
    | Memory allowance (2 x 3 mW) |       |             |              |            |    6.000 |  29.6% |
    | Total                       | 15195 |      11.140 |        2.748 |      0.366 |   20.254 | 100.0% |
    | Kind share of the cells     |       |       78.2% |        19.3% |       2.6% |          |        |

    | Class | Cells | Internal mW | Switching mW | Leakage mW | Total mW | Share |
    |-------|-------|-------------|--------------|------------|----------|-------|
    | RVT   | 11539 |       4.021 |        2.121 |      0.020 |    6.162 | 30.4% |
    | LVT   |  2652 |       0.711 |        0.352 |      0.029 |    1.092 |  5.4% |
    | SLVT  |  1002 |       0.330 |        0.248 |      0.059 |    0.638 |  3.1% |
    | macro |     2 |             |              |            |   12.362 | 61.0% |
    The macro class holds the memories' Liberty power and their allowance.

Top
---

lsc: build/signoff/lsc_r3, corner SS, mode func

::

    | Group                                  | Cells | Internal mW | Switching mW | Leakage mW | Total mW |  Share |
    |----------------------------------------|-------|-------------|--------------|------------|----------|--------|
    | Clock network                          |   152 |       0.206 |        0.336 |      0.001 |    0.543 |   0.3% |
    | Registers                              |  1934 |       0.971 |        0.004 |      0.008 |    0.983 |   0.5% |
    | Combinational                          | 11892 |       1.606 |        1.306 |      0.830 |    3.742 |   1.9% |
    | Partition dck (1 x 20.254 mW, own run) |     1 |             |              |            |   20.254 |  10.4% |
    | Partition rck (4 x 42.112 mW, own run) |     4 |             |              |            |  168.449 |  86.8% |
    | Total                                  | 13983 |       2.784 |        1.646 |      0.838 |  193.971 | 100.0% |
    | Kind share of the cells                |       |       52.8% |        31.2% |      15.9% |          |        |

    | Class | Cells | Internal mW | Switching mW | Leakage mW | Total mW | Share |
    |-------|-------|-------------|--------------|------------|----------|-------|
    | RVT   | 11919 |       2.012 |        1.143 |      0.024 |    3.178 |  1.6% |
    | LVT   |   449 |       0.014 |        0.016 |      0.011 |    0.042 |  0.0% |
    | SLVT  |  1610 |       0.758 |        0.487 |      0.803 |    2.048 |  1.1% |
    | macro |     5 |             |              |            |  188.703 | 97.3% |
    The macro class holds the partitions' own runs.

