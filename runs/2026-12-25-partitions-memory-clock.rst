Partitions: how deep the memories hang on the clock tree
========================================================

The memories' clock pins come off the clock net while the tree is built and
are hung on the register tree afterwards, each through a buffer of its own.
At first that buffer copied the leaf buffer nearest the memory and shared its
input, so that the memory sat at the same depth as the registers round it.

The routed RCK showed that this was not the same time. A bank has two clock
pins of 25 fF each, which load its buffer about as much as a whole leaf of
registers, and the banks were clocked late:

============ ===================== ===================== =====================
Level        Registers' mean       Memories, leaf level  One level up
             (SS / FF)             (SS / FF)             (SS / FF)
============ ===================== ===================== =====================
RCK          238 / 130 ps          +29 / +16 ps          -11 to -18 / -5 ps
DCK          175 / 93 ps           +10 / +6 ps           -43 / -21 ps
============ ===================== ===================== =====================

Arrivals are the mean of early and late at each memory clock pin, with the
flow's derates, against the registers' mean. A late bank clock asks for more
hold on every write input, on top of the banks' 50 ps hold time, and 992 of
RCK's 1,297 hold buffers stood within 10 um of a bank. We moved the memory's
buffer one level up: it now copies the buffer that drives the nearest leaf
and shares that buffer's input.

========= ================ ============= ========== ========== ============
Level     Memory buffer    Hold buffers  Setup SS   Hold FF    Cell area
                           (near memory)                       (um2)
========= ================ ============= ========== ========== ============
RCK       leaf level       1,297 (992)   +20.9 ps   +9.4 ps    2949.4
RCK       one level up     1,065 (807)   +36.5 ps   +9.5 ps    2944.1
DCK       leaf level       1,045 (194)   +38.2 ps   +12.0 ps   2344.7
DCK       one level up     963 (93)      +28.6 ps   +11.8 ps   2331.7
========= ================ ============= ========== ========== ============

Slacks are sign-off's, the buffer counts the router's. Setup moved with the
new routes (RCK +16 ps, DCK -10 ps), but the worst path of each lies in its
arithmetic, away from the memories (``u_parseval_cmp_a.fail`` in RCK, the sums
of ``u_energy`` in DCK). DCK's logs, whose tree is shallower, now run 43 ps
ahead of its registers at SS, which the writes into them pay for in setup. The
rule is kept the same for both partitions, because both meet with margin.
Choosing the level by the arrival it gives would suit both better and was not
tried.
